# Functional mode of the compact derivative: the release 1.1 constraints

# Hold the clock controllers on their fast clocks: test_mode low selects the functional path
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low: scan data pins and the shift multiplexer are deselected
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
