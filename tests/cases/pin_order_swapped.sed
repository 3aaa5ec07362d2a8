# Failing case for make pin_order_bad: eqw_valid and eqw_addr[0] trade places on the west edge
s/^  \(PIN\|END\) eqw_valid$/  \1 swapped_pin/
s/^  \(PIN\|END\) eqw_addr\[0\]$/  \1 eqw_valid/
s/^  \(PIN\|END\) swapped_pin$/  \1 eqw_addr[0]/
