# Deliberate fault for the shift multiplexer test, the sign-off's mutant 5: the inverter of the
# shift select always sees 0, so the multiplexer also passes the gated fast clock while shifting
/u_select_inv (/,/);/s/\.A (shift_select),/.A (1'b0),/
