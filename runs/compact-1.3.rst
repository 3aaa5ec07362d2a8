Release 1.3: the compact derivative
===================================

The derivative is a new implementation of the release 1.1 RTL at the 1.1
clocks in a die of 18,952.8 um2, 12.7% less than the 21,711.8 um2 of 1.0,
in a core of 95.742 x 191.430 um. ``make compact_layout`` builds it in
``build/tae_compact`` from ``compact/design.json`` (the patched 1.1
sources) and ``compact/constraints`` (the 1.1 constraints), with the 1.0
flow scripts. Its starting point (runs/compact-start.rst) overflowed no
gcell and met setup when placed, so the floorplan script, the macro columns,
the grid, the Vt use and the synthesis setting are those of 1.0. The
derivative has three settings of its own in the Makefile: the core's size,
the die cap that its layout checks hold instead of the 54% utilization, and
the pin keep-out of the grade, since its pins stand closer than the grade's.

Slew on the scan enable tree
----------------------------

The first sign-off of the routed derivative failed only its electrical
check, with 19 pins over the 320 ps slew limit in every mode:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 184 s
           fail slew/func/SS: 19 pins over; worst rebuffer432/A 0.4073 ns (at most 0.32), rebuffer433/A 0.4072 ns (at most 0.32)

All 19 pins lie on the scan_en tree, where an INVx1 drove seven inverters
spread over 67 um. The flow's post-route repair had found nothing, because
every mode's constraints hold scan_en by case analysis (0 in functional and
capture mode, 1 in shift), so the tree carries no slew in the flow's timing.
Timed with the case analysis on scan_en removed, the flow saw the same 19
pins, the worst at 427 ps. Sign-off holds the tree to the limit because the
pin does switch, between shift and capture.

The post-route repair (``flow/eco.tcl``) now counts slew misses in
functional mode with scan_en free, next to its other counts, and runs its
electrical repair that way. On the derivative it added one slew buffer and
four hold buffers and rerouted 17 nets with no router violation. The 1.0,
1.1 and 1.2 layouts have no such miss, so their repair keeps the routed
database unchanged, and their final DEF files stayed byte-identical
(md5 of each before and after).

.. list-table::
   :header-rows: 1

   * - Sign-off of the derivative
     - Electrical
     - Worst slew at SS
     - Setup at SS
     - Hold at FF
     - Verdict
   * - first routed layout
     - 16 of 19, 19 pins over
     - 407.3 ps
     - +24.2 ps
     - +9.0 ps
     - FAIL (electrical, record)
   * - after the repair with scan_en free
     - 19 of 19
     - 303.9 ps
     - +24.2 ps
     - +9.0 ps
     - PASS, 29 checks

Results
-------

The sign-off configuration ``signoff/tae_compact.toml`` gave SIGNOFF PASS
with ``--record`` at cc2f483, and its rows are in runs/signoff.csv. The own
checks were run on the same final layout and netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Derivative
     - Run
   * - Die
     - 21,711.8 um2
     - 18,952.8 um2 (cap 18,953)
     - sign-off goals, ``make check_layout``
   * - Utilization after the scan swap
     - 54.00%
     - 62.19%
     - ``make check_layout``
   * - Setup at SS, every mode
     - +32.5 ps
     - +24.2 ps
     - sign-off
   * - Hold at FF, every mode
     - +9.5 ps
     - +9.0 ps
     - sign-off
   * - Capture, setup at SS / TT / FF
     - +28.3 / - / +317.4 ps (clk_smp)
     - +24.2 / +280.0 / +348.2 ps
     - ``make capture_slack``
   * - Capture, hold at SS / TT / FF
     - +21.0 / - / +9.5 ps (clk_smp)
     - +21.5 / +14.2 / +9.0 ps
     - ``make capture_slack``
   * - clk_smp tree at SS, insertion and skew
     - 273.9 / 35.0 ps
     - 270.2 / 43.2 ps
     - ``make clock_budget_final``
   * - clk_dec tree at SS
     - 178.5 / 8.3 ps
     - 150.6 / 11.9 ps
     - ``make clock_budget_final``
   * - clk_smp and clk_dec trees at FF
     - 170.4 / 25.6 ps, -
     - 175.2 / 34.5 ps, 96.4 / 12.3 ps
     - ``make clock_budget_final``
   * - SLVT share
     - 17.1%
     - 9.4% (4,987 of 53,030)
     - ``make check_final``
   * - scan_en arrival against the 4-cycle wait
     - 1,318.3 ps
     - 2,070.6 ps of 3,764.7 ps
     - ``make scan_en_arrival``
   * - Power on the workload at TT (estimate)
     - 74.1 mW
     - 73.06 mW
     - sign-off
   * - Static drop, worst rail at the worst bump offset (estimate)
     - VSS 1.97%, centred
     - VSS 2.19%, centred; VDD 2.10%, shifted in x
     - sign-off and ``make compact_drop``
   * - Wire length
     - 345,739 um
     - 322,665 um
     - sign-off
   * - Router violations, DRC, LVS
     - 0, 0 judged, clean
     - 0, 0 judged, clean
     - sign-off

The project's own checks passed on the derivative's final netlist and
layout, each next to its failing case: the layout and final checks, the
clock budgets at SS and FF, the scan_en arrival, the scan shift of all 16
chains (15 of 520 to 521 on clk_smp, 1 of 194 on clk_dec), the pulse counts
(42 of 42), no unknown control output, the equivalence proof of the final
netlist against the RTL, the unit tests of the clock and reset controllers,
the pin order against 1.1 (122 west, 86 east and 39 south pins, each on its
1.1 edge in its 1.1 order) and the read-back of the views in every mode at
SS and FF (6 of 6). The sign-off's frozen check found no change of ports or
pin order against the 1.1 layout.

What was not done
-----------------

No target was missed, so no second or third attempt was made and no RTL
change was considered. High-effort synthesis, which gave the grade less
area, was not tried: the 1.0 setting met every target. Setup at SS has 8.3
ps less margin than 1.1, and the datapath classes in the middle of the
block are the ones that a further shrink would hit first
(runs/compact-start.rst). The SRAM views are typical only, so power, drop
and the paths through the SRAMs are estimates, as in every release.

.. image:: images/compact-1.3.png
   :width: 250
   :alt: Routed derivative, history SRAMs on the west edge, predictor regfiles on the east
