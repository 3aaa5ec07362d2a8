Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup and hold slack of clk_smp at SS with 5% OCV and the locked
uncertainty, by ideal clocks after placement (``make mode_slack``), unless
the row says otherwise. Overflow is the global placer's final overflow, or
the global router's for a routed run, and DRC is the router's marker count.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First synthesis
     - RTL of de318ea, TAPS 10
     - synthesis
     - +0 (estimate)
     -
     -
     -
     -
     - 7,594 plus 3,745 of macros
     - `taps`_
   * - Size trial, TAPS 8 to 11
     - RTL of ff6e2e2
     - placement
     - +10.3 to +16.1
     - 0
     - -6.6 to -6.3
     - 0.099
     - not routed
     - 7,824 to 8,556 placed
     - `taps`_
   * - First placed trial, TAPS 8
     - d7d4b3b
     - clock tree trial
     - +10.3
     - 0
     - -6.5
     - 0.099
     - not routed
     - 7,824 placed
     - `first-placement`_
   * - Equivalence of the placed netlist
     - d7d4b3b
     - placement
     -
     -
     -
     -
     -
     -
     - `equivalence`_
   * - First routed layout, TAPS 8
     - 7d00b6e and the stage scripts
     - final views, sign-off
     - +27.2 routed, extracted
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 8,148 routed
     - `first-route`_
   * - Power grid over the core, bump feed
     - 803151f and 6142961
     - final views, power and drop
     - +28.3 routed, extracted
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - as routed
     - `power-grid`_
   * - ECO stage against a 15 ps hold margin
     - 4e98cce, own build
     - ECO, final views
     - +28.2 routed, extracted
     - 0
     - +17.2 (FF), from +9.5
     - 0
     - 0
     - 1,228 hold buffers added
     - `eco-hold-margin`_
   * - Whole sign-off, recorded
     - 77ea8d9, layout of 6142961
     - sign-off
     - +32.5 (SS)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 8,024 routed
     - `signoff`_
   * - Hand-off views read back
     - layout of 7353d41, views of e737d28
     - views, read-back
     - +28.3 routed, extracted
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - as routed
     - `views-readback`_
   * - Clean-checkout sign-off with the ECO stage, recorded
     - 4722533
     - sign-off
     - +32.5 (SS)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 8,024 routed
     - `clean-signoff`_, `required-results`_
   * - Release run of the sign-off command
     - layout of 4722533
     - sign-off, release
     - +32.5 (SS)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 8,024 routed
     - `release`_
   * - Testbench input timing, bench, coverage and mutants
     - 5d39652
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - `bench-race`_
   * - Release 1.1 ECO, first placement of the change
     - first version of eco/counters.tcl, before d417794
     - change, post-route repair
     - -220.2 before repair, +2.2 after (SS)
     -
     - +9.5 (FF)
     -
     - 0
     - not measured
     - `eco-1.1`_
   * - Release 1.1 ECO, kept change
     - patched RTL of 24ff0f7
     - change, post-route repair (nothing to repair), finish, views
     - +28.3 (SS)
     - 0
     - +9.5 (FF)
     -
     - 0
     - 8,044 routed
     - `eco-1.1`_
   * - Clean-checkout sign-off of 1.0 and 1.1, 1.1 recorded
     - 41fab51
     - sign-off of both
     - +32.5 (SS)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 8,024 (1.0) and 8,044 (1.1) routed
     - `clean-signoff-1.1`_
   * - Release run of the sign-off command, 1.1
     - layout of 41fab51
     - sign-off, release
     - +32.5 (SS)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 8,044 routed
     - `release-1.1`_
   * - Grade starting point: 1.1 layout at 888.889 ps
     - 1.1 layout rebuilt at 3615cf8
     - timing only (``make grade_start``)
     - -22.4 (SS, extracted)
     - 157 failing endpoints
     - no hold miss (FF)
     -
     -
     - 8,044 routed
     - `grade-start`_
   * - Grade synthesis at medium effort (not kept)
     - 1.1 sources, 888.889 ps
     - scan swap
     - +5 (estimate)
     -
     -
     -
     -
     - 10,752.9 synthesized; 54.61% utilization
     - `grade-1.2`_
   * - Grade, first layout
     - 7d6329b
     - sign-off (29 passed, record not yet written)
     - +27.1 (SS)
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 7,994 routed; read-back failed on 3 pins
     - `grade-1.2`_
   * - Grade, both layers beside the pins kept out
     - 3615cf8 in progress
     - routing
     - not judged
     -
     -
     -
     - 247
     -
     - `grade-1.2`_
   * - Grade, layer above the pins kept out (kept)
     - 3615cf8
     - sign-off, recorded
     - +28.4 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 8,058 routed
     - `grade-1.2`_
   * - Clean-checkout sign-off of 1.0, 1.1 and 1.2
     - b1cd847
     - sign-off of all three
     - +28.4 (SS, 1.2)
     - 0
     - +8.9 (FF, 1.2)
     - 0
     - 0
     - 8,024 (1.0), 8,044 (1.1) and 8,058 (1.2) routed
     - `clean-signoff-1.2`_
   * - Release run of the sign-off command, 1.2
     - layout of b1cd847
     - sign-off, release
     - +28.4 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 8,058 routed
     - `release-1.2`_
   * - Hand-off constraints of 1.2 at the grade's clock
     - layout of b1cd847
     - views and read-back
     - +22.4 (read-back, SS)
     - 0
     -
     -
     -
     - 8,058 routed
     - `grade-views-1.2`_
   * - clk_smp reset window of 1.0 to 1.2, reset controller alone
     - RTL of ef2d8ea
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - `reset-window`_
   * - Starting point of the compact derivative, 1.1 sources in its core
     - cc2f483
     - placement, global and detailed route
     - +8.4 (placed, ideal clocks)
     - 0
     -
     - 3 tracks (global route)
     - 0
     - 62.19% after the scan swap
     - `compact-start`_
   * - Compact derivative (release 1.3), first and repaired sign-off
     - cc2f483
     - sign-off
     - +24.2 (SS)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 7,994 routed
     - `compact-1.3`_
   * - Clean-checkout sign-off of 1.0 to 1.3
     - e287a76
     - sign-off of all four, 1.3 as its release run
     - +24.2 (SS, 1.3)
     - 0
     - +9.0 (FF, 1.3)
     - 0
     - 0
     - 7,994 (1.3) routed
     - `clean-signoff-1.3`_
   * - Release run of the sign-off command, 1.3
     - layout of e287a76
     - sign-off, release
     - +24.2 (SS)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 7,994 routed
     - `release-1.3`_
   * - Reset controller fix of 1.4, its unit and unknown-output tests
     - c25f07d with eco/reset/rtl.patch of the working tree
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - `reset-fix-1.4`_
   * - Release 1.4 ECO on the 1.3 layout, sign-off with the undecided
       equivalence item pending
     - 4fe861a
     - sign-off
     - +24.1 (SS)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 8,150 routed, 150 of it spares
     - `eco-1.4`_
   * - Release run of the sign-off command, 1.4
     - layout of ca796a3
     - sign-off, release: fails on the open equivalence item
     - +24.1 (SS)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 8,150 routed
     - `release-1.4`_
   * - Clean-checkout sign-off of 1.0 to 1.4
     - ca796a3
     - sign-off of all five, 1.4 open on its equivalence item
     - +24.1 (SS, 1.4)
     - 0
     - +9.0 (FF, 1.4)
     - 0
     - 0
     - 8,150 (1.4) routed
     - `clean-signoff-1.4`_

   * - Placed trial of release 1.5 with the spares in, before routing
     - f614c6d
     - tree stage (8_spares), placed by ideal clocks
     - +9.6 (placed, ideal clocks)
     - 0
     - -6.5 (before hold repair)
     - 0 at global route (58 gcells at full use in the map)
     -
     - 62.04% after the scan swap, 62.86% with spares
     - `respin-1.5`_
   * - Release 1.5, the 1.4 sources laid out anew, first sign-off
     - f614c6d
     - sign-off
     - +34.0 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 8,215 routed, 150 of it spares
     - `respin-1.5`_
   * - Release run of the sign-off command, 1.5
     - layout of f614c6d
     - sign-off, release
     - +34.0 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 8,215 routed
     - `release-1.5`_
   * - Clean-checkout sign-off of 1.0 to 1.5
     - e62989b
     - sign-off of all six, 1.5 as its release run
     - +34.0 (SS, 1.5)
     - 0
     - +7.5 (FF, 1.5)
     - 0
     - 0
     - 8,215 (1.5) routed
     - `clean-signoff-1.5`_
   * - Trial of release 1.6: the change's connections unrouted, sign-off equiv and frozen
     - d8f2162
     - connections, before routing
     -
     -
     -
     -
     -
     - 8,215, 17 spares used
     - `eco-1.6`_
   * - Release 1.6, the change on 1.5's spares, first sign-off (frozen fails on M1)
     - d8f2162
     - sign-off
     - +34.1 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 8,215 routed, 0 cells added or moved
     - `eco-1.6`_
   * - Release 1.6 with M1 off the frozen layers, sign-off with ``--record``
     - 0b96c94
     - sign-off
     - +34.1 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 8,215 routed
     - `eco-1.6`_
   * - Release run of the sign-off command, 1.6
     - layout of 0b96c94
     - sign-off, ``--release``
     - +34.1 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 8,215 routed
     - `release-1.6`_
   * - Clean-checkout sign-off of 1.0 to 1.6
     - e2571c4
     - sign-off of all seven, 1.6 as its release run
     - +34.1 (SS, 1.6)
     - 0
     - +7.5 (FF, 1.6)
     - 0
     - 0
     - 8,215 (1.6) routed
     - `clean-signoff-1.6`_
   * - Release 1.7, first plan (tags), routed and checked by sign-off's physical checks
     - the first plan's patch, not committed
     - routed, sign-off without a bench
     - +20.1 (routed, flow's timer)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     -
     - `pairing-1.7`_
   * - Release 1.7, changed plan, first whole sign-off with ``--record``
     - d596a99
     - sign-off
     - +28.3 (SS)
     - 0
     - +9.5 (FF)
     - 1 track
     - 0
     - 8,157 routed
     - `pairing-1.7`_
   * - Clean-checkout sign-off of 1.0 to 1.7
     - b99898a
     - sign-off of all eight, 1.7 as its release run
     - +28.3 (SS, 1.7)
     - 0
     - +9.5 (FF, 1.7)
     - 1 track (1.7)
     - 0
     - 8,157 (1.7) routed
     - `clean-signoff-1.7`_
   * - Release 1.8, first plan (learning stops after a clear), routed
     - the first plan's patch, not committed
     - routed; figures not kept
     -
     -
     -
     -
     -
     -
     - `backlog-1.8`_
   * - Release 1.8, changed plan, first whole sign-off with ``--record``
     - 0ed8050
     - sign-off
     - +36.4 (SS)
     - 0
     - +9.4 (FF)
     - 3 tracks
     - 0
     - 8,177 routed
     - `backlog-1.8`_
   * - Clean-checkout sign-off of 1.8
     - 00fb6fc
     - sign-off, as its release run
     - +36.4 (SS)
     - 0
     - +9.4 (FF)
     - 3 tracks
     - 0
     - 8,177 routed
     - `clean-signoff-1.8`_
.. _taps: taps.rst
.. _first-placement: first-placement.rst
.. _equivalence: equivalence.rst
.. _first-route: first-route.rst
.. _power-grid: power-grid.rst
.. _eco-hold-margin: eco-hold-margin.rst
.. _signoff: signoff.rst
.. _views-readback: views-readback.rst
.. _clean-signoff: clean-signoff.rst
.. _required-results: required-results.rst
.. _release: release.rst
.. _bench-race: bench-race.rst
.. _eco-1.1: eco-1.1.rst
.. _clean-signoff-1.1: clean-signoff-1.1.rst
.. _release-1.1: release-1.1.rst
.. _grade-start: grade-start.rst
.. _grade-1.2: grade-1.2.rst
.. _clean-signoff-1.2: clean-signoff-1.2.rst
.. _release-1.2: release-1.2.rst
.. _grade-views-1.2: grade-views-1.2.rst
.. _reset-window: reset-window.rst
.. _compact-start: compact-start.rst
.. _compact-1.3: compact-1.3.rst
.. _clean-signoff-1.3: clean-signoff-1.3.rst
.. _release-1.3: release-1.3.rst
.. _reset-fix-1.4: reset-fix-1.4.rst
.. _eco-1.4: eco-1.4.rst
.. _release-1.4: release-1.4.rst
.. _clean-signoff-1.4: clean-signoff-1.4.rst
.. _respin-1.5: respin-1.5.rst
.. _release-1.5: release-1.5.rst
.. _clean-signoff-1.5: clean-signoff-1.5.rst
.. _eco-1.6: eco-1.6.rst
.. _release-1.6: release-1.6.rst
.. _clean-signoff-1.6: clean-signoff-1.6.rst
.. _pairing-1.7: pairing-1.7.rst
.. _clean-signoff-1.7: clean-signoff-1.7.rst
.. _backlog-1.8: backlog-1.8.rst
.. _clean-signoff-1.8: clean-signoff-1.8.rst
