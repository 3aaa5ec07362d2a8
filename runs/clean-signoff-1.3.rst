Clean-checkout sign-off of releases 1.0 to 1.3
==============================================

A fresh clone of e287a76 with an empty build folder ran::

   make signoff COMPACT_SIGNOFF_FLAGS=--release

It rebuilt 1.0 from the RTL to GDS, built 1.1 by its ECO on the 1.0
database, and synthesized and laid out the 1.125 GHz grade (release 1.2)
and the compact derivative (release 1.3) from the 1.1 sources. It ran every
own check on the four final layouts and netlists, with the failing cases of
the releases that are laid out anew, then the whole sign-off of the four
configurations one after another on 14 jobs each, the derivative's as its
release run, and the derivative's drop at the two shifted bump offsets.

All 115 steps passed, one of them as the listed miss
``reset_reopen_dec_short_gap``, which failed as ``signoff/pending`` says.
Every sign-off run ended with SIGNOFF PASS, and each record check compared
its figures with the committed rows of ``signoff.csv`` and passed, 18 of 18.
The clone has no lock folder beside it, so the lock check had nothing to
compare there; ``signoff lock`` passed in the working checkout. The run took
89 minutes, of which the four sign-off runs took 48 and the two drop runs
15.

.. code-block:: text

   SIGNOFF PASS tae: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1125mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: listed misses, failing as signoff/pending says: reset_reopen_dec_short_gap
   signoff: all 115 steps passed, 1 of them as listed misses

The final DEF files of all four releases were byte for byte those of the
working build, and those of 1.0, 1.1 and 1.2 those of their releases.

Own checks of the derivative
----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result on the derivative's final layout and netlist
   * - ``compact_layout``
     - 48,726 cells and 10,672.0 um2 from synthesis; 0 router violations;
       the post-route repair added 1 slew and 4 hold buffers for the scan_en
       tree
   * - ``compact_start``
     - density between the columns 61.2% placed and 62.4% final; no overflow
       in the congestion map; 169 placed endpoints under 30 ps, worst +8.4 ps
   * - ``check_layout``, ``check_final``
     - 33 and 28 passed; die 18,952.8 um2 under the cap; utilization 62.19%;
       16 chains; SLVT 9.4%; failing cases for a turned SRAM, a cut chain and
       a cap of 18,000 um2
   * - ``pin_order``
     - 247 signal pins on their 1.1 edges in their 1.1 order
   * - ``clock_budget_final``
     - 12 of 12 rows within 350 / 80 ps; clk_smp 270.2 / 43.2 ps at SS
   * - ``scan_en_arrival``
     - 2,070.6 ps against 3,764.7 ps
   * - ``power_sources``
     - the three feed point files equal the grid stage's reports
   * - ``netlist_clocks``, ``netlist_unknowns``, ``scan_shift``
     - 42 of 42 rows, no unknown output, 16 of 16 chains
   * - ``equivalence``
     - both proofs EQUIVALENT (exit 0) on the final netlist
   * - ``readback``
     - 6 of 6 mode and corner pairs
   * - ``occ_select``, ``reset_reopen``, ``clock_gating``
     - 12 of 12 rounds, 35,100 of 35,100 assertions, 271 adapt clock rises
       with none off a clk_smp edge

Sign-off of the derivative
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, hold at FF, every mode
     - +24.2 ps, +9.0 ps
   * - Capture setup at SS / TT / FF
     - +24.2 / +280.0 / +348.2 ps
   * - Capture hold at SS / TT / FF
     - +21.5 / +14.2 / +9.0 ps
   * - Worst slew at SS
     - 303.9 ps, limit 320 ps
   * - Cells, die, wire length
     - 48,718 synthesized, 7,993.9 um2 routed, 18,952.8 um2, 322,665 um
   * - Coverage, mutants
     - 742 of 742 lines and 293 of 293 branches; 28 of 30 and 18 of 20
   * - Power on the workload at TT (estimate)
     - 73.06 mW
   * - Drop, centred / shifted in x / shifted in y (estimate)
     - VDD 1.55 / 2.10 / 1.52%, VSS 2.19 / 1.90 / 2.18%
