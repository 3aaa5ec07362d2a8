# Deliberate fault for release 1.8: a start whose number broke the rules is placed by its number
s/^  assign start_broken = number_age < -17'sd64 || (number_step <= 8'sd0 \&\& number_age >= 17'sd64);$/  assign start_broken = 1'b0;/
