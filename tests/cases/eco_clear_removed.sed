# Deliberate fault for release 1.1: writes to the counters are ignored, as in release 1.0
s/sum = {1'b0, clear ? 16'd0 : count} + {15'd0, events};/sum = {1'b0, count} + {15'd0, events};/
