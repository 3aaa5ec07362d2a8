# Fast clocks of the 1.125 GHz grade: clk_smp at 888.889 ps, clk_dec as in releases 1.0 and 1.1

set clk_smp_period 888.889
set clk_dec_period 1250.0

# Create the sample clock
create_clock -name clk_smp -period $clk_smp_period [get_ports clk_smp]
set_clock_uncertainty -setup [expr {0.03 * $clk_smp_period}] [get_clocks clk_smp]
set_clock_uncertainty -hold 8.0 [get_clocks clk_smp]

# Create the detector clock
create_clock -name clk_dec -period $clk_dec_period [get_ports clk_dec]
set_clock_uncertainty -setup [expr {0.03 * $clk_dec_period}] [get_clocks clk_dec]
set_clock_uncertainty -hold 8.0 [get_clocks clk_dec]
