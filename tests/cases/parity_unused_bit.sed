# Deliberate fault for release 1.6: injection inverts bit 58, which lies above the parity bits, so no
# word is read with a parity mismatch
s/{6'd0, port_parity\[7:1\], port_parity\[0\] ^ parity_inject, /{5'd0, parity_inject, port_parity, /
