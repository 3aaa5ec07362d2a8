# Deliberate fault for release 1.6: PARITY_INJECT reads 0 at its address, as an unlisted one does
/^      ADDRESS_PARITY_INJECT:     read_value = {15'd0, parity_inject};$/d
