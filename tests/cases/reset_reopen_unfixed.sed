# Deliberate fault for the reopening test of release 1.4: the controller of releases 1.0 to 1.3.
# closed answers without waiting for reopening to be seen, and smp_reset follows closed_seen. The
# count is left in place and read by nothing.
s/^    closed <= !reopening_seen & (closing_seen | smp_in_dec);$/    closed <= closing_seen | (smp_in_dec \& !reopening_seen);/
s/^\(    reopening   <= (closing & !smp_own) | (reopening & closed_seen\) & !own_held\[OWN_CYCLES-1\]);$/\1);/
s/^    smp_reset_q <= smp_own & (smp_reset_q | (closing & closed_seen & !reopening));$/    smp_reset_q <= smp_own \& closing \& closed_seen;/
