Clean-checkout sign-off of releases 1.0 to 1.6
==============================================

A fresh clone of e2571c4 with an empty build folder and an empty HOME ran::

   make signoff PARITY_SIGNOFF_FLAGS=--release

It rebuilt 1.0 from the RTL to GDS, built 1.1 by its ECO on the 1.0
database, synthesized and laid out the 1.125 GHz grade (release 1.2), the
compact derivative (release 1.3) and release 1.5 from their own sources,
built 1.4 by its ECO on the derivative's database and 1.6 by its change on
1.5's spare cells. It ran every own check on the seven final layouts and
netlists, with their failing cases, then the whole sign-off of the seven
configurations one after another on 14 jobs each, 1.6's as its release run,
and the drop of 1.3 to 1.6 at the two shifted bump offsets.

All 217 steps passed, one of them as the listed miss
``reset_reopen_dec_short_gap``, which failed on the 1.0 RTL as
``signoff/pending`` says. The sign-offs of 1.0 to 1.3, 1.5 and 1.6 ended
with SIGNOFF PASS, that of 1.6 as its release run with the record check at
18 of 18 against the committed ``tae_1_6`` rows. That of 1.4 ended with
SIGNOFF OPEN on its listed equiv item, as before. The clone has no lock
folder beside it, so the lock check had nothing to compare there; it passed
in the working checkout's release run of 1.6 (runs/release-1.6.rst).

.. code-block:: text

   SIGNOFF PASS tae: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1125mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tae_1_4 (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1_5: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tae_1_6: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: listed misses, failing as signoff/pending says: reset_reopen_dec_short_gap
   signoff: all 217 steps passed, 1 of them as listed misses

The run took 195 minutes (11,696 s): about 54 for the flows and own checks
of all seven releases, 88 for the seven sign-off runs and 53 for the eight
drop runs. For its first 55 minutes it shared the machine with a CI run, the
working checkout's release run of 1.6 and its drop runs, so the flow phase
is slower than it would be alone.

The final DEFs of 1.0 to 1.5 are byte for byte those of their releases, and
1.6's equals the working build's:

.. list-table::
   :header-rows: 1

   * - Release
     - final.def (MD5, first 8 digits)
   * - 1.0, 1.1, 1.2, 1.3
     - ede04b03, d37ce35e, bd76865f, a893c8a0
   * - 1.4, 1.5
     - 55c0abd7, d334a62c
   * - 1.6
     - 68e28951

1.6's capture slack (``make capture_slack``) is +34.1, +244.3 and +323.7 ps
of setup and +25.0, +14.8 and +7.5 ps of hold at SS, TT and FF. Its drop is
VDD 2.10% and VSS 1.90% with the bumps shifted in x, and 1.52% and 2.18%
shifted in y (estimates), as in 1.5.
