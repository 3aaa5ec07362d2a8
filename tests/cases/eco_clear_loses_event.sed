# Deliberate fault for release 1.1: a clear leaves 0, and the events of its cycle are lost
s/sum = {1'b0, clear ? 16'd0 : count} + {15'd0, events};/sum = clear ? 17'd0 : {1'b0, count} + {15'd0, events};/
