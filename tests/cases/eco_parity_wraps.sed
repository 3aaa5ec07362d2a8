# Deliberate fault for release 1.1: PARITY_ERRORS alone wraps from 0xFFFF to 0
s/parity_errors     <= counted(parity_errors, /parity_errors     <= counted(16'd0, /
