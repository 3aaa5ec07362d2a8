# Post-route timing repair

source flow/common.tcl
source flow/corners.tcl
open_scenes 10_route
read_built_constraints

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Margins the routed design must hold, in ps
proc margin {name} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? double($::env($name)) : 0.0}
}
set setup_margin [margin ECO_SETUP_MARGIN]
set hold_margin [margin ECO_HOLD_MARGIN]

# Count the endpoints under a margin, and the electrical misses, in every scene
proc judge {label} {
  set misses 0
  set lines {}
  foreach mode $::scene_modes {
    set_mode $mode
    set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
      [sta::max_fanout_violation_count]]
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set setup [worst_slack $scene max]
      set hold [worst_slack $scene min]
      set setup_count [llength [find_timing_paths -scenes $scene -path_delay max -slack_max $::setup_margin \
        -group_path_count 100000 -endpoint_path_count 1]]
      set hold_count [llength [find_timing_paths -scenes $scene -path_delay min -slack_max $::hold_margin \
        -group_path_count 100000 -endpoint_path_count 1]]
      lappend lines [format "%-22s %-8s %-5s setup %7.1f ps (%d under %.1f)  hold %6.1f ps (%d under %.1f)" \
        $label $mode $corner $setup $setup_count $::setup_margin $hold $hold_count $::hold_margin]
      incr misses [expr {$setup_count + $hold_count}]
    }
    lappend lines [format "%-22s %-8s slew %d, capacitance %d, fanout %d over their limits" $label $mode {*}$electrical]
    incr misses [tcl::mathop::+ {*}$electrical]
  }
  set_mode func
  set free [scan_enable_slews]
  lappend lines [format "%-22s %-8s slew %d over its limit with scan_en free" $label func $free]
  incr misses $free
  foreach line $lines {
    puts $line
    puts $::report $line
  }
  return $misses
}

# Count slew misses in functional mode with scan_en free. Every mode holds scan_en by case analysis,
# which leaves its buffer tree without slews, and sign-off holds that tree to the slew limit too.
proc scan_enable_slews {} {
  set_mode func
  unset_case_analysis [get_ports scan_en]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

# Count what the router left
proc router_violations {} {
  set markers 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    incr markers [$category getMarkerCount]
  }
  return $markers
}

# Time the routed wires with the flow's extraction rules
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set report [open $reports/11_eco.txt w]
set misses [judge "routed"]

# Keep the routed database byte for byte when nothing fails
if {$misses == 0} {
  set line "nothing fails at a setup margin of $setup_margin ps and a hold margin of $hold_margin ps; the routed database is kept unchanged"
  puts $line
  puts $report $line
  close $report
  file copy -force $results/10_route.odb $results/11_eco.odb
  file mtime $results/11_eco.odb [clock seconds]
} else {

  # Record every cell with its master and place, and the nets on it
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }

  # Repair on the extracted wires, with new nets on their global routes
  global_route -start_incremental
  set_mode func
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Legalize with the unchanged cells locked, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt

  # Find the nets whose pins changed: those on new, resized or moved cells, and those of removed cells
  set touched [dict create]
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} continue
    if {![dict exists $before $name]} { lappend added "$name [lindex $now 0]" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
  }
  set removed 0
  dict for {name record} $before {
    if {[$block findInst $name] ne "NULL"} continue
    incr removed
    foreach net [lindex $record 3] { dict set touched $net 1 }
  }

  # Take any old wire off those nets, so that detailed routing joins their new pins. The incremental
  # global route already takes off most of them.
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  set line "[llength $added] cells added, $removed removed, [dict size $touched] nets changed, $rerouted of them still wired"
  puts $line
  puts $report $line
  foreach cell $added {
    puts $report "added $cell"
  }

  # Route in detail the nets without wires, and repair what that leaves
  detailed_route -output_drc $reports/11_eco_drc.rpt -verbose 1
  set markers [router_violations]
  set line "router violations $markers"
  puts $line
  puts $report $line
  save_stage 11_eco

  # Time the repaired wires, after the database is written
  extract_parasitics -for_timing -ext_model_file $rules
  set misses [judge "after repair"]
  close $report
  if {$markers > 0} { error "the router left $markers violations" }
  if {$misses > 0} { error "$misses endpoints or electrical limits still fail after repair" }
}
