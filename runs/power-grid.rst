Power grid and static drop
==========================

The first whole sign-off read 12.7% drop on VDD and 14.5% on VSS against a
limit of 3%. Two faults of the grid stage caused most of it. Its feed points
sat a quarter of the way along each M9 strap, and half of them fell between
M8 straps, where the solver has no node, so only the northern row fed the
grid and the drop rose steadily toward the south edge (2% in the north, 10%
in the south on the VDD map). The M8 and M9 mesh also ended 8 um short of the
regfile column on the east edge, so the regfiles drew their current sideways
through M6.

The grid now covers the whole core with M8 and M9 straps of 1.6 um every
5.4 um, and M7 straps every 10.8 um. The feed points are the crossings of each
rail's M8 and M9 straps under a 16 um bump, on a checkerboard of 21.6 um
centred on the block, so each rail has a bump every 43.2 um (15 VDD and 10
VSS bumps, 135 and 90 points). The grid stage writes them to
``reports/3_pdn_sources.toml`` and ``make power_sources`` holds the sign-off
configuration to that file.

Each row below is a layout built from the same netlist with ``make finish``
(8 threads), judged by ``signoff run ... --only power,ir`` on its own final
layout. Power and drop rest on the SRAMs' typical views and the limits'
macro power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Grid
     - Power (mW)
     - VDD drop
     - VSS drop
     - Worst point
     - clk_smp setup SS (ps)
   * - M7 21.6 um, M8/M9 21.6 um ending at x = 95.5 um, two feed rows
     - 74.9
     - 12.7%
     - 14.5%
     - predictor regfiles
     - +27.2
   * - M7 10.8 um, M8/M9 5.4 um over the core, bump feed, M5 4.32 um
     - 74.0
     - 1.87%
     - 2.48%
     - ``u_predictor/u_state1/u_macro``
     - +24.1
   * - the same with M5 every 2.16 um
     - 74.1
     - 1.33%
     - 1.97%
     - ``u_predictor/u_state1/u_macro``
     - +28.3

With the bump feed the average drop was 0.23% (VDD) and 0.33% (VSS), and
cells beside the worst regfile read 6.2 mV of VSS drop against 17.3 mV at the
macro. The rest was local to the macro's M4 pins, which only two pairs of M5
straps crossed. Halving the M5 pitch gives each regfile four pairs. Routing
stayed at 0 router and 0 antenna violations in both new layouts.

The first power run of the second layout failed before it reached the drop:
the testbench's workload run failed on that netlist in the two-state
simulator, with eqw writes one cycle off the model, while the four-state
simulator passed it and the netlist was proved equal to the synthesized one.
The monitors read the outputs at the clock edge, which races with the
netlist's flip-flops. They now read copies taken 1 ps before each edge
(``doc/verification.rst``, "Output sampling"), and the same netlist passes
every run in both simulators.

Not judged here: current density, which the sign-off command does not judge,
and the drop of the chip's own grid and bumps, which adds to the block's
(``doc/integration.rst``).
