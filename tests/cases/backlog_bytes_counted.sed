# Deliberate fault for release 1.8: the count of starts that a clear takes looks at bit 9 of each entry inverted, so it counts packet bytes
s/^      if (4'(i) < queue_used \&\& storage\[read_count\[2:0\] + 3'(i)\]\[9:8\] == TYPE_START) begin$/      if (4'(i) < queue_used \&\& {~storage[read_count[2:0] + 3'(i)][9], storage[read_count[2:0] + 3'(i)][8]} == TYPE_START) begin/
