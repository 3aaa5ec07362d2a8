Clean-checkout sign-off of releases 1.0 to 1.7
==============================================

A fresh clone of b99898a with an empty build folder and an empty HOME ran::

   make signoff PAIRING_SIGNOFF_FLAGS=--release

It rebuilt 1.0 from the RTL to GDS, built 1.1 by its ECO on the 1.0
database, synthesized and laid out the 1.125 GHz grade (release 1.2), the
compact derivative (release 1.3), release 1.5 and release 1.7 from their own
sources, built 1.4 by its ECO on the derivative's database and 1.6 by its
change on 1.5's spare cells. It ran every own check on the eight final
layouts and netlists, with their failing cases, then the whole sign-off of
the eight configurations one after another on 14 jobs each, 1.7's as its
release run, and the drop of 1.3 to 1.7 at the two shifted bump offsets.

256 of its 257 steps passed, one of them the listed miss
``reset_reopen_dec_short_gap``, which failed on the 1.0 RTL as
``signoff/pending`` says, and one step failed, ``1.2-equivalence_bad``
(below). The run took 297 minutes (17,794 s): the eight sign-off runs took
about 130 of them and the ten drop runs about 80.

The final DEF files of 1.0 to 1.6 are byte for byte their releases'
(ede04b03, d37ce35e, bd76865f, a893c8a0, 55c0abd7, d334a62c, 68e28951), and
1.7's (8eef6842) equals the working checkout's, whose sign-off recorded the
``tae_1_7`` rows. The sign-offs of 1.0 to 1.3 and 1.5 to 1.7 ended with
SIGNOFF PASS, that of 1.7 as its release run with the record check at 18 of
18. That of 1.4 ended with SIGNOFF OPEN on its listed equiv item: the
command's proof still leaves the same multipliers undecided, so the
``tool:`` row stays. The clone has no lock folder beside it, so the lock
check had nothing to compare there; in the working checkout ``signoff
lock`` and the lock check of ``signoff/tae_1_7.toml`` pass (2 of 2).

.. code-block:: text

   SIGNOFF PASS tae: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1125mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tae_1_4 (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1_5: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1_6: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  frozen       4 of 4 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 294 s      lines 747 of 747, branches 287 of 287
   PASS  bench        16 of 16 items passed, 494 s
   PASS  mutants      2 of 2 items passed, 711 s      27 of 30, 18 of 20
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tae_1_7: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The failed step
---------------

``1.2-equivalence_bad``, which shows the grade's layout proof failing on a
netlist whose vb_ready flip-flop takes its own output, failed on its own
target's diagnosis line. The checker found the difference and gave the
verdict NOT-EQUIVALENT, but its register pairing did not finish and it named
no suspect, which the target looked for::

   Found difference for PO: vb_ready (index 0)
   diagnosis: 312 registers have no partner
   Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers names do not pair all registers, ...

The grade's netlist is its release's, and the same step passed in the last
clean run and in CI on the derivative. The target now takes the output
difference at vb_ready as well as the suspect (67247c6). Run again in the
same clone with that change, after the sign-offs, it passed and named the
suspect this time::

   Found difference for PO: vb_ready (index 0)
   diagnosis: suspect: u_link_rx/vb_ready$_DFF_P_ (SDFHx1_ASAP7_75t_R) net _005286_
   The proof fails on tests/cases/ready_without_reset.sed, as it should

Release 1.7
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
   * - Setup at SS, TT, FF (func and capture)
     - +28.3 / +265.7 / +351.1 ps
   * - Hold at SS, TT, FF
     - +26.1 / +15.2 / +9.5 ps
   * - Coverage
     - 747 of 747 lines, 287 of 287 branches
   * - Mutants
     - 27 of 30, 18 of 20 in control
   * - Static drop, centred (estimate)
     - VSS 2.19%, VDD 1.54%, at 73.64 mW
   * - Static drop, shifted in x and y (estimate)
     - VDD 2.10%, VSS 1.90% shifted in x; VDD 1.52%, VSS 2.18% in y
   * - Router violations, DRC in judged rules
     - 0, 0

Nothing else ran on the machine after the first 23 minutes, in which a CI
run shared it.
