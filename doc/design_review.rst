Rancocas-TAE design review
==========================

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it step by
step, recomputed its budgets and reported the faults that they could show.
Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the testbench run, flow run or
project script that covers it. Every testbench run named here passes on
6366ecd, in Verilator and in the four-state simulator.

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
