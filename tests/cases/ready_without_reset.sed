# Deliberate fault for the netlist unknown-output check: the vb_ready flip-flop takes its own
# output as its next state, so no reset reaches it
/\\u_link_rx\/vb_ready\$_DFF_P_ /,/);/ s/\.D([^)]*)/.D(vb_ready)/
