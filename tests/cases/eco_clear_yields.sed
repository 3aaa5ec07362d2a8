# Deliberate fault for release 1.1: a clear that meets an event is ignored
s/    if (clear) begin/    if (clear \&\& events == 2'd0) begin/
