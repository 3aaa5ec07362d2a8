# Deliberate fault for release 1.4: the clk_smp registers are also reset through a two-stage
# synchronizer of rst_smp_n, without waiting for clk_dec to close the east ports
s/^    \.smp_reset      (smp_reset),$/    .smp_reset      (smp_reset_answered),/
/^  \/\/ Open the window branch while a word is in stages 1 to 4/i\
  logic       smp_reset_answered;\
  logic [1:0] smp_reset_raw;\
\
  always_ff @(posedge smp_clock) begin\
    smp_reset_raw <= {smp_reset_raw[0], !rst_smp_n};\
  end\
\
  assign smp_reset = smp_reset_answered | smp_reset_raw[1];\

