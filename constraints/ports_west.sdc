# West edge, clk_smp: samples in, equalizer coefficient writes out

set west_inputs [get_ports {smp_data[*] smp_valid smp_gate}]
set west_outputs [get_ports {eqw_data[*] eqw_addr[*] eqw_valid}]
set west_clock [at_mean_arrival clk_smp]

set_input_delay {*}$west_clock -max 376.0 $west_inputs
set_input_delay {*}$west_clock -min 0.0 $west_inputs
set_output_delay {*}$west_clock -max 376.0 $west_outputs
set_output_delay {*}$west_clock -min 0.0 $west_outputs

# Launch the asynchronous reset at the clock edge, so that the paths which its bound covers have an
# arrival in every timer
set_input_delay {*}$west_clock 0.0 [get_ports rst_smp_n]
