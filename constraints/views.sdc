# Functional mode for the block's timing views

# Leave out the neighbours' drivers, since the timing model would count the clock port's driver
# into every arc. The chip's own drivers time the ports instead.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports scan_clk]

source constraints/clocks_fast.sdc
set_load 5.0 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
source /opt/signoff/sdc.tcl
source constraints/ports_west.sdc
source constraints/ports_east.sdc
source constraints/asynchronous.sdc
source constraints/crossings.sdc
