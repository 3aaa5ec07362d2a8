# Deliberate fault for release 1.1: PARITY_ERRORS is cleared by a write to any address but its own
s/write_done \&\& address == ADDRESS_PARITY_ERRORS)/write_done \&\& address != ADDRESS_PARITY_ERRORS)/
