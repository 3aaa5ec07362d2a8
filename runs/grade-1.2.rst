Release 1.2: the 1.125 GHz grade
================================

The grade is a new implementation of the release 1.1 RTL for clk_smp at
888.889 ps, in the 1.0 outline with the 1.0 pins. Its starting point
(runs/grade-start.rst) showed 157 endpoints short by up to 22.4 ps, spread
over the datapath, with no SRAM, port or controller path among them. The
RTL was therefore kept, and the grade was closed by synthesis and layout.
``make grade_layout`` builds it in ``build/tae_1125mhz`` from
``grade/design.json`` (the patched 1.1 sources) and ``grade/constraints``,
with the 1.0 flow scripts and three settings of its own, each below with
the report that called for it.

Synthesis
---------

Synthesis reads the grade's functional constraints, so it builds for
888.889 ps. At the 1.0 setting (medium effort) it met the period by its
estimate, but with 1.2% more cell area than 1.0, and in the 1.0 core the
floorplan then measured a utilization outside 54% within 0.5 points.
High effort built less area than 1.0 did at its own period.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Cell area (um2)
     - Estimate at 888.889 ps
     - Utilization after the scan swap
   * - 1.0 at 941.176 ps, medium
     - 48,394
     - 10,623.8
     - (met at 941.176 ps, 1 ps spare)
     - 54.00% (core sized for it)
   * - grade, medium (not kept)
     - 49,387
     - 10,752.9
     - met, 5 ps spare
     - 54.61% in the 1.0 core
   * - grade, high (kept)
     - 47,887
     - 10,600.4
     - met, 0 ps spare
     - 53.89% in the 1.0 core

The medium run was taken through the scan swap only, with its results in a
scratch folder, to measure the utilization.

Floorplan, Vt and placement
---------------------------

The floorplan script takes the 1.0 core (102.546 x 205.200 um) as a fixed
size (``FLOORPLAN_CORE_UM``) instead of sizing it for the utilization.
Macro places, pins and the power grid then come out as in 1.0, from the same
script. The starting point gave no cause to move them: no SRAM path and no
port path was short, and the worst class, the window-to-equalizer paths, is
spread between the SRAM columns as in 1.0. The Vt use is the 1.0 flow's:
synthesis and repair choose among LVT, RVT and SLVT, SLVT AND-OR and OR-AND
cells are barred, and every clock tree cell is SLVT.

Routing and the pin keep-outs
-----------------------------

The first layout routed with 0 violations and met every mode. The whole
sign-off of it passed 29 checks, and only the record check, with no row yet
for the grade, failed. The read-back of its views then failed the pin
access check in all six mode and corner pairs, with the router's::

   [ERROR DRT-0073] No access point for u_block/eqw_valid (tae). 3 pins have none
   (tae/eqw_valid N: 1, tae/scan_in[12] N: 1, tae/scan_out[5] N: 1).

A pin on its own layer can be joined only by a via, since a wire leaving
it makes a shape that is not a rectangle. The abstract keeps the block's
own metal within two tracks of each pin, on the pin's layer and on the
layers above and below. In the first layout the block joined eqw_valid
(M6) from M5 under most of the pin (x 0.048 to 0.264 um, against 0.144 to
0.264 um in 1.1), and its M7 covered the rest, so the chip's router had no
free layer for a via. scan_in[12] and scan_out[5] (M5) were covered from M4
and M6 alike.

The second try blocked both neighbouring layers over each signal pin and
two of its tracks while routing. The block then had to leave the pins on
their own layer, and the router left 247 rect-only violations, one at each
pin on M5 and M6. The kept try blocks the layer above each pin only
(``PIN_KEEPOUT``, obstructions made before global routing and removed after
detailed routing in ``flow/route.tcl``). The block joins every pin from
below, and the layer above stays free for the chip.

.. list-table::
   :header-rows: 1

   * - Layout
     - Router violations
     - Routed setup at SS (ps)
     - Read-back, mode and corner pairs
   * - First, no keep-out
     - 0
     - +21.3
     - 0 of 6 (3 pins without access)
   * - Both neighbouring layers kept out
     - 247 (rect only)
     - not judged
     - not run
   * - Layer above kept out (kept)
     - 0
     - +22.4
     - 6 of 6

Stages of the kept layout
-------------------------

Worst clk_smp slack of the kept layout at each stage, in ps, from the
stage logs and ``make mode_slack cts_slack final_slack``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - Placement, ideal clocks
     - +13.8
     - -6.6 (before the tree)
   * - After the tree, before repair
     - -5.2
     - -33.3
   * - After the tree's repair
     - +9.8
     - +10.0
   * - Global route, before and after repair
     - +6.4 and +17.1
     - +10.0
   * - Routed, extracted
     - +22.4
     - +9.0
   * - Post-route repair
     - nothing under 0 ps, the database kept
     -

Paths by class
--------------

``make grade_start`` lists both layouts by class, with setup under 30 ps at
SS in functional mode (capture mode gives the same).

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 layout at 888.889 ps
     - Grade, kept layout
   * - Window into the equalizer
     - 53 under 30 ps, worst -22.4
     - none under 30 ps
   * - Predictor products
     - 104, worst -22.4
     - 3, worst +22.7
   * - Predictor gradients and other
     - 185, worst -19.2
     - 15, worst +22.4
   * - Predictor forwarding into ``wb_state``
     - 115, worst -3.7
     - 7, worst +25.0
   * - LMS products
     - 66, worst -18.5
     - none
   * - Error terms
     - 86, worst -13.1
     - none
   * - Counters
     - 96, worst -11.4
     - none
   * - Ports at 376 ps
     - 1, worst +24.7
     - none
   * - SRAM paths, taps into the multipliers, controllers and clock gates
     - none
     - none

Sign-off
--------

``signoff run signoff/tae_1125mhz.toml --record -j 8`` on the kept layout
(at 2ceb1a5, recorded at 823a17a) passed 29 checks, with antenna, rebuilt,
levels, faults and record (its first recording) not applicable::

   PASS  frozen       4 of 4 items passed      ports, pins, pin order, outline: 0 changes
   PASS  slack        54 of 54 items passed
   PASS  clocks       21 of 21 items passed
   PASS  mutants      2 of 2 items passed      28 of 30, 18 of 20 in control
   PASS  ir           2 of 2 items passed      VDD 1.40%, VSS 2.09%
   PASS  goals        2 of 2 items passed      bench_update_rate_pct 100, die_area_um2 21712
   SIGNOFF PASS tae_1125mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - Release 1.1
   * - Setup at SS, every mode
     - +28.4 ps at 888.889 ps
     - +32.5 ps at 941.176 ps
   * - Hold at FF
     - +8.9 ps
     - +9.5 ps
   * - Synthesized cells
     - 47,879
     - 48,693
   * - Placed cells, cell area
     - 53,021, 8,057.7 um2
     - 53,648, 8,044.4 um2
   * - SLVT share (``make check_final``)
     - 22.3% (11,751 of 52,667)
     - 17.1%
   * - Power at TT, workload (estimate)
     - 79.85 mW
     - 74.06 mW
   * - Static drop, VDD and VSS (estimate)
     - 1.40% and 2.09%
     - 1.33% and 1.97%
   * - Wire length
     - 349,333 um
     - 345,739 um

The rtl check passed with a note that 1,144 of 25,095 compare points, in
the equalizer's pair registers, rest on 20,000 random cycles rather than a
proof. ``make equivalence`` proves the final netlist equal to the RTL in
full (EQUIVALENT, register by register).

Own checks on the kept layout, each beside its failing case:

* ``make check_layout check_final``: 33 and 28 checks passed, utilization
  53.89%, 16 chains (15 of 520 to 521 on clk_smp, 1 of 194 on clk_dec).
* ``make clock_budget_final``: clk_smp 292.8 / 37.8 ps and clk_dec 165.0 /
  9.0 ps at SS in func and capture, 186.9 / 31.3 ps for clk_smp at FF.
* ``make scan_en_arrival``: 1,512.4 ps against the 4-cycle wait of
  3,555.6 ps.
* ``make lef_pins``: 249 of 249 pins equal to release 1.1's abstract, and
  the same size.
* ``make readback``: 6 of 6 mode and corner pairs.
* ``make netlist_clocks netlist_unknowns scan_shift equivalence`` on the
  final netlist: 42 of 42 pulse-count rows, no unknown output, 16 of 16
  chains, EQUIVALENT.

What was not done: no change of floorplan, macro places or grid was tried,
since no report called for one, and no RTL change was needed. The
medium-effort synthesis was not laid out.
