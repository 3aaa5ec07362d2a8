# Deliberate fault for release 1.6: the history takes PARITY_INJECT through one more flip-flop, so
# both ends of an injected run come one word late
/^  logic \[63:0\] write_word;$/a\
  logic        inject_late;
s/^  assign write_word = {6'd0, port_parity\[7:1\], port_parity\[0\] ^ parity_inject, /  assign write_word = {6'd0, port_parity[7:1], port_parity[0] ^ inject_late, /
/^  \/\/ Store sample A0 with wrong parity while injection is on$/i\
  always_ff @(posedge clk) begin\
    inject_late <= parity_inject;\
  end\

