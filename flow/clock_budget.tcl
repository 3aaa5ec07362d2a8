# Clock tree budget in one mode

source flow/common.tcl
set stage [expr {[info exists ::env(BUDGET_STAGE)] ? $::env(BUDGET_STAGE) : "8_cts_trial"}]
set prefix [expr {[info exists ::env(BUDGET_PREFIX)] ? $::env(BUDGET_PREFIX) : 8}]
set corner [expr {[info exists ::env(BUDGET_CORNER)] ? $::env(BUDGET_CORNER) : "slow"}]

# Read the corner's cell views; the macros have their typical views alone
switch $corner {
  slow { set libraries $::env(SLOW_LIBS) }
  fast { set libraries $::env(FAST_LIBS) }
  default { error "unknown corner $corner" }
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $results/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Judge the tree at nominal delays: the budget leaves the on-chip variation to the margin
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

# Take the earliest and latest arrival at the clock's sinks from the latency report, rising edges
proc latency_range {clock} {
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> earliest latest]} {
      return [list $earliest $latest]
    }
  }
  return {}
}

set budget {clk_smp {350.0 80.0} clk_dec {350.0 80.0}}
if {[info exists ::env(BUDGET_LIMITS)]} { set budget $::env(BUDGET_LIMITS) }
set suffix [expr {$corner eq "slow" ? "" : "_$corner"}]
set report [open $reports/${prefix}_clock_budget_$mode$suffix.txt w]
set misses 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set range [latency_range $name]
  if {![llength $range]} {
    if {[dict exists $budget $name]} { error "no latency of $name in $mode mode" }
    continue
  }
  lassign $range earliest latest
  set line [format "%-8s %-4s %-8s insertion %6.1f ps  skew %6.1f ps" $mode $corner $name $latest [expr {$latest - $earliest}]]
  if {[dict exists $budget $name]} {
    lassign [dict get $budget $name] insertion_limit skew_limit
    set within [expr {$latest <= $insertion_limit && $latest - $earliest <= $skew_limit}]
    if {!$within} { incr misses }
    append line [format "  budget %.0f / %.0f ps  %s" $insertion_limit $skew_limit [expr {$within ? "within" : "OVER"}]]
  }
  puts $line
  puts $report $line
}
close $report
if {$misses > 0} { error "$misses clocks over their tree budget in $mode mode at the $corner corner" }
