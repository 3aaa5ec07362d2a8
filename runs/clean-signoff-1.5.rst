Clean-checkout sign-off of releases 1.0 to 1.5
==============================================

A fresh clone of e62989b with an empty build folder and an empty HOME ran::

   make signoff RESPIN_SIGNOFF_FLAGS=--release

It rebuilt 1.0 from the RTL to GDS, built 1.1 by its ECO on the 1.0
database, synthesized and laid out the 1.125 GHz grade (release 1.2), the
compact derivative (release 1.3) and release 1.5 from their own sources,
and built 1.4 by its ECO on the derivative's database. It ran every own
check on the six final layouts and netlists, with their failing cases, then
the whole sign-off of the six configurations one after another on 14 jobs
each, 1.5's as its release run, and the drop of 1.3, 1.4 and 1.5 at the two
shifted bump offsets.

All 182 steps passed, one of them as the listed miss
``reset_reopen_dec_short_gap``, which failed on the 1.0 RTL as
``signoff/pending`` says. The sign-offs of 1.0 to 1.3 and 1.5 ended with
SIGNOFF PASS, that of 1.5 as its release run with the record check at 18 of
18 against the committed ``tae_1_5`` rows. That of 1.4 ended with SIGNOFF
OPEN on its listed equiv item, as before. The clone has no lock folder
beside it, so the lock check had nothing to compare there; it passed in the
working checkout's release run of 1.5 (runs/release-1.5.rst). The run took
180 minutes (10,802 s): 55 for the flows and own checks of all six
releases, 79 for the six sign-off runs and 46 for the six drop runs.

.. code-block:: text

   SIGNOFF PASS tae: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1125mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tae_1_4 (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  frozen       4 of 4 items passed, 207 s
   PASS  mutants      2 of 2 items passed, 664 s
   PASS  ir           2 of 2 items passed, 790 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tae_1_5: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: listed misses, failing as signoff/pending says: reset_reopen_dec_short_gap
   signoff: all 182 steps passed, 1 of them as listed misses

The final DEF files of all six releases were byte for byte those of the
working build, and those of 1.0 to 1.4 those of their releases (by the
first eight digits of their MD5 sums):

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF
   * - 1.0
     - ede04b03
   * - 1.1
     - d37ce35e
   * - 1.2
     - bd76865f
   * - 1.3
     - a893c8a0
   * - 1.4
     - 55c0abd7
   * - 1.5
     - d334a62c

The synthesized 1.5 netlist was the working build's as well.

Own checks of release 1.5
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``respin_layout``, ``respin_start``
     - the layout and its placed trial: 62.3% in the band with spares,
       61.1% without, 64.3% final
   * - ``views``, ``readback``, ``readback_bad``
     - 6 of 6 mode and corner pairs read back; the deliberate faults fail
   * - ``lef_pins``, ``pin_order``
     - 249 of 249 LEF pins equal to 1.3's, same size; 247 signal pins on
       their 1.1 edges in their 1.1 order; both fail on their cases
   * - ``power_sources``
     - the feed points of all three bump files equal the grid's
   * - ``check_layout``, ``check_final``
     - 28 and 31 passed: 62.04% after the scan swap, chains of 521 to 522
       on clk_smp and 194 on clk_dec, SLVT 15.5% (8,191 of 52,957), 1,100
       spare cells tied and unloaded, 200 spare flip-flops off the trees;
       each fails on its case
   * - ``clock_budget_final``
     - clk_smp 265.0 / 40.9 ps and clk_dec 150.7 / 7.8 ps at SS, 171.0 /
       33.2 ps and 96.7 / 9.6 ps at FF, every mode within 350 / 80 ps
   * - ``scan_en_arrival``
     - 1,562.1 ps against 3,764.7 ps
   * - ``netlist_clocks``, ``netlist_unknowns``, ``scan_shift``
     - 42 of 42 pulse count rows; no unknown output at 941.176 and 888.889
       ps; 16 of 16 chains shift; each fails on its case
   * - ``equivalence``
     - the final netlist EQUIVALENT to the 1.4 RTL, register by register
   * - ``final_slack``, ``early``, ``capture_slack``
     - capture setup +34.0 / +244.2 / +323.1 ps and hold +25.0 / +14.8 /
       +7.5 ps at SS / TT / FF
   * - ``respin_drop``
     - VDD 2.10% and VSS 1.90% shifted in x, VDD 1.52% and VSS 2.18%
       shifted in y (estimates)
