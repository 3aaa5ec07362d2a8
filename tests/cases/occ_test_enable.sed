# Deliberate fault for the netlist clock check: the clk_smp controller's gate takes its test
# enable from test_mode instead of the tie-low cell, so it stays open through capture
/\\u_occ_smp\/u_gate /,/);/ s/\.SE([^)]*)/.SE(test_mode)/
