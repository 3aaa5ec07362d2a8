# Deliberate fault for release 1.7: the receiver takes every start's count as valid
s/^  assign start_valid  = start_age\[7\] == start_age\[6\];$/  assign start_valid  = 1'b1;/
