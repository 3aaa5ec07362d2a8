Release 1.2
===========

Release 1.2, the 1.125 GHz grade, is the layout that the clean-checkout
``make signoff`` of b1cd847 built (runs/clean-signoff-1.2.rst). In the same
checkout, with its committed ``signoff.csv`` and no rebuild, the release run
of the sign-off command ran on that layout alone::

   signoff run signoff/tae_1125mhz.toml --release -j 14 --out build/signoff/release_1_2

It took 15 minutes and ended with SIGNOFF PASS: 30 checks passed and 4 had
nothing to judge. ``signoff/pending`` was empty, so nothing was open. The
record check passed, with all 18 items within 2% of the grade's rows of
``signoff.csv``.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  bench        16 of 16 items passed, 342 s
   PASS  clocks       21 of 21 items passed, 618 s
   PASS  constrained  26 of 26 items passed, 618 s
   PASS  corners      14 of 14 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  crossings    9 of 9 items passed, 261 s
   PASS  design       14 of 14 items passed, 173 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  electrical   19 of 19 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  exceptions   3 of 3 items passed, 618 s
   PASS  frozen       4 of 4 items passed, 240 s
   PASS  gatesim      24 of 24 items passed, 772 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  ir           2 of 2 items passed, 817 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 370 s
   PASS  macros       11 of 11 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 774 s
   PASS  parasitics   3 of 3 items passed, 221 s
   PASS  placement    4 of 4 items passed, 127 s
   PASS  power        4 of 4 items passed, 672 s
   PASS  record       18 of 18 items passed, 0 s
   PASS  routing      6 of 6 items passed, 661 s
   PASS  rtl          7 of 7 items passed, 799 s
   PASS  sdc          30 of 30 items passed, 619 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  slack        54 of 54 items passed, 236 s
   PASS  structure    6 of 6 items passed, 70 s
   SIGNOFF PASS tae_1125mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant check caught 28 of 30 and 18 of 20 in control, with mutant 92
proved equivalent. The survivors were 5, 25, 93 and 96, and each has an
own test that fails on it (doc/verification.rst). The main figures equal
those of the clean-checkout run: setup +28.4 ps at SS and hold +8.9 ps at
FF at 888.889 ps, 47,879 synthesized cells, 8,057.7 um2 of cells and
79.85 mW (estimate).

Commits after b1cd847 change only documents and records. The release is
tagged ``v1.2``.
