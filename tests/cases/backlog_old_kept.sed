# Deliberate fault for release 1.8: a start that a reset held back 64 or more sectors is kept
s/^  assign start_old    = start_age >= 17'sd64;$/  assign start_old    = 1'b0;/
