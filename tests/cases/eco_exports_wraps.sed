# Deliberate fault for release 1.1: EXPORTS alone wraps from 0xFFFF to 0
s/exports           <= counted(exports, /exports           <= counted(16'd0, /
