# Deliberate fault for release 1.8: the drop of starts that began before a clk_smp reset never ends
s/^      stale_watch <= 1'b0;$/      stale_watch <= 1'b1;/
