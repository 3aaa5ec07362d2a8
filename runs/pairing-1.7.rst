Release 1.7: sector numbering on the word side
==============================================

Releases 1.0 to 1.6 pair a word with its bits by sector number and position,
and the reader keeps the current sector number itself. A reset of either
domain or an ``OFFSET`` write clears it, and the reader finds a number again
only in a position-0 entry at the head when it finds a sector start. With
``OFFSET`` set for the detector's latency the bits run about 250 words ahead
of the reader, so the next sector's position-0 entry reaches the head while
the reader is still in the sector before. The reader then drops it, finds no
entry at the next start, and drops the following sector's entry the same
way, for good. After a clk_smp reset the first start transfer can belong to
a sector whose words were never stored, and the reader adopts it at the
next sector that it finds, so every later sector takes the bits of the one
before.

Release 1.7 counts the sector starts at the west port, also during a
clk_smp reset, stores the low 6 bits of the count with every word, and
rebuilds the word's 8-bit count in stage 2. The receiver learns once the
difference between the detector's numbers and the count and gives every
entry its sector's count when the start leaves the queue, so the reader
compares counts and never needs a number of its own. Only both resets
together clear the count and the difference.

The testbench first
-------------------

The 1.7 testbench patch was written from the specification apart from the
RTL change. Run on the 1.6 sources (with the model hook left out), every new
case failed as the fault describes, for example::

   pairing:   ERROR sector 19: 0 updates, 299 expected
   reset_dec: ERROR sector 9: 0 updates, 299 expected
              ERROR DROPPED_BITS rose by 600, expected 0
   reset_smp: ERROR sector 5 exported context 0, so its words took the bits of sector 4
   resets:    23 updates in the sector that started inside rst_dec_n

Review of the first plan
------------------------

The first plan learned the numbering after both resets at the reader, from
a position-0 entry whose start carried a tag, the count in the cycle it left
the queue. A review of that plan showed eight cases (doc/design_review.rst,
DI1 to DI8). The two of high severity: a start that comes late is taken for
the next sector, and the block's and the detector's boundaries after both
resets differ by a few cycles, each leaving the numbering one off for good.
Case 3 of the fault was mended only in part, because the stale sector's
transfers sat in the buffer until the reader started. The plan was changed
before the layout: the receiver learns by order, the first start after both
resets belonging to the first sector counted after the link hold, smp_gate
stays low 16 cycles after the later release, the receiver checks each start
against the count and drops the transfers of sectors that began before a
clk_smp reset ended.

Two locked checks follow the old rules and changed in the 1.7 bench patch:
the stale run accepts a trial that pairs from the word at which the reader
catches up, and the gated run shown during a clk_smp reset in the reset_smp
run is numbered, since the 1.7 rules ask the detector to number every sector
on the pins.

Layout
------

1.7 is synthesized and laid out anew by 1.5's recipe: 1.3's outline,
floorplan and grid, 1.5's pins, spare cells at the start of the tree stage.
Synthesis gives 48,316 cells and 8,063 registers (1.6: 47,848 and 8,038),
meeting the clock by an estimate with 5 ps to spare.

A first layout of the first plan routed with +20.1 ps of setup at SS and
+9.2 ps of hold at FF, and a sign-off run of it passed every physical
check. The layout of the changed plan (``make pairing_layout``, 8 threads,
about 7 minutes) routed with no router violation and an overflow of one
track. The post-route stage found nothing to repair at a zero margin and
buffered 16 slews that only show with scan_en free (2 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.5
   * - Setup at SS, func and capture
     - +28.3 ps (``u_window`` to ``u_equalizer``)
     - +34.0 ps
   * - Hold at FF, every mode
     - +9.5 ps
     - +7.5 ps
   * - Capture setup SS / TT / FF
     - +28.3 / +265.7 / +351.0 ps
     - +34.0 / +244.2 / +323.1 ps
   * - Capture hold SS / TT / FF
     - +26.1 / +15.2 / +9.5 ps
     - +25.0 / +14.8 / +7.5 ps
   * - clk_smp tree at SS, func, and at FF
     - 281.2 / 42.4 ps, 179.5 / 31.0 ps
     - 265.0 / 40.9 ps, 171.0 / 33.2 ps
   * - clk_dec tree at SS and FF
     - 157.1 / 8.8 ps, 99.4 / 8.3 ps
     - 150.7 / 7.8 ps, 96.7 / 9.6 ps
   * - Chains
     - 15 of 523 to 524 on clk_smp, 194 on clk_dec, all 16 shift
     - 15 of 521 to 522, 194
   * - scan_en arrival, routed
     - 1,900.7 ps of 3,764.7 ps
     - 1,489.1 ps
   * - SLVT share
     - 11.1% (5,850 of 52,882)
     - 15.5%
   * - Utilization after the scan swap, with spares
     - 62.04%
     - 62.86%
   * - Pins against 1.5
     - 249 of 249 equal (``make lef_pins``)
     -
   * - Static drop, centred (estimate)
     - VSS 2.19%, VDD 1.54%, at 73.64 mW
     - VSS 2.20%, at 74.09 mW

Sign-off
--------

``signoff run signoff/tae_1_7.toml --record`` gave SIGNOFF PASS on its first
whole run, 29 checks passed::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed   lines 745 of 747, branches 286 of 287
   PASS  mutants      2 of 2 items passed   27 of 30, 18 of 20
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS tae_1_7: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The survivors are 5, 12, 25, 93 and 95. The first four are those of 1.4 and
1.5, the clock controller's shift select and the reset controller's
``reopening``, which ``make occ_select_bad`` and ``make reset_reopen_bad``
show their own tests catching. Survivor 95 holds the adapt branch's gate
open, which ``make clock_gating_bad`` shows the gating test catching.

The two lines left uncovered end the clk_smp-reset drop 64 sectors after the
reset; no run had 64 sectors after its last clk_smp reset. The reset_dec run
then gained 320 short sectors after a clk_smp reset, and the clean-checkout
sign-off (runs/clean-signoff-1.7.rst) covers 747 of 747 lines and 287 of 287
branches. The own checks of
1.7 passed on the final layout: ``make check_final``, ``scan_shift`` (16 of
16 chains), ``netlist_clocks``, ``netlist_unknowns``, ``rtl_unknowns`` at
both clk_smp periods, ``reset_reopen``, ``clock_gating``, ``occ_select``,
``readback`` (6 of 6), ``equivalence`` (EQUIVALENT), ``final_slack``,
``early`` and each one's failing case. ``make pairing_bench_bad`` passes the
twelve runs and shows six deliberate faults failing their runs.

Not checked
-----------

* The pin order against 1.1's LEF and the drop at the shifted bump offsets
  were not run in this record's checkout, which had no 1.1 build. The
  clean-checkout ``make signoff`` ran both and they passed
  (runs/clean-signoff-1.7.rst).
* The ATPG patterns were not generated again for the new chains.
* A detector that restarts its numbering at a clk_dec reset alone by fewer
  than 64 sectors breaks the rules without being seen (DI5).
