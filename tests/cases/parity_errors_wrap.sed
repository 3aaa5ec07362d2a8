# Deliberate fault for release 1.6: PARITY_ERRORS wraps from 0xFFFF to 0 instead of stopping
s/parity_errors     <= counted(parity_errors, /parity_errors     <= counted(16'd0, /
