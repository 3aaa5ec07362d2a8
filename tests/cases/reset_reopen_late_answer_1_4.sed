# Deliberate fault for the reopening test of release 1.4, as reset_reopen_late_answer.sed for 1.0
# to 1.3: reopening reaches closed through a third flip-flop, so clk_dec answers a quick
# reassertion of rst_smp_n one clk_dec cycle later
/^  logic   reopening_seen;$/a\
  logic   reopening_late;
s/^    closed <= !reopening_seen & (closing_seen | smp_in_dec);$/    reopening_late <= reopening_seen;\
    closed <= !reopening_late \& (closing_seen | smp_in_dec);/
