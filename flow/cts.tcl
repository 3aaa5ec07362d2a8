# Clock trees

source flow/common.tcl
source flow/corners.tcl
source flow/macro_clocks.tcl
open_scenes 7_place
read_ideal_constraints

set_dont_use $::env(DONT_USE_CELLS)

# Add the spare cells where a release carries them. They come only now, after the chains are
# stitched and placement has checked the constraints, since a flip-flop with its clock tied low has
# no controller to stitch by and no clock to be timed by. They are placed in free sites and held
# there, and the placed database with them is kept for the placed trial.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source flow/spares.tcl
  foreach inst [add_spares $reports/8_spares.txt] {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
  save_stage 8_spares
  write_def $results/8_spares.def
}

# Bar the LVT and RVT clock gates, which the tree builder would otherwise pick when it sizes the
# inferred gates by load
set_dont_use {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# Buffer the ports. buffer_ports leaves out the pins that the functional mode holds constant, so
# the scan and test pins get theirs one by one, scan_clk's in SLVT since it clocks the shift.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  if {[$bterm getName] in {clk_smp clk_dec}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set cell [expr {[$bterm getName] eq "scan_clk" ? "BUFx4_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_R"}]
  insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_buffer_$port_buffers \
    -net_name port_net_$port_buffers
  incr port_buffers
}
puts "$port_buffers held ports buffered by hand"
detailed_placement

# Build both trees from the ports through the controllers and root gates, in SLVT
set macro_clocks [detach_macro_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -max_skew 40

# Hang the SRAM clock pins on the register tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
hang_macro_clocks $macro_clocks BUFx12f_ASAP7_75t_SL
detailed_placement

# Keep the trees as built, so that no later repair resizes a clock path cell out of SLVT
foreach port {clk_smp clk_dec} {
  foreach inst [clock_path_cells $port] {
    $inst setDoNotTouch 1
  }
}

# Time every mode against the built tree
read_built_constraints
estimate_parasitics -placement
report_scenes "after the tree"

# Repair setup, then hold in every mode and corner with a small margin
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# Resize hold buffers that took a whole SRAM data net, then settle hold again
repair_design
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes "after repair"

# Stop on a clock path cell that is not SLVT
set slow_clock_cells 0
foreach port {clk_smp clk_dec} {
  foreach inst [clock_path_cells $port] {
    if {![string match *_SL [[$inst getMaster] getName]]} {
      puts "[plain_name $inst] on the $port tree is [[$inst getMaster] getName]"
      incr slow_clock_cells
    }
  }
}
if {$slow_clock_cells > 0} { error "$slow_clock_cells clock path cells are not SLVT" }
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 9_cts
