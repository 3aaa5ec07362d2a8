Equivalence of the placed netlist
=================================

CI proves the netlist of the placement stage equal to the RTL
(``make equivalence``), with scan_en held low.

The first attempt compared the RTL directly with the placed netlist, whose
synthesis had inferred 314 clock gates. The checker found no relation
between the registers and gave no answer after 15 to 20 minutes in every
setting tried, and an undecided proof counts as a failure.

The proof was therefore split in two. The RTL is proved equal to a second
synthesis of the same RTL without inferred clock gates, which builds its
operators as the first synthesis did. That netlist is then proved equal to
the placed one register by register, with each clock gate read as the
enable of its flip-flops. The first proof took about 40 s and the second
about 17 s, and both end with exit code 0 (EQUIVALENT).

Both proofs hold scan_en low and ignore glitches on clocks and resets, so
the scan paths and the clock controllers' behaviour in test modes are left
to the testbench and to the scan simulation of the full pass.
