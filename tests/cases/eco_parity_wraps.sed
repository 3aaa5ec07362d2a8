# Deliberate fault for release 1.1: PARITY_ERRORS alone wraps from 0xFFFF to 0
s/parity_errors     <= counted(parity_errors, {1'b0, inc_parity}, write_done \&\& address == ADDRESS_PARITY_ERRORS);/parity_errors     <= (write_done \&\& address == ADDRESS_PARITY_ERRORS) ? 16'(inc_parity) : parity_errors + 16'(inc_parity);/
