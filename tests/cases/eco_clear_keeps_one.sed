# Deliberate fault for release 1.1: a clear that meets a pair of dropped entries keeps one
s/sum = {1'b0, clear ? 16'd0 : count} + {15'd0, events};/sum = clear ? {16'd0, |events} : {1'b0, count} + {15'd0, events};/
