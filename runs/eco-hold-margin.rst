ECO stage on a real case: a 15 ps hold margin
=============================================

The post-route ECO stage (``flow/eco.tcl``) found nothing to repair on the
release layout, so it was run once more against a margin that the routed
design misses. The routed database of 4e98cce was rebuilt in a build folder of
its own and the stage was run with a hold margin of 15 ps::

   make finish FLOW_BUILD=build/eco-demo ECO_HOLD_MARGIN=15 THREADS=8

The routed design holds +9.5 ps of hold at FF, so 356 endpoints in each mode
fell under the margin. The stage repaired them with hold buffers, legalized
them with every other cell locked, and routed the changed nets again in
detail. The stage took 66 s.

Lines from ``reports/11_eco.txt``::

   routed        func     fast  setup   317.4 ps (0 under 0.0)  hold    9.5 ps (356 under 15.0)
   routed        shift    fast  setup   681.1 ps (0 under 0.0)  hold    9.5 ps (356 under 15.0)
   routed        capture  fast  setup   317.4 ps (0 under 0.0)  hold    9.5 ps (356 under 15.0)
   1228 cells added, 0 removed, ...
   router violations 0
   after repair  func     slow  setup    28.2 ps (0 under 0.0)  hold   36.8 ps (0 under 15.0)
   after repair  func     fast  setup   317.4 ps (0 under 0.0)  hold   17.2 ps (0 under 15.0)

The repair inserted 1,228 hold buffers (1,225 BUFx2_ASAP7_75t_R and 3
BUFx4_ASAP7_75t_R) and resized 234 cells. The incremental global route took
the wires off the 1,187 nets that the repair changed, and the detailed router
wired them again in three passes, from 83 violations to none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO stage
   * - Hold at FF, every mode
     - +9.5 ps
     - +17.2 ps
   * - Hold at SS
     - +21.0 ps
     - +36.8 ps
   * - Setup at SS, func and capture
     - +28.3 ps
     - +28.2 ps
   * - Endpoints under the 15 ps hold margin
     - 356 in each mode
     - 0
   * - Slew, capacitance and fanout over limits
     - 0
     - 0
   * - Router violations
     - 0
     - 0

The sign-off command's routing, LVS, electrical, slack, corners and clocks
checks were then run on the repaired layout of that build
(``signoff run ... --only routing,lvs,slack,electrical,clocks,corners``) and
all six passed: hold +16.9 ps at FF and setup +32.6 ps at SS, 0 router
violations, no open or short. DRC, IR drop and the rest of sign-off were not
run on this build, which is not the release layout.

The release flow runs the stage with both margins at 0. The design then
holds every limit, and the stage keeps the routed database byte for byte.
