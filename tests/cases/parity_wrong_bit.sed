# Deliberate fault for release 1.6: injection inverts bit 51, the parity of sample B0, instead of bit 50
s/{6'd0, port_parity\[7:1\], port_parity\[0\] ^ parity_inject, /{6'd0, port_parity[7:2], port_parity[1] ^ parity_inject, port_parity[0], /
