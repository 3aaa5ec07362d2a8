First placed trial
==================

The flow ran from synthesis to a clock tree trial at ``TAPS`` = 8 on
d7d4b3b (``make cts_trial check_layout picture mode_slack``, 8 threads).

Size and floorplan
------------------

Synthesis gave 48,394 cells, 8,025 of them registers. The floorplan stage
sizes the core from the netlist after the scan swap, taps included, so
that cells and macros fill 54% of it. The layout check measured it on the
floorplan database (design-review finding DR10):

.. code-block:: text

   PASS utilization: 54.00% of 21042 um2 (7618 um2 of cells, 3745 of macros), target 54 +- 0.5
   PASS outline: core 102.55 x 205.20 um, height over width 2.001

That is 7,618 um2 of cells against the plan's estimate of 7,000, and a core
of 102.6 by 205.2 um against about 100 by 200. Synthesized area over 0.54
would have given 19,674 um2, 7% under the measured core, because the scan
swap and the taps add that much. Placement ended with 53,981 instances and
a global placement overflow of 0.099. The 16 chains hold 8,003 scan
flip-flops: 15 chains of 520 to 521 on clk_smp and one of 194 on clk_dec.
SLVT is 10.0% of the cells.

Timing after placement
----------------------

By ideal clocks at SS with 5% OCV, 10% on the SRAM views and the locked
uncertainty:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Setup (ps)
     - Hold (ps)
   * - func
     - clk_smp
     - +10.3
     - -6.5
   * - func
     - clk_dec
     - +219.2
     - +46.9
   * - capture
     - clk_smp
     - +10.3
     - -6.5
   * - capture
     - clk_dec
     - +219.2
     - +46.9
   * - shift
     - scan_clk
     - +5,266.7
     - -9.4

Both fast clocks meet setup at placement, inside the bound of 5% of the
period that the trial allows. Hold is not repaired before the tree, so the
small hold misses are expected here.

Clock tree trial
----------------

The trial builds both trees on the placed database with the SRAM clock
pins on the register tree and measures them per mode at SS, nominal delays,
with placement parasitics (design-review finding DR9). The SRAM views are
typical only, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_smp insertion / skew (ps)
     - clk_dec insertion / skew (ps)
   * - func, capture
     - 293.9 / 63.2
     - 165.0 / 10.8
   * - shift
     - 244.7 / 5.3 (controller flip-flops)
     - 161.9 / 4.2

Both are within the 350 ps and 80 ps budget, clk_smp with 56 ps of
insertion and 17 ps of skew to spare. The tree was built and measured
with placement parasitics; the routed tree has not been measured.

Not run
-------

Routing, hold repair after the tree, extraction and the full sign-off are
not run in this trial.
