Release 1.8: sector starts held back by a reset
===============================================

Release 1.7 gives each sector-start transfer its sector's count as the
start's number less a learned difference, and checks the result against
the present count modulo 256. A start 64 or more sectors below the count
made it forget the difference and learn it again from the next start, as if
that belonged to the first sector after the present count. A reset of one
domain alone during which 64 or more sectors start, with the detector holding
its transfers while vb_ready is low, sends exactly such a start first after
the release: the start of the sector that the reset cut. The next start in
the backlog, that of the first sector inside the reset, was then learned as
the first sector after the release, every later sector was adapted with the
bits of a sector some 70 earlier, and once the traffic stopped the link
stayed held behind entries for counts that no sector reached.

Release 1.8 keeps a 17-bit count of the sectors begun at the west port since
the sector of the last start that left the receive queue. A start's age is
that count less its step, the signed difference of its number from the last
start's, so the age is exact however long the link was held. A start 64 or
more sectors old is dropped with its bits and the numbering moves on to it,
so the next start of the backlog is placed after it. A start more than 64
sectors ahead, or one that falls back to 64 or more below the count, is
taken as the next sector after the last start. After both resets the count
stays 0 until neither reset is seen, and a link clear before the first start
moves the boundary past the starts that it takes from the queue. The count
stops at 65,535, and from then on every start is dropped until both resets.
``REVISION`` reads 0x0005.

The testbench first
-------------------

The 1.8 testbench patch was written from the specification apart from the
RTL change. Run on the 1.7 sources, the fault's cases failed as reported::

   reset_smp: ERROR sector 148: 49 updates at words 1 to 49, but a sector with late
              bits adapts only from where the reader catches up to its end
              ERROR sector 148: 7 of 7 exports while it was adapted carry contexts
              that its own bits never give, the first context 0
              ERROR none of the 30 sectors after rst_smp_n had its bits reach the
              block in time
              ERROR no answer to a read of register 0x00
   reset_dec: ERROR sector 472: 45 updates at words 1 to 45 ...

29 sectors took 1,137 updates with other sectors' bits after rst_smp_n, and
1,115 after rst_dec_n. With 40 sectors inside the reset both cases passed on
1.7, as the report says.

Review of the plan
------------------

The first plan stopped learning until both resets when a link clear came
before the first start after both resets. A review of the plan showed seven
cases (doc/design_review.rst, DJ1 to DJ7). The two of high severity: a reset
alone asserted just after both resets kept the boundary following the count
through the whole reset, so its held starts taught a wrong numbering; and
the plan's stop until both resets was itself a loss of adaptation for a
common case. The plan was changed before the layout: the boundary follows
the count from both resets only until neither reset is seen, the clear
counts the starts that it takes from the queue, a renumbered start is taken
as the next sector, and the count takes a sector that begins in the cycle of
a start's placing. A first layout of the first plan routed, but its
figures were not kept, since the build was laid out again.

The locked config run then failed on the plan's rule for renumbered starts:
its stimulus makes dropped bits with starts numbered one below the last
start, which 1.7 placed by number. A start at or below the last one's number,
within 64 sectors of the count, is placed by number again, as in 1.7. The
testbench then found DJ8: rst_dec_n asserted again one clk_dec cycle after
both resets are released can be missed by the clk_smp domain, and the
documents now ask for 3 rising edges of the reset's own clock.

Layout
------

1.8 is synthesized and laid out anew by 1.7's recipe: 1.3's outline,
floorplan and grid, the pins of 1.3 to 1.7, spare cells at the start of the
tree stage (``make backlog_layout``, 8 threads, 3 minutes 20 seconds).
Synthesis gives 48,352 cells and 8,075 registers (1.7: 48,308 and 8,063),
meeting the clock by an estimate with 4 ps to spare. The layout routed with
no router violation, and the post-route stage found nothing to repair at a
zero margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.7
   * - Sign-off setup at SS, func and capture
     - +36.4 ps
     - +28.3 ps
   * - Sign-off hold at FF, every mode
     - +9.4 ps
     - +9.5 ps
   * - Capture setup SS / TT / FF
     - +36.4 / +282.3 / +360.5 ps
     - +28.3 / +265.7 / +351.0 ps
   * - Capture hold SS / TT / FF
     - +25.0 / +15.0 / +9.4 ps
     - +26.1 / +15.2 / +9.5 ps
   * - clk_smp tree at SS, func, and at FF
     - 282.4 / 41.0 ps, 184.1 / 36.9 ps
     - 281.2 / 42.4 ps, 179.5 / 31.0 ps
   * - clk_dec tree at SS and FF
     - 163.9 / 9.0 ps, 104.8 / 8.1 ps
     - 157.1 / 8.8 ps, 99.4 / 8.3 ps
   * - Chains
     - 15 of 523 to 524 on clk_smp, 194 on clk_dec, all 16 shift
     - the same
   * - scan_en arrival after the tree stage
     - 1,288.7 ps of 3,764.7 ps
     -
   * - SLVT share, routed
     - 13.4% (7,114 of 53,109)
     - 11.1% (5,850 of 52,882)
   * - Utilization after the scan swap, with spares
     - 62.09%
     - 62.04%
   * - Pins and order against 1.7
     - 249 of 249 equal, 0 differences in order (``make lef_pins
       pin_order``)
     -
   * - Static drop, centred (estimate)
     - VSS 2.38%, VDD 1.68%, at 77.73 mW
     - VSS 2.19%, VDD 1.54%, at 73.64 mW

The own final-slack script, which times the flow's constraints, gives +28.6
ps of setup at SS and +9.5 ps of hold at FF. The sign-off's power is that of
its workload run, which the 1.8 testbench lengthened with the latency sweep,
so it is not comparable with 1.7's; a sign-off run of the same layout with
the 1.7-era workload run gave 73.43 mW and a drop of 2.19%.

Sign-off
--------

``signoff run signoff/tae_1_8.toml --record`` on 0ed8050 gave SIGNOFF PASS on
its first whole run, 29 checks passed. The testbench's sources were built
again with eb459fa's patch while its last checks ran, after the mutant
check::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed   lines 769 of 769, branches 299 of 299
   PASS  mutants      2 of 2 items passed   26 of 30, 18 of 20
   PASS  ir           2 of 2 items passed   VDD 1.68%, VSS 2.38%
   SIGNOFF PASS tae_1_8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The survivors were 5, 12, 24, 28, 92 and 94. Survivor 28 was new: bit 9 of a
queue entry inverted in the count of the starts that a clear takes, which
counts packet bytes in place of starts. The clear case of the resets run
held one of each, so the testbench gained clears with one start and four
bytes and with two starts and one byte, which catch it (``make
backlog_bench_bad``, backlog_bytes_counted). The clean-checkout sign-off catches it, 27 of 30 and 18 of 20 in all. The others are the
clock controller's shift select and the reset controller's ``reopening``, as
in 1.4 to 1.7, which ``make occ_select_bad`` and ``make reset_reopen_bad``
show their own tests catching, and the adapt branch's gate held open, which
``make clock_gating_bad`` shows the gating test catching.

The own checks of 1.8 passed on the final layout and netlist, each beside
its failing case: ``check_layout``, ``check_final``, ``clock_budget_final``,
``scan_en_arrival``, ``lef_pins`` and ``pin_order`` against 1.7, ``readback``
(6 of 6), ``power_sources``, ``netlist_clocks`` (42 of 42 rows),
``netlist_unknowns`` at both clk_smp periods, ``scan_shift`` (16 of 16),
``clock_gating``, ``occ_select``, ``reset_reopen`` (88,140 of 88,140
assertions), ``rtl_unknowns``, ``equivalence`` (EQUIVALENT) and ``early``.
``make backlog_bench_bad`` passes the twelve runs and shows 13 deliberate
faults failing their runs. The clean-checkout ``make signoff`` is in
runs/clean-signoff-1.8.rst.

Not checked
-----------

* The ATPG patterns were not generated again for the new chains.
* No case clears more than one start between two that leave the queue, or
  reaches the bound of 127 cleared starts.
* A detector that repeats a number for a new sector is placed in the last
  start's sector, and later sectors take other sectors' bits until both
  resets, as the documents say.
