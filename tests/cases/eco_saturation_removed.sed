# Deliberate fault for release 1.1: every counter wraps from 0xFFFF to 0 again
s/    if (sum < count) begin/    if (1'b0) begin/
