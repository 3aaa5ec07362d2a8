Compact derivative: starting point
==================================

The derivative puts the 1.1 cells and macros into a core of 95.742 x
191.430 um instead of 102.546 x 205.200 um. The SRAM and regfile columns
keep their size, so all of the area comes out of the free middle between
them, and the plan named congestion and the density there as the main
risks. This record is the trial that judged them before any setting of the
derivative's own was made: the 1.1 sources and the 1.0 flow scripts, with
only the derivative's core (``FLOORPLAN_CORE_UM``) and the pin keep-out
that the grade needed, built by ``make compact_layout`` and measured by
``make compact_start`` at cc2f483.

Floorplan
---------

Synthesis at the 1.0 setting (medium effort) gave 48,726 cells and met
941.176 ps by its estimate with 19 ps to spare. The floorplan script placed
both macro columns, the channels and the pins from its queries as in 1.0,
with no change.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - Derivative
   * - Core
     - 102.546 x 205.200 um
     - 95.742 x 191.430 um
   * - Die
     - 21,711.8 um2
     - 18,952.8 um2 (cap 18,953)
   * - Utilization after the scan swap (``make check_layout``)
     - 54.00%
     - 62.19% (7,653 um2 of cells with taps, 3,745 um2 of macros)
   * - History column, four SRAMs and the 10 um clock gap
     - y 13.7 to 193.2 um
     - y 6.8 to 186.3 um
   * - Regfile column
     - y 41.7 to 165.1 um
     - y 34.8 to 158.3 um
   * - Band between the columns and their 5 um channels
     - 65.3 um wide
     - 58.5 um wide
   * - eqw and pc pins, mean and closest pitch
     - 1.365 / 1.344 and 1.347 / 1.344 um
     - 1.267 / 1.216 and 1.249 / 1.216 um
   * - smp pins, mean and closest pitch
     - 1.912 / 1.856 um
     - 1.775 / 1.728 um
   * - scan pins, mean and closest pitch
     - 2.713 / 2.448 um
     - 2.501 / 2.208 um

The pitches come from ``make pin_order`` and the abstracts. Every pin pitch
stays well above the 0.16 um pin width on M5 and M6.

Density and congestion
----------------------

``make region_density`` measures the cells whose middle lies in the band
between the channels, against the rows there. Repair at placement added
almost nothing, and repair at global route 1.2 points, as in 1.0.

.. list-table:: Standard-cell density in the band between the columns
   :header-rows: 1

   * - Stage
     - 1.0
     - Derivative
   * - Global placement
     - 51.2%
     - 61.2%
   * - Placement and repair
     - 50.9%
     - 61.2%
   * - Repair at global route
     - 51.8%
     - 62.4%
   * - Final
     - 51.8%
     - 62.4%

The router's global route started with 10,866 tracks of overflow on 1,680
gcell edges (1.0: 9,774 on 1,577) and ended with 3 tracks on 3 edges (1.0:
10 on 10), which detailed routing absorbed with no violation left. The
congestion map (``make congestion_map``) is the open router's global route
of the placed design on the flow's layers and adjustment. It shows no
overflow and no hot spot in the band: the gcells at 90% of their tracks or
more rose from 1,188 to 1,486, and the mean use from 62.8% to 65.3%. The
macro columns read high because their obstructions take most of the tracks
over them.

.. image:: images/compact-congestion.png
   :width: 160
   :alt: Congestion map of the placed derivative, red at full use

Placed timing
-------------

``make endpoint_classes CLASS_STAGE=7_place`` times the placed design by
ideal clocks at SS and lists the endpoints under 30 ps by class. Nothing
fails. The denser middle costs about 16 ps on the datapath, spread over the
classes that the 1.0 layout also had near its limit.

.. code-block:: text

   func     setup slow     169 endpoints under 30.0 ps
   func     setup slow    error_terms             32  worst    13.0 ps  u_equalizer/x_bits_out[2] -> u_error/v_a[1]
   func     setup slow    lms                     10  worst    13.2 ps  u_lms/delay_b[4][19] -> u_lms/product_b[3][20]
   func     setup slow    predictor_forward        1  worst    29.0 ps  u_predictor/take_write_back[12][3] -> u_predictor/wb_state[207]
   func     setup slow    predictor_other         53  worst     8.4 ps  u_predictor/v_a_delay[3][1] -> u_predictor/gradient[0][18]
   func     setup slow    predictor_products      48  worst    13.6 ps  u_predictor/v_a_delay[2][0] -> u_predictor/product_b[5][19]
   func     setup slow    taps_multipliers         1  worst    22.1 ps  u_lms/taps_a[34] -> u_equalizer/pair_a[1][22]
   func     setup slow    window_equalizer        24  worst    11.0 ps  u_window/samples_b[26] -> u_equalizer/pair_b[2][22]

The same run on the placed 1.0 design lists 5 endpoints under 30 ps, the
worst at +24.1 ps. No SRAM, port or controller path is under 30 ps in
either. Hold is not judged before the tree.

Drop at the three bump offsets
------------------------------

The grid keeps its layers and pitches. With the smaller block fewer bumps
reach it: 15 VDD and 10 VSS bumps feed 104 and 84 points with the
checkerboard centred, 10 and 15 bumps feed 78 and 112 points with it shifted
by 21.6 um in x, and 15 and 10 bumps feed 104 and 78 points with it shifted
in y. The sign-off's drop check gave these at 73.06 mW (estimates, since
the SRAM views are typical only). They were taken on the routed layout after
the post-route repair of runs/compact-1.3.rst, whose five buffers leave the
grid and the feed points as they were on the first routed layout.

.. list-table::
   :header-rows: 1

   * - Bump checkerboard
     - VDD
     - VSS
     - Run
   * - centred
     - 1.55%
     - 2.19%
     - whole sign-off
   * - shifted 21.6 um in x
     - 2.10%
     - 1.90%
     - ``make compact_drop``
   * - shifted 21.6 um in y
     - 1.52%
     - 2.18%
     - ``make compact_drop``

Judgement
---------

The trial overflowed no gcell after global routing, kept the middle at 62%
after repair, met setup by ideal clocks with 8.4 ps to spare and kept the
drop under 3% at every offset. It gave no cause to change the arrangement,
the macros, the grid or the RTL, so the derivative went on with the 1.0
flow as it is (runs/compact-1.3.rst).
