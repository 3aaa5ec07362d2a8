Rancocas-TAE design review
==========================

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it step by
step, recomputed its budgets and reported the faults that they could show.
Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the testbench run, flow run or
project script that covers it. Every testbench run named in the rows of
release 1.0 passes on 6366ecd, in Verilator and in the four-state simulator,
and those named in later rows pass on the sources of their release. The
make targets that rows before DJ1 name are those of commit 850020a (tag
``v1.7``), where they run. Rows DC1 to DC5 review
the plan of release 1.3 and rows DE1 to DE5 that of release 1.4. Rows DP1 to
DP3 come from a reading of the release 1.4 RTL patch against the
specification, before its layout, by a reader who had no part in the change.
Rows DG1 to DG5 review the plan of release 1.5, rows DH1 to DH5 that of
release 1.6, rows DI1 to DI8 that of release 1.7, and rows DJ1 to DJ8 that of
release 1.8 (DJ8 came from the 1.8 testbench, after the review).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR1
     - Positions q-8 and q share a context and none between them does. q-8
       writes back on the edge that captures q's read address, so q's copy
       misses that update and q's write-back drops it (about 1 position in 70
       with random bits).
     - high
     - Every write-back from the read-address edge on reaches the copy. The
       two that land before the copy exists are held in a two-entry
       write-back history and taken newest first, ahead of the regfile data.
       Stages 7 to 11 take matching write-backs, and the accumulate takes a
       one-cycle forward. Compares are registered a cycle early, and the
       regfile's result for a read and write of one address is never used.
     - +test=forward and +test=forward +regfile_rdw_x, passes in the testbench
   * - DR2
     - With an offset of 401, one cycle of smp_valid low let the reader drain
       a word alone, and the write of word 1001 then met the read of word 601
       in bank 1. From then on every read collided with a write.
     - high
     - The history is written on every cycle out of reset, addressed by
       cycle, with smp_valid kept in the word. The reader reads exactly
       ``OFFSET`` words behind and ``OFFSET`` bit 0 is held at 1. After a
       clk_smp reset the reader starts in the cycle that stores word
       ``OFFSET`` or word 64, whichever is later.
     - +test=gaps, passes in the testbench
   * - DR3
     - A word with late bits (a 64-cycle pause of vb_valid or a long packet)
       was skipped, its bits were taken with the next word, and every later
       word got its predecessor's bits. A reset of either domain alone or an
       offset write mid-sector did the same.
     - high
     - Bits carry their position in the sector and are paired with words by
       position, counted from the sector start on both sides (with sector
       numbers, R2). Stale entries are dropped and counted, and after either
       reset words and bits are dropped until a sector start with its
       position-0 entry at the head (TB1). Offset writes are handled as in R3.
     - +test=pairing, +test=reset_smp and +test=reset_dec, passes in the
       testbench
   * - DR4
     - In the sustained workload the predictor's read port is busy on every
       cycle, so an export that reads through it sends nothing for a whole
       multi-sector read.
     - high
     - A write-back is captured when the export register is free, and a
       dirty context is read only while the pipeline is empty. Exports use at
       most 7 of the 8 transmit-queue entries. With pc_ready high the
       register is free within 6 cycles of a capture, and an idle pipeline
       sends every dirty context within 64 x 8 cycles.
     - +test=workload, which counts exports, checks each against the model
       and checks each context's last export after an idle flush, passes in
       the testbench
   * - DR5
     - A glitch-free multiplexer with enable flip-flops keeps its power-up
       select when scan_clk is stopped, so a functional domain may never
       clock, and it can block capture pulses and the return to shift. In
       shift timing clk_smp also reached every register.
     - high
     - Each controller has a stateless multiplexer selected by test_mode AND
       scan_en, behind an ICG whose test enable is tied low. The tester keeps
       scan_clk low while scan_en changes, and the ICG stays closed from
       scan_en's fall to the first pulse and after the last.
     - +test=occ passes in the testbench. ``make netlist_clocks`` passes on
       the placed netlist: exact pulse counts 0, 1, 2 and 0 for 0 to 3, the
       idle domain quiet, both domains clocked from X, ones and zeros, and
       the first shift edge from scan_clk. Shift-mode timing at sign-off is
       planned; placed slack in shift is +5,266.7 ps on scan_clk.
   * - DR6
     - rst_dec_n fell between clk_dec edges during a four-byte write packet.
       vb_ready was still high at the next edge, so one byte was taken and
       lost, and after release the decoder wrote the register named by a
       data byte.
     - high
     - Packet headers have their own vb_type, the decoder drops bytes until a
       header after any reset, and a register changes only on a whole
       packet. vb_ready and pc_valid close on clk_dec edges before the logic
       behind them is reset (R5).
     - +test=reset_dec and +test=resets pass in the testbench
   * - DR7
     - At power-up the first update of each context read regfile contents
       that nothing had written, so taps, noise powers and exports were
       unknown. After a clk_smp reset alone, contexts kept taps adapted to
       the old equalizer.
     - high
     - After each clk_smp reset a sweep writes all 64 contexts in 64 cycles,
       with zero taps and both noise powers at 0x0100, and the reader starts
       after it. The sweep is not a write-back, so it leaves every context
       clean and exports nothing.
     - +test=reset_smp passes in the testbench. ``make netlist_unknowns``
       passes on the placed netlist: every pc_data bit is known after a
       sector of traffic from an all-X start.
   * - DR8
     - The 16-cycle adaptation bound was counted from the take out of the bit
       buffer and left out the previous word's bits in a context. The
       predictor sat at the bound with no stage to spare, and at 18 cycles or
       more from the vb handshake.
     - medium
     - Acceptance is the take at stage 2, when the word is registered into
       the window. The taps change 9 cycles after acceptance (10 after the
       earliest context bit) and the predictor state 10 (11). Bits that
       arrive just in time change the equalizer taps within 17 clk_smp cycles
       of their handshake, and the eqw write follows one cycle later.
     - +test=latency, which prints ``FIGURE vb_to_eqw_cycles`` (17), passes
       in the testbench
   * - DR9
     - With the clock controller toward the die's centre, the feed of about
       100 um, the multiplexer, the controller's gate and a root gate came to
       about 225 ps in LVT at SS. The tree to 8,000 sinks and eight macros
       added about 150 ps, which makes 375 ps against the 350 ps limit.
     - high
     - The tall outline puts the west pin about 50 um from the tree's centre.
       The controller and the root gates sit at the pin, every clock-path
       cell is SLVT, and the specification gives a per-segment budget at SS
       with 50 ps of margin.
     - Clock-tree trial on the first placed netlist, measured per mode at SS
       by the project's insertion and skew script: clk_smp 293.9 ps and
       63.2 ps, clk_dec 165.0 ps and 10.8 ps, an estimate
       (runs/first-placement.rst)
   * - DR10
     - A core sized at 54% from the first synthesis (plain flip-flops, no
       taps) measures 57 to 60% once 8,000 flip-flops are swapped to scan
       flip-flops (0.073 um2 more each) and the taps are in, and the
       floorplan check fails.
     - medium
     - Utilization is defined on the floorplan database after the scan swap
       with taps and before repair buffers, within half a point of 54%, and
       the core is sized from that netlist.
     - The project's layout check on the first placed trial: 54.00%, against
       19,674 um2 of core that the synthesized area over 0.54 would give
       for the measured 21,042 um2 (runs/first-placement.rst)
   * - DR11
     - ``cells = 100000`` in the sign-off limits is twice the planned 50,000,
       and the size check allows 1.5 times that.
     - not taken
     - The bar is a ceiling against a runaway synthesis, set at twice the
       estimate because synthesis settings alone move the count by half. The
       size of about 50,000 placed instances, with ``TAPS`` set nearest it,
       is tracked by the project's own figure in the README.
     - Placed instance count in the README: 53,981 at ``TAPS`` = 8
       (runs/taps.rst)

Second reading
--------------

A second reading of the revised plan found five more cases. Each is fixed in
the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R1
     - Per-head noise was the head's partial sum less half the ideal output.
       With head B weak that noise held the data signal, and the predictor
       trained on data.
     - high
     - Fixed. Each head has a five-tap expected response (rA, rB) adapted to
       that head's own partial output, and its noise is the partial output
       less the expected response.
     - +test=workload with head B weak, in which the noise powers must stay
       small, passes in the testbench
   * - R2
     - Positions carried no sector identity, so late bits of a sector's last
       transfer could block the link until a reset, or pair with the next
       sector.
     - high
     - Fixed. A wrapping 8-bit sector number comes in a sector-start transfer
       ahead of the first bits and is compared before the position. Bits of
       a sector that the reader has left are dropped and counted.
     - +test=pairing with late bits of a sector's last transfer and an early
       next sector start, passes in the testbench
   * - R3
     - An offset change paired samples with the wrong bits for a whole
       sector.
     - medium
     - Fixed. ``OFFSET`` applies at once. The reader drops its sector and
       sector number, invalidates the window and resumes at the next sector
       start found between two words read in consecutive cycles. Words
       already read at the old distance reach acceptance as invalid words
       outside any sector.
     - +test=pairing with an offset write mid-sector, passes in the testbench
   * - R4
     - Updates after an invalid or skipped word used invalid samples and
       wrong bits.
     - high
     - Fixed. Each window word has a valid flag. A tap update needs all seven
       window words valid and the bits of the word and the previous word
       taken in one sector. A predictor update also needs the three previous
       positions to have updated the taps in the three previous cycles.
     - +test=gaps, passes in the testbench
   * - R5
     - A clk_smp reset dropped vb_ready and pc_valid asynchronously into a
       running detector.
     - high
     - Fixed. vb_ready and pc_valid come from clk_dec flip-flops with
       synchronized assertion, and clk_smp logic is reset only after the east
       ports have closed. The handshake clears both ends of the link within
       10 ns of the reset's fall (14 ns when the reset is asserted again
       within 10 ns of its release), inside the minimum lengths of 30.1 ns
       for rst_smp_n and 40 ns for rst_dec_n.
     - +test=reset_smp and +test=resets pass in the testbench

Testbench findings
------------------

The testbench found two more pairing faults, in the RTL and the reference
model alike. Each is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - TB1
     - An ``OFFSET`` write moved the reader from a gap into the middle of a
       sector, so it never saw that sector's start. With no sector number,
       the reader adopted the number of that sector's position-0 entry at the
       next start, and the next sector made 59 updates with the wrong bits.
       Every later sector stayed one number off until a reset.
     - high
     - Fixed. Without a number, the reader takes only a position-0 entry
       that is at the head at a sector start that it finds, and adopts its
       number. A position-0 entry waits only at words with the gate clear
       outside a sector, and in a sector whose number a clk_dec reset
       cleared. Every other entry is dropped and counted, also in a sector
       that is not adapted and at gated words that belong to no sector.
       After a reset or an ``OFFSET`` write, a sector-start transfer that
       arrives only after the reader has left its sector is still taken for
       the next one. A detector that sends bits ahead of the reader never
       causes that.
     - +test=pairing with an ``OFFSET`` write in a gap before a sector,
       passes in the testbench
   * - TB2
     - After a late-bit pause the reader dropped one stale entry per cycle
       while it read one word per cycle, so it never caught up and the rest
       of the sector was lost (149 updates in a sector of 400 words).
     - medium
     - Fixed. The reader handles the two oldest entries per cycle. When the
       oldest is dropped, the second is handled by the same rules in the
       same cycle, so the reader catches up by one entry per cycle as fast as
       the link delivers them.
     - +test=pairing with the late-bit pause and stale entries at a sector
       start, and +test=stale, pass in the testbench

Compact derivative
------------------

The plan of release 1.3, a derivative of release 1.1 in a smaller outline,
was read the same way. Its budgets were recomputed for the derivative's
core, and five cases were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DC1
     - The 1.0 cells and macros in the 95.742 x 191.430 um core come to
       62%, while the plan kept every 1.1 limit, so the 54% check fails on
       every landing of the derivative. At 54% the same cells need exactly
       the 1.0 core.
     - high
     - Fixed. The derivative replaces the utilization target with a cap of
       18,953 um2 on the die in a 2:1 outline and reports its utilization.
       Releases 1.0 to 1.2 keep 54%.
     - ``make check_layout`` with ``DIE_AREA_MAX`` (62.19%, die 18,952.8
       um2) and without it on 1.0 to 1.2; the sign-off goal on the die
   * - DC2
     - The drop was judged with the bump checkerboard centred on the block
       only. Abutted, a second copy sits off that pattern, gets 10 VDD bumps
       instead of 15, and leaves the east regfiles about 20 um from the
       nearest VDD bump.
     - high
     - Fixed. The drop is judged with the checkerboard centred and shifted by
       21.6 um in x and in y, the worst is quoted, and the integration notes
       give the placement rule.
     - sign-off ``ir`` at each offset (``make compact_drop``): worst 2.19%
       on VSS centred and 2.10% on VDD shifted in x
   * - DC3
     - The drop estimate scaled 1.0's figure with area. Centred on the
       smaller block, fewer bumps reach the outer strap columns and rows, so
       the feed points fall and the estimate had no basis.
     - medium
     - Fixed. The drop is judged on the derivative's own grid, with the feed
       points that its grid stage writes for each offset.
     - ``make power_sources`` on the three feed point files;
       runs/compact-start.rst
   * - DC4
     - The pin pitch was given per edge, but the eqw and pc pins are packed
       into the southern halves of their edges, at about 1.27 and 1.25 um.
     - low
     - Fixed. The plan gives each pin group's pitch. All fit the pin layers.
     - ``make pin_order`` and runs/compact-start.rst (1.267 and 1.249 um mean)
   * - DC5
     - The columns do not shrink, so the free middle loses 17.6% of its area,
       and its density after repair, not before, sets congestion. Setup was
       claimed from 1.0 without a trial.
     - medium
     - Fixed. The plan quotes density after repair and rests setup on a
       placed and globally routed trial of the derivative.
     - runs/compact-start.rst: 62.4% after repair, 3 tracks of overflow,
       +8.4 ps placed; ``make region_density``, ``make congestion_map``
   * - DE1
     - Release 1.4 plan. From all-X state with both resets asserted, a fix
       built only from reopening, closed and closed_seen stays unknown:
       ``reopening <= (closing & !smp_own) | (reopening & closed_seen)``
       holds X while closed_seen is X, and withdrawing closed while
       reopening is seen makes closed X as well. The clk_smp registers are
       never reset, and eqw_valid and pc_valid are X after the release.
     - high
     - Fixed. The controller counts the clk_smp cycles with smp_own held in
       a 12-bit thermometer code, which is known after 12 cycles from any
       start, and the count ends reopening. Every crossing stays a
       synchronized one-bit signal.
     - ``make rtl_unknowns`` (both periods, rst_dec_n at time zero and
       after edge 20) and ``make netlist_unknowns`` on the 1.4 netlist at
       both periods; tests/cases/reset_count_removed.sed fails the first
   * - DE2
     - The locked release 1.1 testbench checks REVISION for 0x0001 after
       reset and after a write, so the 1.4 bench fails.
     - high
     - Fixed. eco/reset/tb.patch, applied after the 1.1 patch and written
       apart from the RTL change, expects 0x0002 and adds a reassert run.
       tb/ and eco/tb.patch are unchanged.
     - sign-off ``bench`` of signoff/tae_1_4.toml; without the patch it
       fails with ``register 0x0e reads 0x0002, expected 0x0001``;
       ``make reset_bench_bad``
   * - DE3
     - The frozen start named the filled 1.3 DEF, so every new cell would
       take the place of fillers, which the placement keep counts as
       removed cells, and repair would legalize resized cells by moving
       neighbours.
     - high
     - Fixed. The change and its frozen start are the 1.3 database after
       post-route repair and before fill. Every old cell is locked while the
       new ones are legalized, and fill runs again afterwards.
     - sign-off ``frozen`` of signoff/tae_1_4.toml: no start cell moved or
       removed
   * - DE4
     - The unit test bounded a round with rst_dec_n asserted by j + c + 6.
       With stale answers blocked, a reassertion one cycle after the
       release waits for the fresh answer and resets on edge 2c + 7, 15 at
       941.176 ps and 17 at 888.889 ps, against a bound of 10 or 11.
     - high
     - Fixed. doc/spec.rst derives the windows per release, 1.4 with its
       own rows (2c + 8 - k), and the test takes the release's bounds.
     - ``make reset_reopen`` and ``make reset_reopen_dec_short_gap`` with
       the 1.4 bounds, and the same targets on 1.0 to 1.3, where the short
       gap case still fails as listed
   * - DE5
     - Spare flip-flops without scan pins could never join a chain, and
       scan flip-flops as spares would fail the check that every scan
       flip-flop is in a chain.
     - medium
     - Fixed. The spares use SDFHx1, the chains' flip-flop, with D, SI, SE
       and clock tied low. They carry the ``spare_`` prefix, which the scan
       and layout checks leave out and count, and stay out of chains and
       trees.
     - ``make check_final`` on the 1.4 layout (1,100 spare cells, 200
       flip-flops) and ``make check_final_bad``; ``make scan_shift``
   * - DP1
     - Release 1.4 RTL. Both resets are asserted together and rst_dec_n is
       released with rst_smp_n or after it. both_seen[11] is still set on
       the clk_smp edge where smp_own first shows the release, so it blocks
       the set term and reopening is never set. rst_smp_n is then asserted
       again 1 to 5 clk_smp cycles later (1 to 6 at 888.889 ps). closing
       rises at once, and smp_reset can rise on edge 4 on the closed left
       from the joint reset. At 888.889 ps with clk_dec from 0.8139 ns,
       changes at 95% of the cycle and a gap of 4 cycles after a joint
       release, the clk_smp registers are reset on edge 5, closed's answer
       crosses on edge 8 and the east ports close 153 ps after the
       registers are reset. Release 1.3 waits for the answer whenever
       rst_dec_n is released before the new fall.
     - high
     - Fixed in eco/reset/rtl.patch before layout. The count now ends a
       reopening but never blocks its start, as in ``reopening <= (closing
       & !smp_own) | (reopening & closed_seen & !own_held[11])``. On a
       scratch copy with this line every round below passes with no rise
       before closed's answer, and the link holds, clears and dec_reset
       equal those of 1.3 at every edge.
     - The unit test in a scratch copy with joint rounds added (both resets
       for 48 clk_smp cycles, rst_dec_n released 3 cycles before to 20
       after rst_smp_n, rst_smp_n again after 1 to 8 cycles), 130 phases.
       With rst_dec_n released before the new fall, smp_reset rises before
       closed's answer in 2,091 of 5,355 assertions at 941.176 ps and 1,261
       of 2,835 at 888.889 ps (none in 1.3), and in 25 the ports close 14
       to 153 ps after the registers are reset. With rst_dec_n still
       asserted at the new fall it rises early in 3,628 of 5,355 and 2,016
       of 2,835, with no drop. The stock rounds miss the case because
       dec_held lets rst_dec_n fall only 8 cycles before the release. With
       12 to 20 cycles, 1,475 to 1,498 of 5,070 dec_held assertions (gaps
       1 to 6) rise early. ``make reset_reopen`` for 1.4 now has leads
       with rst_dec_n falling 20 and 44 cycles before the release, which
       fail the draft in 2,117 assertions and pass the fixed patch
       (runs/reset-fix-1.4.rst).
   * - DP2
     - Release 1.4 RTL, power-up from an all-X controller in the four-state
       simulator. rst_smp_n is asserted from time zero for 32 cycles, and
       rst_dec_n falls after clk_smp edge 14 (13 at some phases at 888.889
       ps) and is held for its own minimum length. The count reaches 12 too
       late, the loop of reopening, closed and closed_seen stays unknown,
       and smp_reset is unknown for the whole assertion and falls to 0 at
       the release. The clk_smp registers never take their reset in
       simulation. Release 1.3 raised smp_reset for any fall of rst_dec_n
       up to edge 24. With rst_smp_n alone at power-up both releases stay
       unknown. The hardware is not affected, since every order settles
       from random two-valued starts.
     - low
     - Fixed in eco/reset/rtl.patch before layout: the count takes the
       cycles of smp_own alone (own_held). On a scratch copy with this and
       the DP1 line, smp_reset rises on edge 20 to 22 in every order,
       rst_smp_n alone included. With one more flip-flop on the crossings
       of reopening and closed, no assertion of the unit test rises before
       closed's answer.
     - A power-up testbench of the controller alone (scratch), at both
       periods and three clk_dec phases, with rst_dec_n falling after edge
       0 to 40. Both resets from time zero raise smp_reset on edge 21
       (edge 9 in 1.3). 2,400 random two-valued starts in Verilator reset
       the clk_smp registers before the release in every order. ``make
       rtl_unknowns`` for 1.4 runs the block from X with rst_dec_n at time
       zero and falling after edge 20, at both periods, and fails on the
       draft's count (tests/cases/reset_count_both.sed).
   * - DP3
     - The deliberate faults of ``make reset_reopen_bad`` no longer fit the
       1.4 controller. ``reset_reopen_late_answer.sed`` matches only the
       declaration, so its copy adds an unused flip-flop and runs as the
       unedited RTL, and 34,999 of 35,100 assertions pass in both (the 101
       failures are the dec rounds' old bounds). Once those bounds move, the
       case passes and the target reports a test that passed faulty RTL.
       ``reset_reopen_stuck.sed`` misses the new reopening line, so
       smp_reset never rises after gaps of 1 to 4 cycles and the expected
       gap_2 line is not printed.
     - low
     - Fixed. Release 1.4 has its own cases,
       tests/cases/reset_reopen_stuck_1_4.sed and
       reset_reopen_late_answer_1_4.sed, and also fails with the 1.3
       controller (reset_reopen_unfixed.sed).
     - ``make reset_reopen_bad`` for 1.4: 13,937, 18,982 and 8,944 of
       88,140 assertions fail

Release 1.5
-----------

The plan of release 1.5, the 1.4 sources laid out anew in the derivative's
outline with spare cells in the flow, was read against its budgets and the
flow's stage order. Five cases were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DG1
     - Spares added after global placement stop the chain stitch, which
       finds no clock controller for a flip-flop whose clock is tied low,
       and leave 200 unclocked clock pins for placement's constraint check
       to stop on.
     - high
     - Fixed. ``flow/cts.tcl`` adds the spares at its start, after the
       stitch and the check, in free sites, held FIRM, the flip-flops
       without dont_touch.
     - ``make respin_layout``: the stitch and placement's check ran without
       spares, the tree stage added 1,100; ``make check_final`` on 1.5
       (200 spare flip-flops on no tree, every input tied) and ``make
       check_final_bad``; runs/respin-1.5.rst
   * - DG2
     - A spare stage in the shared flow gives 1.3 1,100 more cells (+2.06%,
       past the record check's 2%) and puts spares in the database that
       1.4's change starts from.
     - high
     - Fixed. The stage runs only where ``SPARE_CELLS`` is set, which only
       1.5's build branch does. The branch shares the derivative's core,
       die, pin keep-out and constraints with 1.3 and 1.4.
     - The clean-checkout ``make signoff`` compares the 1.0 to 1.4 final
       DEF files with their releases (runs/clean-signoff-1.5.rst); the 1.4
       change rebuilt to the same DEF after the spare script moved
   * - DG3
     - The three bump files each set the VDD and VSS feed points. Included
       together they override each other and the configuration can't be
       read.
     - medium
     - Fixed. ``signoff/tae_1_5.toml`` includes one file by the ``bumps``
       variable, centred by default, as 1.3 and 1.4 do.
     - The 1.5 sign-off (centred) and ``make respin_drop`` (x and y);
       ``make power_sources`` on 1.5 against all three files
   * - DG4
     - The 1.1 pins were scaled to the smaller edges, so a ``[frozen]``
       table against 1.1 can keep only ports and order. A 1.5 with moved
       pins would pass it, and the LEF pin check against 1.1 fails on all
       249 pins.
     - medium
     - Fixed. The ``[frozen]`` table starts from 1.3's final DEF and keeps
       ports, pins, pin order and outline, and the LEF pin check compares
       with 1.3's LEF.
     - Sign-off ``frozen`` of ``signoff/tae_1_5.toml`` (4 of 4); ``make
       lef_pins`` on 1.5 (249 of 249 equal to 1.3's) and ``make
       lef_pins_bad``
   * - DG5
     - The placed trial was left out, though most spare clusters fall in
       the 58.5 um band, about one point of density on top of 1.3's, and
       the new synthesis builds four predictor products on the cycle-11
       path differently.
     - medium
     - Fixed. The derivative's placed trial runs on 1.5 with the spares in,
       before routing.
     - ``make respin_trial``: 62.3% in the band with spares (61.1% without),
       58 gcells at full use (1.3: 60), 123 setup endpoints under 30 ps,
       worst +9.6 ps (1.3: 169, +8.4 ps); runs/respin-1.5.rst
   * - DH1
     - The locked register case writes 0xFFFB to ``CONTROL`` and expects
       0x0003 back. An injection bit in ``CONTROL`` bit 3 reads 0x000B, every
       word stored until the later write of 0 carries wrong parity, the next
       sectors make no updates that the bench expects, and a 1.5 firmware that
       writes ones to reserved bits would switch injection on.
     - high
     - Fixed. The bit is ``PARITY_INJECT`` bit 0 at 0x11, which no locked case
       reads or writes. The 1.6 testbench patch changes only the ``REVISION``
       expectation among the locked checks and puts its cases in the config
       run.
     - ``make parity_address_unused``: no 0x11 in ``tb/``, ``eco/tb.patch``
       or ``eco/reset/tb.patch``, and the search finds it in the 1.6 patch;
       ``signoff lock`` passes; the config run and ``make parity_bench_bad``
       (10 of 10 cases)
   * - DH2
     - The stitched spare flip-flop keeps its ``spare_`` name, so the scan
       shift script leaves it out of the chains and the final layout check
       wants its inputs on the tie cell. Both own checks fail a correct
       change.
     - high
     - Fixed. The change writes the list of spares it uses, and both checks
       hold those to the rules of ordinary cells and the rest to the spare
       rules, and count both.
     - ``make scan_shift`` and ``make check_final`` on 1.6 (17 used, 1,083
       free; 16 of 16 chains); ``make spares_bad``: both fail on a used spare
       out of its chain, and the routed check on a free spare off its tie
   * - DH3
     - The spare budget of about ten cells left out the 0x11 compare, the 0x0E
       decode that ``REVISION`` bit 0 needs, the read-back, the next state and
       the inversion, about 20 to 25 cells.
     - medium
     - Fixed. The budget is about 25 cells in five to ten clusters, after a
       search of the 1.5 netlist for decode nets that already exist.
     - ``eco/parity/decode_search.py`` (its failing case
       tests/cases/parity_decode_missing.sed); the change uses 17 spares in 7
       clusters (runs/eco-1.6.rst)
   * - DH4
     - With ``OFFSET`` 401, the positions accepted in the 401 cycles after the
       write read words stored before it, which are clean and update. A rule
       of positions accepted from then on forbids those updates, and the
       write's effect cycle follows the queue crossing, which the pins do not
       show.
     - medium
     - Fixed. The bit applies to the words stored from the cycle in which the
       write takes effect up to the cycle before a clearing write takes
       effect, and the reader meets them ``OFFSET`` cycles later. The bench
       allows one word at each end, and a unit test holds the exact cycles.
     - The config run (counts within one word); ``make parity_unit``; its
       failing case parity_one_cycle_late
   * - DH5
     - Synthesis infers clock gates on enabled registers, and a spare
       flip-flop hung on a gated leaf misses a write while that gate is
       closed.
     - medium
     - Fixed. The flip-flop is clocked from a clk_smp leaf with only tree
       buffers up to the clock controller, whose gate passes every functional
       cycle. The change names the leaf.
     - ``make parity_layout``: leaf clknet_leaf_41__008551_, shared with
       u_config/offset_high[6]; sign-off ``equiv`` pairs the register with
       spare_47_flop1 (runs/eco-1.6.rst)

Release 1.7
-----------

The first plan of release 1.7 numbered the sectors on the word side, kept the
numbering through either reset alone, and learned it after both resets from a
position-0 entry whose start transfer carried a tag, the count in the cycle
in which it left the queue. It was read against the fault that it mends, at
resets, ``OFFSET`` writes and the sector lengths and latencies that the
documents allow. Eight cases were shown, and the plan was changed before the
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DI1
     - After both resets, with 300-word sectors and L = 150, only the first
       sector's start and bits come late. The start leaves the queue after
       the next sector has begun, its tag is that sector's count, and it is
       taken at that sector's start, so the numbering is one off for good.
     - high
     - Fixed. The numbering is learned by order at the receiver: the first
       start after both resets belongs to the first sector counted after the
       link hold ends. A late start then only loses words.
     - The resets run's learning case (short sectors, L = 152, a random first
       number)
   * - DI2
     - The block counted sectors from the end of its own link hold, and the
       detector was told to skip sectors before vb_ready rose. The two
       boundaries differ by a few cycles, and a sector that starts between
       them is learned one off.
     - high
     - Fixed. After both resets smp_gate stays low for 16 clk_smp cycles
       after the later release, so no sector starts near either boundary.
     - The resets run's learning case, which checks that its own stimulus
       keeps the 16 cycles and puts a sector inside rst_dec_n with no start
   * - DI3
     - Case 3 of the fault, rst_smp_n released 10 words before sector C. The
       stale sector's 150 transfers fill the buffer and the queue, and only
       leave once the reader starts, 401 cycles later, at one a clk_dec
       cycle, so C's start arrives after C has been read.
     - medium
     - Fixed. After a clk_smp reset the receiver drops the transfers of
       sectors that started before the reset ended, as they arrive.
     - The reset_smp run, the fault's own form; ``make pairing_bench_bad``
       (pairing_stale_kept)
   * - DI4
     - With the tag window of 32 and 8-word sectors at L = 390, every start
       arrives 32 or more sectors after its own, so none is taken and the
       numbering is never learned.
     - medium
     - Fixed with DI1: no tags.
     - The resets run's learning case
   * - DI5
     - A detector that restarts its numbering at rst_dec_n alone leaves
       entries "later" by up to 128 sectors, which hold the link, or
       "earlier", which are dropped for good.
     - medium
     - Fixed in part. A start whose count is 64 or more below the present
       count or 65 or more above it is dropped, and the numbering is learned
       again. A restart that lands inside that window breaks the rules
       without being seen, as the documents say.
     - The reset_dec run's renumbering case (a jump of 65 to 192, the link
       still answering reads); ``make pairing_bench_bad``
       (pairing_check_removed)
   * - DI6
     - Resets that do not overlap at power-up leave the count and the
       numbering unknown, and a pulse on smp_gate during rst_smp_n shifts
       the count for good.
     - medium
     - Rules in the documents: both resets together at power-up, and
       smp_gate marks sectors during rst_smp_n as at any other time.
     - The four-state run from power-up with both resets together (``make
       rtl_unknowns``, ``make netlist_unknowns``)
   * - DI7
     - The locked stale run expects each trial fully paired or not at all.
       With the numbering kept, the reader catches up inside the next
       sector, and a trial is partly paired.
     - low
     - The 1.7 testbench patch checks that each trial pairs from the word at
       which the reader catches up, with at least one trial fully paired and
       one caught up later.
     - The stale run
   * - DI8
     - With a larger ``OFFSET`` the reader can find the cut sector's start
       again and adapt it, which the plan said never happens. The plan also
       left the 1.0 to 1.6 statements beside the new ones.
     - low
     - Fixed in the documents, each statement once, in place.
     - Reading of doc/spec.rst and doc/interface.rst
   * - DJ1
     - Both resets released together, then rst_smp_n alone asserted again 5
       cycles later and held while 70 sectors start. The link hold never
       drops, the plan's boundary follows the count through the whole
       reset, and the first held start teaches a numbering 70 sectors off.
     - high
     - Fixed. The boundary follows the count only from both resets until
       neither reset is seen in the clk_smp domain, not until the link
       opens.
     - The reset_smp and reset_dec runs' restart cases (a reset alone 3 and
       3 to 5 edges after both are released); ``make backlog_bench_bad``
       (backlog_restart_on_hold)
   * - DJ2
     - After both resets, rst_dec_n alone falls while the first sector's
       start is still held. The plan learns nothing until both resets, so
       no later sector is adapted.
     - medium
     - Fixed. In the first cycle of the link clear the receiver counts the
       sector-start transfers in the queue, and before the first start after
       both resets it moves the boundary past them. A held start is placed
       right, and a cleared one only loses its own sector.
     - The resets run's cases with the start held and with it in the queue,
       for each reset alone; ``make backlog_bench_bad``
       (backlog_cleared_ignored)
   * - DJ3
     - The plan's bound of 65,472 sectors inside the reset leaves out the
       sectors that begin while the backlog drains.
     - medium
     - Fixed in the documents. Every start that leaves the queue, a dropped
       one too, sets the count, so the bound is 65,536 sectors begun between
       two starts that leave the queue. Once the count stops, every start is
       dropped until both resets.
     - Not simulated: no run starts 65,536 sectors. The failing case
       ``backlog_overrun_ignored`` is not caught (doc/verification.rst).
   * - DJ4
     - rst_dec_n asserted for 40 ns, 20 ns before rst_smp_n is released.
       The block sees both resets and clears the numbering, and the
       detector, which no rule restarts, sends its held transfers.
     - medium
     - A rule in the documents: the resets either do not overlap or overlap
       for at least the minimum reset length, and an overlap is a restart
       of the detector's numbering.
     - Reading of doc/interface.rst; no run
   * - DJ5
     - A start that leaves the queue in the cycle in which the next sector
       begins at the port. Read literally, the plan loses that sector from
       the count, and every later start comes out one sector young.
     - medium
     - The count takes the start's age plus that cycle's sector, as the
       specification now says.
     - The workload run's sweep of latency and sector length over every
       phase of the sector period; ``make backlog_bench_bad``
       (backlog_begin_lost)
   * - DJ6
     - A detector that renumbers: a fall back by 100, after which the plan
       forgets the numbering and places the next start several sectors
       late, or a repeated number.
     - medium
     - Fixed in part. A start more than 64 sectors ahead of the count, or
       one that falls back to 64 or more below it, is taken as the next
       sector after the last start, and the numbering follows it. A number
       at or below the last start's within that range is placed by number,
       since a late duplicate and the locked config run's old bits need
       that. A repeated number that stands for a new sector therefore still
       pairs later sectors with other sectors' bits, as the documents say.
     - The reset_dec run's renumbering cases (jumps of 65 to 192 and -128 to
       -64) and the pairing run's late duplicates; ``make backlog_bench_bad``
       (backlog_broken_kept, backlog_fall_back_kept)
   * - DJ7
     - 256 starts cleared by back-to-back clk_dec resets between two starts
       that leave the queue make the 8-bit step 256 short.
     - low
     - Not fixed. A clear takes at most 8 starts, and the documents bound
       the cleared starts to fewer than 127 between two that leave the
       queue.
     - Reading of doc/spec.rst; no run
   * - DJ8
     - rst_dec_n asserted again 1 clk_dec cycle after both resets are
       released. On some phases the release never reaches the clk_smp
       domain, the boundary follows the count through the new reset, and
       the held starts teach a wrong numbering.
     - medium
     - A rule in the documents: after both resets each stays released
       through at least 3 rising edges of its own clock before it is
       asserted again alone.
     - The reset_smp and reset_dec runs' restart cases, 3 edges and 3 to 5
       edges after the later release
