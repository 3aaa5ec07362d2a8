Clean-checkout sign-off of releases 1.0 and 1.1
===============================================

A fresh clone of 41fab51 with an empty build folder ran::

   make signoff ECO_SIGNOFF_FLAGS=--record THREADS=8

It rebuilt 1.0 from the RTL to GDS, then built 1.1 by its ECO on the 1.0
database (the reference netlist, the change, the 1.0 repair and finish
stages and the views). It ran every own check on both final layouts and
netlists, the 1.0 failing cases, the 1.1 failing cases and counter test,
and then the whole sign-off of both configurations side by side on 7
threads each, with 1.1 recording its figures. Every one of the 41 steps
passed, and both sign-off runs ended with SIGNOFF PASS. The run took 60
minutes, of which the two sign-off runs took 41. The 1.1 figures went into
``signoff.csv`` as 16 new rows, and the 1.0 run compared its figures with
that file's rows and passed its record check, 18 of 18 within 2%.

The 1.1 layout stages took about two minutes: the change 3 s, the
post-route repair 30 s (it found nothing to repair), finish 25 s and the
views about a minute. The 1.1 own checks gave these results:

.. list-table::
   :header-rows: 1

   * - Step
     - Result on 1.1
   * - ``check_final``
     - 28 passed, 0 failed; 9,126 of 53,294 cells SLVT (17.1 percent)
   * - ``clock_budget_final``
     - clk_smp 273.9 / 35.0 ps and clk_dec 178.5 / 8.3 ps at SS, as in 1.0
   * - ``netlist_clocks``
     - 42 of 42 rows, on the 1.1 final netlist
   * - ``netlist_unknowns``
     - no unknown output
   * - ``scan_shift``
     - 16 chains, 8,003 of 8,003 scan flip-flops, 16 passed
   * - ``equivalence``
     - both proofs equivalent (patched RTL against its plain synthesis,
       that against the 1.1 final netlist)
   * - ``final_slack``
     - the same per clock, mode and corner as 1.0 (runs/eco-1.1.rst)
   * - ``views``, ``readback``
     - 6 of 6 mode and corner pairs
   * - ``eco_power_sources``
     - 135 VDD and 90 VSS feed points, as in 1.0
   * - ``eco_counters``
     - 66,622 cycles, 1,268 checks, 0 errors
   * - ``eco_bench_bad``
     - 9 of 9 failing cases caught (the tenth case was added after this
       run, and ``make eco_bench_bad`` at 92f6437 catches all 10)

Sign-off of 1.1
---------------

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   PASS  bench        16 of 16 items passed, 1688 s
   PASS  clocks       21 of 21 items passed, 1851 s
   PASS  constrained  26 of 26 items passed, 1851 s
   PASS  corners      14 of 14 items passed, 823 s
   PASS  coverage     3 of 3 items passed, 1544 s
   PASS  crossings    9 of 9 items passed, 722 s
   PASS  design       14 of 14 items passed, 161 s
   PASS  drc          3 of 3 items passed, 2252 s
   PASS  electrical   19 of 19 items passed, 817 s
   PASS  equiv        6 of 6 items passed, 338 s
   PASS  exceptions   3 of 3 items passed, 1850 s
   PASS  frozen       6 of 6 items passed, 348 s
   PASS  gatesim      24 of 24 items passed, 2471 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  grid         7 of 7 items passed, 592 s
   PASS  ir           2 of 2 items passed, 2082 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 663 s
   PASS  macros       11 of 11 items passed, 1380 s
   PASS  mutants      2 of 2 items passed, 2448 s
   PASS  parasitics   3 of 3 items passed, 816 s
   PASS  placement    4 of 4 items passed, 1102 s
   PASS  power        4 of 4 items passed, 1363 s
   PASS  routing      6 of 6 items passed, 2087 s
   PASS  rtl          7 of 7 items passed, 1550 s
   PASS  sdc          30 of 30 items passed, 1851 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  slack        54 of 54 items passed, 823 s
   PASS  structure    6 of 6 items passed, 114 s
   SIGNOFF PASS tae_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +32.5 ps at SS and hold +9.5 ps at FF, both as in 1.0;
cell area 8,044.4 um2 (1.0: 8,023.9), 53,648 placed cells (1.0: 53,458),
power 74.06 mW and IR drop 1.97 percent (estimates, as in 1.0). The frozen
check found no change in ports, pins, pin order, outline, clock trees or
placement, with 190 cells added, 0 removed, resized or moved and 414 nets
rerouted. All six goals held. The testbench took 4.6 s in Verilator, and
the gate-level runs 2,471 s.

The mutant check left survivors 5 and 25 in all logic (28 of 30), and 92,
93 and 96 in control logic (17 of 20). Mutant 92 holds ``flush_start`` of
the export unit at 0 in one condition. In the quieter mutant run
``signoff run signoff/tae_1_1.toml --only mutants`` at 41fab51, the
command's own proof showed it changes no output and replaced it, which gave
18 of 20. Here, with two sign-off runs on the machine, the proof did not
finish within its time, so it counts as a survivor. doc/verification.rst
lists 93 and 96.

Sign-off of 1.0
---------------

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  bench        16 of 16 items passed, 1730 s
   PASS  clocks       21 of 21 items passed, 2257 s
   PASS  constrained  26 of 26 items passed, 2257 s
   PASS  corners      14 of 14 items passed, 1284 s
   PASS  coverage     3 of 3 items passed, 1841 s
   PASS  crossings    9 of 9 items passed, 438 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  drc          3 of 3 items passed, 2111 s
   PASS  electrical   19 of 19 items passed, 1278 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  exceptions   3 of 3 items passed, 2256 s
   PASS  gatesim      24 of 24 items passed, 2107 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  grid         7 of 7 items passed, 793 s
   PASS  ir           2 of 2 items passed, 2167 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 402 s
   PASS  macros       11 of 11 items passed, 1232 s
   PASS  mutants      2 of 2 items passed, 2364 s
   PASS  parasitics   3 of 3 items passed, 1278 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  power        4 of 4 items passed, 1418 s
   PASS  record       18 of 18 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1958 s
   PASS  rtl          7 of 7 items passed, 1862 s
   PASS  sdc          30 of 30 items passed, 2258 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  slack        54 of 54 items passed, 1284 s
   PASS  structure    6 of 6 items passed, 83 s
   SIGNOFF PASS tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
