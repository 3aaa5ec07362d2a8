# Crossings between clk_smp and clk_dec

set crossing_bound [expr {min($clk_smp_period, $clk_dec_period)}]
set synchronizer_inputs [get_pins {*_sync/stage1*/D}]

# Bound every path into a synchronizer's first stage to one fast period, so that the bits of a
# Gray pointer arrive in order. The synchronizers retime them.
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
# Drop hold into the synchronizers' first stages, which retime their input
set_false_path -hold -to $synchronizer_inputs

# Bound the receive queue's entries to one fast period on their way to clk_smp: an entry is read
# only once its write pointer has crossed, two clk_smp cycles after it was written
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_link_rx/storage*}] -to [get_clocks clk_smp]
# Drop hold from the receive queue's entries to clk_smp, since they stand still while read
set_false_path -hold -from [get_cells {u_link_rx/storage*}] -to [get_clocks clk_smp]

# Bound the transmit queue's entries on their way to clk_dec likewise
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_link_tx/storage*}] -to [get_clocks clk_dec]
# Drop hold from the transmit queue's entries to clk_dec, since they stand still while read
set_false_path -hold -from [get_cells {u_link_tx/storage*}] -to [get_clocks clk_dec]
