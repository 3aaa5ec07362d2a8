# Deliberate fault for release 1.6: PARITY_INJECT stores bits 15:1 of a write beside bit 0 and reads
# them back, while injection still follows bit 0
/^  logic \[15:0\] parity_errors;$/a\
  logic [14:0] inject_high;
/^      parity_inject <= 1'b0;$/a\
      inject_high   <= '0;
s/^        ADDRESS_PARITY_INJECT: parity_inject <= write_value\[0\];$/        ADDRESS_PARITY_INJECT: {inject_high, parity_inject} <= write_value;/
s/^      ADDRESS_PARITY_INJECT:     read_value = {15'd0, parity_inject};$/      ADDRESS_PARITY_INJECT:     read_value = {inject_high, parity_inject};/
