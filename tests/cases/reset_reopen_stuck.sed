# Deliberate fault for the reopening test, the sign-off's mutant 25: every reader of reopening sees
# 0, the update of closing and of reopening itself on clk_smp and its crossing to clk_dec
s/^\(    closing     <= smp_own & (closing | \)!reopening\( | dec_in_smp);\)$/\1!1'b0\2/
s/^\(    reopening   <= (closing & !smp_own) | (\)reopening\( & closed_seen);\)$/\11'b0\2/
s/^\(    \.d   ({\)reopening\(, closing}),\)$/\11'b0\2/
