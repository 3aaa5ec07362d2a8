# Deliberate fault for the unknown-output test of release 1.4: the count of cycles with smp_own held
# no longer ends reopening, which then clears only through its loop with closed
s/^\(    reopening   <= (closing & !smp_own) | (reopening & closed_seen\) & !own_held\[OWN_CYCLES-1\]);$/\1);/
