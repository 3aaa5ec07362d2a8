# Deliberate fault for release 1.1: a clear leaves 0, and the events of its cycle are lost
s/      return {14'd0, events};/      return 16'd0;/
