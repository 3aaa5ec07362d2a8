# Deliberate fault for the unknown-output test of release 1.4: the count runs only while both resets
# are seen, so a power-up in which rst_dec_n falls late fills it too late to settle reopening
s/^    if (smp_own) begin$/    if (smp_own \&\& dec_in_smp) begin/
