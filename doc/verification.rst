Verification
============

The testbench (``tb/``) was written from the specification, and its
expected results come from the reference model (``model/``), a
clk_smp-cycle model of the reader and pipeline that is bit-exact at eqw and
in the exported predictor state. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``, has a watchdog, and runs in Verilator, as the sign-off
command runs it, and in the four-state simulator. The twelve runs take
about 1.4 s together in Verilator. The make targets that the sections of
releases 1.0 to 1.7 name are those of commit 850020a (tag ``v1.7``), where
they run; this tree builds release 1.8.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - workload
     - Five sectors of about 1,000 words with bits ahead of the reader,
       random vb stalls and pc_ready. Every eqw write against the model,
       every export against the model's write-backs, every context's last
       export against its final state after the idle flush, exports per
       sector, the update rate (``FIGURE update_rate_pct``), and noise
       power with head B weak.
   * - reset_smp
     - rst_smp_n alone mid-sector and during the sweep, at 32 cycles, with
       the detector still presenting; an access in the first cycle after
       release; the reset asserted again 3 cycles after a release.
   * - reset_dec
     - rst_dec_n alone in traffic; the reset at each byte of a write packet
       and between edges with vb_valid high; no register change from a
       partial packet.
   * - resets
     - Both resets together from a random start state, 60 phases of each
       reset across a write and its read answer, overlaps in both orders.
   * - gaps
     - smp_valid low for 1, 2 and 3 words and for 2,000 cycles; per-sector
       update counts against the model and the update rules.
   * - pairing
     - A one-word sector, OFFSET writes mid-sector and in a gap, a late-bit
       pause, a late last transfer, a detector sector ending early and one
       running long, stale entries at a sector start.
   * - forward
     - Contexts repeating at every distance 1 to 9, checked at every export.
   * - forward +regfile_rdw_x
     - The same with the regfile model returning X on a read and write of
       one address in one cycle.
   * - occ
     - Capture with 0 to 3 pulses in each domain while the other is idle,
       counted in pc pops and SKIPPED_WORDS. Shift with both fast clocks
       running and scan_clk held low, which must move neither domain. Shift
       with 1 and 3 scan_clk pulses, after which the state is undefined,
       because on the netlist the pulses move the scan chains. Both resets
       then follow at their minimum length, with a read waiting at vb and
       pc_ready high. The run checks that no handshake completes from the
       fourth clk_dec edge of the reset, that no answer queued before the
       shift comes out, that the configuration registers read their reset
       values, and that a sector and its exports match the model.
   * - config
     - Register map, read answers, unknown commands, headers mid-packet,
       stray bytes, pending ALIGN, STEP and STEP2.
   * - latency
     - Handshake-to-eqw latency with bits just in time
       (``FIGURE vb_to_eqw_cycles``, 17 cycles).
   * - stale
     - OFFSET writes swept one cycle at a time so that the second of two
       buffered entries is taken.

Every check was seen to fail once on a scratch copy of the testbench with
one expected value or condition changed (65 such copies, all caught), and
the checks added since then to the occ run on a further scratch copy. The
RTL holds assertions for the take-to-update depth (9 cycles to the taps, 10
to the predictor state), for the predictor's forwarding, and for no
history SRAM ever getting a read and a write in one cycle.

Output sampling
---------------

The clock generator triggers an event 1 ps before each rising edge of
clk_smp and clk_dec, while the clock is still low, and the monitors copy the
DUT outputs and pc_ready there and judge the edge by those copies. On a
zero-delay netlist the flip-flops of an edge can update before or after a
process woken by that edge, so a new check must read these copies and not
the port at the edge.

Input timing
------------

No input of the block changes in the time step of a rising edge of its own
clock, so the edge that sees a change does not depend on the order in which
the simulator runs processes. The drivers keep to these rules:

.. list-table::
   :header-rows: 1

   * - Inputs
     - When they change
   * - smp_data, smp_valid, smp_gate
     - 0.1 ns after a clk_smp edge
   * - vb_data, vb_type, vb_valid, pc_ready
     - 0.1 ns after a clk_dec edge, or half a clk_dec cycle after it for a
       transfer presented between edges
   * - rst_smp_n, rst_dec_n
     - at least 4 ps away from a rising edge of either clock
   * - scan_en, test_mode, scan_clk, test_smp_pulses, test_dec_pulses
     - while both fast clocks are low

An input of one domain can still change in the time step of the other
domain's edge. Only flip-flops of its own clock read it, so that is harmless.
A new driver must keep to the same rules. Call ``detector.withdraw()`` before
the edge at which the transfer is to go. ``pc_receiver.set_ready()`` takes
effect 0.1 ns after the next clk_dec edge.

The rules were broken in two runs up to release 1.0. In the reset_dec run
``detector.withdraw()`` dropped vb_valid in the time step of a clk_dec edge.
In the occ run pc_ready and scan_en were set directly after
``clocks.dec_cycles()``, and scan_clk rose and fell on clk_dec edges, because
its 5 ns half period is four clk_dec cycles. These were fixed at 5d39652,
after which the sign-off bench check passed all twelve runs, and so did the
four-state simulator. At the same commit the sign-off coverage check gave
100% of 733 lines and of 289 branches, and the mutant check the figures
below, as before. The record is in ``runs/bench-race.rst``.

Mutants
-------

The sign-off mutant check catches 28 of 30 mutants over all modules and 18
of 20 in control logic (sign-off mutant check at 95d4bf4, and again at
5d39652). In each draw it proved one more mutant equivalent and set one
aside. Four survive it.
Mutant 93 changes only a clock inside the block, which the
testbench may not probe, and an own test catches it. The other three change
nothing at the ports as long as the inputs keep to the specification, as the
arguments below show case by case. Each of them needs a reset shorter than
its minimum length, scan_en raised too early, or a state before both
power-up resets have acted, when the specification leaves the outputs
undefined.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test or proof
     - Run that shows it
   * - 5, ``u_occ_smp.shift_select`` stuck at 0 at pin A of
       ``u_select_inv``
     - Equivalent under the scan_en protocol (`Shift multiplexer`_)
     - The argument below
   * - 25, ``u_reset.reopening`` stuck at 0
     - Equivalent under the minimum reset length (`Reopening`_)
     - The argument below
   * - 93, ``taken_stages != '0`` stuck at 1 in ``adapt_enable``
     - Own test: no edge of the adapt branch through two idle stretches,
       every edge of stages 3 to 13 of each taken position, and every eqw
       write on its cycle
     - ``make clock_gating`` passes on the RTL, and
       ``make clock_gating_bad`` fails on the mutant, which
       ``tests/cases/adapt_gate_open.sed`` applies to a build copy (95d4bf4)
   * - 111, ``request_seen`` stuck at 0 in ``smp_link_hold``
     - Equivalent under the minimum reset length
       (`Request in the link hold`_)
     - The argument below

The sign-off mutant check still counts mutant 93 as a survivor, because its
benches may not look inside the block. ``make clock_gating`` runs the RTL
from X in the four-state simulator with two sectors of 64 words 800 words
apart, and records at every clk_smp edge whether ``adapt_clock`` rose with
it. It judges these spans of clk_smp edges, from the cycles in which the
sector words are taken (the word's own cycle plus ``OFFSET`` + 3):

.. list-table::
   :header-rows: 1

   * - Span
     - Edges
     - RTL
     - Mutant 93
   * - idle, from 100 cycles after the release to the first take
     - 142 to 488
     - 0 of 347
     - 347 of 347
   * - sector 1, stages 3 to 13 of its positions
     - 489 to 562
     - 74 of 74
     - 74 of 74
   * - idle, from 64 x 8 cycles after stage 13 of sector 1 to the next
       take
     - 1075 to 1352
     - 0 of 278
     - 278 of 278
   * - restart, stage 3 of sector 2's first position
     - 1353
     - 1 of 1
     - 1 of 1
   * - sector 2, stages 3 to 13 of its positions
     - 1353 to 1426
     - 74 of 74
     - 74 of 74

Both give all 126 eqw writes on their cycles. The same simulation, run by
hand on the design that the sign-off mutant check writes (its
``mutated.v``, with the gate cell's output probed and mutant 93 switched on
by its plusarg), gave the same counts, so the sed script makes the check's
own mutant.

In the testbench's runs the mutant also showed at the ports, but only
inside a clk_smp reset (see `Simulation beside the mutants`_). Its adapt
branch runs in the reset's first cycle, so eqw_data and eqw_addr reach zero
one cycle sooner than in the RTL. The specification gives only the latest
edge on which the clk_smp registers are reset, and that edge depends on the
phase of the clocks, so no check at the ports can hold it.

Shift multiplexer
~~~~~~~~~~~~~~~~~

With mutant 5 the inverter always gives 1, so the clk_smp domain clock
becomes clk_gated OR (scan_clk AND shift_select) instead of the
multiplexer's choice. The two differ only while shift_select is high, with
test_mode and scan_en both high, and only if the controller's gate passes a
clk_smp pulse then. In test mode the gate's enable is window.

* Functional mode and capture. shift_select is low, so both clocks are
  clk_gated.
* Entering shift from functional mode. While test_mode is low every clk_smp
  edge clears window and copies the synchronized scan_en into armed. After
  test_mode rises every edge clears window again, through the first branch
  once the synchronizer shows scan_en high and through the last one before
  that, because armed is still low. If test_mode rises while clk_smp
  is high, the gate holds its last enable until clk_smp falls. The mutant's
  clock then stays high until clk_smp falls, while the multiplexer falls at
  once to scan_clk, which is low. Neither gives a rising edge, so every
  flip-flop sees the same edges.
* Entering shift from capture. window is high only on counts 3 and 4 after
  the synchronized fall of scan_en, so the last pulse is on the eighth
  clk_smp edge after the fall at the latest. armed is then cleared, and
  window stays low until the synchronizer shows scan_en high again. scan_en
  rises 12 fast cycles after its fall at the earliest, so window is low
  throughout shift.
* Leaving shift. shift_select falls with test_mode or scan_en, and both
  clocks are clk_gated again.
* Power-up in shift. The controller's flip-flops start in any state, so
  window can pass clk_smp pulses on the first three edges, until the
  synchronizer shows scan_en high. Both resets are high in shift, so these
  pulses come before the power-up resets, while the state and the outputs
  are undefined. They move the clk_smp registers from one power-up state to
  another, and the mutant then behaves as the RTL does from that state.

The clocks therefore differ only if scan_en rises within 8 clk_smp cycles
of its fall, which the protocol forbids, or before the power-up resets.

Reopening
~~~~~~~~~

reopening is set on the clk_smp edge after closing falls at a release of
rst_smp_n, and it is cleared once closed_seen has fallen, at most 10
clk_smp cycles after the release. Mutant 25 reads it as 0 in both places
that read it:

* closing follows smp_own one edge later. In the RTL closing stays low
  while reopening is set, unless dec_in_smp is high.
* closed in clk_dec follows closing_seen OR smp_in_dec. In the RTL
  smp_in_dec raises it only while reopening_seen is low.

So closing, closed, their synchronized copies and smp_reset are high in the
mutant whenever they are high in the RTL. closing differs only in an
assertion of rst_smp_n that begins while reopening is set, and closed only
in one that begins while reopening_seen is set, about 12 ns after the
release at the latest.

* The queues and the east ports. closing reaches them only through
  closing_seen in dec_any. The mutant's closing_seen rises two clk_dec edges
  after closing, so not before smp_in_dec shows the same assertion, and the
  RTL's closing rises within 11 clk_smp cycles of the fall. The assertion
  lasts at least 32 clk_smp cycles, so smp_in_dec is high at every clk_dec
  edge where the two closing_seen differ, and dec_any is the same. The
  phase, both link holds and clears, vb_ready and pc_valid then follow the
  RTL.
* The clk_smp reset. smp_reset falls on the same edge in both, the one
  after smp_own falls, because a legal assertion raises it in both before
  then. In an assertion that begins while reopening or reopening_seen is
  set, the mutant raises it sooner. smp_own is already high then, so the
  clk_smp end of both queues is held in both designs and no entry moves.
  The only other clk_smp output is the eqw port, which holds zero, because
  no position can update before the reader starts, 64 cycles after the
  previous clk_smp reset, and both designs raise the new reset within about
  25 cycles of the release. The registers that the mutant resets sooner are
  reset in the RTL too before the release. Registers without a reset, the
  history SRAMs and the regfiles hold arbitrary values after any reset in
  the RTL as well. The reader reads only words stored since the last reset,
  and the sweep rewrites every context.
* Power-up. The controller's flip-flops start in any state, so the mutant's
  clk_smp reset can also rise earlier in the power-up resets, while the
  outputs are undefined. At the end of both resets closing, closed and
  their synchronized copies are high in both designs, so both leave the
  reset as from any legal reset.

Request in the link hold
~~~~~~~~~~~~~~~~~~~~~~~~

smp_link_hold stops the clk_smp end of both queues and the export. With
mutant 111 it is smp_own OR dec_in_smp OR acknowledge, and acknowledge is
request_seen one clk_smp edge later. The two differ only in the first
clk_smp cycle of a request, and only if neither reset shows in clk_smp
then. Nothing in the reset controller reads smp_link_hold, so the
controller runs the same in both. The request (phase bit 0) rises when the
phase leaves RUN, for one of these reasons:

* rst_dec_n asserted. dec_in_smp is high from the second clk_smp edge after
  the fall. The request rises on the third clk_dec edge after the fall at
  the earliest and reaches request_seen two clk_smp edges later. At the
  latest, when the phase still waits in RELEASE for the last round's
  acknowledge, request_seen rises about 10 ns after the fall. rst_dec_n is
  low for at least 40 ns, so dec_in_smp is high when request_seen rises.
* rst_smp_n asserted, alone or with rst_dec_n. The same holds with smp_own,
  which is high from the second clk_smp edge after the fall and for at
  least 30.1 ns.
* closing_seen. closing rises only after smp_own, inside an assertion of
  rst_smp_n, which is the case above. The phase reaches RUN again only after
  dec_any has been low, so a closing_seen left from an earlier reset can't
  raise a request.
* Power-up. The phase and the synchronizer stages start in any state, so
  request_seen can be high in the first two clk_smp cycles while smp_own
  and dec_in_smp still hold power-up values, and the mutant may pop or push
  an entry then. That comes before the power-up resets, while the outputs
  are undefined. rst_smp_n then resets every clk_smp register with a reset,
  and either reset clears every queue pointer of both ends. Registers and
  entries without a reset hold arbitrary values after power-up in the RTL
  as well.

The link therefore differs only for a reset that is released before its
request reaches clk_smp, about 10 ns after the fall at the latest.

Simulation beside the mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three arguments were also checked by simulating the block in Verilator
beside a copy with each of the four mutants, with every output compared just ahead of
every clk_smp and clk_dec edge. The harness was built in the build folder
from the testbench and is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Seeds
     - Seeds with a difference at a port
   * - Resets of 32 to 40 cycles alone, together and overlapping, half of
       them asserted again 5 ps to 16 ns after a release, 300 rounds with
       configuration traffic
     - 140
     - none
   * - The same, 5 or 20 rounds, from random states of the reset and clock
       controllers
     - 200
     - none
   * - Scan rounds that keep to the scan_en protocol, 40 rounds
     - 140
     - none
   * - Shift at power-up from random controller states, then as above
     - 100
     - mutant 5 in 1, from a pulse before the power-up resets
   * - Resets of 2 to 31 cycles
     - 100
     - mutant 25 in 64 (vb_ready), mutant 111 in 13 (vb_ready, pc_data)
   * - scan_en raised 2 to 8 clk_dec cycles after its fall
     - 100
     - mutant 5 in 62 (pc_valid, pc_data)

In 40 seeds of each of the first and third rows, mutant 5 never changed the
domain clock and mutant 111 never changed smp_link_hold. In those seeds of
the first row mutant 25 moved the clk_smp reset in 31 to 93 cycles of each
seed, which never reached a port. From random controller states mutant 111 changed
smp_link_hold at the first clk_smp edge in 5 of 100 seeds, before the
resets had acted. An earlier check of the reset controller alone, with 8
seeds of 4,000 reset rounds and the clk_smp period varied by up to 5%, saw
no rise of request_seen without dec_in_smp or smp_own at the 32-cycle
minimum either.

Known limits
------------

* The model takes a vb transfer at its handshake and leaves out the link
  crossing time. When a late burst of bits catches up inside a sector, the
  block makes a few updates fewer than the model, so the testbench does not
  check that case exactly.
* The model does not model the export register, the transmit queue or
  pc_ready. Exports are checked by membership in each context's write-back
  states, in order, and by the final state.
* Sign-off runs every run on the synthesized and on the final netlist, from
  three random starts and from all ones. Besides, ``make netlist_clocks``
  counts each clock controller's pulses at sampled flip-flops in every mode
  (0, 1, 2 and 0 pulses for programmed values 0 to 3, the other domain idle,
  42 of 42 rows), ``make netlist_unknowns`` finds no unknown control output
  after both resets and a sector of traffic, and ``make scan_shift`` shifts
  a random stream through all 16 chains from unknown and from all-ones
  states. All three run on the placed netlist in CI and on the final one in
  ``make signoff``.

Release 1.1
-----------

Release 1.1 changes the status counters and adds ``REVISION``. It is made
as an ECO, so the 1.0 RTL, model and testbench stay as they are and the
changes are patches in ``eco/`` (``rtl.patch``, ``model.patch`` and
``tb.patch``). ``make eco_sources`` copies the 1.0 sources to
``build/eco/src`` and applies the three patches, and ``eco/design.json``
names that copy. You sign off the release with
``signoff/tae_1_1.toml``.

The model patch stops every counter at 0xFFFF, clears a counter when a
write to its address arrives, and answers 0x0001 at 0x0E. The model applies
a write at the handshake of its last byte, several cycles before the block,
so its counters agree with the block only while nothing counts. The
testbench compares counters only then, as in release 1.0, and judges an
answer that a clear can reach by its own expected value.

Patched testbench
~~~~~~~~~~~~~~~~~

The twelve runs of release 1.0 run unchanged on the patched design, except
where they checked the 1.0 behaviour. The config run expects 0x0001 at
0x0E, and it writes ``REVISION`` where it wrote ``UPDATES`` to show that a
write is ignored. ``check_counters`` compares ``UPDATES`` with the eqw
writes, and ``EXPORTS`` with the exports received, since each was last
cleared, and both stop at 0xFFFF.

All new checks are in the config run, after its 1.0 part:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it checks
   * - Read-only and unlisted writes
     - Writes to ID, ``REVISION`` and 0x06, 0x07, 0x0F, 0x18, 0x8A and 0xFE
       change no register and no counter.
   * - Clears
     - A sector of 201 words leaves five entries past its end, and the last
       of them is dropped alone. With every counter but ``PARITY_ERRORS``
       above 0, each counter is then cleared in turn with different value
       bytes. All six are read after each clear, against the model.
   * - Clear meeting an event
     - ``DROPPED_BITS`` is cleared while it counts two a cycle, and
       ``SKIPPED_WORDS`` while it counts one a cycle. A read follows the
       clear at once and must answer 6 and 3.
   * - ``UPDATES`` and ``PREDICTOR_UPDATES`` past 0xFFFF
     - 17 sectors of 3,864 words with full adaptation give 65,671 tap
       updates and 65,620 predictor updates. Both counters read 0xFFFF, and
       every eqw write and export is still checked against the model.
   * - ``SKIPPED_WORDS`` and ``DROPPED_BITS`` past 0xFFFF
     - 17 sectors of 3,856 words without bits are skipped while the
       detector sends the bits of an earlier sector, which are dropped in
       pairs. After 12 sectors and 65,534 dropped entries the run reads
       ``DROPPED_BITS`` at 0xFFFE. The next pair takes it to 0xFFFF, and 62
       more entries and the remaining words leave both counters at 0xFFFF.
   * - Clear first after a reset
     - rst_dec_n alone leaves four counters at 0xFFFF, and a clear of
       ``DROPPED_BITS`` as the first packet clears it alone. After rst_smp_n
       alone and one sector, a clear of ``UPDATES`` as the first packet
       clears it alone.

A clear can't be placed in a given cycle from the ports, because the link
crossing moves it by a cycle or two. The meeting step therefore makes the
link queue stand still first. The bits of a two-word sector are sent early,
so they fill the bit buffer and wait while the reader skips the sector
before it, and the clear and the read follow the first bits transfer that
finds no room. When the reader takes the two-word sector, that transfer
enters and the six packet bytes leave one a cycle. The reader then drops the
rest of that sector's entries two a cycle and skips the words of the next
sector, so both counters count in the cycle of the clear and in the two
cycles before the read samples the counter. A clear that loses the events
of its cycle reads 4 and 2 instead.

The config run grew from 5,183 to 143,946 clk_smp cycles, and all twelve
runs from 80,898 to 219,661 cycles. The two stretches past 0xFFFF take
131,000 of the new cycles, the least that 65,535 events at one or two a
cycle allow. The watchdog gives the config run 200 us instead of 40 us.

Own test
~~~~~~~~

``make eco_counters`` drives the patched ``tae_config`` alone
(``tests/eco_counters_tb.sv``), in the four-state simulator from X, and
compares every register read with the values that the specification gives.
It covers all six counters, ``PARITY_ERRORS`` and ``EXPORTS`` among them,
which the testbench can't take to 0xFFFF. It takes 66,622 cycles and 0.2 s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Section
     - What it checks
   * - reset_values
     - Every counter 0 after reset, ID, ``REVISION`` and an unlisted address.
   * - count_to_fffe
     - 65,534 events on each counter, ``DROPPED_BITS`` in pairs, read at
       0xFFFE.
   * - stop_at_ffff
     - One more cycle of events, then six more, leave every counter at
       0xFFFF.
   * - clear_meets_event
     - A clear of each counter from 0xFFFF keeps the one event of its cycle,
       or the pair of ``DROPPED_BITS``, and one with a single dropped entry.
   * - clear_without_event
     - A clear with no event of its own, while the other counters count.
   * - clear_neighbours
     - Events in the cycles before a clear are gone, and one in the cycle
       after counts.
   * - read_only_writes
     - Writes to ID, ``REVISION`` and eight unlisted addresses clear nothing.
   * - cut_packets
     - A write cut by a header or by a link clear clears nothing.
   * - clear_after_resets
     - A clear as the first packet after a link clear and after a reset.

Failing cases
~~~~~~~~~~~~~

``make eco_bench_bad`` applies each sed script that
``tests/cases/eco_cases.txt`` lists to a copy of ``build/eco/src`` and runs
the check listed with it. A bench case runs the testbench's config run
(``tests/eco_bench.py``) in the four-state simulator, because that takes
about 2 s, where a Verilator build of the edited copy takes minutes. The
config run must first pass on the unedited copy, and every case must fail
with the message listed.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Case
     - Change in ``tae_config.sv``
     - Check and result
   * - eco_saturation_removed
     - The counters wrap again.
     - Testbench: ``UPDATES`` 135 after 65,671 updates.
   * - eco_pair_wraps
     - A counter stops only once it holds 0xFFFF.
     - Testbench: ``DROPPED_BITS`` 62, from 0xFFFE past 0.
   * - eco_clear_removed
     - Counter writes are ignored.
     - Testbench: ``UPDATES`` 1,653 after its clear.
   * - eco_clear_loses_event
     - A clear leaves 0.
     - Testbench: 4 and 2 instead of 6 and 3.
   * - eco_clear_keeps_one
     - A clear that meets a pair keeps one.
     - Testbench: 5 instead of 6.
   * - eco_clear_yields
     - A clear that meets an event is ignored.
     - Testbench: 12 and 305 instead of 6 and 3.
   * - eco_revision_changed
     - ``REVISION`` reads 0x0002.
     - Testbench: reset value at 0x0E.
   * - eco_parity_wraps
     - ``PARITY_ERRORS`` alone wraps.
     - Own test: 0x0005 after six events at 0xFFFF. The testbench passes.
   * - eco_exports_wraps
     - ``EXPORTS`` alone wraps.
     - Own test: 0x0005 after six events at 0xFFFF. The testbench passes.

The own test fails on all nine cases and on the 1.0 ``tae_config``. The
eco_clear_loses_event case was also run in a Verilator build of the
testbench, which failed with the same two messages at the same times.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the clean-checkout ``make signoff`` of 41fab51
(runs/clean-signoff-1.1.rst), which ran the whole sign-off of both releases,
``make eco_counters`` and ``make eco_bench_bad``, except where a row names
another run.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Check
     - Release 1.1
     - Release 1.0
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Verilator time of all runs (``rtl_simulation_s``)
     - 4.1 to 4.4 s
     - 1.3 to 1.6 s
   * - Config run, cycles and Verilator time
     - 143,946 and 2.9 s
     - 5,183 and 0.1 s
   * - Every other run
     - 0.07 to 0.20 s
     - the same
   * - Coverage, lines and branches
     - 742 of 742, 293 of 293
     - 100% of both
   * - Mutants, all and control
     - 28 of 30, 17 of 20 (18 of 20 in the mutant run at 41fab51)
     - 28 of 30, 18 of 20
   * - Gate-level runs, two netlists from four starts
     - 24 of 24, 2,471 s
     - 24 of 24, 2,107 s
   * - Own test
     - 9 sections, 1,268 checks, 0 failed
     - none
   * - Failing cases
     - 10 of 10 fail as listed (at 92f6437)
     - none

The first mutant check of release 1.1 left mutant 111, ``first_drop``
stuck at 0 in ``leave_one`` of ``u_link_rx``, alive (17 of 20 in control).
With it an entry dropped alone stays at the head and is counted in every
cycle, and no run dropped an entry alone. The sector of 201 words in the
clears step now does, and the next check caught the mutant in the config
run.

The RTL patch was then rewritten in the form of the gate-level change
(runs/eco-1.1.rst), which moved the draw in ``tae_config``. The check on
that patch (``signoff run signoff/tae_1_1.toml --only mutants`` at 41fab51)
caught 28 of 30 and 18 of 20 in control. Survivors 5, 25 and 93 are those
of release 1.0, and the arguments and the own test above still apply to
them. Survivor 96 inverts ``address == ADDRESS_PARITY_ERRORS`` in the clear
of ``PARITY_ERRORS``, so a write to any other address clears the counter
and a write to its own does not. ``PARITY_ERRORS`` counts only words read
back from the history SRAMs with a parity mismatch, which no input at the
ports can cause with working SRAMs. The counter is therefore 0 in every
run, and a clear of 0 leaves 0. No testbench can see this mutant at the
ports. ``make eco_counters`` kills it: a clear of ``UPDATES`` reads
``PARITY_ERRORS`` at 0x0000 where 0xFFFF is expected. The failing case
``eco_parity_clear_address`` applies it and is one of the cases of ``make
eco_bench_bad``. The sign-off check still counts it as a survivor.

Weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The testbench can't make a parity error, so ``PARITY_ERRORS`` stays 0 in
  every run and its clear is seen only on a counter at 0. ``EXPORTS`` rose by
  12,407 in the 65,900 cycles of full adaptation in the config run, so it
  would need about 350,000 cycles to reach 0xFFFF. Both are
  taken past 0xFFFF and cleared against events by the own test alone, and
  ``eco_parity_wraps`` and ``eco_exports_wraps`` pass the testbench.
* The testbench clears a counter in a cycle in which it counts for
  ``DROPPED_BITS`` and ``SKIPPED_WORDS`` only. The same for ``UPDATES``,
  ``PREDICTOR_UPDATES``, ``PARITY_ERRORS`` and ``EXPORTS`` is checked by
  the own test. The meeting step also relies on the link queue standing
  still, so a change of the link's timing can move its answers.
* The model clears a counter at the handshake, so answers that a clear can
  reach while counters move are judged by the testbench's own values, not
  by the model.
* The gate-level runs of the sign-off repeat all runs on two netlists from
  four start states. The runs now hold 2.7 times as many clk_smp cycles as
  in release 1.0, and the gate-level check took 2,471 s against 2,107 s for
  1.0 in the same clean-checkout run.
* Mutant 92 of 1.1 (``flush_start`` of the export unit held at 0 in one
  condition) was proved equivalent by the mutant check in the mutant run at
  41fab51 and left undecided in the loaded clean-checkout run, where it
  counts as a survivor.
* ``make eco_bench_bad`` runs the testbench in the four-state simulator,
  and the sign-off runs it in Verilator. One case was checked in both.

Release 1.2, the 1.125 GHz grade
--------------------------------

The grade has the RTL of release 1.1 and is judged by the 1.1 testbench
unchanged, with clk_smp at 888.889 ps (``+period_ns`` from
``grade/design.json``) and clk_dec at 1.25 ns. No testbench fault showed
at the new clock ratio: the sign-off's bench check passed all runs, and the
workload run stored every sample with one update per clk_smp cycle
(``bench_update_rate_pct`` 100, 6,852 cycles).

Mutants of the grade
~~~~~~~~~~~~~~~~~~~~

The sign-off mutant check of the grade caught 28 of 30 mutants and 18 of 20
in control logic, at 8 jobs (``signoff run signoff/tae_1125mhz.toml`` at
2ceb1a5 and the runs after it). Mutant 92 was proved equivalent in these
runs. It stayed undecided only in the loaded clean-checkout run of 1.1,
when the check ran beside a second sign-off at 7 jobs each. The survivors
are 5, 25, 93 and 96. The testbench is locked, so each has an own test that
fails on it, and each failing case is applied by a sed script to a copy of
the RTL under the build folder.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Own test
     - Failing case
   * - 5, ``u_occ_smp.shift_select`` stuck at 0 at pin A of
       ``u_select_inv``
     - ``make occ_select``: the clock controller alone, 12 capture rounds
     - ``make occ_select_bad`` with ``tests/cases/occ_select_stuck.sed``
   * - 25, ``u_reset.reopening`` stuck at 0
     - ``make reset_reopen``: the reset controller alone, 270 clk_smp resets
       at each of 130 clock phases of both grades
     - ``make reset_reopen_bad`` with ``tests/cases/reset_reopen_stuck.sed``
   * - 93, ``taken_stages != '0`` stuck at 1 in ``adapt_enable``
     - ``make clock_gating`` (see above)
     - ``make clock_gating_bad`` with ``tests/cases/adapt_gate_open.sed``
   * - 96, ``address == ADDRESS_PARITY_ERRORS`` inverted in the clear of
       ``PARITY_ERRORS``
     - ``make eco_counters`` (see release 1.1)
     - ``eco_parity_clear_address`` of ``make eco_bench_bad``

``make occ_select`` drives ``tae_occ`` from X with 16 functional edges and
12 capture rounds. Four rounds keep to the test protocol (pulse counts 2,
1, 0 and the reserved 3), and eight raise scan_en 3 to 8 fast edges after
its fall, while the capture window is open. The test checks that the
capture pulses fall on fast edges 7 and 8 after the fall, cut off where
scan_en has risen, and it samples clk_out 1 ps after every input change.
Under the shift select clk_out must equal scan_clk, and otherwise the gated
fast clock. On the RTL all 2,108 samples agree, and the gate passes 7 fast
pulses under the shift select that the multiplexer blocks. With mutant 5
all 7 reach clk_out and 5 rounds fail.

``make reset_reopen`` runs ``tae_reset_ctrl`` alone from X through both
power-up resets, at clk_smp 941.176 ps and 888.889 ps against clk_dec at
1.25 ns. Each clock ratio is run at every order of the two clocks' edges, 85
phases at 941.176 ps and 45 at 888.889 ps, with the clocks at least 7 ps
apart. Every reset change keeps 10 ps from both clocks' edges and is made
at 5%, 33% and 95% of a clk_smp cycle. Each run makes 270 assertions of
exactly 32 cycles. rst_smp_n alone is asserted again 1 to 30 clk_smp cycles
after its release, and with rst_dec_n it is asserted again 6 to 30 cycles
after its release. rst_dec_n is then asserted across the release, or falls 8,
2 or 0 cycles before rst_smp_n or 1 or 3 cycles after it.

For each assertion the test checks these, and fails on any other:

* The clk_smp registers are reset, one edge after smp_reset rises, no later
  than the edge that doc/spec.rst derives in its section Latest clk_smp
  reset.
* smp_reset rises once, stays high until the release and falls on the third
  clk_smp edge after it.
* For rst_smp_n alone, smp_reset rises no sooner than the third clk_smp edge
  after the third clk_dec edge after the fall (steps 2 and 4 of the reset
  sequence), and at least three clk_smp edges after a rise of ``closed``
  that follows this fall. ``closing`` does not rise again before ``closed``
  has been seen low.
* The last clk_dec edge on which a vb or pc handshake can complete, from
  dec_link_hold, lies within the windows of doc/spec.rst for both resets and
  before the clk_smp registers are reset.
* dec_link_clear and smp_link_clear each clear their queue pointers after the
  last move of their end and before the release.
* No control output of the unit is unknown after the power-up resets, and no
  two clock edges coincide.

The RTL passes all 35,100 assertions in 4.3 s of simulation. Every derived
edge is reached. Each gap of up to 8 cycles (9 at 888.889 ps) reaches its
own, and single assertions reach theirs at both periods
(runs/reset-window.rst). With mutant 25 smp_reset rises on the answer to
the reset before after gaps of 1 to 5 cycles (1 to 6 at 888.889 ps), and
1,895 assertions fail. ``make reset_reopen_bad`` also applies
``tests/cases/reset_reopen_late_answer.sed``, which adds a third flip-flop
to the crossing of reopening. The test fails on it with the clk_smp
registers reset up to three edges past the bound.

Both tests were also run by hand on the sign-off's own mutated netlist
(``mutated.v`` of the mutant check), through small wrappers that read its
internal nets, with mutants 5 and 25 switched on by their plusargs. Every
round gave the same counts as the sed cases. The wrappers name nets of one
synthesis run and are not kept.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the recorded sign-off of the grade
(runs/grade-1.2.rst).

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Check
     - Release 1.2
     - Release 1.1
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Workload, update rate and cycles
     - 100%, 6,852 at 888.889 ps
     - 100%, 6,846 at 941.176 ps
   * - Coverage, lines and branches
     - 742 of 742, 293 of 293
     - 742 of 742, 293 of 293
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Gate-level runs, two netlists from four starts
     - 24 of 24
     - 24 of 24
   * - Own tests of the survivors
     - 4 of 4 pass, 4 of 4 failing cases fail
     - 2 of 4 (93 and 96)

Weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The weaknesses of release 1.1 stand: ``PARITY_ERRORS`` and ``EXPORTS``
  reach 0xFFFF only in the own counter test, and the testbench clears a
  counter in a cycle in which it counts for ``DROPPED_BITS`` and
  ``SKIPPED_WORDS`` only.
* The clk_smp reset window is settled without an RTL change. A clk_smp
  reset asserted again one cycle after its release resets the clk_smp
  registers on clk_smp edge 15 after the fall at 941.176 ps and 17 at
  888.889 ps, one edge after smp_reset rises. doc/spec.rst now derives these
  edges and ``make reset_reopen`` holds every assertion to them
  (runs/reset-window.rst). The 14th edge listed here before was the rise of
  smp_reset.
* With rst_dec_n asserted, the RTL of releases 1.0 to 1.3 raises smp_reset
  on a stale answer. If rst_smp_n is asserted again k clk_smp cycles after its
  release, and rst_dec_n is asserted or falls at most 4 - k cycles after it
  (5 - k at 888.889 ps), ``closing`` rises at once while ``closed_seen``
  still holds the answer to the reset before. smp_reset rises on the third
  edge after dec_in_smp, edge 4 when rst_dec_n fell first. It falls for up
  to 4 cycles (5) when that answer goes and rises again within the bound.
  The clk_smp registers leave reset for those cycles, and at 888.889 ps the
  east ports can close up to 125 ps after the clk_smp registers are first
  reset. ``make reset_reopen_dec_short_gap`` runs these
  rounds from ``tests/cases/reset_reopen_dec_short_gap.txt`` and fails on
  6,964 of 23,790 assertions, so ``make reset_reopen`` keeps its rounds with
  rst_dec_n at gaps of 6 cycles or more. A functional ECO must keep
  smp_reset high once raised until smp_own falls, and must keep it from
  rising on an answer to the reset before. Holding it by one more term
  (``smp_reset_q <= smp_own & (smp_reset_q | closing & closed_seen)``) was
  tried on a copy of the RTL. It removes every drop and still fails the
  ordering in 11 assertions at 888.889 ps. Blocking the rise while ``reopening`` is
  set was tried too, and it leaves smp_reset low through the whole
  assertion where clk_dec never saw ``closing`` fall. The second part
  therefore also needs clk_dec to withdraw ``closed`` while it sees
  ``reopening``, and a way for that state to settle in the power-up resets.
  signoff/pending keeps this miss for releases 1.0 to 1.3. Release 1.4
  removes it (`Release 1.4, the reset controller fix`_).
* Both ends of the link queues are cleared within the minimum length, but
  later than doc/spec.rst gives. In the unit test the pointer registers take
  the clear up to 11.24 ns after a single fall and 15.96 ns (14.64 ns at
  888.889 ps) after a quick reassertion, where the specification gave 10 ns
  and 14 ns. The test holds only the clear before the release. With release
  1.4 the specification gives 11.3 ns and 16.3 ns for every release, from
  the figures under `Results of release 1.4`_.
* The own tests of mutants 5 and 25 read internal names of the two units
  (``clk_gated``, ``shift_select``, ``closing``, ``closed``,
  ``closed_seen``), as ``make clock_gating`` does, so a rename breaks them.
  ``make reset_reopen`` runs the controller alone, so the history and the
  eqw port are not simulated. Samples stored and eqw writes are inferred
  from the clk_smp reset, as the RTL of ``tae_history`` and ``tae_lms``
  uses it.
* ``make occ_select`` raises scan_en inside the capture window, which the
  test protocol forbids. It shows the multiplexer's behaviour, not a case
  that can occur at the block's ports under the protocol, as the argument
  for mutant 5 above shows.

Release 1.4, the reset controller fix
-------------------------------------

Release 1.4 changes ``tae_reset_ctrl`` alone, as an ECO on the 1.3 layout.
``eco/reset/rtl.patch`` is applied after the 1.1 patch by ``make
reset_sources``, and ``eco/reset/design.json`` names the patched copy in
``build/eco_reset/src``. doc/spec.rst derives the new clk_smp reset window
in its section Latest clk_smp reset in release 1.4. The miss that
signoff/pending lists as ``reset_reopen_dec_short_gap`` is removed in 1.4,
and it stays listed for releases 1.0 to 1.3, whose controller is unchanged.

The reset tests judge the release that ``RESET_RELEASE`` names. It is empty
for 1.0 to 1.3, and the 1.4 block of the Makefile sets it to 1.4. With it
empty, the tests of 1.0 to 1.3 run exactly as before. For 1.4, ``make reset_reopen``
changes in these ways:

* Every round takes the bounds of release 1.4, so rst_dec_n neither
  advances nor delays the reset. A round whose rst_dec_n was released before
  its fall is judged as rst_smp_n alone, window included.
* The answer check applies to every round. smp_reset may not rise before
  the third clk_smp edge after the third clk_dec edge after the fall, nor
  before closed's first rise after the fall has crossed. Only the check on
  ``closing`` stays with the rounds of rst_smp_n alone, since rst_dec_n
  raises ``closing`` at once.
* The rounds with rst_dec_n come at gaps of 1 to 10, 12, 20 and 30 cycles.
  Besides the leads of 1.0 to 1.3, rst_dec_n also falls 20 and 44 clk_smp
  cycles before the release of the assertion before, so that it is
  asserted for more than the 12 cycles of the count when rst_smp_n is
  released. With 20 it is still asserted at the next fall, and with 44 it
  is released within two cycles of rst_smp_n at both periods.

``make rtl_unknowns`` runs the netlist unknown-output testbench on the
whole block's RTL in the four-state simulator, from X, at 941.176 ps and
888.889 ps. rst_smp_n is asserted at time 0, and rst_dec_n either at time 0
as well or after clk_smp edge 20, both for their minimum length. After the
release it checks every control output through a sector of traffic, as
``make netlist_unknowns`` does on a netlist. ``tests/netlist_unknowns.py``
takes ``--smp-period`` and ``--dec-fall-edge`` for a netlist too.

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The figures come from runs of the working tree over the 1.4 and 1.3 RTL
(runs/reset-fix-1.4.rst).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Release 1.4
     - Release 1.3
   * - ``make reset_reopen``
     - 88,140 of 88,140 assertions in 6.8 s
     - 35,100 of 35,100 in 3.7 s, as before
   * - ``make reset_reopen_dec_short_gap``
     - 23,790 of 23,790
     - 16,826 of 23,790, the listed miss
   * - ``make reset_reopen_bad``
     - 4 of 4 cases fail
     - 2 of 2 cases fail, as before
   * - ``make rtl_unknowns``
     - no unknown output in 4 runs
     - no unknown output in 4 runs
   * - ``make rtl_unknowns_bad``
     - 2 of 2 cases fail at both periods
     - 1 of 1 case fails at both periods

In 1.4 no round exceeds its bound, and the rounds with rst_dec_n reach the
derived edge 2c + 8 - k at every gap k up to c + 4. Each assertion has one
rise of smp_reset, no drop, and the fall on the third clk_smp edge after the
release. The east ports close at least
2.68 ns before the clk_smp registers are reset. Both ends of the link
queues are cleared within 11.24 ns of a single fall, 15.96 ns after a quick
reassertion of rst_smp_n alone, and 16.22 ns when rst_dec_n was released
shortly before (16.24 ns in a trial with leads of 42 and 46 cycles). The 1.3 RTL gives the
same clear times with the rounds of 1.4.

.. list-table:: Failing cases of release 1.4
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Change
     - Result
   * - ``reset_reopen_unfixed``
     - the controller of releases 1.0 to 1.3
     - 8,944 of 88,140 assertions fail. After a gap of 1 with rst_dec_n
       asserted, smp_reset rises on edge 4, before closed's answer, and
       rises again on edge 9.
   * - ``reset_reopen_stuck_1_4``
     - every reader of ``reopening`` sees 0, as mutant 25 of 1.0 to 1.3
     - 13,937 fail. After a gap of 2, smp_reset rises on edge 4, before the
       earliest answer on edge 6.
   * - ``reset_reopen_late_answer_1_4``
     - ``reopening`` crosses to clk_dec through a third flip-flop
     - 18,982 fail. After a gap of 1 the registers are reset on edge 17
       (bound 15) and 19 at 888.889 ps (bound 17).
   * - ``reset_reopening_seen_stuck``
     - clk_dec never sees ``reopening``, as mutant 12 of the 1.4 sign-off
     - 9,917 fail. After a gap of 1, closed gives no answer and the
       registers are reset on edge 18 (bound 15).
   * - ``reset_count_removed``
     - the count no longer clears ``reopening``
     - With both resets from time 0, eqw_valid is unknown from 167.4 ns
       (161.6 ns at 888.889 ps).
   * - ``reset_count_both``
     - the count runs only while both resets are seen
     - With rst_dec_n after edge 20, eqw_valid is unknown from 186.2 ns
       (178.5 ns at 888.889 ps).

For 1.0 to 1.3, ``make rtl_unknowns_bad`` applies
``reset_closing_unforced``, which keeps rst_dec_n from raising ``closing``,
and eqw_valid is unknown from 167.4 ns and 161.6 ns. An earlier draft of the
1.4 patch counted cycles with both resets seen and let the count block the
setting of ``reopening``. It fails 2,117 assertions of the 1.4 rounds, all
in those with rst_dec_n falling 20 or 44 cycles before the release, and
``make rtl_unknowns`` with rst_dec_n after edge 20.

The zero-delay netlist test passes on the 1.3 final netlist at both periods
and on the synthesized 1.4 netlist at both periods, with rst_dec_n from time
0 and after edge 20. A scratch testbench of the controller alone, not kept,
started the 1.4 RTL from X with both resets at time 0 at all 130 clock
phases. The clk_smp registers were reset on edge 21 or 22 at 941.176 ps and
21 to 23 at 888.889 ps, against c + 18 derived.

Weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

* The runs above were made before the 1.4 layout. On its final netlist the
  zero-delay unknown-output test passes at both periods, the scan shift
  passes 16 of 16 chains and the pulse counts hold (runs/eco-1.4.rst).
* The sign-off mutant check of 1.4 catches 27 of 30 and 17 of 20. Its new
  survivor, mutant 12 (clk_dec's synchronizer of ``reopening`` stuck at
  0), is not visible to the testbench, since the fault ends inside the
  reset that follows. ``make reset_reopen_bad`` fails on it. The other
  survivors are those of 1.3.
* The testbench's reassert run checks the reset window at the ports, and
  passes on the 1.3 controller too, for the same reason. Only the unit test
  sees the fault of 1.3.
* The reset tests read internal names of the controller (``closing``,
  ``closed``, ``closed_seen``), and the sed cases match its lines
  exactly. A change of those lines stops a case from applying, and the test
  then fails on the unchanged copy.
* Clear times are measured from the fall of rst_smp_n. No round measures
  the clear after rst_dec_n alone.
* Synchronizer metastability is not modelled, and other clock ratios were
  not run.

Release 1.5
-----------

Release 1.5 is built from the same files as 1.4 (``eco/reset/design.json``).
Its sign-off runs the testbench, coverage and mutants on them again and
found the survivors of 1.4 (27 of 30, 17 of 20). ``make signoff`` runs the
RTL unit tests once, in the 1.4 steps, since they would read the same
files. On its
own final netlist the zero-delay unknown-output test passes at both
periods, the scan shift passes 16 of 16 chains, the pulse counts hold 42 of
42 rows and the proof finds it EQUIVALENT to the 1.4 RTL
(runs/respin-1.5.rst).

Release 1.6
-----------

Release 1.6 adds ``PARITY_INJECT`` at 0x11 (``eco/parity/``). Its
testbench patch was written from the specification apart from the RTL
change. Among the locked checks it changes only the ``REVISION``
expectation, and it adds its cases to the config run, because the bench
already has its twelve runs:

* the register's reset value, set, clear and read-back, with bits 15:1
  ignored;
* rst_dec_n alone in mid-injection, after which the bit stays set and no
  word is lost, and rst_smp_n alone in mid-injection, which clears the bit
  and every counter;
* a set and a clear in mid-sector, placed on words with smp_valid low, with
  ``PARITY_ERRORS`` equal to the words stored between the two writes within
  one word at each end, no update from any position whose window holds an
  affected word and every position after them updating;
* ``PARITY_ERRORS`` taken past 0xFFFF from the ports (65,983 affected words)
  and held there, then cleared by a write and counting again.

The pins can't show which parity bit is wrong or the cycle in which a write
takes effect, so ``make parity_unit`` runs the configuration and history
units alone and holds the exact cycles: the first affected word is the one
on the pins in the cycle of the setting write's last byte, the last is the
one before the clearing write's, only bit 50 differs, and the reader counts
each word in its stage 2. ``make parity_bench_bad`` shows the config run or
the unit test failing on each of ten faults (tests/cases/parity_tb_cases.txt),
and ``make parity_address_unused`` finds no 0x11 in ``tb/`` or the two locked
patches.

The sign-off of 1.6 runs the testbench, coverage and mutants on the 1.6
sources, with the survivors of 1.5. On the final netlist the zero-delay
unknown-output test passes at both periods, the scan shift passes 16 of 16
chains through chain 4 with the new register, the pulse counts hold 42 of 42
rows, and the proof finds it EQUIVALENT to the 1.6 RTL (runs/eco-1.6.rst).

Weaknesses of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

* The model applies a configuration write at the link handshake, some cycles
  before the block does. The bench therefore reads ``PARITY_ERRORS`` against
  the count of words between the two handshakes, within one word, and not
  against the model, and puts the mid-sector writes on words with smp_valid
  low, where the model's early write makes no difference to the updates.
* No case counts a word read stale after an ``OFFSET`` write, and the unit
  test has no saturation section.
* The unit test reads the stored word at the SRAM wrapper's write port
  through a probe of its own, since the history's ports never show it.

Release 1.7
-----------

Release 1.7 numbers the sectors on the word side (``eco/pairing/``). Its
testbench patch was written from the specification apart from the RTL and
model change, and adds these cases to the runs that they belong to, because
the bench already has its twelve runs:

* pairing and gaps: an ``OFFSET`` write of its own value in mid-sector with
  the bits about 250 words ahead, where the cut sector makes exactly the
  updates before the cut and the next sectors 299 each; the same write
  landing on a sector's last word and on word 7 of the next sector; a late
  sector followed by sectors whose bits are far ahead;
* reset_dec: rst_dec_n alone at word 270 with the next sector's start in
  the bit buffer, which loses that sector only; a detector that renumbers
  by 65 to 192 at a clk_dec reset, whose start is dropped without a count,
  after which later sectors adapt and a read behind the dropped bits is
  answered; 320 sectors of 12 words after a clk_smp reset, in which the
  count and the detector's numbers pass 255 and every sector adapts, so the
  clk_smp-reset drop must end; and the renumbering again, falling back by
  64 to 128 sectors, well after that reset;
* reset_smp: rst_smp_n alone near a sector's end in the fault's own form (the
  next sector 10 to 20 words after the release, L from 120 to 320), with a
  280-word gap, with a sector of 48 to 70 words almost wholly inside the
  reset and with one wholly inside it. The stale sector carries all-0 bits
  and the next all-1 bits, so an export of context 0 shows a sector adapted
  with another's bits;
* resets: learning after both resets with 60-word sectors, 16-word gaps,
  L = 152 and a random first number, with a sector inside the resets and
  one inside rst_dec_n alone that the detector does not number.

The front end hands the model the gate bit of every word presented during a
clk_smp reset and rst_dec_n's level at every clk_smp edge, which its count
and its link-open point need. Two locked checks follow the rules of 1.0 to
1.6 and change in the patch. The stale run accepted only a trial paired in
full or not at all; with the numbering kept the reader catches up inside the
next sector, so each trial must now pair exactly from the word at which it
catches up, with at least one trial paired in full and one caught up later.
The reset_smp run presented a gated run during a clk_smp reset without
numbering it; the 1.7 rules ask the detector to number every sector on the
pins, so the patch numbers it and keeps every check of that part.

On the 1.6 sources every new case fails as the fault describes, and on the
1.7 sources the twelve sign-off runs pass, as do seeds 21 to 24 of resets,
reset_smp, reset_dec and stale. ``make pairing_bench_bad`` shows the runs
failing on deliberate faults of the RTL (tests/cases/pairing_tb_cases.txt):
a count that stands still in a clk_smp reset, a numbering learned again at
either reset alone, stale transfers kept after a clk_smp reset, a drop after
a clk_smp reset that never ends, no range check, and no rebuilt count. Each new check was also seen to fail once on a
deliberately wrong stimulus.

The sign-off of 1.7 catches 27 of 30 mutants and 18 of 20 in control. The
survivors 5, 12, 25 and 93 are the clock controller's shift select and the
reset controller's ``reopening``, as in 1.4 and 1.5, and ``make
occ_select_bad`` and ``make reset_reopen_bad`` show the own tests catching
them. Survivor 95 holds the adapt branch's gate open, which ``make
clock_gating_bad`` shows the gating test catching. With the reset controller
left unsettled from X, 1.7's receiver lets no bits in, so ``make
rtl_unknowns_bad`` on 1.7 sees the run fail on its missing eqw writes rather
than on an unknown eqw_valid.

Weaknesses of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

* The model takes a transfer at the link handshake, some cycles before the
  block's receiver does, and opens its link a fixed 4 words after the later
  reset. Both meet the block's cycles only where the rules keep sector
  starts away from those edges, which the cases do.
* With the bits 250 words ahead the link stands still through a 16-word
  gap, so an ``OFFSET`` write can't be made to land in the last gap word
  before a sector; the cases take the sector's last word and word 7 of the
  next instead.
* A detector that restarts its numbering at a clk_dec reset alone by fewer
  than 64 sectors breaks the rules without being seen, and no case runs it.

Release 1.8
-----------

Release 1.8 places each sector start by its step from the last one and a
count of the sectors begun since (``eco/backlog/``). Its testbench patch was
written from the specification apart from the RTL and model change, and
adds these cases to the runs that they belong to:

* reset_smp and reset_dec: the two cases of the fault, rst_smp_n or
  rst_dec_n alone falling at word 100 of a sector and held while 40 and then
  70 sectors of 30 to 50 words start, with the detector numbering them and
  holding its transfers (L from 120 to 220, ``OFFSET`` 401), then 20 or 30
  sectors of 300 words; and a reset alone asserted again 3 rising edges (and
  3 to 5 edges) of its own clock after both resets are released, in either
  order of release, with 70 sectors inside it;
* resets and pairing: the same with 300 sectors of 8 to 12 words inside
  rst_smp_n and rst_dec_n, which take the count and the numbers past 255;
* resets: after both resets, a reset alone while the first sector's start is
  still held by the detector, and one that falls just after the block took
  that start, so that the clear takes it from the queue, each with rst_dec_n
  and with rst_smp_n; and the clear with one start and four packet bytes in
  the queue, and with two starts and one byte, so that a count of the wrong
  entries can't pass;
* workload: the detector's latency stepped one cycle per sector over every
  phase of a 24-cycle sector period, and sector lengths stepped one word per
  sector, so that a start leaves the queue in the cycle in which a sector
  begins;
* pairing: a late duplicate of a sector start and its bits, sent right after
  the original and after the reader has left the sector;
* gaps: 65,000 and then 65,600 sectors of 1 or 2 words inside rst_dec_n
  alone, after ``OFFSET`` 129, with the detector holding about 131,000
  transfers. After the first the sectors whose bits arrive in time adapt
  with their own bits; after the second none adapts, read answers still
  come, and after both resets the sectors adapt again. A probe with 65,535
  and 65,536 sectors showed the change of behaviour exactly at the bound.

Each sector carries its own bit pattern, whose contexts differ from its
neighbours', so a sector counts as adapted with its own bits when its
update count is right and every export taken while it adapts holds only
contexts that its bits can give. The fault's cases also read ``ID`` once
the traffic stops, which shows that the link is not held. The model leaves
out the link's crossing time, so it takes bits a few words earlier than the
block in the sector where the reader catches up after a backlog. It is
switched off in the backlog cases, and on in the others.

One check of the 1.7 patch follows the 1.7 rule and changes: in the
reset_dec run, a detector that renumbers by 65 to 192 or by -128 to -64 at
a clk_dec reset now has its renumbered sector adapted with its own bits, with
no rise of ``DROPPED_BITS`` or ``SKIPPED_WORDS`` and its context written
back, where 1.7 dropped it and learned the numbering again. The watchdog of
reset_smp and reset_dec is 50 us longer.

On the 1.7 sources with this patch the reset_smp, reset_dec, resets and
pairing runs fail, for example::

   reset_smp: ERROR sector 148: 49 updates at words 1 to 49, but a sector with
              late bits adapts only from where the reader catches up to its end
              ERROR sector 148: 7 of 7 exports while it was adapted carry contexts
              that its own bits never give, the first context 0
              ERROR no answer to a read of register 0x00
   resets:    ERROR sector 6: 0 updates, 59 expected

The 40-sector variants pass there too, as the fault report says, and so do
the latency sweep and the late duplicates, since 1.7 places starts by
number. Those two were seen to fail on 1.8 with a detector that skips a
number and one that numbers the duplicate anew. On the 1.8 sources the
twelve sign-off runs pass at 941.176 and 888.889 ps, as did, while the cases
were added, seeds 2001 to 2040 of reset_smp and 3001 to 3040 of reset_dec,
4001 to 4016 of resets, 5001 to 5016 and 5101 to 5108 of gaps at both
periods, and 40 more seeds of the workload run at each.

``make backlog_bench_bad`` shows the runs failing on deliberate faults of the
RTL (tests/cases/backlog_tb_cases.txt): no rebuilt count, the clk_smp-reset
drop kept or never ended, held-back starts kept, a renumbered start placed by
its number, a start falling back far below the count placed by its number,
the sector that begins with a start's placing left out of the count, the
boundary following the count until the link opens as in 1.7, cleared starts
not counted before the first start after both resets, packet bytes counted
in their place, and a count of sectors behind that goes on placing starts
once it has stopped. Two faults of
the 1.7 list no longer change what the block does: a sector count that
stands still during a clk_smp reset, since the words' counts and the starts'
places then move together, and a numbering learned again at a reset alone,
since the cleared starts are counted; they left the list.

The first sign-off of 1.8 left mutant 28 alive: bit 9 of a queue entry
inverted in the count of the starts that a clear takes, which then counts
packet bytes. The clear cases of the resets run held one start and one byte,
so the patch gained the clears with one start and four bytes and with two
starts and one byte, and the clean-checkout sign-off catches 27 of 30
mutants and 18 of 20 in control (runs/clean-signoff-1.8.rst). The survivors
5, 12, 24, 92 and 94 are the clock controller's shift select, the reset
controller's ``reopening`` and its synchronizer, and the adapt branch's gate
held open, which ``make occ_select_bad``, ``make reset_reopen_bad`` and
``make clock_gating_bad`` show the own tests catching.

Weaknesses of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~

* The model has no link crossing time, so it is off in the backlog cases,
  which the ports and exports judge instead.
* Once a start has left the queue, no case clears more than one start
  between two starts that leave it, and none reaches the bound of 127
  cleared starts.
* A detector that repeats a number for a new sector is placed in the last
  start's sector, and later sectors then take other sectors' bits, as the
  documents say; no case runs it as a passing expectation.
* A release shorter than 3 rising edges after both resets is outside the
  rules, and on some phases the block then fails as 1.7 did; the cases keep
  the rule.
