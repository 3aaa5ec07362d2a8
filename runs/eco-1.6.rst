Release 1.6: parity error injection on 1.5's spare cells
========================================================

Release 1.6 adds ``PARITY_INJECT`` at 0x11 and sets ``REVISION`` to 0x0003,
as a metal-only change of the 1.5 final layout. The RTL change is
``eco/parity/rtl.patch`` on the 1.4 sources, and ``make parity_layout``
builds the layout in ``build/tae_1_6``: the decode search reads the 1.5
netlist, ``eco/parity/change.tcl`` rewires spare cells on the 1.5 final
database, fill included, and ``flow/finish.tcl`` writes the views without
placing any filler. The first routed change passed every check but one, and
that one was a setting of the sign-off configuration.

Two risks settled first
-----------------------

The first risk was that synthesis of the 1.6 RTL builds the predictor's
products differently from 1.5's synthesis, as the 1.4 reference did against
1.3. ``make parity_operands`` counts, in each of the twelve gradient
products, the loads that each operand's bits have inside the product's
cone. The recoded operand feeds only the digit encoders and has about a
third of the other's loads::

   gradient[ 0]  recodes error_a      (127 loads, cone  598)  against error_a      (136 loads, cone  634)  same
   ...
   gradient[11]  recodes error_b      (118 loads, cone  618)  against error_b      (120 loads, cone  594)  same
   PASS all 12 products recode the same operand
   FAIL 4 of 12 products recode another operand
   The operand comparison fails on 1.3 against 1.4, as it should

.. list-table:: Synthesis (FLOW-040 of each run)
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Estimated setup at 941.176 ps
   * - 1.5
     - 48,238
     - 8,037
     - +5 ps
   * - 1.6
     - 47,848
     - 8,038
     - +2 ps

The one register more is ``PARITY_INJECT``. The cell count falls by 390,
spread over the design, and every product recodes error_a or error_b as in
1.5.

The second risk was that the sign-off's equiv check would not pair the RTL
register with a spare flip-flop that keeps its spare name. ``make
parity_trial`` makes the change's connections on the 1.5 database without
routing and runs ``signoff run --only equiv,frozen`` on them::

   PASS  equiv        6 of 6 items passed, 100 s
   PASS  frozen       9 of 9 items passed, 113 s

equiv proved all 8,040 registers' next states, the spare among them, and
listed no undecided point. frozen kept base layers, ports, pins, pin order,
outline and M8, M9, V7 and V8 with 0 changes. Run again with the final
layer list (M7 to M9, V6 to V8), the trial gave equiv 6 of 6 and frozen 11
of 11.

The decode search
-----------------

``eco/parity/decode_search.py`` simulates the 1.5 netlist's configuration
unit, cut at flip-flops, and names the nets that carry functions the change
needs. It finds write_done (``_033582_``, with its inverse ``_033583_``),
the synchronous reset (``_011181_``), each address bit in both polarities,
and two-bit decodes that the 0x01 and 0x0B decodes share: address[1:0] at
01, address[3:2] at 00, address[1:0] not 10, address[3:2] not 11 and
address[7:4] at 0. No net decodes 0x0E, 0x11 or the low nibble 0001 alone.
It fails on tests/cases/parity_decode_missing.sed, where the decoder's byte
strobe reads cfg_header in place of its inverse (``make parity_decode_bad``).

The change
----------

The change takes each gate from the free spare of its kind nearest the
cells it joins, and no cell is added, removed, moved or resized.

.. list-table:: Spare cells used (build/tae_1_6/reports/11_spares_used.txt)
   :header-rows: 1

   * - Spare
     - Cell
     - Function
   * - spare_47_flop1
     - SDFHx1
     - ``PARITY_INJECT``, its QN the inverse of the bit
   * - spare_48_nand, spare_53_nand, spare_48_nor, spare_53_nor, spare_42_nand
     - NAND2, NAND2, NOR2, NOR2, NAND2
     - address 0x11, from address[1:0] at 01, address[3:2] at 00 and the bits
   * - spare_47_nor, spare_47_inv0
     - NOR2, INV
     - write of 0x11 from write_done, and its inverse
   * - spare_47_mux_ao, spare_41_nor
     - AO22, NOR2
     - next value: value_low bit 0 on a write, else the register, then the
       synchronous reset
   * - spare_49_nor, spare_48_aoi
     - NOR2, AOI22
     - address 0x0E from the two-bit decodes and address[7:4] at 0, merged with
       the old answer bit 0
   * - spare_48_mux_ao, spare_49_nand
     - AO22, NAND2
     - read-back of the bit at 0x11, and the new answer bit 0
   * - spare_45_inv1, spare_45_mux_inv, spare_45_aoi
     - INV, INV, AOI22
     - port_parity[0] XOR ``PARITY_INJECT``, inverted, into the INVx5 that
       drives bit 50 of the four history SRAMs

.. image:: images/eco-1.6.png
   :width: 200
   :alt: Routed 1.6, used spares in red, free spares in green, reset controller in orange

The picture (``make parity_picture``) rings the used spares in red, the free
ones in green and the reset controller's cells in orange.

That is 17 cells in 7 clusters (41, 42, 45, 47, 48, 49 and 53): one
flip-flop, 4 NAND2, 5 NOR2, 3 INV, 2 AO22 and 2 AOI22. Three pins of
existing cells moved: the SI of ``u_config/offset_high[8]`` to the new
register's QN, the D of ``u_config/answer_data[0]`` to the new answer bit,
and the A of the inverter ``_062062_`` to the inverted parity. The
inversion sits after ``u_history/port_parity[0]``, so the smp_data port
paths keep their budget.

The register is clocked from ``clknet_leaf_41__008551_``, which it shares
with ``u_config/offset_high[6]``. Only tree buffers stand between that leaf
and the clock controller ``u_occ_smp/u_mux``, whose gate passes every
functional cycle, so no enabled register's gate can swallow a write or a
reset. Its scan enable is that of ``offset_high[6]``, which reaches the
scan_en port through buffers and inverter pairs, and it is stitched into
chain 4 between ``offset_high[6]`` and ``offset_high[8]``, 0.43 um from the
spare. Chain 4 grows from 522 to 523 flip-flops, and the clk_smp chains now
span 521 to 523 (0.38%).

The script starts the incremental global route before any change, takes
the wires off the 41 nets whose pins changed (the 7 tie nets of the used
spares among them), and routes them in detail::

   17 spare cells used in 7 clusters: 1 SDFHx1_ASAP7_75t_R, 4 NAND2x1_ASAP7_75t_R, 5 NOR2x1_ASAP7_75t_R, ...
   0 cells added, 0 removed, 0 moved, 0 resized; 3 pins of existing cells moved
   41 nets routed again, 0 of them still wired before detailed routing
   router violations 0

The nets routed again are the 17 new ones (``eco_answer_0``, ``eco_held_n``,
``eco_high_a_n``, ``eco_high_b``, ``eco_inject``, ``eco_low_e``,
``eco_low_n``, ``eco_match_a``, ``eco_match_n``, ``eco_next``,
``eco_others_n``, ``eco_parity_a0``, ``eco_parity_inject_n``,
``eco_readback_n``, ``eco_stored_a0_n``, ``eco_write``, ``eco_write_n``),
the 7 tie nets of the clusters used (``spare_41_low``, ``spare_42_low``,
``spare_45_low``, ``spare_47_low``, ``spare_48_low``, ``spare_49_low``,
``spare_53_low``), and 17 existing nets that gained or lost a pin:
``_000596_``, ``_000719_``, ``_000952_``, ``_004286_``, ``_011181_``,
``_013588_``, ``_013590_``, ``_013591_``, ``_013967_``, ``_013988_``,
``_013989_``, ``_014028_``, ``_014222_``, ``_025063_``, ``_033583_``,
``clknet_leaf_41__008551_``, ``net399``. The detailed router also moved
three wires and four vias of one neighbouring net, ``_033727_``, to make
room. ``make parity_layers`` compares the two final DEFs net by net:

.. list-table:: Layers with changed wires or vias (build/tae_1_6/reports/11_changed_layers.txt)
   :header-rows: 1

   * - Layer
     - Nets
   * - M2, M3, M4, M5, M6
     - 41, 40, 30, 17, 4
   * - V1, V2, V3, V4, V5
     - 40, 42, 30, 17, 4
   * - M7, M8, M9, V6, V7, V8
     - 0

The table counts each via on its cut layer. The sign-off counts it on the
metals it joins as well, so for it the 37 new V1 vias change M1 too. The
four nets on M6 are two old ones that crossed the block on it
(``_004286_``, port_parity[0]'s QN, and ``_025063_``, the old answer bit) and
two new ones. The special nets of the grid are unchanged.

Sign-off
--------

The first whole run of ``signoff/tae_1_6.toml`` listed M1 among the frozen
layers, and failed there alone::

   FAIL  frozen       11 of 12 items passed, 217 s
           fail layer/M1: 37 changes: _000719_ (VIA12 new at 55.863 101.907), ...

M1 carries no wire of the change, but its V1 vias land on the cells' M1
pins. With M1 taken off the list, the run with ``--record`` gave SIGNOFF
PASS and wrote the 16 ``tae_1_6`` rows of runs/signoff.csv::

   PASS  equiv        6 of 6 items passed, 220 s
   PASS  frozen       11 of 11 items passed, 183 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tae_1_6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The same run made ``make equivalence_bad`` inconclusive on 1.6: the
team's layout proof pairs registers by name, and with a fault in the
netlist it could not pair ``spare_47_flop1``. The change now writes the RTL
register that each spare flip-flop holds (``11_register_names.txt``), and
the proof's copy of the netlist gives the spare that name
(``flow/rename_cells.py``). The proof is EQUIVALENT and the failing case is
NOT-EQUIVALENT again. The final netlist keeps the spare's name.

.. list-table:: Before and after, from the sign-off of each (build/signoff/tae_1_5 and tae_1_6)
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
   * - Cells added, removed, moved, resized against 1.5
     - 
     - 0, 0, 0, 0
   * - Nets routed again
     - 
     - 42
   * - Setup at SS, func and capture
     - +34.0 ps
     - +34.1 ps
   * - Setup at TT and FF, func and capture
     - +244.2 and +323.1 ps
     - +244.3 and +323.7 ps
   * - Hold at SS, TT and FF, every mode
     - +25.0, +14.8 and +7.5 ps
     - +25.0, +14.8 and +7.5 ps
   * - clk_smp latest arrival at SS, TT, FF
     - 235.31, 178.40, 147.34 ps
     - 235.33, 178.41, 147.35 ps
   * - clk_smp tree at SS and FF (``make clock_budget_final``)
     - 265.0 / 40.9 ps, 171.0 / 33.2 ps
     - 265.0 / 40.9 ps, 171.0 / 33.2 ps
   * - clk_dec tree at SS and FF
     - 150.7 / 7.8 ps, 96.7 / 9.6 ps
     - 150.7 / 7.8 ps, 96.7 / 9.6 ps
   * - Port skew
     - 90.65 ps
     - 90.67 ps
   * - Chains on clk_smp, clk_dec
     - 15 of 521 to 522, 194
     - 14 of 521 to 522 and chain 4 of 523, 194
   * - scan_en arrival, routed (``make scan_en_arrival ARRIVAL_STAGE=final``)
     - 1,489.1 ps
     - 1,489.1 ps
   * - SLVT share (``make check_final``)
     - 15.5%
     - 15.5%
   * - Wire length and vias
     - 325,076 um, 538,643
     - 325,358 um, 538,788
   * - Power (estimate)
     - 74.086 mW
     - 74.089 mW
   * - Static drop VDD / VSS, bumps centred (estimate)
     - 1.55% / 2.20%
     - 1.55% / 2.20%
   * - Shifted 21.6 um in x (``make parity_drop``)
     - 2.10% / 1.90%
     - 2.10% / 1.90%
   * - Shifted 21.6 um in y
     - 1.52% / 2.18%
     - 1.52% / 2.18%

The clock tree gains one sink on ``clknet_leaf_41``, which moves the
clk_smp arrivals by 0.01 ps. The change's wires add 282 um and 145 vias.

Own checks on the final layout and netlist, each beside its failing case,
all passed (steps of ``make signoff``, run in the working build):

* read-back of the views at SS and FF in every mode, 6 of 6, and its two
  failing cases;
* the LEF equal to 1.5's byte for byte (``make lef_same``), its 249 pins
  equal to 1.5's, and pin order against 1.1, each with its failing case;
* ``make check_final``: 37 checks, 17 used and 1,083 free spares, and
  ``make spares_bad``;
* the clock budget per clock and mode at SS and FF, and scan_en arrival,
  each with its failing case;
* the scan shift through 16 of 16 chains with 8,016 flip-flops, and the
  pulse counts of 42 of 42 rows, each with its failing case;
* no unknown control output from X at 941.176 and 888.889 ps, and its
  failing case;
* the clock gating test on the 1.6 RTL;
* the final netlist EQUIVALENT to the 1.6 RTL, and its failing case.

What was not done
-----------------

* No timing repair was needed, so no spare served as a buffer. The change
  has setup +34.1 ps and hold +7.5 ps at its worst, on paths it does not
  touch.
* The paths through the new logic were read on their own only at SS, by a
  session on the final database with the sign-off's SS parasitics and a 5%
  derate: setup +518.8 ps from the register to bit 50 of the SRAMs, +221.3
  ps into ``answer_data[0]`` and +261.1 ps into the register. Their hold at
  FF rests on the sign-off's slack check alone, whose worst is +7.5 ps on
  paths the change does not touch.
* The ATPG patterns were not generated again for the longer chain 4.
* The trial ran on the change without routing, so its frozen check kept
  only the grid layers.
