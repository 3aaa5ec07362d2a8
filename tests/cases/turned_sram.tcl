# Deliberate faults for the layout check: one history SRAM turned so that its pins face the die's
# edge, and one chain cut at its tenth flip-flop

set block [ord::get_db_block]

# Turn the first history SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "Turned [$inst getName] to R0"
    break
  }
}

# Cut chain 0 after its tenth flip-flop
set net [[$block findBTerm "scan_in\[0\]"] getNet]
for {set step 0} {$step < 10 && $net ne "NULL"} {incr step} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set next [[$inst findITerm QN] getNet]
      set cut $iterm
    }
  }
  set net $next
}
if {[info exists cut]} {
  puts "Cut the scan input of [[$cut getInst] getName]"
  $cut disconnect
}
