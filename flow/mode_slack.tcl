# Slack in one mode

source flow/common.tcl
source flow/corners.tcl
set mode $::env(MODE)
set stage [expr {[info exists ::env(SLACK_STAGE)] ? $::env(SLACK_STAGE) : "7_place"}]

# Read the mode's constraints. Before the tree clocks are ideal and only the slow corner is read.
# After it, both corners are read against propagated clocks, on extracted wires once routed.
if {$stage eq "7_place"} {
  open_stage 7_place 0
  read_sdc $::env(MODE_SDC)
  estimate_parasitics -placement
  set corners {""}
} else {
  open_corners $stage
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  if {[regexp {route|final} $stage]} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
  set corners {slow fast}
}

proc group_slack {name delay corner} {
  set options [list -path_group $name -path_delay $delay -sort_by_slack -group_path_count 1]
  if {$corner ne ""} { lappend options -corner $corner }
  set slack ""
  foreach path [find_timing_paths {*}$options] { set slack [format %.1f [get_property $path slack]] }
  return $slack
}

# Report the worst setup and hold slack of each clock that the mode defines
set report [open $reports/${stage}_slack_$mode.txt w]
foreach corner $corners {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set label [expr {$corner eq "" ? $mode : [format "%-8s %-4s" $mode $corner]}]
    set line [format "%-8s %-8s setup %8s ps  hold %8s ps  period %.1f ps" $label $name \
      [group_slack $name max $corner] [group_slack $name min $corner] [get_property $clock period]]
    puts $line
    puts $report $line
  }
}
if {$stage ne "7_place"} {
  with_output_to_variable setup_tns {report_tns -max -digits 1}
  with_output_to_variable hold_tns {report_tns -min -digits 1}
  set line [format "%-8s TNS           setup %8s ps  hold %8s ps" $mode [lindex $setup_tns end] [lindex $hold_tns end]]
  puts $line
  puts $report $line
}
close $report
