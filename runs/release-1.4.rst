Release 1.4
===========

Release 1.4 is the layout of ``make reset_layout`` at ca796a3, the ECO on
the 1.3 routed database (runs/eco-1.4.rst). Its release run, in the working
checkout beside the lock, was::

   signoff run signoff/tae_1_4.toml --release -j 6 --out build/signoff/tae_1_4_release

It ended with SIGNOFF FAIL. The release bars take every open item as a
failure, and the one open item is the equiv check's 80 undecided registers,
which ``signoff/pending`` lists as ``tae_1_4:equiv:registers`` with a
``tool:`` reason. All 29 other checks passed, among them lock, frozen, the
goals and the record, whose 18 items lie within 2% of the rows that the
``--record`` run wrote. Release 1.4 is therefore not signed off. It is
handed off from this layout with the team's own proof in place of that
item, as the README says.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 225 s
   PASS  slack        54 of 54 items passed, 592 s
   PASS  rtl          7 of 7 items passed, 909 s
   ERROR equiv        5 of 6 items passed, 1101 s
   PASS  drc          3 of 3 items passed, 1338 s
   PASS  mutants      2 of 2 items passed, 1537 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL tae_1_4 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The whole sign-off of the clean-checkout ``make signoff`` gives the same
figures without the release bars, with the verdict SIGNOFF OPEN
(runs/clean-signoff-1.4.rst).
