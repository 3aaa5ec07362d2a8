# Mock change for the spare checks: the first listed spare flip-flop stitched into a clk_smp chain

set block [ord::get_db_block]

# Take the first flip-flop of the used spare list
set spare ""
set channel [open $::env(CHECK_SPARES_USED)]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([^#\s]\S*)} $line -> name]} continue
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    set spare $inst
    break
  }
}
close $channel
if {$spare eq ""} { error "no spare flip-flop in $::env(CHECK_SPARES_USED)" }

# Find the flip-flop whose scan input a net reaches, through buffers and inverters
proc scan_flop_after {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB|INV)} $master]} { lappend further [[$inst findITerm Y] getNet] }
      }
    }
    set nets $further
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pick the clk_smp chain flip-flop nearest the spare whose QN drives the next scan input directly
lassign [centre $spare] spare_x spare_y
set best ""
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inst [scan_flop_after $net]
  if {$inst eq "" || [clock_domain $inst] ne "clk_smp"} continue
  set position 1
  while {$inst ne ""} {
    set link [[$inst findITerm QN] getNet]
    set next [scan_flop_after $link]
    lassign [centre $inst] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$next ne "" && [[$next findITerm SI] getNet] eq $link && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $inst $next $index $position]
    }
    set inst $next
    incr position
  }
}
if {$best eq ""} { error "no clk_smp chain with a direct link" }
lassign $best distance before after index position

# Stitch the spare in after it, on its clock leaf, scan enable and data. The spare's tie net is
# dont_touch, which would refuse the change, so that mark is cleared first.
puts [format "Stitching %s into chain %d after %s (position %d), %.2f um away, before %s" [$spare getName] $index \
  [plain_name $before] $position [microns $distance] [plain_name $after]]
[[$spare findITerm SI] getNet] setDoNotTouch 0
foreach pin {CLK D SE SI} from {CLK D SE QN} {
  set net [[$before findITerm $from] getNet]
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect $net
}
set stitch [odb::dbNet_create $block spare_stitch]
[$spare findITerm QN] connect $stitch
[$after findITerm SI] disconnect
[$after findITerm SI] connect $stitch
