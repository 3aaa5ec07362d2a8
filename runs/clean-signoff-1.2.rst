Clean-checkout sign-off of releases 1.0, 1.1 and 1.2
====================================================

A fresh clone of b1cd847 with an empty build folder ran::

   make signoff

It rebuilt 1.0 from the RTL to GDS, built 1.1 by its ECO on the 1.0
database, and synthesized and laid out the 1.125 GHz grade (release 1.2)
from the 1.1 sources. It ran every own check on the three final layouts and
netlists with the failing cases of 1.0 and of the grade, the 1.1 counter
test and failing cases, and then the whole sign-off of the three
configurations one after another on 14 jobs each. All 75 steps passed, and
every sign-off run ended with SIGNOFF PASS. Each record check compared its
figures with the committed rows of ``signoff.csv`` and passed, 18 of 18
within 2%. The run took 63 minutes, of which the three sign-off runs took
38.

The final DEF files of 1.0 and of the grade were byte for byte those of the
working build that the recorded runs came from.

Own checks of the grade
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result on the grade's final layout and netlist
   * - ``grade_layout``
     - 47,887 cells and 10,600.4 um2 from synthesis; 0 router violations;
       the post-route repair found nothing under 0 ps
   * - ``grade_start``
     - the 1.1 layout at 888.889 ps: 157 failing endpoints, worst -22.4 ps
       (runs/grade-start.rst); the grade: 25 endpoints under 30 ps, worst
       +22.4 ps, all in the predictor
   * - ``check_layout``, ``check_final``
     - 33 and 28 passed; utilization 53.89% after the scan swap; 16 chains;
       SLVT 22.3%
   * - ``clock_budget_final``
     - 12 of 12 mode, corner and clock rows within 350 / 80 ps
   * - ``scan_en_arrival``
     - 1,512.4 ps against 3,555.6 ps
   * - ``power_sources``
     - 135 VDD and 90 VSS feed points, as the configuration lists them
   * - ``netlist_clocks``, ``netlist_unknowns``, ``scan_shift``
     - 42 of 42 rows, no unknown output, 16 of 16 chains on the final
       netlist
   * - ``equivalence``
     - both proofs EQUIVALENT (exit 0) on the final netlist
   * - ``views``, ``readback``, ``lef_pins``
     - 6 of 6 mode and corner pairs; 249 of 249 pins and the size equal to
       1.1's abstract
   * - ``occ_select``, ``reset_reopen``, ``clock_gating``
     - 12 of 12 rounds, 18 of 18 assertions, all spans as expected
   * - ``final_slack``
     - clk_smp +22.4 ps setup at SS and +9.0 ps hold at FF; clk_dec +130.0
       ps and +16.1 ps, in func and capture (extracted with the flow's
       rules)

Each of these has its failing case in the same run (``_bad`` targets), and
each failed as it should: turned SRAM and cut chain, budget of 200 / 20 ps,
no wait, a moved feed point, the open clk_smp gate in capture, vb_ready
without reset, scan enable tied low, a pin moved to M5, the two mutants of
the unit tests, the faulted equivalence netlist, and faulted models and
constraints in the read-back.

Sign-off of the grade
---------------------

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  bench        16 of 16 items passed, 172 s
   PASS  clocks       21 of 21 items passed, 498 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  drc          3 of 3 items passed, 642 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  frozen       4 of 4 items passed, 201 s
   PASS  gatesim      24 of 24 items passed, 662 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 837 s
   PASS  lvs          7 of 7 items passed, 327 s
   PASS  mutants      2 of 2 items passed, 678 s
   PASS  power        4 of 4 items passed, 704 s
   PASS  record       18 of 18 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 732 s
   PASS  slack        54 of 54 items passed, 192 s
   SIGNOFF PASS tae_1125mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 14 other checks (constrained, corners, crossings, design, electrical,
exceptions, grid, lock, macros, parasitics, placement, routing, sdc, size,
structure) passed too. Figures: setup +28.4 ps at SS and hold +8.9 ps at FF
at 888.889 ps, 47,879 synthesized cells, 8,057.7 um2 of cells, 79.85 mW
and a drop of 2.09% (estimates), the workload at 100% with 6,852 cycles.
The mutant check caught 28 of 30 and 18 of 20 in control, with survivors
5, 25, 93 and 96 and mutant 92 proved equivalent.

Sign-off of 1.0 and 1.1
-----------------------

.. code-block:: text

   SIGNOFF PASS tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both passed their record checks, with setup +32.5 ps at SS and hold
+9.5 ps at FF as released. Run one after another, the mutant check of 1.1
proved mutant 92 equivalent (18 of 20 in control), where the loaded run of
41fab51 had left it undecided.
