# Deliberate fault for the reopening test of release 1.4, as reset_reopen_stuck.sed for 1.0 to 1.3:
# every reader of reopening sees 0, the update of closing, of reopening itself and of smp_reset on
# clk_smp and its crossing to clk_dec
s/^\(    closing     <= smp_own & (closing | \)!reopening\( | dec_in_smp);\)$/\1!1'b0\2/
s/^\(    reopening   <= (closing & !smp_own) | (\)reopening\( & closed_seen & !own_held\[OWN_CYCLES-1\]);\)$/\11'b0\2/
s/^\(    smp_reset_q <= smp_own & (smp_reset_q | (closing & closed_seen & \)!reopening\());\)$/\1!1'b0\2/
s/^\(    \.d   ({\)reopening\(, closing}),\)$/\11'b0\2/
