# Scan shift mode of the compact derivative: the release 1.1 constraints

# Hold test_mode high, so the clock controllers are in test
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high: each controller passes scan_clk, and every chain flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# The fast clocks reach only the controllers' own flip-flops in this mode
source constraints/clocks_fast.sdc

# Stop each fast clock at its controller's gate, which stays closed while shifting
set_sense -type clock -stop_propagation -clocks [get_clocks clk_smp] [get_pins u_occ_smp/u_gate/GCLK]
# Stop clk_dec likewise at its controller's closed gate
set_sense -type clock -stop_propagation -clocks [get_clocks clk_dec] [get_pins u_occ_dec/u_gate/GCLK]

# Create the shift clock
set scan_clk_period 10000.0
create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_clk_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# Time every other port against scan_clk, 40% of its period each way
set shift_clock [at_mean_arrival scan_clk]
set shift_inputs [get_ports {smp_data[*] smp_valid smp_gate vb_data[*] vb_type[*] vb_valid pc_ready scan_in[*]}]
set_input_delay {*}$shift_clock -max [expr {0.4 * $scan_clk_period}] $shift_inputs
set_input_delay {*}$shift_clock -min 0.0 $shift_inputs
set_output_delay {*}$shift_clock -max [expr {0.4 * $scan_clk_period}] [all_outputs]
set_output_delay {*}$shift_clock -min 0.0 [all_outputs]

source constraints/asynchronous.sdc
