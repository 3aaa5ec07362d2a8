Release 1.5
===========

Release 1.5 is the layout of the 1.4 sources that ``make respin_layout``
builds. Its release run was made twice. The first ran in the working
checkout at e62989b, with the lock folder beside it::

   signoff run signoff/tae_1_5.toml -j 8 --release --out build/signoff/tae_1_5_release

It ended with SIGNOFF PASS: 30 checks passed, the lock check among them (2
of 2), and the antenna, rebuilt, levels and faults checks had nothing to
judge. The record check passed all 18 items within 2% of the ``tae_1_5``
rows of ``signoff.csv``, which the first run wrote with ``--record``.
``signoff/pending`` has no ``tae_1_5`` row.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  electrical   19 of 19 items passed, 320 s
   PASS  slack        54 of 54 items passed, 324 s
   PASS  ir           2 of 2 items passed, 814 s
   PASS  clocks       21 of 21 items passed, 916 s
   PASS  mutants      2 of 2 items passed, 1137 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tae_1_5: 30 passed; not applicable: antenna, rebuilt, levels, faults

The second was the release run of the clean-checkout ``make signoff`` of
e62989b (runs/clean-signoff-1.5.rst), with ``RESPIN_SIGNOFF_FLAGS=--release``.
It ended with SIGNOFF PASS, 29 checks passed and the record 18 of 18; the
clone has no lock folder beside it, so its lock check had nothing to
compare. Commits after e62989b change only documents and records.

The drop at the two shifted bump offsets came from ``make respin_drop`` on
the same layout: VDD 2.10% and VSS 1.90% shifted in x, VDD 1.52% and VSS
2.18% shifted in y, against 1.55% and 2.20% centred. The release is tagged
``v1.5``.
