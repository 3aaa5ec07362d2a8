# Deliberate fault for the reopening test: reopening reaches closed through a third flip-flop, so
# clk_dec answers a quick reassertion of rst_smp_n one clk_dec cycle later
/^  logic   reopening_seen;$/a\
  logic   reopening_late;
s/^    closed <= closing_seen | (smp_in_dec & !reopening_seen);$/    reopening_late <= reopening_seen;\
    closed <= closing_seen | (smp_in_dec \& !reopening_late);/
