# Read-back of a mode's hand-off constraints against the netlist

source flow/common.tcl
source tests/readback_common.tcl

# Read the kit, the netlist and its extracted wires, as an integrator would from the views
switch $corner {
  slow { set libraries $::env(SLOW_LIBS) }
  fast { set libraries $::env(FAST_LIBS) }
  default { error "unknown corner $corner" }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_spef $views/$top.spef

# Read either the mode's own constraints, behind the built tree, or the hand-off file
set source $::env(READBACK_SDC)
switch $source {
  own {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_DIR)/$mode.sdc
    set_propagated_clock [all_clocks]
  }
  view {
    set constraints [expr {[info exists ::env(READBACK_SDC_FILE)] && $::env(READBACK_SDC_FILE) ne "" ? $::env(READBACK_SDC_FILE) : "$views/${top}_${mode}_$corner.sdc"}]
    set file [open $constraints]
    set text [read $file]
    close $file
    if {[regexp {(^|[\s\{\"])/(opt|usr|var|work|root|home|tmp)/} $text path]} {
      error "$constraints names a path of this machine: $path"
    }
    read_sdc $constraints
  }
  default { error "unknown constraints $source" }
}

# Take the worst setup and hold slack of each clock, the ports' worst paths and the setup check
set clocks {}
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $clocks $clock $check] || $slack < [dict get $clocks $clock $check]} {
      dict set clocks $clock $check $slack
    }
  }
}
set figures [port_figures]
with_output_to_variable setup_report {check_setup -verbose}

set file [open $out/sdc_$source.dict w]
puts $file [list clocks $clocks figures $figures setup_report $setup_report]
close $file
puts "Figures of the $source $mode constraints at the $corner corner written to $out/sdc_$source.dict"
if {$source eq "own"} { exit 0 }

# Compare the hand-off file's figures with the own constraints'
set file [open $out/sdc_own.dict]
set own [read $file]
close $file
set rows {}
set failed 0
dict for {clock checks} [dict get $own clocks] {
  foreach check {setup hold} {
    set own_slack [expr {[dict exists $checks $check] ? [dict get $checks $check] : ""}]
    set view_slack [expr {[dict exists $clocks $clock $check] ? [dict get $clocks $clock $check] : ""}]
    if {$own_slack eq "" && $view_slack eq ""} continue
    if {$own_slack eq "" || $view_slack eq ""} {
      incr failed
      lappend rows [list $clock $check [expr {$own_slack eq "" ? "none" : $own_slack}] \
        [expr {$view_slack eq "" ? "none" : $view_slack}] - FAIL]
      continue
    }
    set difference [expr {$view_slack - $own_slack}]
    set ok [expr {abs($difference) <= 1.0}]
    if {!$ok} { incr failed }
    lappend rows [list $clock $check [format %.1f $own_slack] [format %.1f $view_slack] [format %+.2f $difference] \
      [expr {$ok ? "pass" : "FAIL"}]]
  }
}
if {[dict size $clocks] != [dict size [dict get $own clocks]]} {
  incr failed
  lappend rows [list clocks count [dict size [dict get $own clocks]] [dict size $clocks] - FAIL]
}

# Compare every port group's worst path in each check
set compared 0
set worst 0.0
set differing {}
dict for {group checks} [dict get $own figures] {
  dict for {check figure} $checks {
    set view_figure [expr {[dict exists $figures $group $check] ? [dict get $figures $group $check] : {}}]
    if {[llength $figure] != [llength $view_figure]} {
      lappend differing "$group $check"
      continue
    }
    if {![llength $figure]} continue
    incr compared
    set difference [expr {abs([lindex $view_figure 0] - [lindex $figure 0])}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > 1.0} { lappend differing "$group $check" }
  }
}
set ok [expr {![llength $differing]}]
if {!$ok} { incr failed }
lappend rows [list "port groups" "$compared checks" - - [format "%.2f" $worst] [expr {$ok ? "pass" : "FAIL"}]]
set ok [expr {$setup_report eq [dict get $own setup_report]}]
if {!$ok} { incr failed }
lappend rows [list "check_setup" report - - - [expr {$ok ? "pass" : "FAIL"}]]

set format "%-12s %-12s %9s %9s %7s  %s"
set table [list [format $format clock check own view diff result]]
foreach row $rows {
  lappend table [format $format {*}$row]
}
if {[llength $differing]} { lappend table "differing: [join $differing {, }]" }
puts [join $table "\n"]
set file [open $out/sdc_result.txt w]
puts $file [join $table "\n"]
puts $file "$mode constraints $corner: [expr {[llength $rows] - $failed}] passed, $failed failed"
close $file
puts "$mode constraints $corner: [expr {[llength $rows] - $failed}] passed, $failed failed"
if {$failed} { error "the hand-off constraints of the $mode mode time the block differently" }
