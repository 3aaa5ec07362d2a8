# Deliberate fault for release 1.1: a counter stops only once it holds 0xFFFF, so a pair of
# dropped entries takes DROPPED_BITS from 0xFFFE to 0
s/return sum\[16\] ? 16'hFFFF : sum\[15:0\];/return (!clear \&\& count == 16'hFFFF) ? 16'hFFFF : sum[15:0];/
