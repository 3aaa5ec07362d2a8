# Deliberate fault for release 1.7: the link clear of a clk_dec reset makes the receiver learn the numbering anew
s/^    end else if (link_start \&\& !start_valid) begin$/    end else if (smp_link_clear || (link_start \&\& !start_valid)) begin/
