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
     - Capture with 0 to 3 pulses in each domain while the other is idle;
       shift with 1 and 3 scan_clk pulses counted at the ports.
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
one expected value or condition changed (65 such copies, all caught). The
RTL holds assertions for the take-to-update depth (9 cycles to the taps, 10
to the predictor state), for the predictor's forwarding, and for no
history SRAM ever getting a read and a write in one cycle.

Mutants
-------

The sign-off mutant check catches 28 of 30 mutants over all modules and 19
of 20 in control logic (6366ecd). Three survive, and no test was found for
them because none changes what the ports show under the specified
protocol:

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

Known limits
------------

* The model takes a vb transfer at its handshake and leaves out the link
  crossing time. When a late burst of bits catches up inside a sector, the
  block makes a few updates fewer than the model, so the testbench does not
  check that case exactly.
* The model does not model the export register, the transmit queue or
  pc_ready. Exports are checked by membership in each context's write-back
  states, in order, and by the final state.
* The testbench has not run on a netlist yet. Two project checks simulate
  the placed netlist at zero delay: ``make netlist_clocks`` counts each
  clock controller's pulses at sampled flip-flops in every mode (0, 1, 2
  and 0 pulses for programmed values 0 to 3, the other domain idle, 42 of
  42 rows), and ``make netlist_unknowns`` finds no unknown control output
  after both resets and a sector of traffic. Shifting data through the
  chains is left to the scan simulation of the full pass.
