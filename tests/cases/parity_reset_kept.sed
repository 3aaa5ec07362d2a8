# Deliberate fault for release 1.6: a clk_smp reset leaves PARITY_INJECT as it is
s/^      parity_inject <= 1'b0;$/      parity_inject <= parity_inject;/
