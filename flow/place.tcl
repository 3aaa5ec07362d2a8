# Placement and repair

source flow/common.tcl
open_stage 6_scan_stitch

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# Report endpoints that no constraint reaches, now that the chains are whole
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# Settle the new scan cells into the placement
global_placement -incremental -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# Repair slew, load and fan-out, which builds the scan_en tree, then setup with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# Check the macros: inside the core, on the manufacturing grid, fixed, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [plain_name $inst] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [plain_name $inst] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [plain_name $inst] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [plain_name $inst] and [plain_name $other] overlap"
    }
  }
  lappend macros $inst
}
check_supplies

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Count the placed instances, taps and macros included, for the size figure
set instances [llength [[ord::get_db_block] getInsts]]
puts "placed instances $instances"
set count_file [open $reports/7_place_instances.txt w]
puts $count_file "placed_instances $instances"
close $count_file

save_stage 7_place
write_def $results/7_place.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $results/7_place.v
