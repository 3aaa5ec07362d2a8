# Deliberate fault for release 1.7: a clk_smp reset alone makes the receiver learn the numbering anew
s/^    end else if (link_start \&\& !start_valid) begin$/    end else if (smp_reset || (link_start \&\& !start_valid)) begin/
