# clk_dec never sees reopening, so closed is not withdrawn (mutant 12 of release 1.4)
s/^    closed <= !reopening_seen & (closing_seen | smp_in_dec);$/    closed <= 1'b1 \& (closing_seen | smp_in_dec);/
