Releases 1.0 to 1.7
===================

Every release before 1.8 is rebuilt from a clean checkout of commit 850020a
(tag ``v1.7``), where ``make signoff`` builds all eight from the sources to
GDS, the ECOs of 1.1 and 1.4 and the metal-only change of 1.6 included, runs
the project's own checks on each and signs each off. The make targets,
scripts and patches named below are those of that commit. The ECO and
metal-change scripts stay in this tree under ``eco/``, outside the build and
CI, and the later releases apply the RTL, model and testbench patches of
all of them in turn. The sections below describe each release as it was
signed off; "the table above" in them is the targets table of the README at
that commit, and "the items below" its open items.

Release 1.0
-----------

Release 1.0 is the block as tagged ``v1.0``: the RTL frozen at ff6e2e2, the
flow with its ECO stage, the constraints of the three modes, and the
hand-off views that ``make views`` writes (GDS, netlist, LEF, SPEF, and the
SDC and a Liberty model of each mode at SS and FF). Its figures come from
one clean-checkout ``make signoff`` of 4722533 (runs/clean-signoff.rst), and
``signoff run signoff/tae.toml --release`` passed on that layout
(runs/release.rst). Later commits up to the tag change only documents and
records. ``make signoff`` rebuilds the release from a clean checkout.

Closed in 1.0: every target in the table above, both required results
(at-speed capture on both domains and the pulse counts on the zero-delay
netlist, runs/required-results.rst), the ECO stage, and the views read back
in a wrapper at SS and FF (runs/views-readback.rst). Open in 1.0 are the
items below.

Release 1.1
-----------

Release 1.1 changes the configuration registers only. The six counters stop
at 0xFFFF instead of wrapping, a write packet to a counter's address clears
it while keeping the events of that cycle, and a new read-only register
``REVISION`` at 0x0E reads 0x0001 (doc/interface.rst). Ports, pins, outline,
placement and clock trees are those of 1.0.

The change is an ECO on the 1.0 routed database. The 1.0 RTL, model,
testbench and flow scripts are as they were, and ``make`` still rebuilds
1.0 from them. ``eco/`` holds the RTL, model and testbench patches, which
``make eco_sources`` applies to a copy under ``build/eco/src``, and the
gate-level change ``eco/counters.tcl``. That script finds the counters, the
packet decoder and the read multiplexer by name and adds 190 cells beside
them with every 1.0 cell locked. The router then routes only the changed
nets again. The 1.0 repair, finish and view stages follow, in
``build/tae_1_1``. ``make eco_reference`` synthesizes the patched copy as
the equivalence reference, and ``signoff/tae_1_1.toml`` signs the release
off with the same locked limits, a ``[frozen]`` table and goals from the
change's estimate (runs/eco-1.1.rst).

``make signoff`` builds both releases from a clean checkout and signs both
off. Its 1.1 figures below come from 41fab51 (runs/clean-signoff-1.1.rst),
and ``signoff run signoff/tae_1_1.toml --release`` passed on that layout
(runs/release-1.1.rst). Those of 1.0 stay in runs/clean-signoff.rst and
runs/release.rst.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured in 1.1
   * - Frozen since the 1.0 database
     - ports, pins, pin order, outline, clock trees, placement
     - no change in any of them
   * - Change goals
     - at most 209 cells added, 0 removed, 0 moved, 448 nets rerouted
     - 190 added, 0 removed, resized or moved, 414 nets rerouted
   * - Routed slack, every mode
     - not negative at SS, TT and FF with 5% OCV
     - +32.5 ps setup at SS, +9.5 ps hold at FF, as in 1.0; the 97 changed
       endpoints +39.3 ps setup at SS
   * - Equivalence with the patched RTL
     - proved
     - sign-off equiv and rtl passed, and ``make equivalence`` on the final
       netlist
   * - Counter behaviour
     - stop at 0xFFFF, clear on write, keep the events of the clear's cycle
     - testbench config run; ``make eco_counters`` (all six past 0xFFFF,
       1,268 checks); 10 of 10 failing cases caught (``make eco_bench_bad``)
   * - RTL coverage and mutants
     - 90% of lines and branches; 26 of 30, 14 of 20 in control
     - 100% of 742 lines and 293 branches; 28 of 30, 17 of 20
   * - Views
     - rebuilt from the 1.1 layout and read back
     - 6 of 6 mode and corner pairs; LEF equal to 1.0's, models within
       0.05 ps

``make signoff`` measured every target of the first table again on the 1.1
layout (runs/clean-signoff-1.1.rst), except the floorplan and scan_en
arrival, which the ECO leaves as they are in 1.0.

Release 1.2
-----------

Release 1.2 is the 1.125 GHz grade of release 1.1: clk_smp at 888.889 ps,
clk_dec at 1.25 ns, the 1.1 RTL and register map (``REVISION`` still reads
0x0001), the 1.0 outline and the 1.1 pins. Its limits are
``signoff/tae_1125mhz.limits.toml``. The grade keeps the port budgets in
absolute terms and scales the macros' power to its rate.
``grade/design.json`` names the patched 1.1 sources that ``make
eco_sources`` writes, and ``grade/constraints`` holds the three mode
constraints with clk_smp at 888.889 ps. ``make grade_layout`` synthesizes
them at high effort and lays them out with the 1.0 flow in the 1.0 core.
It keeps the layer above each pin clear while routing, so that the chip's
router can reach every pin (runs/grade-1.2.rst). The 1.1 layout missed the
grade by 22.4 ps on 157 endpoints (runs/grade-start.rst), and no RTL change
was needed. ``signoff/tae_1125mhz.toml`` signs the grade off, with a
``[frozen]`` table that holds its ports, pins, pin order and outline to the
1.1 final layout. The hand-off constraints tagged with ``v1.2`` defined
clk_smp at 941.176 ps. From d85e939 the views and their read-back take each
build's own mode constraints, so the grade's views carry 888.889 ps and read
back 6 of 6 (runs/grade-views-1.2.rst). Its layout did not change.

The figures of the grade come from the clean-checkout ``make signoff`` of
b1cd847 (runs/clean-signoff-1.2.rst), in which all 75 steps passed and all
three sign-offs ended with SIGNOFF PASS. ``signoff run
signoff/tae_1125mhz.toml --release`` passed on that layout
(runs/release-1.2.rst). Those of 1.1 come from the clean-checkout run of
41fab51.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.2, 888.889 ps
     - Release 1.1, 941.176 ps
   * - Pins and outline of 1.1
     - unchanged
     - no change of ports, pins, pin order or outline (sign-off frozen
       check); 249 of 249 abstract pins equal (``make lef_pins``)
     - the 1.0 layout's
   * - Size
     - about 50,000 instances
     - 47,879 synthesized cells, 53,021 placed
     - 48,693 and 53,648
   * - Utilization after the scan swap
     - 54% within 0.5 points
     - 53.89% in the 1.0 core
     - 54.00%
   * - Routed slack, every mode
     - not negative at SS, TT and FF with 5% OCV
     - setup +28.4 ps at SS, hold +8.9 ps at FF, TNS 0
     - +32.5 ps and +9.5 ps
   * - At-speed capture, through the controller outputs
     - setup and hold at full rate
     - +28.4 / +210.1 / +284.4 ps setup and +21.0 / +13.9 / +8.9 ps hold
       at SS / TT / FF; clk_dec setup +130.0 ps at SS (``make
       final_slack``)
     - +32.5 ps setup, +9.5 ps hold
   * - Clock trees, every mode, SS and FF
     - 350 ps insertion, 80 ps skew
     - clk_smp 292.8 / 37.8 ps, clk_dec 165.0 / 9.0 ps at SS, the worst
       mode
     - clk_smp 273.9 / 35.0 ps, clk_dec 178.5 / 8.3 ps
   * - SLVT share
     - at most 32%
     - 22.3% (11,751 of 52,667)
     - 17.1%
   * - Scan
     - 16 chains, each in one domain, within 5%
     - 15 of 520 to 521 on clk_smp, 1 of 194 on clk_dec, all 16 shift
     - the same
   * - scan_en settled before the first capture pulse
     - within the controller's 4-cycle wait at the grade's period
     - 1,512.4 ps against 3,555.6 ps
     - 1,318.3 ps against 3,764.7 ps
   * - Clock controller pulses, zero-delay netlist
     - exactly the programmed count, other domain idle
     - 42 of 42 rows
     - 42 of 42 rows
   * - No unknown control output after reset
     - four-state netlist simulation
     - none
     - none
   * - Updates per clk_smp cycle, sustained
     - 100%
     - 100% at 888.889 ps (6,852 cycles)
     - 100%
   * - Static IR drop (estimate)
     - at most 3% per rail
     - VDD 1.40%, VSS 2.09% at 79.85 mW
     - VDD 1.33%, VSS 1.97% at 74.06 mW
   * - Coverage and mutants
     - 90% of lines and branches; 26 of 30, 14 of 20 in control
     - 100% of 742 lines and 293 branches; 28 of 30, 18 of 20, each
       survivor caught by an own test
     - the same, 17 of 20 in that run
   * - Views
     - read back, pins equal to 1.1
     - 6 of 6 mode and corner pairs
     - 6 of 6
   * - Router, DRC, LVS
     - no violation
     - 0 router violations, DRC 0 in judged rules, LVS no open or short
     - the same

Release 1.3
-----------

Release 1.3 is a compact derivative of release 1.1 for a chip that carries
both copies of the block in less area. It keeps the 1.1 RTL, clocks
(clk_smp 941.176 ps, clk_dec 1.25 ns, scan_clk 10 ns), modes, port budgets
and limits, and replaces the 54% utilization with a cap of 18,953 um2 on
the die in a 2:1 outline (``signoff/tae_compact.limits.toml``).
``compact/design.json`` names the patched 1.1 sources, ``compact/constraints``
holds the 1.1 mode constraints, and ``make compact_layout`` lays them out
with the 1.0 flow in a core of 95.742 x 191.430 um. The starting point
overflowed no gcell and met setup once placed (runs/compact-start.rst), so
the arrangement, macros, grid and synthesis setting of 1.0 stayed. The
sign-off's slew check found the scan_en tree over its limit, which the
flow's case analysis had hidden, and the post-route repair now judges it
with scan_en free (runs/compact-1.3.rst). ``signoff/tae_compact.toml``
signs the derivative off, with a ``[frozen]`` table that holds its ports and
pin order to the 1.1 final layout, and takes the feed points of one bump
offset with ``-D bumps=centred``, ``x`` or ``y``.

The figures of the derivative come from the clean-checkout ``make
signoff`` of e287a76 (runs/clean-signoff-1.3.rst), in which all four
sign-offs ended with SIGNOFF PASS and the derivative's was its release run
(runs/release-1.3.rst). The die is 12.7% smaller than 1.0's. Nothing of
the derivative stays open beyond the items below, which it shares with the
other releases.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.3
     - Release 1.1
   * - Outline
     - 2:1, die at most 18,953 um2
     - die 97.902 x 193.590 um, 18,952.8 um2, 12.7% less than 1.0's
       21,711.8 um2
     - 104.706 x 207.360 um, 21,711.8 um2
   * - Utilization after the scan swap
     - reported
     - 62.19%
     - 54.00%
   * - Pins of 1.1
     - each port on its 1.1 edge, in its 1.1 order
     - 247 of 247 signal pins (``make pin_order``), no change of ports or
       pin order (sign-off frozen check)
     - the 1.0 layout's
   * - Size
     - about 50,000 instances
     - 48,718 synthesized cells, 53,030 routed
     - 48,693 and 53,648
   * - Routed slack, every mode
     - not negative at SS, TT and FF with 5% OCV
     - setup +24.2 ps at SS, hold +9.0 ps at FF, TNS 0
     - +32.5 ps and +9.5 ps
   * - At-speed capture, through the controller outputs
     - setup and hold at full rate
     - +24.2 / +280.0 / +348.2 ps setup and +21.5 / +14.2 / +9.0 ps hold
       at SS / TT / FF; clk_dec setup +134.9 ps at SS (``make
       final_slack``)
     - +32.5 ps setup, +9.5 ps hold
   * - Clock trees, every mode, SS and FF
     - 350 ps insertion, 80 ps skew
     - clk_smp 270.2 / 43.2 ps, clk_dec 150.6 / 11.9 ps at SS, the worst
       mode
     - clk_smp 273.9 / 35.0 ps, clk_dec 178.5 / 8.3 ps
   * - SLVT share
     - at most 32%
     - 9.4% (4,987 of 53,030)
     - 17.1%
   * - Scan
     - 16 chains, each in one domain, within 5%
     - 15 of 520 to 521 on clk_smp, 1 of 194 on clk_dec, all 16 shift
     - the same
   * - scan_en settled before the first capture pulse
     - within the controller's 4-cycle wait
     - 2,070.6 ps against 3,764.7 ps
     - 1,318.3 ps
   * - Clock controller pulses, zero-delay netlist
     - exactly the programmed count, other domain idle
     - 42 of 42 rows
     - 42 of 42 rows
   * - No unknown control output after reset
     - four-state netlist simulation
     - none
     - none
   * - Updates per clk_smp cycle, adaptation loop
     - 100%, at most 16 cycles
     - 100% (6,846 cycles), the 1.1 RTL's 9 and 10 cycles
     - the same
   * - Static IR drop, worst bump offset (estimate)
     - at most 3% per rail
     - VSS 2.19% centred, VDD 2.10% shifted 21.6 um in x, at 73.06 mW
       (centred VDD 1.55%; shifted in y 1.52% and 2.18%)
     - VDD 1.33%, VSS 1.97% at 74.06 mW, centred
   * - Coverage and mutants
     - 90% of lines and branches; 26 of 30, 14 of 20 in control
     - 100% of 742 lines and 293 branches; 28 of 30, 18 of 20, each
       survivor caught by an own test
     - the same, 17 of 20 in that run
   * - Views
     - read back in every mode and corner pair
     - 6 of 6
     - 6 of 6
   * - Router, DRC, LVS
     - no violation
     - 0 router violations, DRC 0 in judged rules, LVS no open or short
     - the same

The checks of releases 1.0 to 1.2 that left CI for the derivative, and
that ``make signoff`` still runs, are their flows through placement with
the layout, scan, netlist and equivalence checks, the unit tests of the
RTL, and the sign-off source and early checks of 1.0 and of the grade.

Release 1.4
-----------

Release 1.4 is release 1.3 with the reset controller corrected. A clk_smp
reset asserted again shortly after its release now waits for clk_dec's
answer to that assertion in every order of the two resets, which removes
the listed miss of releases 1.0 to 1.3 and the integrator's 6 ns rule.
``REVISION`` reads 0x0002. The fix is ``eco/reset/rtl.patch`` on the 1.1
sources (with ``eco/reset/model.patch`` and ``eco/reset/tb.patch``), and
doc/spec.rst derives its reset windows (runs/reset-fix-1.4.rst). A reading
of the patch against the specification before layout found two faults,
which were fixed (doc/design_review.rst, DP1 to DP3). The testbench patch,
written apart from the RTL change, expects the new ``REVISION`` and adds a
reassert run, and it is locked with the release, as ``tb/`` and
``eco/tb.patch`` are.

``eco/reset/change.tcl`` makes the change on the 1.3 database after
post-route repair, before fill: 33 cells of the fix, among them the
controller's 12 new flip-flops, chained in a clk_smp chain, and 100 spare
clusters of 11 cells (``flow/spares.tcl``), with every old cell left
in place. ``signoff/tae_1_4.toml`` signs it off with the locked
``signoff/tae_compact.limits.toml`` and a ``[frozen]`` table against the
1.3 start (runs/eco-1.4.rst). Its figures come from the clean-checkout
``make signoff`` of ca796a3 (runs/clean-signoff-1.4.rst), whose final DEF of
1.4 equals the working build's, as those of 1.0 to 1.3 equal their
releases'.

Every sign-off check of 1.4 passes but one item of ``equiv``. Synthesis
chooses which operand of four 16 x 16 products of the predictor it recodes
from a simulated run of the whole design, in which the corrected
controller's reset differs. The resynthesised 1.4 RTL therefore recodes the
other operand of those four than the 1.3 layout does, and the command's
prover leaves their 80 registers undecided. Three attempts did not bring the
reference back to 1.3's choice: synthesis like the 1.3 run, every rewriting
and setting that keeps the function, and choices matched by hand. The
team's own proof (``make equivalence`` on 1.4) finds the final netlist
equal to the 1.4 RTL, and the sign-off's rtl check passes. The item stands
in ``signoff/pending`` as a fault of the command, so 1.4's verdict is
SIGNOFF OPEN and it is not signed off.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.4
     - Release 1.3
   * - Change on the 1.3 layout
     - no start cell moved or removed
     - 1,133 cells added (33 of the fix, 1,100 spare), none removed,
       resized or moved, 344 nets routed again, LEF equal to 1.3's
     - 
   * - Utilization after the scan swap
     - about 63% with spares, reported
     - 63.01%
     - 62.19%
   * - Routed slack, every mode
     - not negative at SS, TT and FF with 5% OCV
     - setup +24.1 ps at SS, hold +9.0 ps at FF
     - +24.2 ps and +9.0 ps
   * - At-speed capture
     - setup and hold at full rate
     - +24.1 / +279.6 / +348.7 ps setup and +21.5 / +14.2 / +9.0 ps hold
       at SS / TT / FF
     - +24.2 / +280.0 / +348.2 ps and +21.5 / +14.2 / +9.0 ps
   * - Clock trees, every mode, SS and FF
     - 350 ps insertion, 80 ps skew
     - clk_smp 270.2 / 43.2 ps, clk_dec 150.6 / 11.9 ps at SS
     - the same
   * - SLVT share
     - at most 32%
     - 9.4% (4,987 of 53,063, spares left out)
     - 9.4%
   * - Scan
     - 16 chains, each in one domain, within 5%
     - 15 of 520 to 533 on clk_smp, 1 of 194 on clk_dec, all 16 shift
     - 520 to 521 and 194
   * - scan_en settled before the first capture pulse
     - within the controller's 4-cycle wait
     - 1,929.3 ps against 3,764.7 ps, on the final layout
     - 2,070.6 ps, after the tree
   * - Reset window, quick re-assertion with rst_dec_n
     - the clk_smp registers stay reset inside the window
     - 88,140 of 88,140 assertions; short gap case passes
     - 6,964 of 23,790 fail (listed miss)
   * - No unknown control output after reset
     - four-state runs from X with both resets at time 0
     - none, RTL and netlist, at 941.176 and 888.889 ps
     - none, netlist
   * - Equivalence with the resynthesised RTL
     - proved
     - sign-off equiv: 80 registers undecided (pending, ``tool:``); own
       proof EQUIVALENT
     - proved
   * - Static IR drop, worst bump offset (estimate)
     - at most 3% per rail
     - VSS 2.19% centred, VDD 2.10% shifted in x, at 73.09 mW
     - 2.19% and 2.10% at 73.06 mW
   * - Coverage and mutants
     - 90% of lines and branches; 26 of 30, 14 of 20 in control
     - 100%; 27 of 30, 17 of 20, each survivor caught by an own test
     - 100%; 28 of 30, 18 of 20
   * - Views
     - read back in every mode and corner pair
     - 6 of 6
     - 6 of 6

Release 1.5
-----------

Release 1.5 is the release 1.4 RTL laid out anew, as 1.3 was from the 1.1
RTL: its own synthesis of the 1.4 sources, then the derivative's floorplan
script, macro places, pin places and grid, in the same core and die. The
spare cells of 1.4, 100 clusters of 11 cells on the same lattice, are added
by ``flow/spares.tcl`` at the start of the tree stage, after the chains are
stitched and placement has checked the constraints, and only in 1.5's
build branch (``SPARE_CELLS``), so 1.0 to 1.4 rebuild unchanged. Build it
with ``make respin_layout``, its placed trial with ``make respin_trial``,
and its drop at the shifted bump offsets with ``make respin_drop``.

``signoff/tae_1_5.toml`` signs it off with the locked
``signoff/tae_compact.limits.toml``, the centred bump file by default, its
own synthesis as the equivalence reference and a ``[frozen]`` table that
keeps ports, pins, pin order and outline against the 1.3 layout. It gives
SIGNOFF PASS and passes ``--release``. The figures come from the
clean-checkout ``make signoff`` of e62989b (runs/clean-signoff-1.5.rst);
runs/respin-1.5.rst has the trial and the layout. doc/integration.rst tells
which of 1.4 and 1.5 a chip should take.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.5
     - Release 1.4
     - Release 1.3
   * - Sign-off
     - SIGNOFF PASS, release bars
     - PASS, ``--release`` passes
     - OPEN (equiv, ``tool:``)
     - PASS
   * - Utilization after the scan swap
     - reported, with and without spares
     - 62.04% without spares, 62.86% with them
     - 63.01% with spares
     - 62.19%
   * - Routed slack, every mode
     - not negative at SS, TT and FF with 5% OCV
     - setup +34.0 ps at SS, hold +7.5 ps at FF
     - +24.1 / +9.0 ps
     - +24.2 / +9.0 ps
   * - At-speed capture
     - setup and hold at full rate
     - +34.0 / +244.2 / +323.1 ps setup and +25.0 / +14.8 / +7.5 ps hold at
       SS / TT / FF
     - +24.1 / +279.6 / +348.8 ps and +21.5 / +14.2 / +9.0 ps
     - +24.2 / +280.0 / +348.2 ps and +21.5 / +14.2 / +9.0 ps
   * - Clock trees, every mode, SS and FF
     - 350 ps insertion, 80 ps skew
     - clk_smp 265.0 / 40.9 ps, clk_dec 150.7 / 7.8 ps at SS
     - 270.2 / 43.2 ps, 150.6 / 11.9 ps
     - the same as 1.4
   * - SLVT share
     - at most 32%
     - 15.5% (8,191 of 52,957, spares left out)
     - 9.4%
     - 9.4%
   * - Scan
     - 16 chains, each in one domain, within 5%
     - 15 of 521 to 522 on clk_smp, 1 of 194 on clk_dec, all 16 shift; a
       spare flip-flop in its nearest chain leaves 0.38% at most
     - 520 to 533 and 194
     - 520 to 521 and 194
   * - scan_en settled before the first capture pulse
     - within the controller's 4-cycle wait
     - 1,562.1 ps against 3,764.7 ps
     - 1,929.3 ps
     - 2,070.6 ps
   * - Pins against 1.3
     - the same ports, pins, order and outline
     - 249 of 249 LEF pins equal, sign-off frozen 4 of 4
     - LEF equal byte for byte
     - 
   * - Equivalence
     - proved
     - sign-off equiv 6 of 6; own proof EQUIVALENT
     - 80 registers undecided; own proof EQUIVALENT
     - proved
   * - No unknown control output after reset
     - four-state runs from X with both resets at time 0
     - none on the netlist at 941.176 and 888.889 ps
     - none, RTL and netlist
     - none, netlist
   * - Static IR drop, worst bump offset (estimate)
     - at most 3% per rail
     - VSS 2.20% centred, VDD 2.10% shifted in x, at 74.09 mW
     - 2.19% and 2.10% at 73.09 mW
     - 2.19% and 2.10% at 73.06 mW
   * - Coverage and mutants
     - 90% of lines and branches; 26 of 30, 14 of 20 in control
     - 100%; 27 of 30, 17 of 20, the survivors of 1.4
     - 100%; 27 of 30, 17 of 20
     - 100%; 28 of 30, 18 of 20
   * - Views
     - read back in every mode and corner pair
     - 6 of 6
     - 6 of 6
     - 6 of 6

Release 1.6
-----------

Release 1.6 adds ``PARITY_INJECT`` at 0x11, whose bit 0 makes the history
store sample A0 with wrong parity, and sets ``REVISION`` to 0x0003
(doc/spec.rst, doc/interface.rst). Its sources are the 1.4 sources with the
patches in ``eco/parity/``, and its layout is a metal-only change of the 1.5
final database: ``eco/parity/change.tcl`` connects 17 spare cells in 7
clusters, after ``eco/parity/decode_search.py`` has found the decode nets
that the 1.5 netlist already has, and reroutes only the 41 nets whose pins
changed. No cell is added, removed, moved or resized, fill and tie cells
included. Build it with ``make parity_layout``, the early equivalence and
frozen trial with ``make parity_trial``, and the drop at the shifted bump
offsets with ``make parity_drop``.

``signoff/tae_1_6.toml`` signs it off with the locked
``signoff/tae_compact.limits.toml``, the centred bump file by default, the
resynthesised 1.6 RTL as the equivalence reference, a ``[frozen]`` table
that keeps base layers, ports, pins, pin order, outline, M7 to M9 and V6 to
V8 against the 1.5 final DEF, and goals of zero cells added, removed, moved
and resized. It gives SIGNOFF PASS and passes ``--release``. The figures
come from the clean-checkout ``make signoff`` of e2571c4
(runs/clean-signoff-1.6.rst). runs/eco-1.6.rst has
the two early results, the change and the before-and-after figures, and
doc/integration.rst tells which of 1.5 and 1.6 a chip should take.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.6
     - Release 1.5
   * - Sign-off
     - SIGNOFF PASS, release bars
     - PASS, ``--release`` passes
     - PASS, ``--release`` passes
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0 (sign-off goals 6 of 6)
     -
   * - Spare cells used
     - about 25 in five to ten clusters, listed
     - 17 in 7 clusters: one flip-flop, 4 NAND2, 5 NOR2, 3 INV, 2 AO22,
       2 AOI22
     - 0 of 1,100
   * - Changed layers
     - listed; M8, M9 and their vias unchanged
     - wires on M2 to M6 and vias on V1 to V5, 42 nets; M7 to M9 and V6 to
       V8 unchanged (sign-off frozen 11 of 11)
     -
   * - Routed slack, every mode
     - not negative at SS, TT and FF with 5% OCV
     - setup +34.1 ps at SS, hold +7.5 ps at FF
     - +34.0 / +7.5 ps
   * - At-speed capture
     - setup and hold at full rate
     - +34.1 / +244.3 / +323.7 ps setup and +25.0 / +14.8 / +7.5 ps hold at
       SS / TT / FF
     - +34.0 / +244.2 / +323.1 ps and +25.0 / +14.8 / +7.5 ps
   * - Clock trees, every mode, SS and FF
     - 350 ps insertion, 80 ps skew, with one sink more
     - clk_smp 265.0 / 40.9 ps at SS and 171.0 / 33.2 ps at FF, clk_dec
       150.7 / 7.8 ps and 96.7 / 9.6 ps
     - the same
   * - Scan
     - 16 chains, each in one domain, within 5%
     - chain 4 523 long with the new register, the other clk_smp chains 521
       to 522 (0.38%), clk_dec 194; all 16 shift
     - 521 to 522 and 194
   * - scan_en settled before the first capture pulse, routed
     - within the controller's 4-cycle wait
     - 1,489.1 ps against 3,764.7 ps
     - 1,489.1 ps
   * - SLVT share
     - at most 32%
     - 15.5% (8,191 of 52,974, free spares left out)
     - 15.5% (8,191 of 52,957)
   * - Pins and LEF against 1.5
     - the same
     - LEF equal byte for byte (``make lef_same``), pin order against 1.1
       the same
     -
   * - Equivalence
     - proved
     - sign-off equiv 6 of 6 (8,040 registers, the spare register among
       them); own proof EQUIVALENT
     - 6 of 6; EQUIVALENT
   * - Static IR drop, worst bump offset (estimate)
     - at most 3% per rail
     - VSS 2.20% centred, VDD 2.10% shifted in x, at 74.09 mW
     - the same, at 74.09 mW
   * - Coverage and mutants
     - 90% of lines and branches; 26 of 30, 14 of 20 in control
     - 100%; 27 of 30, 18 of 20
     - 100%; 27 of 30, 17 of 20
   * - Views
     - read back in every mode and corner pair
     - 6 of 6, port timing within 1.0 ps of 1.5's
     - 6 of 6

Release 1.7
-----------

Release 1.7 mends how bits are paired with words after a reset of either
domain or an ``OFFSET`` write (doc/spec.rst and doc/interface.rst, "Sector
numbering in releases 1.7 and 1.8"). The history counts the sector starts at the
west port, also during a clk_smp reset, and stores the count's low 6 bits
with every word. The receiver learns the difference between the detector's
sector numbers and that count, gives each entry its sector's count, checks
each start against the present count, and after a clk_smp reset drops the
transfers of sectors that started before it ended. Only both resets
together clear the count and the difference. ``REVISION`` reads 0x0004. Its
sources are the 1.6 sources with the patches in ``eco/pairing/``; its
testbench patch was written from the specification apart from the RTL and
adds the fault's cases, learning after both resets and a renumbering
detector, and changes two locked checks that follow the old rules
(doc/verification.rst). The change adds 25 registers, more than a metal-only
change could take from the spares, so 1.7 is synthesized and laid out anew
by 1.5's recipe in 1.3's outline, floorplan and grid, with 1.5's pins. Build
it with ``make pairing_layout``, its failing testbench cases with ``make
pairing_bench_bad`` and its drop at the shifted bump offsets with ``make
pairing_drop``. runs/pairing-1.7.rst has the record and doc/design_review.rst
rows DI1 to DI8 the review of its plan.

``signoff/tae_1_7.toml`` signs it off with the locked
``signoff/tae_compact.limits.toml``, the centred bump file by default, its own
synthesis as the equivalence reference and a ``[frozen]`` table that keeps
1.5's ports, pins, pin order and outline. It gives SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.7
     - Release 1.5
   * - Sign-off
     - SIGNOFF PASS
     - PASS, ``--release`` passes in the clean-checkout run
     - PASS, ``--release`` passes
   * - Routed slack, every mode
     - not negative at SS, TT and FF with 5% OCV
     - setup +28.3 ps at SS, hold +9.5 ps at FF
     - +34.0 / +7.5 ps
   * - At-speed capture
     - setup and hold at full rate
     - +28.3 / +265.7 / +351.0 ps setup and +26.1 / +15.2 / +9.5 ps hold at
       SS / TT / FF
     - +34.0 / +244.2 / +323.1 ps and +25.0 / +14.8 / +7.5 ps
   * - Clock trees, every mode, SS and FF
     - 350 ps insertion, 80 ps skew
     - clk_smp 281.2 / 42.4 ps at SS and 179.5 / 31.0 ps at FF, clk_dec
       157.1 / 8.8 ps and 99.4 / 8.3 ps
     - 265.0 / 40.9 ps, 171.0 / 33.2 ps; 150.7 / 7.8 ps, 96.7 / 9.6 ps
   * - Scan
     - 16 chains, each in one domain, within 5%
     - 15 of 523 to 524 on clk_smp, 194 on clk_dec; all 16 shift
     - 15 of 521 to 522, 194
   * - scan_en settled before the first capture pulse, routed
     - within the controller's 4-cycle wait
     - 1,900.7 ps against 3,764.7 ps
     - 1,489.1 ps
   * - SLVT share
     - at most 32%
     - 11.1% (5,850 of 52,882)
     - 15.5%
   * - Pins against 1.5
     - the same
     - 249 of 249 equal (``make lef_pins``)
     -
   * - Equivalence
     - proved
     - sign-off equiv 6 of 6; own proof EQUIVALENT
     - 6 of 6; EQUIVALENT
   * - Static IR drop, worst bump offset (estimate)
     - at most 3% per rail
     - VSS 2.19% centred, VDD 2.10% shifted in x, at 73.64 mW
     - VSS 2.20% centred, VDD 2.10% in x, at 74.09 mW
   * - Coverage and mutants
     - 90% of lines and branches; 26 of 30, 14 of 20 in control
     - 747 of 747 lines, 287 of 287 branches; 27 of 30, 18 of 20
     - 100%; 27 of 30, 17 of 20


Open items at 850020a
---------------------

``signoff/pending`` lists two items. ``reset_reopen_dec_short_gap`` is the
miss of releases 1.0 to 1.3: a clk_smp reset asserted again 1 to 5 cycles
after its release while rst_dec_n is asserted lets the clk_smp registers
leave reset for up to 4 cycles (5 at 888.889 ps) inside the window. Their
RTL stays as released, the test stays in and fails on them, and
doc/integration.rst gives the workaround. Release 1.4 corrects it and passes
the test. ``tae_1_4:equiv:registers`` is the sign-off command's undecided
proof of four multipliers of 1.4 (`Release 1.4`_), so 1.4 is not signed
off; a second run of the check alone left the same 80 registers open.
Release 1.5 carries the same function and is signed off, and neither it nor
1.6 or 1.7 has a row in ``signoff/pending``. Releases 1.0 to 1.6 keep a
functional fault that release 1.7 mends: when the detector's bits run more
than one sector gap ahead of the reader, adaptation stops after an
``OFFSET`` write or a clk_dec reset until both resets are asserted, and
after a clk_smp reset every later sector can be adapted with the bits of
the sector before it. Their RTL stays as released; the 1.7 testbench's
cases fail on the 1.6 sources (runs/pairing-1.7.rst), and
doc/integration.rst says which release to take. Release 1.7 relies on four
system rules that earlier releases did not need (doc/interface.rst), and a
detector that restarts its numbering at a clk_dec reset alone by fewer than
64 sectors breaks them without being seen. The pointers of the link queues clear up to 11.3 ns after a single
fall of rst_smp_n and 16.3 ns after a quick reassertion in every release,
as doc/spec.rst now says. In releases 1.1 to 1.5 the testbench can't take
``PARITY_ERRORS`` or ``EXPORTS`` to 0xFFFF (no port can cause a parity
error, and exports come too slowly), so only ``make eco_counters`` checks
their saturation, and it clears a counter in a cycle in which it counts for
``DROPPED_BITS`` and ``SKIPPED_WORDS`` only. Release 1.6 closes that gap for
``PARITY_ERRORS``: its config run takes the counter past 0xFFFF from the
ports with ``PARITY_INJECT``, holds it there and clears it, and ``EXPORTS``
is still checked by the unit test alone. In 1.6 the model applies a
configuration write at the link handshake, so the bench judges the count of
affected words within one word at each end, and only ``make parity_unit``
holds the exact cycles. Four mutants survive the sign-off mutant check of
1.1 and of the grade, and the testbench is locked, so each has an own test
that fails on it: ``make occ_select`` (5), ``make reset_reopen`` (25),
``make clock_gating`` (93) and ``make eco_counters`` (96). In 1.4 mutant 12
(clk_dec's view of reopening stuck at 0) survives too, and ``make
reset_reopen_bad`` on 1.4 fails on it. The other survivors of 1.4 are those
of 1.3, numbered 5, 25, 93 (the stuck reopening again), 94 and 97 there. The 1.4 testbench's reassert run
checks the reset window at the ports but can't see the fault of 1.3, which
ends inside the reset that follows; the unit test sees it. Mutant 92 was
proved equivalent in every run with the check alone on the machine, and
left undecided only in the loaded clean-checkout run of 1.1; the sign-off
runs now go one after another.
A testbench race of 1.0, two inputs that changed in the time step of a
clk_dec edge, was fixed at 5d39652 (runs/bench-race.rst). Current density,
signal integrity and the SRAM views at SS and FF are not checked
(``doc/integration.rst``).
