# Deliberate fault for the unknown-output test of releases 1.0 to 1.3: closing no longer rises at
# once when rst_dec_n is seen, so both resets at power-up leave it and closed unknown
s/^\(    closing     <= smp_own & (closing | !reopening\) | dec_in_smp);$/\1);/
