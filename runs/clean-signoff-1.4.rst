Clean-checkout sign-off of releases 1.0 to 1.4
==============================================

A fresh clone of ca796a3 with an empty build folder ran::

   make signoff COMPACT_SIGNOFF_FLAGS=--release

It rebuilt 1.0 from the RTL to GDS, built 1.1 by its ECO on the 1.0
database, synthesized and laid out the 1.125 GHz grade (release 1.2) and
the compact derivative (release 1.3) from the 1.1 sources, and built 1.4 by
its ECO on the derivative's database. It ran every own check on the five
final layouts and netlists, with their failing cases, then the whole
sign-off of the five configurations one after another on 14 jobs each, the
derivative's as its release run, and the drop of the derivative and of 1.4
at the two shifted bump offsets.

All 150 steps passed, one of them as the listed miss
``reset_reopen_dec_short_gap``, which failed on the 1.0 RTL as
``signoff/pending`` says and passed in the 1.4 steps. The sign-offs of 1.0
to 1.3 ended with SIGNOFF PASS, the derivative's as its release run. That
of 1.4 ended with SIGNOFF OPEN: 28 checks passed, and its one open item is
the equiv check's 80 undecided registers, listed in ``signoff/pending`` with
a ``tool:`` reason (runs/eco-1.4.rst). Every record check passed, 18 of 18,
against the committed rows of ``signoff.csv``. The clone has no lock folder
beside it, so the lock check had nothing to compare there; it passed in the
working checkout's release run of 1.4 (runs/release-1.4.rst). The run took
139 minutes, of which the flows and own checks of all five releases took
42, the five sign-off runs 67 and the four drop runs 30.

.. code-block:: text

   SIGNOFF PASS tae: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_1125mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tae_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   OPEN  equiv        5 of 6 items passed, 856 s
   PASS  frozen       4 of 4 items passed, 212 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN tae_1_4 (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: listed misses, failing as signoff/pending says: reset_reopen_dec_short_gap
   signoff: all 150 steps passed, 1 of them as listed misses

The final DEF files of all five releases were byte for byte those of the
working build, and those of 1.0 to 1.3 those of their releases (1.0
ede04b03, 1.1 d37ce35e, 1.2 bd76865f, 1.3 a893c8a0, by the first eight
digits of their MD5 sums; 1.4 55c0abd7). The synthesized 1.4 reference
netlist was the working build's as well.

Own checks of release 1.4
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``reset_layout``
     - synthesis 8 s, change 2 s, repair 16 s (nothing to repair), fill and
       GDS 10 s
   * - ``reset_bench_bad``
     - config and reassert runs pass; 3 of 3 failing cases fail their runs
   * - ``views``, ``readback``, ``readback_bad``
     - 6 of 6 mode and corner pairs read back; the deliberate faults fail
   * - ``lef_pins``, ``pin_order``
     - 249 of 249 LEF pins equal to 1.3's, same size; 247 signal pins on
       their 1.1 edges in their 1.1 order; both fail on their cases
   * - ``check_final``, ``check_final_bad``
     - 31 passed: chains of 520 to 533 on clk_smp and 194 on clk_dec,
       8,015 scan flip-flops chained, SLVT 9.4% (4,987 of 53,063), 1,100
       spare cells tied and unloaded, 200 spare flip-flops off the trees;
       fails on an untied spare
   * - ``clock_budget_final``, ``clock_budget_bad``
     - clk_smp 270.2 / 43.2 ps and clk_dec 150.6 / 11.9 ps at SS, 175.2 /
       34.5 ps and 96.4 / 12.3 ps at FF, every mode within 350 / 80 ps
   * - ``scan_en_arrival``, ``scan_en_arrival_bad``
     - 1,929.3 ps against 3,764.7 ps, on the final layout
   * - ``netlist_clocks``, ``netlist_unknowns``, ``scan_shift``
     - 42 of 42 pulse count rows; no unknown output at 941.176 and 888.889
       ps; 16 of 16 chains shift; each fails on its case
   * - ``clock_gating``, ``occ_select``
     - pass; the selector's case fails
   * - ``reset_reopen``, ``reset_reopen_bad``
     - 88,140 of 88,140 assertions; 4 of 4 cases fail
   * - ``reset_reopen_dec_short_gap``
     - 23,790 of 23,790 assertions, where 1.0 to 1.3 fail 6,964
   * - ``rtl_unknowns``, ``rtl_unknowns_bad``
     - no unknown output in 4 runs; 2 of 2 cases fail at both periods
   * - ``equivalence``, ``equivalence_bad``
     - EQUIVALENT in both steps; fails on its case
   * - ``final_slack``
     - clk_smp setup +18.2 ps and hold +21.8 ps at SS, hold +9.4 ps at FF,
       by the flow's extraction; TNS 0 in every mode

Sign-off of release 1.4
-----------------------

Setup is +24.1 ps at SS and hold +9.0 ps at FF in every mode, with capture
at +24.1 / +279.6 / +348.8 ps setup and +21.5 / +14.2 / +9.0 ps hold at SS /
TT / FF (``make capture_slack``). The frozen check and the goals found 1,133
cells added, none removed, resized or moved, and 344 nets routed again.
Coverage was 100% of lines and branches, and the mutant check caught 27 of
30 and 17 of 20 in control logic. Power on the workload at TT was 73.09 mW.
The drop, from the whole run centred and from ``make reset_drop`` shifted,
is an estimate, since the SRAM views are typical only:

.. list-table::
   :header-rows: 1

   * - Bump checkerboard
     - Release 1.3, VDD / VSS
     - Release 1.4, VDD / VSS
   * - centred
     - 1.55 / 2.19%
     - 1.55 / 2.19%
   * - shifted 21.6 um in x
     - 2.10 / 1.90%
     - 2.10 / 1.90%
   * - shifted 21.6 um in y
     - 1.52 / 2.18%
     - 1.52 / 2.18%

