# Placed slack in one mode

source flow/common.tcl
open_stage 7_place 0

# Read the mode's constraints, clocks still ideal before the tree
set mode $::env(MODE)
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

# Report the worst setup and hold slack of each clock that the mode defines
set report [open $reports/7_place_slack_$mode.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -sort_by_slack -group_path_count 1]
  set setup_slack ""
  foreach path $paths { set setup_slack [format %.1f [get_property $path slack]] }
  set paths [find_timing_paths -path_group $name -path_delay min -sort_by_slack -group_path_count 1]
  set hold_slack ""
  foreach path $paths { set hold_slack [format %.1f [get_property $path slack]] }
  set line [format "%-8s %-8s setup %8s ps  hold %8s ps  period %.1f ps" $mode $name $setup_slack $hold_slack [get_property $clock period]]
  puts $line
  puts $report $line
}
close $report
