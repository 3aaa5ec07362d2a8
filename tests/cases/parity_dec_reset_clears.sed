# Deliberate fault for release 1.6: the link clear of a clk_dec reset also clears PARITY_INJECT
s/^    end else if (write_done) begin$/    end else if (link_clear) begin\
      parity_inject <= 1'b0;\
&/
