# Deliberate fault for release 1.1: a clear that meets an event is ignored
s/sum = {1'b0, clear ? 16'd0 : count} + {15'd0, events};/sum = {1'b0, clear \&\& events == 2'd0 ? 16'd0 : count} + {15'd0, events};/
