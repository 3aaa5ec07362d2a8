# Deliberate fault for release 1.1: a counter stops only once it holds 0xFFFF, so a pair of
# dropped entries takes DROPPED_BITS from 0xFFFE to 0
s/    if (sum < count) begin/    if (count == 16'hFFFF) begin/
