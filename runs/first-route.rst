First routed layout
===================

The flow ran from placement through the clock trees, routing and the final
views at ``TAPS`` = 8, on the working tree of 7d00b6e with the new stage
scripts (``make place cts route finish cts_slack route_slack``, 8
threads). One whole sign-off ran on the first final layout, and a partial
one (electrical, clocks, slack) on the layout that mends its misses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Time (s)
   * - Clock trees, port buffers, repair in every mode
     - ``9_cts.odb``
     - 107
   * - Global route, repair, detailed route
     - ``10_route.odb``
     - 122
   * - Fill, netlist, DEF and GDS
     - ``final.odb``
     - 19

Results
-------

Slack is by ``make cts_slack`` (placement parasitics) and ``make
route_slack`` (extracted wires), each mode in its own session, with
propagated clocks, 5% OCV and the locked uncertainty:

.. list-table::
   :header-rows: 1

   * - Mode and clock
     - Setup SS after CTS (ps)
     - Hold SS / FF after CTS (ps)
     - Setup SS routed (ps)
     - Hold SS / FF routed (ps)
   * - func, capture: clk_smp
     - +24.5
     - +17.9 / +9.8
     - +27.2
     - +21.3 / +9.1
   * - func, capture: clk_dec
     - +139.3
     - +36.2 / +10.9
     - +149.2
     - +51.0 / +15.9
   * - shift: scan_clk
     - +5,080.6
     - +18.9 / +9.8
     - +5,101.6
     - +21.3 / +9.1

TNS is 0 for setup and hold in every mode after both stages. The trees,
measured on ``9_cts.odb`` with placement parasitics at nominal delays
(``make cts``):

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_smp insertion / skew (ps)
     - clk_dec insertion / skew (ps)
   * - func, capture
     - 274.2 / 35.2
     - 178.5 / 8.4
   * - shift
     - 264.5 / 5.9 (controller flip-flops)
     - 178.5 / 4.4

Both are within the 350 ps and 80 ps budget. scan_clk, which has no
budget, reads 348.2 ps and 105.6 ps across both trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - 0 after one extra round, 450,869 um of wire
   * - Router markers
     - 0, after seven rounds
   * - Antenna violations
     - 0 (the kit has no antenna rules)
   * - Design area, macros included
     - 11,653 um2 placed, 11,828 after CTS, 11,893 routed (56.7%)
   * - Buffers added
     - 209 at the ports, 1,339 for hold after CTS, 730 at global route
   * - Filler cells
     - 306,698, of one and two sites

Global routing on M2 to M7 with a 0.25 adjustment has 81% in its tightest
gcell, and the most used layer is M3 at 28%:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 9677 tracks on 1400 gcell edges, 1062 edges short of tracks.
   [INFO GRT-9011] Tightest area (17.1, 108.3) (19.4, 110.6) um: 81% of what detailed routing can fill; 0.0% of the die is above 100%.
   after repair at global route, func slow: setup 25.7 ps, hold 23.8 ps
   after repair at global route, func fast: setup 319.5 ps, hold 10.0 ps

Pins and the width tables
-------------------------

The first detailed route ended with 247 markers, all of the ``Width
Table`` rule, all on the block's own pins:

.. code-block:: text

   [WARNING DRT-9975] The router stops early: 247 violation(s) stay at ports or pins of blocks that are wider than a wire.
   Violations left: 208 Width Table on M6, 39 Width Table on M5.

The floorplan made each pin four wire widths square (0.096 um on M5, 0.128
um on M6), and the width tables of these layers allow one, five or nine
widths. The pins are now five widths square, and the floorplan and
placement were rebuilt for it. Placement then ended with 53,669 instances
instead of 53,981, and placed setup slack of clk_smp by ideal clocks moved
from +10.3 to +24.1 ps. ``make check_layout`` passed every item on the
rebuilt placement.

Clock gates in SLVT
-------------------

The tree builder sizes the inferred clock gates by load, and in the first
build it took LVT ones for 254 of them (``ICGx2_ASAP7_75t_L`` and the
like). The stage now bars the LVT and RVT clock gates, marks every clock
path cell dont_touch once the tree stands, and stops if a cell on either
tree is not SLVT.

Hold in the shift mode
----------------------

With hold repaired in the functional mode alone, the shift mode missed
hold at the start of every chain. ``scan_in`` is timed from the mean
arrival of clk_smp, and the gated branches of the tree arrive about 60 ps
later:

.. code-block:: text

   shift    slow  scan_clk setup   5158.8 ps  hold    -79.4 ps  period 10000.0 ps
   shift    total setup tns max 0.0  hold tns min -1590.6

The CTS and route stages now time every mode at the slow and the fast
corner as six scenes in one session, and repair setup and hold (margin 10
ps) against all of them.

Sign-off
--------

The whole sign-off (``signoff run signoff/tae.toml --out
build/signoff-full -j 8``) ran on the layout before the last two fixes
in 31 minutes:

.. code-block:: text

   SIGNOFF FAIL tae (not signed off): 7 passed; failed: equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, sdc, constrained, exceptions; open: gatesim, ir, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.032911 hold_slack_ns=0.007225 ... cell_area_um2=8080.2 wire_length_um=3.4324e+05 power_mw=74.937

Each failed check fails on one item alone, ``nothing fails under the
pending row``, because ``signoff/pending`` still lists it as not routed.
Routing, DRC, LVS, slack, corners, grid and the rest pass their own items.
The open checks held four real misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - State
   * - electrical
     - 26 ports meet logic with no buffer (pc_ready, rst_dec_n, scan_clk, scan_in[14], smp_data[1] and 21 more)
     - mended: ``buffer_ports`` before the tree, and ``insert_buffer`` on the test pins that the functional mode holds constant
   * - clocks
     - clock pin slew 80.9 ps at TT against 60, at 55 of 8,025 pins
     - mended: each SRAM's clock pins hang on a buffer of their own beside the leaf, since 25 fF a pin on a leaf of flip-flops slowed its edges
   * - ir
     - 12.7% on VDD and 14.5% on VSS against 3%, at the regfiles
     - open
   * - gatesim
     - ``ERROR scan_out 0x6c39 with scan_en low`` in test=occ, seed 9
     - open: every scan_out is gated (``scan_out_gate_N``, an AND with
       scan_en), so the fault is the testbench's. Its occ run shifts the
       chains with scan_clk pulses, which the RTL takes as functional edges
       and the netlist as chain shifts, and its scan_out check samples in the
       same time step as the change of scan_en

The partial sign-off on the final layout (``--only
electrical,clocks,slack``, 13 minutes) left only the pending rows failing,
so the port buffers and the clock pin slew now pass:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 398 s
   FAIL  slack        54 of 55 items passed, 399 s
   FAIL  clocks       21 of 22 items passed, 782 s
   figures: period_ns=0.94118 setup_slack_ns=0.030293 hold_slack_ns=0.0084

The whole sign-off has not run on this final layout.

Not checked
-----------

The trees were measured with placement parasitics, not on the routed
wires. The fast corner's SIMPLE RVT library lacks some arcs of the XOR and
XNOR cells (``STA-1122``), so the flow leaves those arcs untimed at the
fast corner. The feed points under ``[power]`` in ``signoff/tae.toml`` were
written for an earlier floorplan. They still lie on the M9 straps, but no
longer a quarter of a strap's length from its ends.
