# Deliberate fault for the layout check: the first used spare flip-flop taken out of its chain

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

# Find the scan input that its QN reaches, through buffers and inverters
set next ""
set nets [list [[$spare findITerm QN] getNet]]
for {set depth 0} {$depth < 8 && $next eq "" && [llength $nets]} {incr depth} {
  set further {}
  foreach net $nets {
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
      if {[regexp {^(BUF|HB|INV)} $master]} { lappend further [[[$iterm getInst] findITerm Y] getNet] }
    }
  }
  set nets $further
}
if {$next eq ""} { error "[$spare getName] feeds no scan input" }

# Close the chain around the spare: the next flip-flop takes the spare's scan input net, and the
# spare's SI moves to its own D net. Left on the chain net, it would fork the chain instead.
set scan_input [[$spare findITerm SI] getNet]
set data [[$spare findITerm D] getNet]
puts "Taking [$spare getName] out of its chain: [plain_name [$next getInst]]/SI moves from [[$next getNet] getName] to [$scan_input getName], and its own SI to its D net [$data getName]"
foreach net [list [$next getNet] $scan_input $data] { $net setDoNotTouch 0 }
$next disconnect
$next connect $scan_input
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $data
