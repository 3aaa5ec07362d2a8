Verification
============

The testbench (``tb/``) was written from the specification, and its
expected results come from the reference model (``model/``), a
clk_smp-cycle model of the reader and pipeline that is bit-exact at eqw and
in the exported predictor state. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``, has a watchdog, and runs in Verilator, as the sign-off
command runs it, and in the four-state simulator. The twelve runs take
about 1.4 s together in Verilator.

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

Mutants
-------

The sign-off mutant check catches 28 of 30 mutants over all modules and 18
of 20 in control logic (sign-off mutant check on this testbench). Four
survive, and no test was found for them because none changes what the ports
show under the specified protocol:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it is not seen
   * - ``u_occ_smp.shift_select`` stuck at 0 at the multiplexer's inverter
     - The gated fast clock is already off in shift, so the multiplexer
       still gives scan_clk. It differs only if scan_en rose within 12 fast
       cycles of its fall, which the protocol forbids.
   * - ``u_reset.reopening`` stuck at 0
     - It moves the clk_smp reset earlier only when rst_smp_n falls again
       within about 9 ns of a release, when every clk_smp register still
       holds its reset value.
   * - ``taken_stages != 0`` stuck at 1 in the root gate's enable
     - The datapath clock then runs when it could stop, which costs power
       and changes no output.
   * - ``request_seen`` stuck at 0 in ``smp_link_hold``
     - The clk_smp end of both link queues then stops one clk_smp cycle
       after the request has crossed, from the acknowledge. In that cycle
       the reset's own synchronizer in clk_smp (dec_in_smp or smp_own)
       already holds the link, because it asserts within 2 clk_smp cycles
       of the fall and the request needs 3 clk_dec edges and 2 clk_smp
       edges. The request alone holds the link only for a reset shorter
       than 12 cycles of its clock, or at power-up before the
       synchronizers have filled, when both queues are emptied afterwards.

The last entry was also checked with the reset controller alone, driven by
8 seeds of 4,000 reset rounds: each reset alone, both overlapping,
rst_dec_n asserted again 0 to 14.5 ns after a release, and the clk_smp
period varied by up to 5%. At the 32-cycle minimum, request_seen never rose
while neither dec_in_smp nor smp_own was high (about 37,000 rises). It did
with rst_dec_n held for 8 clk_dec cycles or rst_smp_n for 10 clk_smp
cycles. No run of the testbench reaches that cycle either.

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
* Two inputs still change in the time step of a clk_dec edge:
  ``detector.withdraw()`` in the reset_dec run drops vb_valid there, and the
  occ run's ``pc_receiver.set_ready()`` calls follow ``clocks.dec_cycles()``
  directly. Either outcome is legal, and no run failed on it, but the edge
  that sees the change is not fixed.
