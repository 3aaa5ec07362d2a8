Rancocas-TAE integration notes
==============================

Rancocas-TAE is hardened as one flat block named ``tae`` on ASAP7 and closes
at 1.0625 GHz in functional, scan-shift and at-speed capture modes. The SoC
carries two instances, one per actuator. The block is a 2:1 rectangle, twice
as tall as it is wide. The core is 102.55 by 205.20 um and the die
104.71 by 207.36 um (21,711.8 um2), 1.08 um more on every side. The outline
is frozen with the RTL.

Figures that rest on the SRAM and regfile views are estimates, because those
views are typical only and sign-off derates them by 10%.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the merged layout of the block
   * - LEF
     - the abstract, with pins, obstructions and the M9 supply pins
   * - Liberty
     - timing models of the routed block, one for SS and one for FF
   * - Netlist
     - the final routed netlist, with scan
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the functional constraints as the block was timed, and
       ``constraints/`` holds one file per mode (func, shift and capture)

``make views`` builds every view from a clean checkout into
``build/tae/results/views``. Each timing model comes from a session that
read only its own corner, and from constraints without the neighbours'
drivers (``constraints/views.sdc``), so that no arc counts the clock port's
driver. The models have not yet been read back by a chip-level flow.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - clk_smp, rst_smp_n, smp_data, smp_valid, smp_gate, eqw_data, eqw_addr,
       eqw_valid
   * - East
     - clk_dec, rst_dec_n, vb_data, vb_type, vb_valid, vb_ready, pc_data,
       pc_ctx, pc_valid, pc_ready
   * - South
     - scan_clk, scan_en, test_mode, scan_in, scan_out, test_smp_pulses,
       test_dec_pulses
   * - North
     - none

The front end connects to the west edge and the detector to the east edge.
The protocol of each port is given in the Rancocas-TAE interface document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 16 12 18

   * - Clock
     - Source
     - Period
     - Insertion limit
     - Skew limit
     - Insertion at SS
   * - clk_smp
     - read-channel PLL through the front end, west pin
     - 941.176 ps
     - 350 ps
     - 80 ps
     - 293.9 ps, skew 63.2 ps (trial tree, estimate)
   * - clk_dec
     - detector, east pin
     - 1250 ps
     - 350 ps
     - 80 ps
     - 165.0 ps, skew 10.8 ps (trial tree, estimate)
   * - scan_clk
     - south pin, shift only
     - 10 ns
     -
     -
     - 362.6 ps, skew 141.4 ps (trial tree, estimate)

clk_smp and clk_dec are asynchronous to each other. The limits hold in every
mode and count from the pin through the clock controller and the root gates
to every flip-flop and macro clock pin. The front end and the detector
balance their trees to the same insertion figure at their pins as the block,
so that an edge that reaches the two pins of a port together also reaches the
registers on both sides together. Use the measured figure of each mode when
you balance.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. The
outside delay is the share of the period that the SoC may use between the
neighbour's register and the pin, at most the maximum for setup and at least
the minimum for hold.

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
   * - every timed port
     - scan_clk
     - 0 to 4 ns
     - shift

Every input, clocks included, is timed with a BUFx4_ASAP7_75t_R driver, and
every output with a 5 fF load. scan_en, test_mode and the pulse counts are
static in each mode, and the resets are asynchronous.

Power
-----

The block's supply pins are on M9. Inside the block the grid has followpins on
M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 that covers the
whole core. Signals use M1 to M7 only.

The block's drop is counted with the supply fed from bumps over it, one for
each rail every 43.2 um in both directions, on a checkerboard centred on the
block (spec "Floorplan, power and clock trees"). Your bump array or top grid
must feed the M9 pins at least that densely. A sparser feed adds drop in
the block's M8 and M9 mesh.

The block holds its static IR drop within 3% per rail, counted with 2.0 mW for
each of its four 256 x 64 SRAMs and 1.5 mW for each of its four 64 x 64
regfiles. The drop of the SoC's grid up to the block's pins adds to the
block's own, so the SoC must keep its share within what remains of the chip's
budget.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Supply pin names
     - VDD and VSS, on M9
   * - Block power in the sustained workload, TT (estimate)
     - 74.1 mW, of which 44.8 mW in the SRAMs and regfiles
   * - Worst static drop in the block, per rail (estimate)
     - VDD 1.33% (9.3 mV), VSS 1.97% (13.8 mV), at a predictor regfile

Resets
------

rst_smp_n and rst_dec_n are asynchronous, active low, one per domain, and are
synchronized inside the block, so you need not align their release with a
clock. Each must be asserted for at least 32 cycles of its own clock, alone or
together with the other, and both clocks must run while either is asserted.
You may reset either domain alone. The effects of each reset are given in the
interface document.

After rst_smp_n the block sweeps the predictor for 64 cycles, and at the
reset value of ``OFFSET`` the reader starts about 405 clk_smp cycles after
release. The front end must keep smp_gate low for the first 8 clk_smp cycles
after release. After both resets are released vb_ready rises within 8
clk_dec cycles. The block drops words and bits until the next sector start,
so adaptation resumes with the next sector.

Scan and capture
----------------

There is full scan in 16 chains. Each chain lies within one domain, most of
them in clk_smp and at least one in clk_dec, and every chain inverts at each
flip-flop (QN output). scan_out is low unless scan_en is high.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Chains in clk_smp and in clk_dec
     - 15 and 1 (placed trial)
   * - Chain lengths
     - 520 to 521 flip-flops in clk_smp, 194 in clk_dec (placed trial)

Hold rst_smp_n and rst_dec_n high throughout shift and capture. The tester
must follow this sequence for an at-speed capture:

1. Shift with test_mode and scan_en high. While shifting, set the pulse
   count of one domain (0, 1 or 2) and the other to 0.
2. Keep clk_smp and clk_dec running, stop scan_clk low and lower scan_en.
3. Wait at least 12 clk_dec cycles (15 ns).
4. Raise scan_en with scan_clk still low, and shift out.

scan_clk must stay low whenever scan_en changes. Program one domain at a
time, because the pulses of two programmed domains are not ordered. The
controller's timing is given in the interface document, section Capture
pulses.
