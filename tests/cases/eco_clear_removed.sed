# Deliberate fault for release 1.1: writes to the counters are ignored, as in release 1.0
s/    if (clear) begin/    if (1'b0) begin/
