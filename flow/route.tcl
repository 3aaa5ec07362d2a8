# Global and detailed routing

source flow/common.tcl
source flow/corners.tcl
open_scenes 9_cts
read_built_constraints

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Keep the layer above each signal pin clear over the pin and two of its tracks around it, where
# PIN_KEEPOUT asks. The block then joins its pins from the layer below, and the chip's router finds
# the layer above open in the abstract, which keeps the block's metal around the pins. A pin can't be
# joined on its own layer, since a wire that leaves it makes a shape that is not a rectangle.
set keepouts {}
if {[info exists ::env(PIN_KEEPOUT)] && $::env(PIN_KEEPOUT)} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set grow [expr {2 * [$layer getPitch]}]
        set x0 [expr {max([$die xMin], [$box xMin] - $grow)}]
        set y0 [expr {max([$die yMin], [$box yMin] - $grow)}]
        set x1 [expr {min([$die xMax], [$box xMax] + $grow)}]
        set y1 [expr {min([$die yMax], [$box yMax] + $grow)}]
        set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
        lappend keepouts [odb::dbObstruction_create $block $above $x0 $y0 $x1 $y1]
      }
    }
  }
  puts "[llength $keepouts] keep-outs above the signal pins"
}

# Route globally and stop on overflow
global_route -congestion_report_file $reports/10_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes "at global route"

# Repair on the global routes, constraints read again for the new arrivals
read_built_constraints
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/10_congestion_repair.rpt

estimate_parasitics -global_routing
report_scenes "after repair at global route"
report_design_area
save_stage 10_global_route

# Judge the global route before detailed routing. A setup miss past the floor or any hold miss
# stops here, since detailed routing will not mend either.
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -20.0}]
set setup_slack [worst_slack [lmap mode $::scene_modes {string cat $mode _slow}] max]
set hold_slack [worst_slack [concat {*}[lmap mode $::scene_modes {list ${mode}_slow ${mode}_fast}]] min]
if {$setup_slack < $setup_floor || $hold_slack < 0.0} {
  error [format "global route misses: setup %.1f ps (floor %.1f), hold %.1f ps" $setup_slack $setup_floor $hold_slack]
}

# Route in detail
set time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 0}]
set route_options [list -output_drc $reports/10_route_drc.rpt -verbose 1]
if {$time_limit > 0} { lappend route_options -droute_time_limit $time_limit }
detailed_route {*}$route_options

# Count what the router left
set markers 0
foreach category [[ord::get_db_block] getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
puts "router violations $markers"
puts "antenna violations [check_antennas -report_file $reports/10_antenna.rpt]"

# Take the pin keep-outs away again
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

save_stage 10_route
