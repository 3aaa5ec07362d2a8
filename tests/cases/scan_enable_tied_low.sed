# Deliberate fault for the scan shift check: one flip-flop of a chain has its scan enable tied low,
# so it loads its functional input on every shift edge
/\\u_link_rx\/slot\[8\]\[13\]\$_DFFE_PP_ /,/);/ s/\.SE([^)]*)/.SE(1'b0)/
