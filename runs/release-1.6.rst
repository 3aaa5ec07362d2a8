Release 1.6
===========

Release 1.6 is the change on 1.5's spare cells that ``make parity_layout``
builds. Its release run was made in the working checkout on the layout of
0b96c94, which later commits do not change, with the lock folder beside
it::

   signoff run signoff/tae_1_6.toml -j 14 --release --out build/signoff/tae_1_6_release

It ended with SIGNOFF PASS: 30 checks passed, the lock check among them (2
of 2), and the antenna, rebuilt, levels and faults checks had nothing to
judge. The record check passed all 18 items against the ``tae_1_6`` rows of
``signoff.csv``, which the run before it wrote with ``--record``.
``signoff/pending`` has no ``tae_1_6`` row.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  electrical   19 of 19 items passed, 181 s
   PASS  slack        54 of 54 items passed, 190 s
   PASS  clocks       21 of 21 items passed, 525 s
   PASS  mutants      2 of 2 items passed, 685 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tae_1_6: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run of the clean-checkout ``make signoff`` of e2571c4
(runs/clean-signoff-1.6.rst), with ``PARITY_SIGNOFF_FLAGS=--release``,
ended with SIGNOFF PASS, 29 checks passed and the record 18 of 18; the
clone has no lock folder beside it, so its lock check had nothing to
compare. Commits after e2571c4 change only documents, records and the
1.6 trial's target.

The drop at the two shifted bump offsets came from ``make parity_drop`` on
the same layout: VDD 2.10% and VSS 1.90% shifted in x, VDD 1.52% and VSS
2.18% shifted in y, against 1.55% and 2.20% centred, all as in 1.5. The release is tagged
``v1.6``.
