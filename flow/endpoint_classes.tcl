# Endpoints by class, in one mode at both corners: setup at the slow corner, hold at the
# fast one. The stage's database is timed against MODE_SDC, by ideal clocks before the tree and
# propagated ones after it, on extracted wires once routed and on placement estimates before.

source flow/common.tcl
source flow/corners.tcl
set mode $::env(MODE)
set stage $::env(CLASS_STAGE)
set prefix [expr {[info exists ::env(CLASS_PREFIX)] ? $::env(CLASS_PREFIX) : $stage}]
set margin [expr {[info exists ::env(CLASS_MARGIN)] && $::env(CLASS_MARGIN) ne "" ? $::env(CLASS_MARGIN) : 0.0}]

# Time a stage before the tree by ideal clocks, and later ones by the built tree
open_corners $stage
set built [regexp {cts|route|final|eco} $stage]
set ::clock_tree_built $built
read_sdc $::env(MODE_SDC)
if {$built} { set_propagated_clock [all_clocks] }
if {[regexp {route|final|eco} $stage]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# The classes, first match wins: a list of name, start pattern and end pattern. Patterns match
# the pin's full name, or "port" for a block port, or "macro" for a pin of an SRAM.
set classes {
  port_in            port                      *
  port_out           *                         port
  sram               macro                     *
  sram               *                         macro
  window_equalizer   u_window/*                u_equalizer/*
  taps_multipliers   u_lms/*                   u_equalizer/*
  predictor_forward  u_predictor/*             u_predictor/wb_state*
  predictor_products u_predictor/*             u_predictor/product_*
  predictor_other    u_predictor/*             u_predictor/*
  lms                u_lms/*                   u_lms/*
  error_terms        u_error/*                 *
  error_terms        *                         u_error/*
  counters           *                         u_config/*
  controls_gates     *                         {*/ENA *u_occ_* *u_reset/* *u_gate_*}
  controls_gates     {*u_occ_* *u_reset/*}      *
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fake* $cell]} { return macro }
  return [get_full_name $pin]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {$pattern eq $name || [string match $pattern $name]} { return 1 }
  }
  return 0
}

proc classify {start end} {
  foreach {class from to} $::classes {
    if {[matches [pin_kind $start] $from] && [matches [pin_kind $end] $to]} { return $class }
  }
  set unit_from [lindex [split [get_full_name $start] /] 0]
  set unit_to [lindex [split [get_full_name $end] /] 0]
  return "other:$unit_from>$unit_to"
}

set report [open $reports/${prefix}_classes_$mode.txt w]
foreach {delay corner limit} [list max slow $margin min fast 0.0] {
  set paths [find_timing_paths -corner $corner -path_delay $delay -slack_max $limit \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set counts [dict create]
  set worst [dict create]
  set example [dict create]
  set registers [dict create]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [classify $start $end]
    dict incr counts $class
    regsub {(\[[0-9]+\])*\$.*$} [get_full_name $end] {} register
    dict set registers $class $register 1
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set example $class "[get_full_name $start] -> [get_full_name $end]"
    }
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set line [format "%-8s %-5s %-5s %6d endpoints under %.1f ps" $mode $check $corner [llength $paths] $limit]
  puts $line
  puts $report $line
  foreach class [lsort [dict keys $counts]] {
    set line [format "%-8s %-5s %-5s   %-34s %6d  worst %7.1f ps  %s" $mode $check $corner $class \
      [dict get $counts $class] [dict get $worst $class] [dict get $example $class]]
    puts $line
    puts $report $line
    set line [format "%-8s %-5s %-5s     registers: %s" $mode $check $corner [join [lsort [dict keys [dict get $registers $class]]] " "]]
    puts $report $line
  }
}
close $report
