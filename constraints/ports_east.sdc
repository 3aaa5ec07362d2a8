# East edge, clk_dec: validated bits in, predictor coefficients out

set east_clock [at_mean_arrival clk_dec]

# Validated bits and configuration bytes
set vb_inputs [get_ports {vb_data[*] vb_type[*] vb_valid}]
set_input_delay {*}$east_clock -max 625.0 $vb_inputs
set_input_delay {*}$east_clock -min 0.0 $vb_inputs
set_output_delay {*}$east_clock -max 625.0 [get_ports vb_ready]
set_output_delay {*}$east_clock -min 0.0 [get_ports vb_ready]

# Predictor coefficients and responses
set pc_outputs [get_ports {pc_data[*] pc_ctx[*] pc_valid}]
set_output_delay {*}$east_clock -max 560.0 $pc_outputs
set_output_delay {*}$east_clock -min 0.0 $pc_outputs
set_input_delay {*}$east_clock -max 560.0 [get_ports pc_ready]
set_input_delay {*}$east_clock -min 0.0 [get_ports pc_ready]

# Launch the asynchronous reset at the clock edge, so that the paths which its bound covers have an
# arrival in every timer
set_input_delay {*}$east_clock 0.0 [get_ports rst_dec_n]
