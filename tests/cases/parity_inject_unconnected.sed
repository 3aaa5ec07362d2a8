# Deliberate fault for release 1.6: the history's injection input is tied low, so the register reads
# back but no word is stored with wrong parity
/^  tae_history u_history ($/,/^  );$/s/^    \.parity_inject (parity_inject),$/    .parity_inject (1'b0),/
