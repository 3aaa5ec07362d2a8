# Scan swap

source flow/common.tcl

# Read no constraints: they would lose the exceptions on the cells that are replaced
open_stage 3_pdn 0

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each chain flip-flop by its scan twin, under the same name, place and nets
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  $inst setOrient $orientation
  $inst setLocation {*}$location
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flip-flops to scan flip-flops"

# Put the test enable of every clock gate on scan_en, but for the controllers' own gates
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match u_occ_* [plain_name $inst]]} continue
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr rewired

  # Remove a tie cell that now drives nothing
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
}
puts "Put the test enable of $rewired clock gates on scan_en"

# Move every cell on a clock path to SLVT
set moved 0
foreach port {clk_smp clk_dec scan_clk} {
  foreach inst [clock_path_cells $port] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
    $inst swapMaster [$db findMaster ${stem}SL]
    incr moved
  }
}
puts "Moved $moved clock-path cells to SLVT"

save_stage 4_scan_swap
