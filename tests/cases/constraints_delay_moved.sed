# Hand-off constraints whose latest arrival at vb_valid is 100 ps later than the mode's own
s/^\(set_input_delay \)625\.0000\( -clock \[get_clocks {clk_dec}\] -max .*\[get_ports {vb_valid}\]\)$/\1725.0000\2/
