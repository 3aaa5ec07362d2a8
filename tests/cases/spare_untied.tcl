# Deliberate fault for the layout check: a spare flip-flop stitched into chain 0 after its tenth
# flip-flop and clocked from that flip-flop's clock net, while it keeps its spare_ name

set block [ord::get_db_block]

# Find the scan input that a net reaches, through buffers and inverters
proc scan_input_after {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[regexp {^(BUF|HB|INV)} $master]} { lappend further [[[$iterm getInst] findITerm Y] getNet] }
      }
    }
    set nets $further
  }
  error "no scan input after [$net getName]"
}

# Find the first spare flip-flop by name
set spare ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} { error "no spare flip-flop in the database" }

# Walk chain 0 to its tenth flip-flop and the scan input after it
set next [scan_input_after [[$block findBTerm "scan_in\[0\]"] getNet]]
for {set count 1} {$count <= 10} {incr count} {
  set tenth [$next getInst]
  set next [scan_input_after [[$tenth findITerm QN] getNet]]
}

# Stitch the spare in between, on the tenth flip-flop's clock. Its tie net is dont_touch, which
# would refuse the change, so that mark is cleared first.
puts "Stitching [$spare getName] into chain 0 after [plain_name $tenth]"
[[$spare findITerm SI] getNet] setDoNotTouch 0
foreach {pin net} [list SI [$next getNet] CLK [[$tenth findITerm CLK] getNet]] {
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect $net
}
set stitch [odb::dbNet_create $block spare_stitch]
[$spare findITerm QN] connect $stitch
$next disconnect
$next connect $stitch
