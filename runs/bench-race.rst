Testbench input timing
======================

Up to release 1.0 some inputs of the block changed in the time step of a
rising clk_dec edge, so the edge that saw the change depended on the order in
which the simulator ran the processes of that time step. No run failed on it,
because either outcome is legal, but a check could have judged a different
cycle in another simulator or on a netlist.

Cause and fix
-------------

In the reset_dec run ``detector.withdraw()`` was called right after the
first clk_dec edge of a reset and dropped vb_valid in that edge's time step.
Whether the block took the presented byte at that edge then depended on
process order, while the run counted it as taken from vb_ready alone. The
withdrawal is now asked for before the edge, and the detector's own driver
carries it out 0.1 ns after the edge. The block sees vb_valid high at the
edge, and the byte is taken exactly when vb_ready was high.

In the occ run ``pc_receiver.set_ready()`` wrote pc_ready directly, and was
called right after ``clocks.dec_cycles()``. When the receiver was stopped at
an edge, its driver could also raise pc_ready again 0.1 ns later, after the
set. ``set_ready()`` now gives the level that the receiver's driver puts out
0.1 ns after the next clk_dec edge while the receiver is stopped.

The same run lowered and raised scan_en for a capture right after clk_dec
edges, and the scan_clk pulses began 5 ns after a clk_dec edge with a 5 ns
half period, which is four clk_dec cycles, so every scan_clk edge fell on a
clk_dec edge. Both now wait until both fast clocks are low, as entering and
leaving shift already did. The scan_clk half period can grow by up to about
a nanosecond, which the shift does not mind.

The RTL and the model were not changed, and every check of the testbench
still runs as before. The fix is in three commits, 5c9dc82, 99bd7f1 and
5d39652.

Inputs checked
--------------

Every input of the block was checked, by reading the drivers and with a
probe that reported each input change in the time step of a rising edge of
either clock. The probe was bound into a copy of the testbench in the build
folder and ran all twelve runs in Verilator before and after the fix. It is
not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Driver
     - Changes on an edge of their own clock, before
     - After
   * - smp_data, smp_valid, smp_gate
     - front end, 0.1 ns after clk_smp, frozen and thawed while both clocks
       are low
     - 0
     - 0
   * - vb_data, vb_type, vb_valid
     - detector, 0.1 ns after clk_dec, ``present_now()`` half a cycle after
     - 4 (reset_dec)
     - 0
   * - pc_ready
     - pc receiver, 0.1 ns after clk_dec
     - 22 (occ)
     - 0
   * - rst_smp_n, rst_dec_n
     - clock generator, at least 4 ps from either clock's edge
     - 0
     - 0
   * - scan_en
     - occ run
     - 16 (occ)
     - 0
   * - scan_clk
     - occ run
     - 8 (occ)
     - 0
   * - test_mode, test_smp_pulses, test_dec_pulses, scan_in
     - occ run while both clocks are low, scan_in held at 0
     - 0
     - 0

The configuration driver only queues bytes for the detector, so it drives no
port. The probe still reports 123 changes of an input in the time step of the
other domain's edge, unchanged by the fix: 94 of the smp inputs in the
forward, pairing, resets and occ runs, 26 of vb in the gaps and latency runs
and 3 of pc_ready in the gaps run. The RTL reads smp_data, smp_valid and smp_gate only in
clk_smp flip-flops (``tae_history``), and vb and pc_ready only in clk_dec
flip-flops and their load and push terms (``tae_link_rx``, ``tae_link_tx``),
so these changes are harmless.

The run
-------

At 5d39652 the sign-off bench check ran first on its own, then bench,
coverage and mutants together::

   signoff run signoff/tae.toml --only bench --out build/so-bench -j 4
   signoff run signoff/tae.toml --only bench,coverage,mutants --out build/so-mut -j 4

Lines from the second run::

   PASS  bench        16 of 16 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 537 s
           note: survivor 5 (all): rtl/tae_occ.sv:65: u_occ_smp.shift_select stuck at 0 at pin A of u_occ_smp.u_select_inv
           note: survivor 25 (all): rtl/tae_reset_ctrl.sv:154: u_reset.reopening stuck at 0
           note: survivor 93 (control): rtl/tae.sv:184: 'taken_stages != '0' stuck at 1, in the logic of adapt_enable
           note: survivor 111 (control): rtl/tae_reset_ctrl.sv:161: u_reset.u_request_sync.stage2 stuck at 0 in 'smp_own | dec_in_smp | request_seen', in the logic of u_link_rx.smp_link_hold
   figures: bench_update_rate_pct=100 bench_cycles=6846 bench_vb_to_eqw_cycles=17

The first run also passed all 16 items. The twelve runs also passed in the
four-state simulator, run by hand at 5d39652 with each run's seed. In
Verilator, with the probe, eleven runs printed the same lines as before the
fix, the reset_dec run among them with its 4 transfers lost in resets. The
occ run's later steps came up to 12.5 ns later, so the idle flushes after
the two scan_clk shifts made 88 and 91 exports instead of 84 and 92. Its
pulse counts, read answers and update counts were the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean-checkout sign-off, 4722533
     - Bench, coverage and mutants, 5d39652
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Line coverage
     - 100% of 733
     - 100% of 733
   * - Branch coverage
     - 100% of 289
     - 100% of 289
   * - Mutants caught, all modules
     - 28 of 30
     - 28 of 30, 1 proved equivalent, 1 set aside
   * - Mutants caught, control
     - 18 of 20
     - 18 of 20, 1 proved equivalent, 1 set aside
   * - Survivors
     - 5, 25, 93, 111
     - 5, 25, 93, 111

The survivors are the same four, and their tests and arguments in
``doc/verification.rst`` stand. ``make clock_gating`` passed on the RTL and
``make clock_gating_bad`` failed on mutant 93 as before (0 of 347 and 0 of
278 idle edges on the RTL, 347 and 278 on the mutant). Those benches do not
use the testbench.

Not run
-------

The gatesim check, which runs the bench on the synthesized and final
netlists, and the rest of sign-off were not run, nor were CI or the netlist
simulations. Nothing in the testbench checks the input timing, so a later
driver can bring such a change back unnoticed. The probe was used once and is
not a check of the project.
