# Deliberate fault for release 1.1: every counter wraps from 0xFFFF to 0 again
s/return sum\[16\] ? 16'hFFFF : sum\[15:0\];/return sum[15:0];/
