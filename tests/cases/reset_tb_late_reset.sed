# Deliberate fault for release 1.4: every clk_smp register takes the controller's reset four clk_smp
# cycles late, past the end of the reset window
s/^    \.smp_reset      (smp_reset),$/    .smp_reset      (smp_reset_answered),/
/^  \/\/ Open the window branch while a word is in stages 1 to 4/i\
  logic       smp_reset_answered;\
  logic [3:0] smp_reset_delay;\
\
  always_ff @(posedge smp_clock) begin\
    smp_reset_delay <= {smp_reset_delay[2:0], smp_reset_answered};\
  end\
\
  assign smp_reset = smp_reset_delay[3];\

