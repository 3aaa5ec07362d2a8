# At-speed capture mode of the compact derivative: the release 1.1 constraints

# Hold test_mode high: each controller passes its programmed pulses of the fast clock
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low: the shift multiplexer passes the gated fast clock, and scan data pins are deselected
set_case_analysis 0 [get_ports scan_en]
# Hold scan_in low: it reaches only the chains' scan inputs, which scan_en low deselects
set_case_analysis 0 [get_ports {scan_in[*]}]
# Hold scan_clk low, as the test protocol does outside shifting
set_case_analysis 0 [get_ports scan_clk]

source constraints/clocks_fast.sdc
source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/ports_west.sdc
source constraints/ports_east.sdc
source constraints/asynchronous.sdc
source constraints/crossings.sdc
