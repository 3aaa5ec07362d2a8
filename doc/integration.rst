Rancocas-TAE integration notes
==============================

Rancocas-TAE is hardened as one flat block named ``tae`` on ASAP7 and closes
at 1.0625 GHz in functional, scan-shift and at-speed capture modes. The SoC
carries two instances, one per actuator. Each instance connects to its own
front end on the west edge and its own detector on the east edge, and to the
test controller on the south edge. The figures in the sections before the
release sections are those of release 1.0, built and signed off from a clean
checkout by ``make signoff`` (runs/clean-signoff.rst), which commit 850020a
still runs. Each release section gives its own, and those of release 1.8,
the release for a new integration, come from runs/clean-signoff-1.8.rst.
The make targets that the sections of releases 1.0 to 1.7 name are those of
850020a, where they run.
Figures that rest on the SRAM and regfile views are estimates, because those
views are typical only and sign-off derates them by 10%.

Views
-----

``make views`` writes every view of a layout into its build's
``results/views``, ``build/tae_1_8/results/views`` for release 1.8 with
``FLOW_BUILD=build/tae_1_8 DESIGN_JSON=eco/backlog/design.json``. Each timing model and each constraints file
comes from a session that read only its own corner.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``tae.gds``
     - the merged layout
   * - ``tae.v``
     - the final netlist, with scan
   * - ``tae.lef``
     - the abstract: signal pins, VDD and VSS on M8 and M9, obstructions on
       M1 to M7
   * - ``tae.spef``
     - parasitics of the routed block
   * - ``tae_MODE_CORNER.sdc``
     - constraints of func, shift and capture at slow and fast, in plain SDC
       that names only ports, clocks, cells and leaf pins
   * - ``tae_MODE_CORNER.lib``
     - a timing model of each mode at each corner, with the clock pins'
       insertion and the port arcs

The SDC files need only the netlist and the kit's Liberty files. Each mode has
one file for each corner, because every port budget is written against the
register nearest the mean clock arrival, and that register differs between
the corners. The models hold the block's 5% derates in their setup and hold
checks, but their clock-to-output arcs and clock tree paths are nominal, so
derate the block's instance as you derate your own cells.

``make readback`` reads the views back as a chip-level flow does: it places
the block by its LEF and one model in a small wrapper, loads the mode's
constraints and times the ports (runs/views-readback.rst). On the release
layout, every model arc agreed with the block's own timing within 0.6 ps at
SS and FF in all three modes, and all 247 pins had router access.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die (the LEF's SIZE)
     - 104.706 x 207.360 um, 21,711.8 um2
   * - Core
     - 102.546 x 205.200 um, 1.08 um inside the die on every side
   * - Signal layers
     - M1 to M7, obstructed over the whole block but for a notch at each pin
   * - Supply layers
     - M8 and M9, the block's mesh over the core

The block is twice as tall as it is wide. Place it in R0 or MX (mirrored
north to south). Both keep the sample and coefficient interface on the west
edge and the detector interface on the east edge, so the second instance can
be either. MX puts the test pins on the north edge and mirrors the supply
feed points, so give each instance the bump positions of its own orientation.
MY and R180 swap the west and east edges and suit only a floorplan whose
front end lies east of the block.

Route nothing of the chip over the block. Its signal layers are obstructed,
and M8 and M9 carry its supply mesh. The block needs no halo of its own,
because its 1.08 um ring holds no cell. Leave a routing channel beside the
west and east edges for the wires to the 122 and 86 pins there.

Pins
----

Positions are from the block's lower left corner in R0. Every pin is a square
on the die edge, reached on its own layer from outside the block.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - West
     - eqw_data (64), eqw_addr (5), eqw_valid
     - M6
     - y 3.8 to 98.0
   * - West
     - rst_smp_n, clk_smp
     - M6
     - y 101.2 and 106.2
   * - West
     - smp_data (48), smp_valid, smp_gate
     - M6
     - y 109.7 to 203.3
   * - East
     - pc_data (64), pc_ctx (6), pc_valid
     - M6
     - y 3.7 to 98.0
   * - East
     - rst_dec_n, clk_dec
     - M6
     - y 101.2 and 106.2
   * - East
     - vb_data (8), vb_type (2), vb_valid, vb_ready, pc_ready
     - M6
     - y 112.3 to 200.6
   * - South
     - test_smp_pulses (2)
     - M5
     - x 4.1 to 6.1
   * - South
     - scan_in (16), scan_out (16), interleaved
     - M5
     - x 10.3 to 94.4
   * - South
     - scan_en, scan_clk, test_mode
     - M5
     - x 50.4 to 54.4
   * - South
     - test_dec_pulses (2)
     - M5
     - x 98.6 to 100.6
   * - North
     - none
     -
     -

The protocol of each port is given in the Rancocas-TAE interface document.

Clocks
------

clk_smp and clk_dec are asynchronous to each other. Each fast clock passes
its controller at the pin, then the root gates and a tree of SLVT buffers to
every flip-flop and macro clock pin. The limits are 350 ps of insertion and
80 ps of skew per fast clock in every mode, controllers included.

The table gives the latest insertion from the pin and the skew over all
sinks, measured on the release tree by ``make clock_budget_final`` with a
BUFx4_ASAP7_75t_R driving the pin.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Clock
     - Mode
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - clk_smp
     - func, capture
     - 273.9
     - 35.0
     - 170.4
     - 25.6
   * - clk_smp
     - shift
     - 264.5
     - 5.9
     - 167.8
     - 2.9
   * - clk_dec
     - func, capture
     - 178.5
     - 8.3
     - 113.2
     - 8.5
   * - clk_dec
     - shift
     - 178.5
     - 4.4
     - 113.2
     - 2.2
   * - scan_clk
     - shift
     - 347.9
     - 105.2
     - 233.4
     - 69.2

In shift, clk_smp and clk_dec reach only their controllers' own flip-flops,
and scan_clk reaches every chain. scan_clk has no insertion or skew limit.

The port budgets count from the mean clock arrival at the block's registers,
so the front end and the detector balance their trees to the block's
insertion at the pins. Without a driver at the pin, on the extracted wires,
the port registers' arrivals span these ranges, which are also the first
entries of the models' clock tree tables:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - func, capture SS (ps)
     - func, capture FF (ps)
     - shift SS (ps)
     - shift FF (ps)
   * - clk_smp
     - 221.6 to 254.9
     - 136.1 to 162.8
     - 248.8 to 253.8
     - 160.4 to 162.8
   * - clk_dec
     - 153.0 to 167.0
     - 95.8 to 107.8
     - 163.5 to 167.0
     - 106.1 to 107.8
   * - scan_clk
     -
     -
     - 189.1 to 290.9
     - 119.8 to 182.8

A timer that reads the models propagates your clock into the block and adds
these figures itself. Balance your own tree so that the registers that drive
and take the block's ports are clocked at your pin's arrival plus the
block's mid-range figure at each corner.

Clock controllers and test
--------------------------

Each fast domain has an on-chip clock controller at its pin. Its multiplexer
passes scan_clk when test_mode and scan_en are both high, and otherwise the
fast clock through the controller's gate. In functional mode (test_mode low)
the gate is open. In capture (test_mode high, scan_en low) the gate passes
exactly the programmed number of fast pulses.

Hold rst_smp_n and rst_dec_n high throughout shift and capture. A capture
goes as follows:

1. Shift with test_mode and scan_en high. While shifting, set the pulse
   count of one domain (test_smp_pulses or test_dec_pulses, 0, 1 or 2) and
   the other to 0. The value 3 is reserved and gives no pulse.
2. Keep clk_smp and clk_dec running, stop scan_clk low and lower scan_en.
3. Each controller samples scan_en through a two-stage synchronizer and,
   five fast cycles after that shows it low, passes its pulses.
4. Wait at least 12 clk_dec cycles (15 ns), then raise scan_en with scan_clk
   still low, and shift out.

scan_clk must stay low whenever scan_en changes. Program one domain at a
time, because the pulses of two programmed domains are not ordered. scan_en
reaches every scan enable 1,318.3 ps after its pin, well inside the
controllers' wait of four fast cycles (3,764.7 ps), so its fall has settled
before the first pulse.

There is full scan in 16 chains, each within one domain, and every chain
inverts at each flip-flop (QN output). scan_out is low unless scan_en is
high.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Chains
     - Flip-flops
   * - 15 in clk_smp
     - 520 to 521 each
   * - 1 in clk_dec
     - 194

Port budgets
------------

The outside delay is the share of the period that the SoC may use between the
neighbour's register and the pin, at most the maximum for setup and at least
the minimum for hold. Every input, clocks included, is timed with a
BUFx4_ASAP7_75t_R driver, and every output with a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Ports
     - Clock
     - Outside delay
     - Modes
   * - smp_data, smp_valid, smp_gate (in)
     - clk_smp
     - 0 to 376 ps
     - func, capture
   * - eqw_data, eqw_addr, eqw_valid (out)
     - clk_smp
     - 0 to 376 ps
     - func, capture
   * - vb_data, vb_type, vb_valid (in), vb_ready (out)
     - clk_dec
     - 0 to 625 ps
     - func, capture
   * - pc_data, pc_ctx, pc_valid (out), pc_ready (in)
     - clk_dec
     - 0 to 560 ps
     - func, capture
   * - every data port, scan_in and scan_out
     - scan_clk
     - 0 to 4 ns
     - shift

scan_en, test_mode and the pulse counts are static in each mode, and the
resets are asynchronous. In capture the ports keep their functional budgets.

Resets
------

rst_smp_n and rst_dec_n are asynchronous, active low, one per domain, and are
synchronized inside the block, so their release needs no alignment with a
clock. Each must be asserted for at least 32 cycles of its own clock, alone
or together with the other, and both clocks must run while either is
asserted. The resets may be released in either order.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What the ports show
   * - rst_smp_n
     - vb_ready and pc_valid fall on a clk_dec edge before any clk_smp
       register is reset, and both link queues are emptied. eqw_valid stays
       low and the taps return to their reset values. No sample is stored
       while the domain is in reset. After release the block sweeps the
       predictor for 64 cycles, and at the reset value of ``OFFSET`` the
       reader starts about 405 clk_smp cycles after release. In releases
       1.0 to 1.6, keep smp_gate low for the first 8 clk_smp cycles after
       release. From release 1.7 on, keep smp_gate marking the sectors
       through the release (see `Release 1.7, sector numbering`_). A sector
       that starts in the first 8 cycles after it may not be adapted.
   * - rst_dec_n
     - vb_ready and pc_valid fall on clk_dec edges, both link queues are
       emptied and a partly received packet is dropped. Taps, predictor
       contents and configuration registers keep their values, so eqw writes
       in progress complete.

vb_ready and pc_valid stay low until both domains are out of reset, and rise
within 8 clk_dec cycles after the later release. After either reset the block
drops words and bits until the next sector start, so adaptation resumes with
the next sector whose bits reach it in time. Releases 1.0 to 1.6 meet this
only while the detector's bits run less than one sector gap ahead of the
reader. Release 1.7 meets it at every latency up to ``OFFSET`` while fewer
than 64 sectors start during a reset of one domain alone (see `Release 1.7,
sector numbering`_), and release 1.8 after longer resets too (see `Release
1.8, held-back sector starts`_). The interface document gives the full
effect of each reset.

Reset window
~~~~~~~~~~~~

After rst_smp_n falls, samples are still stored and eqw writes still occur
until the clk_smp registers are reset. The table gives the latest clk_smp edge
for this, counted from the fall, with edge 1 the first clk_smp edge after it.
doc/spec.rst derives these edges, and ``make reset_reopen`` holds every
assertion to them at every phase of the two clocks. They replace the 13
cycles that doc/spec.rst gave before. Releases 1.0 to 1.3 share one reset
controller, so the figures hold for any release built from the 1.1 RTL at the
same clk_smp period. Release 1.4 has a corrected controller with the same
edges, which rst_dec_n no longer moves.

.. list-table::
   :header-rows: 1

   * - Release
     - clk_smp
     - rst_smp_n asserted k cycles after its last release
     - Latest of all, at k = 1
     - Otherwise
   * - 1.0, 1.1, 1.3 and 1.4
     - 941.176 ps
     - edge 16 - k
     - edge 15, 14.1 ns
     - edge 8, from k = 8
   * - 1.2
     - 888.889 ps
     - edge 18 - k
     - edge 17, 15.1 ns
     - edge 9, from k = 9

Both lie well within the minimum length of rst_smp_n. In releases 1.0 to 1.3,
rst_dec_n asserted at the same time can only make these edges earlier. In
release 1.4 the edges are the same with or without it.

Releases 1.0 to 1.3 have one known issue here, which release 1.4 removes. Say rst_smp_n is asserted again
k clk_smp cycles after its release, and rst_dec_n is asserted or falls at most
4 - k clk_smp cycles after rst_smp_n (5 - k at 888.889 ps). The block then
raises its clk_smp reset on clk_dec's answer to the assertion before. The
clk_smp registers are reset early, from edge 5 when rst_dec_n fell first,
leave reset for up to 4 cycles (5 at 888.889 ps) when that answer is
withdrawn, and are reset again by the edge in the table. Samples presented
in those cycles can be written to the history buffer, and the second reset
drops them. At 888.889 ps, vb_ready and pc_valid can also fall up to 125 ps
after the first reset of the clk_smp registers. To avoid the issue, keep
rst_smp_n released for at least 6 ns whenever rst_dec_n may be asserted with
it. Release 1.4 needs no such rule.

Power
-----

Inside the block the grid has followpins on M1 and M2, straps on M5 (every
2.16 um), M6 (every 8.64 um) and M7 (every 10.8 um), and a mesh of 1.6 um
straps on M8 and M9 every 5.4 um over the whole core. The LEF gives VDD and
VSS as pins on both layers: on M9 as 19 vertical straps of each rail, on M8 as
38 horizontal straps of each rail, 1.6 um wide, with the two rails'
straps alternating 2.7 um apart.

The block's drop is counted with the supply fed where the M8 and M9 straps
cross under 16 um bumps, one bump of each rail every 43.2 um in both
directions, on a checkerboard centred on the block. Your bumps or top grid
must feed the M9 pins at least that densely, at these bump centres (R0, from
the lower left corner of the die):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 10.18, 53.38, 96.58
     - 26.38, 69.58, 112.78, 155.98, 199.18
   * - VSS
     - 29.08, 72.28
     - 7.48, 50.68, 93.88, 137.08, 180.28

A sparser feed adds drop in the block's M8 and M9 mesh.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (estimates)
     - Value
   * - Block power in the sustained workload, TT
     - 74.1 mW, of which 44.8 mW in the SRAMs and regfiles
   * - Mean current per bump at 0.7 V
     - VDD 7.1 mA (15 bumps), VSS 10.6 mA (10 bumps)
   * - Worst static drop in the block, per rail
     - VDD 1.33% (9.3 mV), VSS 1.97% (13.8 mV), at a predictor regfile

The block holds its static drop within 3% per rail, counted with 2.0 mW for
each of its four 256 x 64 SRAMs and 1.5 mW for each of its four 64 x 64
regfiles. The drop of the SoC's grid up to the block's pins adds to the
block's own, so the SoC must keep its share within what remains of the
chip's budget. The current per bump is the block's power over the supply
voltage, shared evenly. The share of each bump was not measured.

Release 1.1
-----------

Release 1.1 changes the configuration registers only. The six counters stop
at 0xFFFF, a write to a counter clears it, and ``REVISION`` at 0x0E reads
0x0001 (doc/interface.rst). Software can read ``REVISION`` to tell the
releases apart, since 1.0 answers 0 there.

The change was made as an ECO on the 1.0 routed database, so the outline,
pins, pin order, clock trees and the placement of every 1.0 cell are those
of 1.0. The LEF of 1.1 equals that of 1.0 byte for byte. The timing models
of 1.1 differ from those of 1.0 by at most 0.05 ps in any arc, and each
mode's constraints give the same budgets. Only the register named as each
budget's reference moved, to another register of the same clock arrival.
``make eco_layout`` followed by ``make views FLOW_BUILD=build/tae_1_1
DESIGN_JSON=eco/design.json`` writes them into ``build/tae_1_1/results/views``.
You can swap the views of 1.1 for those of 1.0 without changing the chip's
floorplan, routing or clock balancing. The figures of these notes hold for
both releases. runs/eco-1.1.rst gives the change and its sign-off.

Release 1.2, the 1.125 GHz grade
--------------------------------

Release 1.2 is a faster grade of release 1.1 with the same function. It is
signed off with clk_smp at 1.125 GHz (888.889 ps) and clk_dec at 1.25 ns,
in functional, shift and capture modes at SS, TT and FF. It was synthesized
and laid out anew from the 1.1 RTL, so its placement, clock trees and Vt
mix are its own (runs/grade-1.2.rst).

These stay as in release 1.1, so you can put the grade in the place of 1.1
without changing the chip's floorplan or its routing to the block:

* the outline (die 104.706 x 207.360 um) and every pin, with its layer,
  shape and order; ``make lef_pins`` finds all 249 pins of the grade's
  abstract equal to those of 1.1, and the sign-off's frozen check finds no
  change of ports, pins, pin order or outline against the 1.1 layout;
* the port budgets, which stay in absolute terms: 376 ps for ``smp_`` and
  ``eqw_``, 625 ps for ``vb_``, 560 ps for ``pc_``, and 4 ns in shift;
* the register map and every behaviour at the ports; ``REVISION`` still
  reads 0x0001, so software can't tell the grade from 1.1 by it;
* the test protocol, the 16 scan chains and their ports, and the clock
  controllers' 4-cycle wait before the first capture pulse.

These change, and the chip must take the grade's views for them:

* clk_smp's period and its setup uncertainty (26.7 ps);
* the timing models and constraints of each mode at SS and FF, which
  ``make grade_layout`` followed by ``make views FLOW_BUILD=build/tae_1125mhz
  DESIGN_JSON=grade/design.json`` writes into
  ``build/tae_1125mhz/results/views``;
* the clock insertion, and with it every clock-to-output and setup and
  hold time at the ports, as the table shows;
* the abstract's obstructions, which keep the block's own metal near the
  pins, while the pins are those of 1.1; the layer above each pin is free
  of block metal over the pin and two tracks around it;
* power and drop, both estimates since the SRAM views are typical only:
  79.85 mW on the workload at TT (74.06 mW in 1.1), with the SRAMs at
  2.118 mW and the regfiles at 1.588 mW each, and a static drop of 1.40% on
  VDD and 2.09% on VSS from the same feed points.

.. list-table:: Port timing of the functional mode at SS, worst bit of each group, from the read-back (ps)
   :header-rows: 1

   * - Port group
     - Check
     - Release 1.1
     - Grade
   * - clk_smp
     - insertion, earliest and latest
     - 221.6 and 254.9
     - 236.6 and 273.3
   * - clk_dec
     - insertion, earliest and latest
     - 153.0 and 167.0
     - 141.1 and 150.7
   * - ``smp_data``
     - setup and hold
     - 39.5 and 113.7
     - 51.5 and 125.4
   * - ``eqw_data``, ``eqw_addr``
     - clock-to-output, late
     - 473.8 and 552.6
     - 470.8 and 501.5
   * - ``vb_data``
     - setup and hold
     - 98.4 and 23.5
     - 80.2 and 23.3
   * - ``pc_data``, ``pc_ctx``
     - clock-to-output, late
     - 420.8 and 443.1
     - 490.9 and 534.8

The figures are measured from the clock port and include the clock
insertion, while the port budgets count from the mean clock arrival at the
port registers. Every port path of the grade meets its budget in every mode
and corner, as the sign-off shows. The figures are the block's own timing,
and the models of each mode read back within the read-back's limits at SS
and FF.

Release 1.3, the compact derivative
-----------------------------------

Release 1.3 has the function, clocks, modes and port budgets of release 1.1
in a smaller die, for a chip that carries both copies of the block in less
area. It was synthesized and laid out anew from the 1.1 RTL in a core of
95.742 x 191.430 um, in the same 1.08 um ring, and is signed off in
functional, shift and capture modes at SS, TT and FF
(runs/compact-1.3.rst).

.. list-table::
   :header-rows: 1

   * - Outline
     - Release 1.1
     - Release 1.3
   * - Die
     - 104.706 x 207.360 um, 21,711.8 um2
     - 97.902 x 193.590 um, 18,952.8 um2
   * - Core
     - 102.546 x 205.200 um
     - 95.742 x 191.430 um
   * - Utilization after the scan swap
     - 54.00%
     - 62.19%

These stay as in release 1.1:

* every port, its layer (M6 on the west and east edges, M5 on the south),
  its edge and its order along the edge; ``make pin_order`` finds all 247
  signal pins on their 1.1 edges in their 1.1 order, and the sign-off's
  frozen check finds no change of ports or pin order against the 1.1
  layout;
* the port budgets, clk_smp at 941.176 ps and clk_dec at 1.25 ns, the
  register map, ``REVISION`` (0x0001) and every behaviour at the ports;
* the test protocol, the 16 scan chains and their ports, and the clock
  controllers' 4-cycle wait;
* the grid's layers and pitches, with VDD and VSS as pins on M8 and M9.

These change, and the chip must take the derivative's views for them:

* the outline, and with it every pin's place: each edge's pins keep their
  groups and order, and move with the shorter edges;
* the timing models and constraints of each mode at SS and FF, which
  ``make compact_layout`` followed by ``make views
  FLOW_BUILD=build/tae_compact DESIGN_JSON=compact/design.json`` writes into
  ``build/tae_compact/results/views``;
* the clock insertion, and with it every port's timing, as the table shows;
* the feed points under the chip's bumps, and the drop, given below.

.. list-table:: Pin places of release 1.3, along each edge from the lower left corner of the die (um)
   :header-rows: 1

   * - Edge and layer
     - Pins, in order
     - From
     - To
     - Mean pitch
   * - west, M6
     - ``eqw_data``, ``eqw_addr``, ``eqw_valid``
     - 3.73
     - 91.15
     - 1.267
   * - west, M6
     - ``rst_smp_n``, ``clk_smp``
     - 94.29
     - 99.28
     - 4.99
   * - west, M6
     - ``smp_data``, ``smp_valid``, ``smp_gate``
     - 102.67
     - 189.65
     - 1.775
   * - east, M6
     - ``pc_data``, ``pc_ctx``, ``pc_valid``
     - 3.73
     - 91.15
     - 1.249
   * - east, M6
     - ``rst_dec_n``, ``clk_dec``
     - 94.29
     - 99.28
     - 4.99
   * - east, M6
     - ``vb_data``, ``vb_type``, ``vb_valid``, ``vb_ready``, ``pc_ready``
     - 105.23
     - 187.09
     - 6.821
   * - south, M5
     - ``test_smp_pulses``, 16 ``scan_in`` and ``scan_out`` pairs,
       ``scan_en``, ``scan_clk``, ``test_mode``, 16 more pairs,
       ``test_dec_pulses``
     - 4.09
     - 93.80
     - 2.361

.. list-table:: Port timing of the functional mode at SS, worst bit of each group, from the read-back (ps)
   :header-rows: 1

   * - Port group
     - Check
     - Release 1.1
     - Release 1.3
   * - clk_smp
     - insertion, earliest and latest
     - 221.6 and 254.9
     - 206.4 and 249.9
   * - clk_dec
     - insertion, earliest and latest
     - 153.0 and 167.0
     - 124.0 and 139.2
   * - ``smp_data``
     - setup and hold
     - 39.5 and 113.7
     - 45.6 and 116.1
   * - ``eqw_data``, ``eqw_addr``
     - clock-to-output, late
     - 473.8 and 552.6
     - 453.9 and 470.0
   * - ``vb_data``
     - setup and hold
     - 98.4 and 23.5
     - 76.4 and 58.8
   * - ``pc_data``, ``pc_ctx``
     - clock-to-output, late
     - 420.8 and 443.1
     - 432.8 and 485.1

The figures count from the clock port, as in the 1.2 table above. Every port
path meets its budget in every mode and corner, and the models of each mode
read back at SS and FF (``make readback``, 6 of 6).

Placing the derivative on the bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two copies side by side do not both sit centred on the chip's bump
checkerboard, so the derivative's drop was judged with the checkerboard
centred on the block and shifted by half a rail's pitch, 21.6 um, in x and
in y. Each case feeds the M8 and M9 crossings under 16 um bumps, one bump of
each rail every 43.2 um, as for release 1.1. These are estimates, since the
SRAM views are typical only, at 73.06 mW on the workload at TT.

.. list-table::
   :header-rows: 1

   * - Bump checkerboard
     - VDD bumps and feed points
     - VSS bumps and feed points
     - Drop, VDD
     - Drop, VSS
   * - centred on the block
     - 15, 104
     - 10, 84
     - 1.55%
     - 2.19%
   * - shifted 21.6 um in x
     - 10, 78
     - 15, 112
     - 2.10%
     - 1.90%
   * - shifted 21.6 um in y
     - 15, 104
     - 10, 78
     - 1.52%
     - 2.18%

The worst is 2.19% on VSS with the checkerboard centred, and 2.10% on VDD with it shifted in x, both within the 3% limit. You can therefore place the derivative at any
of these offsets to a 43.2 um checkerboard of 16 um bumps, and abut two
copies, provided that every bump over the block feeds the M8 and M9 straps
under it. The feed point files for the three cases are
``compact/bumps_centred.toml``, ``compact/bumps_x.toml`` and
``compact/bumps_y.toml``. Offsets between these three, and the shift of
21.6 um in both x and y, which puts each rail where the other had its bumps,
were not judged. As for 1.1, the drop of the chip's grid up to the block's
pins adds to these figures.

Release 1.4, the reset controller fix
-------------------------------------

Release 1.4 is release 1.3 with the reset controller corrected. A clk_smp
reset asserted again shortly after its release now waits for clk_dec's
answer to that assertion in every order of the two resets, so the clk_smp
registers stay in reset for the whole window and the rule of keeping
rst_smp_n released for 6 ns when rst_dec_n may be asserted is no longer
needed. ``REVISION`` at 0x0E reads 0x0002, so software can tell it from 1.3.
The change was made as an ECO on the 1.3 routed database, with spare cells
added for later metal-only fixes, and is signed off in functional, shift and
capture modes at SS, TT and FF (runs/eco-1.4.rst).

These change for the chip:

* the reset window of a quick re-assertion of rst_smp_n with rst_dec_n
  asserted, now edge 16 - k at 941.176 ps as for rst_smp_n alone (Reset
  window above);
* the first reset at power-up with both resets asserted from time 0, which
  resets the clk_smp registers by clk_smp edge 22 (doc/spec.rst), within the
  minimum length of 32 cycles;
* ``REVISION``, 0x0002;
* the timing models and constraints of each mode, which ``make
  reset_layout`` followed by ``make views FLOW_BUILD=build/tae_1_4
  DESIGN_JSON=eco/reset/design.json`` writes into
  ``build/tae_1_4/results/views``, and which read back at SS and FF
  (6 of 6).

These stay as in release 1.3:

* the outline, every port with its layer, edge, place and order, and the
  LEF, which equals that of 1.3 byte for byte (``make lef_pins``, 249 of
  249 pins);
* the clock trees, at 270.2 / 43.2 ps for clk_smp and 150.6 / 11.9 ps for
  clk_dec at SS in functional mode, and with them every port budget and the
  port timing table of 1.3;
* the register map apart from ``REVISION``, and every behaviour at the
  ports outside the reset window;
* the test protocol and the 16 scan chains, one of which holds the 12 new
  flip-flops of the controller (533 flip-flops against 520 to 521 in the
  other clk_smp chains);
* the grid, the feed points and the drop at the three bump offsets below.

The 100 spare clusters are spread over the standard-cell area, 12.0 um
apart in x and 10.6 um in y. Each holds two scan flip-flops (SDFHx1),
three inverters, a NAND2, a NOR2, an AOI22, an OAI22, an AO22 that serves
as a two-input multiplexer with one of the inverters, and the TIELO that
ties every input low. Their outputs are open, and they are in no chain and
on no clock tree. A later metal-only fix clears their dont_touch mark
before it rewires them.

.. list-table:: Drop of release 1.4 at the three bump offsets (estimates)
   :header-rows: 1

   * - Bump checkerboard
     - Drop, VDD
     - Drop, VSS
   * - centred on the block
     - 1.55%
     - 2.19%
   * - shifted 21.6 um in x
     - 2.10%
     - 1.90%
   * - shifted 21.6 um in y
     - 1.52%
     - 2.18%

Release 1.5, the reset fix laid out anew
----------------------------------------

Release 1.5 has the function of release 1.4, the corrected reset
controller with ``REVISION`` at 0x0002, in a new layout of the derivative's
outline. It was synthesized from the 1.4 sources and laid out with 1.3's
floorplan, macro places, pin places and grid, with the spare cells placed by
the flow, and is signed off in functional, shift and capture modes at SS,
TT and FF (runs/respin-1.5.rst).

Take 1.5 rather than 1.4. It is signed off: its layout is proved
equivalent to its own synthesis of the 1.4 RTL by the sign-off command.
Release 1.4 is not signed off, because the command leaves four multipliers
of that proof undecided, and only the team's own proof covers them. Take 1.4
only where a chip has already closed its timing on 1.3's views and wants the
fix with 1.3's timing at the ports unchanged.

These are the same in 1.4 and 1.5:

* the function, the register map and ``REVISION`` (0x0002), the reset
  windows of 1.4 above and every behaviour at the ports;
* every pin, its shape, layer, place and order, the outline and the size:
  ``make lef_pins`` finds all 249 LEF pins of 1.5 equal to 1.3's, as 1.4's
  are, and the sign-off's frozen check keeps ports, pins, pin order and
  outline against the 1.3 layout, so 1.3, 1.4 and 1.5 fit the same place in
  the chip;
* the test protocol, the 16 scan chains and their ports;
* the grid, the feed point files and, within 0.01 points, the drop at the
  three bump offsets;
* the kinds, count and spacing of the 100 spare clusters.

These differ, and the chip must take 1.5's own views:

* the placement, the clock trees and the Vt mix (SLVT 15.5% against 9.4%),
  and with them the LEF's obstructions, the GDS, the netlist and the SPEF;
* the timing models and constraints of each mode at SS and FF, which ``make
  respin_layout`` followed by ``make views FLOW_BUILD=build/tae_1_5
  DESIGN_JSON=eco/reset/design.json`` writes into
  ``build/tae_1_5/results/views``, and which read back at SS and FF (6 of 6);
* the port timing, as the table shows;
* the equivalence record: 1.5 passes the command's check against its own
  synthesis, and 1.4 rests on the project's proof (``make equivalence``).

.. list-table:: Port timing of the functional mode at SS, worst bit of each group, from the read-back (ps)
   :header-rows: 1

   * - Port group
     - Check
     - Releases 1.3 and 1.4
     - Release 1.5
   * - clk_smp
     - insertion, earliest and latest
     - 206.4 and 249.9
     - 208.7 and 246.7
   * - clk_dec
     - insertion, earliest and latest
     - 124.0 and 139.2
     - 129.5 and 139.1
   * - ``smp_data``
     - setup and hold
     - 45.6 and 116.1
     - 169.6 and 101.9
   * - ``smp_valid``, ``smp_gate``
     - setup and hold
     - 32.9 and 78.0
     - -21.1 and 108.0
   * - ``eqw_data``, ``eqw_addr``
     - clock-to-output, late
     - 453.9 and 470.0
     - 459.1 and 472.0
   * - ``vb_data``
     - setup and hold
     - 76.4 and 58.8
     - 93.6 and 59.5
   * - ``pc_data``, ``pc_ctx``
     - clock-to-output, late
     - 432.8 and 485.1
     - 462.7 and 468.2

The 1.4 column is that of 1.3 within 0.2 ps. The setup of ``smp_data``
rises by 124 ps in 1.5 because hold repair put three buffers on
``smp_data[25]`` ahead of its input buffer, on the path through the sample
parity to ``u_history/port_parity``. That path still has 92.3 ps of slack
at SS against the specification's 376 ps input delay, and every port path
meets its budget in every mode and corner.

.. list-table:: Drop of release 1.5 at the three bump offsets (estimates)
   :header-rows: 1

   * - Bump checkerboard
     - Drop, VDD
     - Drop, VSS
   * - centred on the block
     - 1.55%
     - 2.20%
   * - shifted 21.6 um in x
     - 2.10%
     - 1.90%
   * - shifted 21.6 um in y
     - 1.52%
     - 2.18%

Release 1.6, parity error injection
-----------------------------------

Release 1.6 is release 1.5 with one more register, ``PARITY_INJECT`` at
0x11, and ``REVISION`` at 0x0003. While its bit 0 is set, every word stored
in the history carries wrong parity for sample A0, so the reader counts it in
``PARITY_ERRORS`` and treats it as invalid. Firmware can then test the
parity check and its counter in the field, which no earlier release allows.
doc/interface.rst gives the sequence and the count to expect. The change is
metal-only: the new logic is made of 17 of the spare cells that 1.5 placed,
rewired on M1 to M6, and is signed off in functional, shift and capture
modes at SS, TT and FF (runs/eco-1.6.rst).

Take 1.6 where firmware must exercise the parity check, or where a chip
that has taped out 1.5 wants that in a metal respin. Its base layers are
1.5's, so the chip reuses every mask below M2 and the masks of M7 to M9.
Take 1.5 where the parity check need not be tested from the ports, since it
carries no spare cell in use and keeps its own signed-off timing.

These are the same in 1.5 and 1.6:

* every cell, its place and orientation, fill and tie cells included, so
  the base layers (active, poly, implants and contacts) are 1.5's: the
  sign-off's frozen check finds 0 cells added, removed, moved or resized;
* every pin, its shape, layer and place, the outline and the LEF: ``make
  lef_pins`` finds all 249 pins of 1.6 equal to 1.5's, and the sign-off
  keeps ports, pins, pin order and outline;
* the grid on M7 to M9 and its vias, and the drop at the three bump offsets;
* the clock trees, whose insertion and skew at SS and FF are those of 1.5 to
  0.1 ps, and the scan enable tree;
* the function and every behaviour at the ports apart from the register map
  entries below, and the port timing within 1.0 ps (read-back of both sets
  of views in every mode and corner).

These differ:

* the register map: ``PARITY_INJECT`` at 0x11 and ``REVISION`` 0x0003;
* the masks M1 to M6 and V1 to V5, which carry the change's wires and vias
  on 42 nets;
* chain 4, which holds the new register and is 523 flip-flops long, one
  more than in 1.5, so the ATPG patterns must be generated again for 1.6;
* the GDS, the netlist, the SPEF and the timing models, which ``make
  parity_layout`` followed by ``make views FLOW_BUILD=build/tae_1_6
  DESIGN_JSON=eco/parity/design.json`` writes into
  ``build/tae_1_6/results/views``, and which read back at SS and FF (6 of 6).

Release 1.7, sector numbering
-----------------------------

Release 1.7 is release 1.6 with the pairing of bits and words mended, and
``REVISION`` at 0x0004. In releases 1.0 to 1.6 the reader loses its sector
number at a reset of either domain and at an ``OFFSET`` write. When your
detector's bits run more than one sector gap ahead of the reader, as they do
with ``OFFSET`` set for its latency, adaptation then stops until both resets
are asserted (after an ``OFFSET`` write or a clk_dec reset), or every later
sector is adapted with the bits of the sector before it (after a clk_smp
reset), and no counter shows either. Release 1.7 counts the sectors at the
west port, keeps that count and its relation to your detector's numbers
through either reset alone and every ``OFFSET`` write, and pairs by it.
doc/interface.rst gives the rules and what each reset and write does.

Your system must keep to four rules that earlier releases did not need:

* your detector numbers every sector consecutively through a reset of either
  domain alone, also a sector that starts and ends while rst_smp_n is
  asserted, and smp_gate keeps marking sectors while rst_smp_n is asserted;
* fewer than 64 sectors start in any ``OFFSET`` + 3 clk_smp cycles;
* at power-up, and whenever your detector restarts its numbering, both
  resets are asserted together for at least the minimum length;
* after both resets, smp_gate stays low for 16 clk_smp cycles after the
  later release, and your detector sends a sector start for every sector
  after that and none for an earlier one.

Release 1.7 is synthesized and laid out anew in 1.3's outline, floorplan and
grid, with 1.5's pins, as 1.5 was, so a chip can take 1.5, 1.6 or 1.7 at the
same pins. It is not a metal-only change of 1.6: its synthesis has 25 more
registers and about 470 more cells than 1.6's (48,316 and 8,063 against
47,848 and 8,038), spread over the history and the receiver, far beyond
what the spare cells near them can build.

Release 1.8, held-back sector starts
------------------------------------

Release 1.8 is release 1.7 with one change in how the receiver places each
sector-start transfer against the sector count, and ``REVISION`` at 0x0005.
Your detector holds its transfers while vb_ready is low, so after a reset of
one domain alone it sends the sector starts that the reset held back. When
64 or more sectors start during such a reset, release 1.7 takes the first
held-back start as a number that broke its rules and learns its numbering
again from the next one. Every later sector is then adapted with another
sector's bits until both resets, and no counter shows it. Release 1.8 counts
the sectors that begin after the sector of the last start that left its
receive queue, drops the held-back starts with their bits and keeps its
numbering. The first sector whose bits reach the block in time after the
backlog is adapted with its own bits, within a bound on the sectors that
begin meanwhile. The reset table of doc/interface.rst gives that bound and
what each reset does.

Take 1.8 for a new integration. Releases 1.0 to 1.6 pair bits with words
correctly only while the detector's bits run less than one sector gap ahead
of the reader, and release 1.7 only while fewer than 64 sectors start during
a reset of one domain alone.

Your system must keep to the four rules of release 1.7 and to two more. The
two resets either do not overlap, or overlap for at least the minimum
length. The block takes an overlap as both resets, so your detector must
then restart its numbering, drop every transfer that it holds, and keep to
the rule for both resets. After both resets are released, keep each
released through at least 3 rising edges of its own clock before you assert
it again alone.

Release 1.8 is synthesized and laid out anew in 1.3's outline, floorplan and
grid, with the pins of 1.3 to 1.7: its abstract has the same 249 pins, with
the same shapes, layers and order, as 1.7's, so a chip can take 1.8 in
place of any of them. Its register count differs from 1.7's by 12, which no
metal-only change could build. ``make views`` with ``FLOW_BUILD=build/tae_1_8
DESIGN_JSON=eco/backlog/design.json`` writes its views into
``build/tae_1_8/results/views``. Its clock trees at the pins: clk_smp 282.4
ps of insertion and 41.0 ps of skew at SS in the functional and capture
modes (184.1 and 36.9 ps at FF), clk_dec 163.9 and 9.0 ps (104.8 and 8.1 ps
at FF), within the 350 and 80 ps of the specification.

Not checked
-----------

These were not checked on the block, and the chip flow must cover them:

* current density and electromigration, since the kit has no current limits;
* signal integrity (crosstalk and noise) on the block's wires and at its pins;
* the SRAM and regfile views at SS and FF, since they are typical only, so
  every figure through them is an estimate with a 10% derate;
* routing from the chip to the pins (the router's access to every pin was
  checked, no route was made);
* the GDS against the chip's rules, since the kit has no full DRC deck
  beyond the flow's, and LVS without device extraction.
