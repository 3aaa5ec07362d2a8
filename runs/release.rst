Release 1.0
===========

Release 1.0 is the layout that the clean-checkout ``make signoff`` of
4722533 built (runs/clean-signoff.rst). In the same checkout, and with no
rebuild, the release run of the sign-off command ran on that layout::

   signoff run signoff/tae.toml --release -j 8 --out build/signoff/release

It took 29 minutes and ended with SIGNOFF PASS: 29 checks passed and 5 had
nothing to judge. ``signoff/pending`` was empty, so nothing was open. The
record check passed, with all 18 items within 2% of ``signoff.csv``.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  bench        16 of 16 items passed, 1284 s
   PASS  clocks       21 of 21 items passed, 1611 s
   PASS  constrained  26 of 26 items passed, 1611 s
   PASS  corners      14 of 14 items passed, 902 s
   PASS  coverage     3 of 3 items passed, 1189 s
   PASS  crossings    9 of 9 items passed, 531 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  drc          3 of 3 items passed, 1354 s
   PASS  electrical   19 of 19 items passed, 898 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  exceptions   3 of 3 items passed, 1611 s
   PASS  gatesim      24 of 24 items passed, 1434 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  ir           2 of 2 items passed, 1647 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 313 s
   PASS  macros       11 of 11 items passed, 576 s
   PASS  mutants      2 of 2 items passed, 1719 s
   PASS  parasitics   3 of 3 items passed, 898 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  power        4 of 4 items passed, 1188 s
   PASS  record       18 of 18 items passed, 0 s
   PASS  routing      6 of 6 items passed, 684 s
   PASS  rtl          7 of 7 items passed, 989 s
   PASS  sdc          30 of 30 items passed, 1612 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  slack        54 of 54 items passed, 902 s
   PASS  structure    6 of 6 items passed, 90 s
   SIGNOFF PASS tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of every mode at SS
     - +32.5 ps
   * - Hold slack, worst of every mode at FF
     - +9.5 ps
   * - Cells
     - 48,386 synthesized, 8,023.9 um2 of cells
   * - Die
     - 21,711.8 um2 (goal at most 21,712)
   * - Power, sustained workload at TT (estimate)
     - 74.1 mW
   * - Wire length
     - 344,380 um

What went unjudged is the same as in the clean-checkout run. The SRAM and
regfile views are typical only. LVS traced metal without device extraction.
DRC ran on 47 of 231 windows. Current density was not judged. The open items
at release are listed in the README's release section.
