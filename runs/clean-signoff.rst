Clean-checkout sign-off
=======================

A fresh clone of 4722533 with an empty build folder ran::

   make signoff SIGNOFF_FLAGS=--record THREADS=8

It rebuilt the block from the RTL to GDS with the ECO stage, wrote and read
back the hand-off views, ran every own check with its failing case, then the
whole sign-off and the capture record. Every one of the 25 steps passed, and
the sign-off command ended with SIGNOFF PASS, 28 checks passed and 6 with
nothing to judge. The die-area goal of the locked limits is in and met
(21,711.8 um2 against at most 21,712). The run took 36 minutes on 8
threads, of which the whole sign-off took 28. Its 16 main
figures are in ``signoff.csv``.

The ECO stage found nothing under its margins (both 0 ps) and kept the
routed database unchanged, so the release layout is the routed one:

.. code-block:: text

   routed  func     slow  setup    28.3 ps (0 under 0.0)  hold   21.0 ps (0 under 0.0)
   routed  func     fast  setup   317.4 ps (0 under 0.0)  hold    9.5 ps (0 under 0.0)
   routed  func     slew 0, capacitance 0, fanout 0 over their limits
   nothing fails at a setup margin of 0.0 ps and a hold margin of 0.0 ps; the routed database is kept unchanged

Sign-off command
----------------

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   PASS  bench        16 of 16 items passed, 1231 s
   PASS  clocks       21 of 21 items passed, 1175 s
   PASS  constrained  26 of 26 items passed, 1175 s
   PASS  corners      14 of 14 items passed, 490 s
   PASS  coverage     3 of 3 items passed, 1196 s
   PASS  crossings    9 of 9 items passed, 355 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  electrical   19 of 19 items passed, 486 s
   PASS  equiv        6 of 6 items passed, 749 s
   PASS  exceptions   3 of 3 items passed, 1174 s
   PASS  gatesim      24 of 24 items passed, 1409 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  grid         7 of 7 items passed, 601 s
   PASS  ir           2 of 2 items passed, 1696 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 267 s
   PASS  macros       11 of 11 items passed, 844 s
   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  parasitics   3 of 3 items passed, 485 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  power        4 of 4 items passed, 1442 s
   PASS  routing      6 of 6 items passed, 1023 s
   PASS  rtl          7 of 7 items passed, 1542 s
   PASS  sdc          30 of 30 items passed, 1176 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  slack        54 of 54 items passed, 490 s
   PASS  structure    6 of 6 items passed, 66 s
   SIGNOFF PASS tae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures equal those of the first recorded sign-off to the digits
kept, so ``signoff.csv`` is unchanged: setup +32.5 ps at SS, hold +9.5 ps at
FF, 48,386 synthesized cells, 8,023.9 um2 of cells, 74.1 mW (estimate).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``finish`` (with ``eco``)
     - routed with 0 router violations; ECO stage kept the routed database
   * - ``views``, ``readback``
     - 6 of 6 mode and corner pairs passed, every model arc within 0.6 ps
       of the block's own timing, 247 pins with 3,071 access points
   * - ``power_sources``
     - 135 VDD and 90 VSS feed points equal to the grid's
   * - ``check_layout``, ``check_final``
     - utilization 54.00%, height over width 2.001, macros, keep-outs, pin
       sides, 16 chains, 314 gates with their test enable on scan_en, clock
       path all SLVT, SLVT 17.1% of cells
   * - ``clock_budget_final``
     - clk_smp 273.9 / 35.0 ps and clk_dec 178.5 / 8.3 ps at SS in func
       and capture, all within 350 / 80 ps in every mode at SS and FF
   * - ``scan_en_arrival``
     - 1,318.3 ps against 3,764.7 ps (clk_smp) and 5,000 ps (clk_dec)
   * - ``netlist_clocks``
     - 42 of 42 rows on ``final.v`` (runs/required-results.rst)
   * - ``netlist_unknowns``
     - no unknown control output on ``final.v``
   * - ``scan_shift``
     - 16 of 16 chains on ``final.v``, 8,003 scan flip-flops traced
   * - ``clock_gating``
     - no adapt-branch edge through 347 and 278 idle cycles, every edge of
       stages 3 to 13, 126 eqw writes on their cycles
   * - ``equivalence``
     - placed netlist equal to the RTL, exit 0
   * - ``final_slack``
     - TNS 0 in every mode at SS and FF
   * - ``capture_slack``
     - setup +32.5 ps and hold +21.1 ps at SS, hold +9.5 ps at FF

Each check's failing case ran in the same run and failed as it should.

What the run did not judge
--------------------------

The SRAM and regfile views are typical only, so paths through them, power
and drop are estimates. ASAP7 has no LVS deck, so LVS traced metal to the
cells' pins and extracted no device. The DRC deck ran on 47 of the die's 231
windows, and 56,986 markers in 14 rules that stock blocks also break are not
judged. Current density was not judged, since the kit has no current limits.
Equivalence of the final netlist covers scan_en at 0 only, and in the rtl
check 1,144 of 25,095 compare points rest on 20,000 random cycles rather
than a proof. The sign-off mutant check leaves four survivors, whose own
test or case-by-case argument is in ``doc/verification.rst``.
