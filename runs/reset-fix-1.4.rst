Reset controller fix of release 1.4
===================================

Releases 1.0 to 1.3 share one reset controller. When rst_smp_n is asserted
again 1 to 5 clk_smp cycles after its release while rst_dec_n is asserted,
smp_reset rises on clk_dec's answer to the assertion before and falls when
that answer is withdrawn. signoff/pending lists this as
``reset_reopen_dec_short_gap``. Release 1.4 fixes it with
``eco/reset/rtl.patch``. clk_dec withdraws closed while it sees reopening,
smp_reset rises only while reopening is clear and then holds until smp_own
falls, and reopening also clears 12 clk_smp cycles into an assertion so that
the controller leaves an unknown power-up state.

The runs below were made in the working tree on c25f07d, with the patch of
md5 d3a086eb on the 1.4 RTL in build/eco_reset/src and the 1.3 RTL in
build/eco/src.

Cause and fix of the test
-------------------------

The unit test bounded a round with rst_dec_n asserted by j + c + 6. With
stale answers blocked, a reassertion with rst_dec_n now waits for the fresh
answer, and the first run of the unchanged test on the 1.4 RTL failed only
that bound. doc/spec.rst now derives release 1.4 apart. The reset waits for
reopening to clear in every round, so the edge is 2c + 8 - k with or without
rst_dec_n. ``tests/reset_reopen.py --release 1.4`` holds every round to
these rows, applies the answer check to the rounds with rst_dec_n as well,
and runs those rounds at gaps of 1 to 10, 12, 20 and 30 cycles. Releases 1.0
to 1.3 keep their bounds, rounds and output, and ``make
reset_reopen_dec_short_gap`` still fails there with the same figures.

Two leads were added to the 1.4 rounds, with rst_dec_n falling 20 and 44
cycles before the release of the assertion before. They were written
against a draft of the patch that counted cycles with both resets seen and
let the count block the setting of reopening. At that release smp_reset then
rose on edge 4 on the answer left from the joint reset, and at 888.889 ps
the east ports closed up to 153 ps after the clk_smp registers were reset.
The patch as run here counts smp_own alone and clears only the hold of
reopening, and it passes these rounds.

Derived and measured edges
--------------------------

The clk_smp edge on which the clk_smp registers are reset, counted from the
fall, with 85 clock phases at 941.176 ps and 45 at 888.889 ps, three places
of the reset changes, and every lead of rst_dec_n. k is the gap from the
release to the next fall. The power-up row comes from a scratch testbench
of the controller alone at all 130 phases.

.. list-table::
   :header-rows: 1

   * - rst_smp_n asserted
     - Derived, 941.176 ps
     - Measured, alone and with rst_dec_n
     - Derived, 888.889 ps
     - Measured, alone and with rst_dec_n
   * - single, after power-up or 40 cycles
     - 8
     - 6 to 8
     - 9
     - 6 to 9
   * - k = 1
     - 15
     - 13 to 15
     - 17
     - 14 to 17
   * - k = 2
     - 14
     - 12 to 14
     - 16
     - 13 to 16
   * - k = 3
     - 13
     - 11 to 13
     - 15
     - 12 to 15
   * - k = 4
     - 12
     - 10 to 12
     - 14
     - 11 to 14
   * - k = 5
     - 11
     - 9 to 11
     - 13
     - 10 to 13
   * - k = 6
     - 10
     - 8 to 10
     - 12
     - 9 to 12
   * - k = 7
     - 9
     - 7 to 9
     - 11
     - 8 to 11
   * - k = 8
     - 8
     - 6 to 8
     - 10
     - 7 to 10
   * - k = 9 and 10
     - 8
     - 6 to 8
     - 9
     - 6 to 9
   * - k = 12, 20 and 30
     - 8
     - 6 to 8
     - 9
     - 6 to 9 with rst_dec_n, 6 to 8 alone
   * - from time 0 at power-up
     - 22
     - 21 to 22
     - 23
     - 21 to 23

Before the change the rounds with rst_dec_n at k = 1 to 5 gave exactly
2c + 8 - k as well (15 to 11 and 17 to 13) against the old bound of 10 or
11. The east ports closed at least 2.68 ns before the clk_smp registers were
reset, and no handshake fell outside its window.

Queue clear time
----------------

.. list-table::
   :header-rows: 1

   * - Fall of rst_smp_n
     - 1.3, 941.176 ps
     - 1.3, 888.889 ps
     - 1.4, 941.176 ps
     - 1.4, 888.889 ps
   * - single
     - 11.24 ns
     - 11.24 ns
     - 11.24 ns
     - 11.24 ns
   * - rst_smp_n alone asserted again
     - 15.96 ns
     - 14.64 ns
     - 15.96 ns
     - 14.70 ns
   * - rst_dec_n released shortly before
     - 16.22 ns
     - 14.84 ns
     - 16.22 ns
     - 14.84 ns

The 1.3 figures of the last row come from the 1.4 rounds run on the 1.3 RTL,
where the listed miss fails 8,516 of 88,140 assertions. A trial with leads
of 42 and 46 cycles gave 16.24 ns. doc/spec.rst and doc/interface.rst now
give 11.3 ns and 16.3 ns for every release.

Lines of the runs
-----------------

.. code-block:: text

   Bounds of release 1.4
   clk_smp 0.941176 ns (1.4) against clk_dec 1.25 ns: 85 phases, resets changed at 5,33,95 percent of a clk_smp cycle
     clk_dec from 0.3074 ns: 678 assertions, latest reset on edge 15 (dec_held_44_gap_1), clocks at least 7 ps apart, ok
   clk_smp 0.888889 ns (1.125 GHz grade) against clk_dec 1.25 ns: 45 phases, resets changed at 5,33,95 percent of a clk_smp cycle
     clk_dec from 0.3139 ns: 678 assertions, latest reset on edge 17 (dec_held_44_gap_1), clocks at least 14 ps apart, ok
     simulated in 6.8 s, logs under build/tae_1_4/rtl_tests/reset_reopen

   clk_smp 0.941176 ns (1.4)
   Round                Bound   Reset    Last Low Handshake Window  Order  Clear  Runs
   dec_held_gap_1          15  13..15  13..15   0         0      4      -   1.24   255  ok
   dec_held_44_gap_4       12  10..12  10..12   0         3      4   5345  16.22   255  ok

   clk_smp 0.888889 ns (1.125 GHz grade)
   Round                Bound   Reset    Last Low Handshake Window  Order  Clear  Runs
   dec_held_gap_1          17  14..17  14..17   0         0      4      -   1.24   135  ok
   dec_held_44_gap_4       14  11..14  11..14   0         3      4   5625  14.84   135  ok

   88140 of 88140 assertions passed
   PASS

``make FLOW_BUILD=build/tae_1_4 DESIGN_JSON=eco/reset/design.json
RESET_RELEASE=1.4 reset_reopen_dec_short_gap`` gave ``23790 of 23790
assertions passed``. On the 1.3 RTL the same target gave ``16826 of 23790
assertions passed`` and ``FAIL``, as signoff/pending lists.

Failing cases
-------------

``make reset_reopen_bad`` for 1.4:

.. code-block:: text

   gap_2, clk_smp 0.941176 ns, clk_dec from 0.3074 ns, changes at 5%: smp_reset rose on clk_smp edge 4 after the fall, before the earliest answer on edge 6
   The reopening test fails on tests/cases/reset_reopen_stuck_1_4.sed, as it should
   gap_1, clk_smp 0.941176 ns, clk_dec from 0.3074 ns, changes at 5%: the clk_smp registers are reset on clk_smp edge 17 after the fall, above the bound of 15
   gap_1, clk_smp 0.888889 ns, clk_dec from 0.3139 ns, changes at 33%: the clk_smp registers are reset on clk_smp edge 19 after the fall, above the bound of 17
   The reopening test fails on tests/cases/reset_reopen_late_answer_1_4.sed, as it should
   dec_held_gap_1, clk_smp 0.941176 ns, clk_dec from 0.3074 ns, changes at 5%: smp_reset rose 2 times, first on edge 4 and last on edge 9
   dec_held_gap_1, clk_smp 0.941176 ns, clk_dec from 0.3074 ns, changes at 5%: smp_reset rose on clk_smp edge 4 after the fall, before closed's answer crossed on edge 9
   The reopening test fails on tests/cases/reset_reopen_unfixed.sed, as it should

They fail 13,937, 18,982 and 8,944 of 88,140 assertions. For 1.3 the target
gave the lines and counts of runs/reset-window.rst (1,895 and 4,370 of
35,100).

``make rtl_unknowns_bad``:

.. code-block:: text

   unknown outputs: eqw_valid (from 167.4 ns)
   unknown outputs: eqw_valid (from 161.6 ns)
   The unknown-output test fails on tests/cases/reset_count_removed.sed at both periods, as it should
   unknown outputs: eqw_valid (from 186.2 ns)
   unknown outputs: eqw_valid (from 178.5 ns)
   The unknown-output test fails on tests/cases/reset_count_both.sed at both periods, as it should

For 1.3, ``tests/cases/reset_closing_unforced.sed`` gave eqw_valid unknown
from 167.4 ns and 161.6 ns. The draft that counted both resets failed 2,117
of the 88,140 assertions of the 1.4 rounds and ``make rtl_unknowns`` with
rst_dec_n after edge 20.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.4
     - Release 1.3
   * - ``reset_reopen``
     - 7.4 s
     - 4.1 s
   * - ``reset_reopen_bad``
     - 22.8 s
     - 8.3 s
   * - ``reset_reopen_dec_short_gap``
     - 3.7 s
     - 3.4 s
   * - ``rtl_unknowns``, four runs
     - 1.3 s
     - 1.3 s
   * - ``rtl_unknowns_bad``
     - 2.1 s
     - 1.3 s

The zero-delay netlist test took 2.4 s through ``make netlist_unknowns`` on
build/tae_compact/results/final.v at 941.176 ps, and 0.8 s at 888.889 ps
with ``--smp-period 0.888889``. Both passed, and ``make
netlist_unknowns_bad`` still failed on vb_ready, pc_valid and eqw_valid. The
synthesized 1.4 netlist (build/tae_1_4/results/1_synth.v) passed at both
periods with both resets from time 0 and with rst_dec_n after edge 20.

Not run
-------

The final 1.4 netlist did not exist at the time, so the netlist test did
not run on it. No sign-off, ``make ci`` or Verilator run was made. The
controller tests simulate ``tae_reset_ctrl`` alone without metastability,
at the two clock ratios only, and the clear is measured from falls of
rst_smp_n. Releases 1.0 to 1.2 were not run apart, since their controller
files equal those of 1.3.
