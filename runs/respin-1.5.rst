Release 1.5: the corrected reset controller laid out anew
=========================================================

Release 1.5 is the release 1.4 RTL (the 1.1 sources with ``eco/rtl.patch``
and ``eco/reset/rtl.patch``, ``REVISION`` 0x0002) synthesized and laid out
anew in the derivative's core, with the 1.3 floorplan script, macro places,
pin places, grid and feed points. ``make respin_layout`` builds it in
``build/tae_1_5`` from ``eco/reset/design.json`` and
``compact/constraints``. The Makefile's derivative settings (core, die cap,
pin keep-out, constraints) serve 1.3, 1.4 and 1.5 alike. The one setting of
1.5's own is ``SPARE_CELLS``, which turns on the spare stage.

The first layout passed sign-off, so nothing in the floorplan, the
synthesis setting or the repair margins was changed for it.

Synthesis
---------

1.5 has its own synthesis at the 1.0 setting, as 1.3 had. The reference
netlist of 1.4 was synthesized like the 1.3 run to keep its operators, so it
is listed for comparison only.

.. list-table:: Synthesis (FLOW-040 of each run)
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Area (um2)
     - Estimated setup at 941.176 ps
     - Latest path
   * - 1.3, 1.1 sources
     - 48,726
     - 8,025
     - 10,672.0
     - +19 ps
     - u_predictor/v_b_delay to gradient
   * - 1.4 reference, like 1.3
     - 48,327
     - 8,037
     - 10,640.0
     - +19 ps
     - u_window/samples_a to u_equalizer/pair_a
   * - 1.5, 1.4 sources
     - 48,238
     - 8,037
     - 10,644.7
     - +5 ps
     - u_predictor/v_a_delay to product_b

The 12 new registers are the controller's ``own_held`` count. The estimate
is 14 ps worse than 1.3's, on a predictor product, which is the path that
the placed trial was asked to judge.

Spare stage
-----------

``flow/cts.tcl`` adds the spare cells at its start when ``SPARE_CELLS`` is
set, on the placed database after the chains were stitched and placement's
constraint check had run. It sources ``flow/spares.tcl``, the script that
the 1.4 change uses (moved from ``eco/reset/``; the 1.4 change then rebuilt
to the same final DEF, 55c0abd7). The cells are placed in free sites, set
FIRM, checked with ``check_placement`` and written as ``8_spares.odb``
before the ports are buffered and the trees built.

.. code-block:: text

   100 spare clusters of 11 cells, 1100 cells in all (200 flip-flops), 150.17 um2
   lattice of 8 columns by 18 rows over the core, pitch 11.968 um in x and 10.635 um in y, 100 points on the standard-cell area of 12708 um2
   spare cells take 0.819% of the core of 18327.9 um2
   distance of a cell from its point: mean 1.010 um, median 0.949 um, max 7.036 um
   stitching one spare flip-flop into its nearest chain of either domain leaves a spread of 0.38% at most, limit 5%

The kinds, count and lattice are those of 1.4. The last line is the check
that a spare flip-flop can join a chain of its domain: the nearest chained
flip-flop of each domain is found for all 200 spare flip-flops, and the
chain lengths with the spare added stay within 0.38% of each other
(``build/tae_1_5/reports/8_spares.txt``). The flip-flops carry no
dont_touch, and the tree builder left them alone: ``make check_final``
finds none of the 200 on a clock tree, every spare input on its TIELO and
no spare output loaded.

Placed trial
------------

``make respin_trial`` builds the tree stage and then measures the placed
database with the spares in (``8_spares``) before any routing: the density
between the macro columns, the congestion map of a global route on the
flow's layers, and the endpoints under 30 ps by class with ideal clocks.

.. list-table:: Placed trial, 1.3 against 1.5
   :header-rows: 1

   * - Figure
     - 1.3 (7_place)
     - 1.5 without spares (7_place)
     - 1.5 with spares (8_spares)
   * - Density in the 58.5 um band
     - 61.2%
     - 61.1%
     - 62.3%
   * - Gcells at 100% / 90% / 80% of their tracks
     - 60 / 1,486 / 12,913
     -
     - 58 / 1,413 / 12,912
   * - Mean track use
     - 65.3%
     -
     - 65.4%
   * - Setup endpoints under 30 ps (func, SS)
     - 169, worst +8.4 ps
     -
     - 123, worst +9.6 ps

The spares add 1.2 points of density in the band, as the plan expected,
and the congestion map shows no new hot spot: the macro columns read high,
as in 1.3, because their obstructions take most of their tracks. The
predictor classes did not get worse:

.. code-block:: text

   func     setup slow     123 endpoints under 30.0 ps
   func     setup slow    error_terms                            19  worst    13.3 ps
   func     setup slow    lms                                    15  worst    13.2 ps
   func     setup slow    predictor_other                        42  worst    15.9 ps
   func     setup slow    predictor_products                     32  worst    12.7 ps
   func     setup slow    window_equalizer                       11  worst     9.6 ps
   func     hold  fast    port_in                                16  worst    -6.5 ps

The hold misses at the input ports are those of every placed trial before
the tree and its repair. With no overflow in sight and setup positive, the
layout went on to routing.

Routing and repair
------------------

The global route had no overflow on any layer, with setup at +22.3 ps in
functional mode (1.3: +6.3 ps). Repair there added hold buffers and left
setup at +22.2 ps and hold at +24.6 ps (SS) and +10.0 ps (FF). Detailed
routing ended with 0 violations and no antenna violation. The post-route
repair found 26 slew misses on the scan_en tree with scan_en free, as 1.3
did, and added 19 cells on 45 nets without moving a cell. The band's
density ended at 64.3% (1.3: 62.4%), of which 1.2 points are spares.

.. list-table:: Stage times on 8 threads (working build)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to placement
     - 31 s
   * - spares and trees
     - 72 s
   * - global and detailed routing
     - 68 s
   * - post-route repair
     - 26 s
   * - fill and GDS
     - 17 s

Sign-off
--------

``signoff run signoff/tae_1_5.toml --record`` on the working build ended
SIGNOFF PASS, 29 checks passed, and wrote the ``tae_1_5`` rows of
runs/signoff.csv. ``equiv`` passed 6 of 6 against 1.5's own synthesis, so
the undecided products of 1.4 do not arise: the layout and the reference
are built from the same synthesis. ``frozen`` passed 4 of 4 against the 1.3
final DEF (ports, pins, pin order, outline).

.. list-table:: Sign-off and own checks, 1.3, 1.4 and 1.5
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - 1.5
   * - Utilization after the scan swap
     - 62.19%
     - 63.01% with spares
     - 62.04% without spares, 62.86% with them
   * - Setup at SS / hold at FF, every mode
     - +24.2 / +9.0 ps
     - +24.1 / +9.0 ps
     - +34.0 / +7.5 ps
   * - Capture setup at SS / TT / FF
     - +24.2 / +280.0 / +348.2 ps
     - +24.1 / +279.6 / +348.8 ps
     - +34.0 / +244.2 / +323.1 ps
   * - Capture hold at SS / TT / FF
     - +21.5 / +14.2 / +9.0 ps
     - +21.5 / +14.2 / +9.0 ps
     - +25.0 / +14.8 / +7.5 ps
   * - clk_smp tree at SS (insertion / skew)
     - 270.2 / 43.2 ps
     - 270.2 / 43.2 ps
     - 265.0 / 40.9 ps
   * - clk_dec tree at SS
     - 150.6 / 11.9 ps
     - 150.6 / 11.9 ps
     - 150.7 / 7.8 ps
   * - Trees at FF, worst mode
     - 175.2 / 34.5 ps, 96.4 / 12.3 ps
     - the same
     - 171.0 / 33.2 ps, 96.7 / 9.6 ps
   * - SLVT share
     - 9.4%
     - 9.4%
     - 15.5% (8,191 of 52,957, spares left out)
   * - Chains
     - 15 of 520 to 521, 1 of 194
     - 15 of 520 to 533, 1 of 194
     - 15 of 521 to 522, 1 of 194
   * - scan_en latest arrival, wait 3,764.7 ps
     - 2,070.6 ps
     - 1,929.3 ps (final layout)
     - 1,562.1 ps
   * - Cell area, routed
     - 7,994 um2
     - 8,150 um2
     - 8,215 um2, 150 of it spares
   * - Power (estimate)
     - 73.06 mW
     - 73.09 mW
     - 74.09 mW
   * - Equivalence, sign-off ``equiv``
     - proved
     - 80 registers undecided
     - proved

The 12 count flip-flops of the controller are in chain 4, a clk_smp chain
of 522, beside the rest of the controller's clk_smp registers. The clk_dec
part of the controller is in chain 9, the only clk_dec chain.

More cells are SLVT than in 1.3 (15.5% against 9.4%), well inside the 32%
limit. Both layouts left the tree at about -13 ps of setup in functional
mode (1.3: -14.1 ps, 1.5: -12.2 ps). The repair that follows in
``flow/cts.tcl`` then resized 13,418 cells of 1.5, 10,036 of them by Vt
(1.3: 8,418 and 6,547), and ended at +20.7 ps against 1.3's +11.4 ps. The
SLVT count rose in that stage from 5,108 to 8,187 cells, on logic cells
rather than buffers (2,695 and 2,636 SLVT buffers and inverters). Why the
repair went further on 1.5 was not traced.

.. list-table:: Static drop at the three bump offsets (estimates)
   :header-rows: 1

   * - Bump checkerboard
     - VDD
     - VSS
   * - centred on the block
     - 1.55%
     - 2.20%
   * - shifted 21.6 um in x
     - 2.10%
     - 1.90%
   * - shifted 21.6 um in y
     - 1.52%
     - 2.18%

The drop is judged by ``make respin_drop`` for the shifted offsets and by
the whole sign-off for the centred one. The worst rail is VSS with the
checkerboard centred, at 2.20% (1.3: 2.19%), at 74.1 mW.

Own checks on the final layout and netlist all passed, each beside its
failing case: read-back 6 of 6, LEF pins 249 of 249 equal to 1.3's, pin
order 247 of 247 against 1.1, feed points of the three bump files, layout
checks (28 placed, 31 final, with 1,100 spares counted), clock budget per
clock and mode at SS and FF, scan_en arrival, pulse counts 42 of 42, no
unknown output at 941.176 and 888.889 ps, scan shift 16 of 16, and the
final netlist EQUIVALENT to the 1.4 RTL.

.. image:: images/respin-1.5.png
   :width: 200
   :alt: Release 1.5 routed, spare clusters in green, reset controller in orange

Not run
-------

* The RTL unit tests (``reset_reopen``, ``rtl_unknowns``, ``occ_select``,
  ``clock_gating``) were not run again for 1.5, since its sources are the
  same files as 1.4's, whose steps run them in ``make signoff``.
* No spare flip-flop was actually stitched into a chain; the spread above
  is computed from the chain lengths and the nearest chained flip-flop.
* No metal-only change was made on the spares.
* As for every release: current density, signal integrity, the SRAM views
  at SS and FF, and LVS with device extraction.
