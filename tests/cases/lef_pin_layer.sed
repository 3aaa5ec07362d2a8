# Failing case for make lef_pins_bad: the clk_smp pin of the abstract moves from M6 to M5
/^  PIN clk_smp$/,/^  END clk_smp$/s/LAYER M6 ;/LAYER M5 ;/
