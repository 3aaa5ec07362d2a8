# Asynchronous and quasi-static inputs

set fastest_period [expr {min($clk_smp_period, $clk_dec_period)}]

# Bound the resets to one fast period and drop their hold checks: each reset is asynchronous and
# enters every domain through a reset synchronizer
set_max_delay $fastest_period -ignore_clock_latency -from [get_ports {rst_smp_n rst_dec_n}]
# Drop hold on the resets, whose release is retimed by the reset synchronizers
set_false_path -hold -from [get_ports {rst_smp_n rst_dec_n}]

# Bound the pulse counts to one fast period: they are set while shifting and stay still until the
# controller has seen scan_en fall through its synchronizer, four fast cycles before the first pulse
set_max_delay $fastest_period -ignore_clock_latency -from [get_ports {test_smp_pulses[*] test_dec_pulses[*]}]
# Drop hold on the pulse counts, which are quasi-static
set_false_path -hold -from [get_ports {test_smp_pulses[*] test_dec_pulses[*]}]
