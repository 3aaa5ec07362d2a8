Release 1.1 ECO: saturating counters, clear on write, REVISION
=============================================================

Release 1.1 changes the configuration registers (doc/interface.rst). The six
counters stop at 0xFFFF, a write packet to a counter's address clears it
while keeping the event of that cycle, and ``REVISION`` at 0x0E reads 0x0001.
The change was made as an ECO on the 1.0 routed database after post-route
repair (``build/tae/results/11_eco.odb``). The 1.0 RTL, model, testbench and
flow scripts are unchanged, and ``make`` still rebuilds 1.0 from them. The
patches in ``eco/`` give the 1.1 RTL, model and testbench, which ``make
eco_sources`` applies to a copy under ``build/eco/src``.

The gate-level change
---------------------

``eco/counters.tcl`` finds its registers by name. These are the 96 counter
bits, the three state bits and eight address bits of the packet decoder, the
acknowledge register of the reset controller (which clears the link), the
link receiver's 2-bit dropped count and the read multiplexer's bit 0 at
``answer_data[0]``. It taps the synchronous reset from the repair tree of
``u_reset/smp_reset_q``, at the net of the wanted polarity nearest the
counters. Each counter bit's old sum stays in place, and the new logic sits
between the sum and the flip-flop's D pin:

* a bit of 1 to 15 takes (sum OR full) AND NOT clear (one OA21 each);
* bit 0 takes the cycle's count on a clear, which is the sum's bit 0 XOR the
  old bit 0, so the event of that cycle is kept; DROPPED_BITS takes bits 1:0
  from the link receiver's count;
* full is the old count at all ones outside reset; DROPPED_BITS is full when
  bits 15:2 are all ones and the sum's bit 2 has fallen, which is a carry
  out for every 2-bit count;
* clear is the write decode: the state leaves WRITE_HIGH for IDLE outside
  reset and outside the link clear, at the counter's address.

REVISION is an OR of the address decode into bit 0 of the read value, which
the 1.0 multiplexer leaves at 0 at 0x0E. No register was added, so the scan
chains and clock trees are those of 1.0.

The state's next value arrives late in the cycle (+250 ps of setup slack at
SS in 1.0, behind two hold buffers). The decode taps it ahead of the hold
buffers and carries it about 120 um to the counters. A first try with the
new cells at the middle of everything they connect, all of the regular Vt,
missed setup by 220 ps on 192 endpoints. The late net ran 70 um from a
weak AO32x1 to a NOR3 in the middle, and an unbuffered NOR3 drove the 120 um
to the counters. The post-route repair then recovered to +2.2 ps. In the
kept script each cell is placed beside the registers that it serves, and
the long wire has a BUFx8 at each end. Those buffers, the NOR3 and the
clear NAND2s and AND2s are SLVT, and the final OA21 and AO22 are LVT. The
worst setup slack of the 97 changed endpoints is then +39.3 ps at SS, and
the repair stage finds nothing to repair. A second try left one slew miss
on the write decode's 110 um wire (321.9 ps against 320 ps), which a BUFx4
at its driver removed. The equivalence proof found one more fault in the
second try. DROPPED_BITS tested for a wrap past 0xFFFE alone, but the proof
lets the link receiver's 2-bit count take the value 3, which the RTL's carry
also saturates from 0xFFFD. The kept script reads the carry from the sum's
bit 2 instead.

The reference netlist
---------------------

``make eco_reference`` synthesizes the patched copy as the equivalence
reference (``build/tae_1_1/results/1_synth.v``). The first RTL patch wrote
each counter as a 17-bit sum with a carry, and the REVISION value as one more
case of the read multiplexer. Sign-off's equivalence check against its
synthesis left 40 registers of ``u_predictor.gradient`` undecided after
911 s. These registers are unchanged logic, but synthesis had built two of
their operators differently from the 1.0 run. The kept patch states the same
function in the form of the gate-level change. It keeps the 1.0 16-bit sums,
takes a sum below the old count as a wrap, and ORs REVISION beside the
multiplexer. Synthesis of the reference also builds its operators as the 1.0
run did (``SYNTH_LIKE``, the 1.0 run's choices). Only the six new wrap
compares and one counter's adder were then chosen afresh, and equiv passed
in 82 s.

Cells and nets, from ``build/tae_1_1/reports/10_change.txt``:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cells added
     - 190: 89 OA21x2 (LVT), 23 OR4x1, 12 NAND2x2 (SLVT), 9 OR2x2,
       7 NOR3x1, 7 INVx1, 7 AO22x1 (LVT), 7 AND4x1, 7 AND2x2, 6 AND2x2
       (SLVT), 5 XNOR2x1, 5 NOR2x1, 2 BUFx8 (SLVT), 2 AND5x1, 1 NOR3x2
       (SLVT), 1 BUFx4
   * - Cells removed, resized or moved
     - 0
   * - Flip-flop D pins moved to a new net
     - 97 (96 counter bits and ``answer_data[0]``)
   * - Nets routed again
     - 401 by the script's count (190 new, 211 old), 414 by sign-off's
   * - Router violations after incremental detailed routing
     - 0

No existing cell had to go. Every 1.0 cell was locked through legalization,
and the router rerouted only the nets whose pins changed. The change stage
takes about 4 s, and the repair, finish and view stages are those of 1.0.

The estimate behind the goals
-----------------------------

The goals in ``signoff/tae_1_1.toml`` come from the logic above. Each of the
five 1-bit counters needs 29 cells: 7 for the full decode, 15 OA21s, 3 for
bit 0 and 4 for the clear. DROPPED_BITS needs 31, and the shared decode and
the long-wire buffers need 14. That gives 190, and a tenth more is allowed
for the post-route repair, so ``cells_added`` is at most 209. No cell is
removed or moved. The nets are the 190 new outputs and 217 old nets whose
pins change. These are 97 old sums, 96 counter outputs, 8 address, 3 state,
3 next-state, the acknowledge and 2 dropped-count outputs, and at most 7
reset nets. With a tenth more, ``nets_rerouted`` is at most 448.

Slack before and after
----------------------

``make final_slack`` on the 1.0 and 1.1 final layouts gives the same worst
slack per clock in every mode and corner, to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Mode, clock
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func and capture, clk_smp
     - +28.3
     - +21.0
     - +317.4
     - +9.5
   * - func and capture, clk_dec
     - +148.9
     - +35.5
     - +358.1
     - +10.7
   * - shift, clk_smp / clk_dec / scan_clk
     - +514.3 / +901.0 / +5,096.8
     - +56.8 / +51.9 / +21.0
     - +681.1 / +1,036.7 / +5,347.4
     - +21.0 / +19.0 / +9.5

The 97 changed endpoints alone had +67.0 ps of setup at SS and +43.2 ps of
hold at FF in 1.0, and have +39.3 ps and +54.6 ps in 1.1, in func and
capture. The numbers come from a timing session on each final database with
the flow's extraction rules.

Sign-off
--------

The whole sign-off of ``signoff/tae_1_1.toml`` passed in the clean-checkout
run of 41fab51 (runs/clean-signoff-1.1.rst). The lines that judge the ECO:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 338 s
   PASS  rtl          7 of 7 items passed, 1550 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tae_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures were cells_added 190, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 414, against goals of at most 209, 0, 0 and
448.

Views
-----

The views of 1.1 were rebuilt from its layout with ``make views`` in the 1.1
build folder, and ``make readback`` passed 6 of 6 mode and corner pairs. The
LEF equals 1.0's byte for byte. The Liberty models differ from 1.0's by at
most 0.05 ps in any table (shift SS). The constraints give the same budgets,
and only the register named as each budget's reference changed.

.. image:: images/eco-1.1.png
   :width: 300
   :alt: The ECO's cells in red beside the configuration registers in orange

The picture comes from ``make eco_picture`` on the 1.1 final layout. The ECO's
cells are red, the configuration registers orange and the SRAMs blue. The
decode cells at the top sit beside the packet decoder's state registers.
