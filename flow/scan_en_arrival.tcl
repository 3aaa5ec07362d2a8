# Arrival of scan_en at every scan enable

source flow/common.tcl
open_stage $::env(ARRIVAL_STAGE) 0

# The fast clocks' periods in ps, as the mode constraints give them
set periods $::env(ARRIVAL_PERIODS)

# Time scan_en from its pin, driven as the limits drive every input
create_clock -name clk_smp -period [dict get $periods clk_smp] [get_ports clk_smp]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_input_delay 0.0 -clock clk_smp [get_ports scan_en]
set_timing_derate -late 1.05
estimate_parasitics -placement

# Take the latest arrival over the scan flip-flops' and clock gates' enables
set latest 0.0
set latest_pin ""
set count 0
foreach pin [get_pins -hierarchical */SE] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e20} continue
  incr count
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
if {$count == 0} { error "no scan enable pin is reached from scan_en" }

# Compare with the wait that each controller keeps before its first pulse
set wait_cycles $::env(WAIT_CYCLES)
set report [open $reports/scan_en_arrival.txt w]
set status PASS
foreach {clock period} $periods {
  set wait [expr {$wait_cycles * $period}]
  if {$latest >= $wait} { set status FAIL }
  set line [format "%s scan_en latest %.1f ps at %s over %d enables, wait %d %s cycles %.1f ps" \
    [expr {$latest < $wait ? "PASS" : "FAIL"}] $latest $latest_pin $count $wait_cycles $clock $wait]
  puts $line
  puts $report $line
}
close $report
if {$status ne "PASS"} { error "scan_en arrives after the controllers' wait" }
