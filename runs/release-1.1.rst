Release 1.1
===========

Release 1.1 is the layout that the clean-checkout ``make signoff`` of
41fab51 built (runs/clean-signoff-1.1.rst). In the same checkout, with its
recorded ``signoff.csv`` and no rebuild, the release run of the sign-off
command ran on that layout alone::

   signoff run signoff/tae_1_1.toml --release -j 14 --out build/signoff/release_1_1

It took 27 minutes and ended with SIGNOFF PASS: 30 checks passed and 4 had
nothing to judge. ``signoff/pending`` was empty, so nothing was open. The
record check passed, with all 18 items within 2% of the 1.1 rows of
``signoff.csv``.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  bench        16 of 16 items passed, 435 s
   PASS  clocks       21 of 21 items passed, 1029 s
   PASS  constrained  26 of 26 items passed, 1029 s
   PASS  corners      14 of 14 items passed, 401 s
   PASS  coverage     3 of 3 items passed, 479 s
   PASS  crossings    9 of 9 items passed, 487 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  drc          3 of 3 items passed, 1215 s
   PASS  electrical   19 of 19 items passed, 377 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  exceptions   3 of 3 items passed, 1027 s
   PASS  frozen       6 of 6 items passed, 413 s
   PASS  gatesim      24 of 24 items passed, 1295 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  grid         7 of 7 items passed, 278 s
   PASS  ir           2 of 2 items passed, 1570 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 685 s
   PASS  macros       11 of 11 items passed, 464 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  parasitics   3 of 3 items passed, 375 s
   PASS  placement    4 of 4 items passed, 357 s
   PASS  power        4 of 4 items passed, 1338 s
   PASS  record       18 of 18 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1000 s
   PASS  rtl          7 of 7 items passed, 1444 s
   PASS  sdc          30 of 30 items passed, 1030 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  slack        54 of 54 items passed, 392 s
   PASS  structure    6 of 6 items passed, 111 s
   SIGNOFF PASS tae_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant check caught 28 of 30 and 18 of 20 in control. The survivors
were 5, 25, 93 and 96, which doc/verification.rst covers. Mutant 92, a
survivor of the loaded clean-checkout run, was proved equivalent here. The
main figures equal those of the clean-checkout run: setup +32.5 ps at SS,
hold +9.5 ps at FF, 48,693 synthesized cells, 8,044.4 um2 of cells and
74.06 mW (estimate).

Commits after 41fab51 change only documents, records and the tenth failing
case of ``make eco_bench_bad``, which adds a test and changes no built file.
The release is tagged ``v1.1``.
