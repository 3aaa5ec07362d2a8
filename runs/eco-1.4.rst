Release 1.4 ECO: reset controller fix, REVISION and spare cells
===============================================================

Release 1.4 corrects the reset controller that releases 1.0 to 1.3 share
(runs/reset-fix-1.4.rst gives the fix and its tests), sets ``REVISION`` to
0x0002 and adds spare cells for later metal-only changes. The change was
made as an ECO on the 1.3 routed database after post-route repair and before
fill (``build/tae_compact/results/11_eco.odb``). The 1.0 to 1.3 sources and
scripts are unchanged, and ``make`` still rebuilds them byte for byte. The
patches in ``eco/reset/`` give the 1.4 RTL, model and testbench, which
``make reset_sources`` applies after those of 1.1 to a copy under
``build/eco_reset/src``. ``make reset_layout`` runs the change and the 1.0
stages from post-route repair on, in ``build/tae_1_4``.

The gate-level change
---------------------

``eco/reset/change.tcl`` finds its registers by name and adds 33 cells
beside them:

.. list-table::
   :header-rows: 1

   * - RTL change
     - Cells
   * - the count of clk_smp cycles with smp_own held, ``own_held[11:0]``
     - 12 SDFHx1 flip-flops on reopening's clock leaf and scan enable,
       chained after reopening, with an inverter of smp_own and 11 NOR2
   * - reopening ends when the count is full
     - none: the AO32 of reopening's next value took closed_seen on both A2
       and A3, and A3 now takes the count's last QN
   * - smp_reset waits for reopening to end and holds until smp_own falls
     - an inverter of smp_reset_q's QN and an AO22 in front of its D pin
   * - clk_dec withdraws closed while it sees reopening
     - an AND2 in front of closed's D pin, with the QN of reopening's
       synchronizer
   * - ``REVISION`` reads 0x0002
     - the address decode of 0x0E (AND5, NOR3, NAND2, AND2), an AND2 that
       clears bit 0 of the answer there and an OR2 that sets bit 1

Six pins moved to new nets, no cell was removed, resized or moved. The
flip-flops of the count join chain 15, which grows from 521 to 533
flip-flops against 520 to 521 in the other clk_smp chains (2.4%), and the
report ``build/tae_1_4/reports/6_scan_chains.txt`` that the scan checks read
says so. The controller's cells sit in the north-east corner, beside the
clk_dec pins.

``flow/spares.tcl`` (then ``eco/reset/spares.tcl``) adds 100 spare clusters on a lattice of 8
columns by 18 rows over the core, 11.97 um apart in x and 10.64 um in y,
keeping the 100 points that fall on the standard-cell rows outside the
macros and the soft blockages. Each cluster holds two SDFHx1, three INVx1,
NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1 and a TIELOx1, all of the regular
Vt. ASAP7's library has no two-input multiplexer, so the AO22 with one of
the inverters stands in for one. Every input is tied to the cluster's
TIELO, clock and scan enable included, every output is open, and the
combinational and tie cells carry dont_touch (not the flip-flops, on which
the tree builder stops). The 1,100 cells take 150.2 um2, which lifts the
utilization after the scan swap from 62.19% to 63.01%, against about 63% in
the plan. Each cell lies within 5.7 um of its point (1.0 um mean), and
every cluster has a clk_smp chain flip-flop within 7.1 um, so a later change
can stitch a spare flip-flop into its nearest chain (521 to 522, within 5%).

Every old cell was locked while the new cells were legalized. The
incremental global route and the detailed router then routed the 151 nets
that the new cells touch, with no router violation, and the post-route
repair found nothing to repair at SS and FF in any mode::

   35 cells added for the fix, 1100 spare cells, 0 removed, 0 moved; 6 pins moved; ...
   33 cells added for the fix, 1100 spare cells, 0 removed, 0 moved; 6 pins moved; 151 nets routed again, 0 of them still wired before detailed routing
   router violations 0
   routed                 func     slow  setup    18.2 ps (0 under 0.0)  hold   21.8 ps (0 under 0.0)
   nothing fails at a setup margin of 0.0 ps and a hold margin of 0.0 ps; the routed database is kept unchanged

The first line is from the change before the patch review, when the count
took both resets and needed a NAND2 and an AND2 more. The whole change,
repair and fill take 41 s.

.. image:: images/eco-1.4.png
   :width: 250
   :alt: Release 1.4, spare clusters in green on a lattice, the fix in red in the north-east corner

Before and after
----------------

.. list-table:: Sign-off figures of 1.3 and 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Cells placed
     - 53,384
     - 54,517 (1,133 added)
   * - Utilization after the scan swap (own definition)
     - 62.19%
     - 63.01%
   * - Setup at SS, hold at FF, every mode
     - +24.2 / +9.0 ps
     - +24.1 / +9.0 ps
   * - clk_smp / clk_dec tree at SS, functional mode
     - 270.2 / 43.2 ps, 150.6 / 11.9 ps
     - the same
   * - SLVT share
     - 9.4%
     - 9.4% (4,987 of 53,063, spares left out)
   * - Nets routed again, by sign-off's count
     - 
     - 344
   * - Power on the workload at TT (estimate)
     - 73.06 mW
     - 73.09 mW
   * - Drop centred, VDD / VSS (estimate)
     - 1.55 / 2.19%
     - 1.55 / 2.19%
   * - Mutants, all / control
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20

The new survivor of the mutant check is mutant 12, clk_dec's synchronizer
of reopening stuck at 0. The testbench can't see it, since the controller's
window closes inside the reset that follows. ``make reset_reopen_bad`` for
1.4 now fails on it (tests/cases/reset_reopening_seen_stuck.sed): closed
gives no answer, and the clk_smp registers are reset on edge 16 to 19 after
a quick re-assertion against a bound of 15. Control mutant 93, the next
value of reopening stuck at 0, is the stuck case of the same target, as
mutant 25 is.

The reference netlist and the equivalence item
----------------------------------------------

``make reset_reference`` synthesizes the 1.4 RTL with ``-like`` on the 1.3
run's choices, as the 1.1 reference followed 1.0. Synthesis built 160 of
its 165 operators as 1.3 did, and the sign-off's equiv check then left 80
registers undecided::

   ERROR equiv        5 of 6 items passed, 910 s
           error registers: 80 of 8039 registers' next states are undecided: u_predictor.gradient[0][0], ...

The registers are the 20 bits of ``gradient[0]``, ``[1]``, ``[9]`` and
``[10]`` of the predictor, four 16 x 16 products of error_a or error_b
with v_a_delay[3] or [4]. In the 1.3 layout these products recode
v_a_delay into radix-4 digits, and in the resynthesised 1.4 RTL they recode
the error. The rest of each cone has the same shape, and the other 20
products of the predictor are built alike in both. Synthesis picks the
recoded operand from a simulated run of the whole design, in which the
corrected controller's smp_reset drives the synchronous resets of the
window, equalizer, error and LMS units that feed v_a. The withdrawal of
closed alone flips gradient[0], [2] and [9], and the hold of smp_reset alone
flips [1] and [10]. Changes of function elsewhere flip none, and the count
of 12 flip-flops is not the cause. The prover of the sign-off command stops
at 50,000 conflicts between two differently recoded multipliers.

Three attempts to bring the reference back to 1.3's choice failed:

1. Synthesis with ``-like`` on the 1.3 choices, as above: 160 of 165.
2. Every rewriting of the controller that keeps its function (De Morgan,
   distributed and if-else forms, a full rewrite), counts of 9 to 16
   cycles, other clock tree and wire figures, seeds, clock gating settings,
   reset inputs, and the controller kept as a module of its own: the four
   products stay flipped, or others flip.
3. The 1.3 lines of the five unmatched operators under the 1.4 keys: 165 of
   165, but a netlist identical to that of attempt 1, and the same 80
   registers undecided in sign-off, since the file of choices does not
   carry the recoded operand.

The 1.4 final netlist is still proved equal to the 1.4 RTL by the team's
own proof, ``make equivalence FLOW_BUILD=build/tae_1_4
DESIGN_JSON=eco/reset/design.json EQ_NETLIST=build/tae_1_4/results/final.v``,
whose second step pairs the layout's registers one to one::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...

``make equivalence_bad`` shows the proof failing on a netlist whose
vb_ready flip-flop misses its reset. The sign-off's rtl check, which
compares the final netlist with the RTL and rests 1,144 of 25,131 points on
random runs, passes. The equiv item therefore stands in ``signoff/pending``
as ``tae_1_4:equiv:registers`` with a ``tool:`` reason, and 1.4 is not
signed off.

The check was run again alone later, with the same command version (1.6d),
``signoff run signoff/tae_1_4.toml --only equiv -j 4``. It left the same 80
registers undecided after 697 s. Release 1.5 gives the corrected function a
layout that the command proves against its own synthesis
(runs/respin-1.5.rst).

Sign-off
--------

The first whole run of ``signoff/tae_1_4.toml`` failed only the equiv item
above and the record, which had no row yet. The run with ``--record``,
which wrote the 16 rows of ``tae_1_4`` in ``runs/signoff.csv``, also
failed ``frozen``::

   FAIL  frozen       4 of 5 items passed, 208 s
           fail listed: 3 frozen.except names that match no change: eco_*, u_reset/own_held*, spare_*
   OPEN  equiv        5 of 6 items passed, 867 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL tae_1_4 (not signed off): 27 passed; failed: frozen; open: equiv; ...

The ``[frozen]`` table had named the new cells and the spares as
exceptions, but the placement keep counts only start cells, none of which
moved, so the check refuses exceptions that match nothing. They were
removed, and ``frozen`` then passed on the same layout (4 of 4). The goals
hold the change to its figures: 1,133 cells added, none removed, resized or
moved, 344 nets routed again.

Not run
-------

The 1.4 testbench's reassert run stands beside the sign-off's bench, which
takes at most 12 runs, so sign-off does not run it (``make
reset_bench_bad`` does). No metal-only change was tried on the spare cells;
their stitching into a chain is shown by the failing case of ``make
check_final_bad``, which puts a spare flip-flop into chain 0 and keeps the
chains within 5%, and fails only for the untied spare. The spare cells'
own leakage is inside the power figure, which is an estimate.
