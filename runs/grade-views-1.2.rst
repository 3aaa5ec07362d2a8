Release 1.2 hand-off constraints at the grade's clock
=====================================================

The hand-off constraints of release 1.2 were written from the release 1.0
mode files (``constraints/``) instead of the grade's own
(``grade/constraints/``), so each of the six SDC views defined clk_smp at
941.176 ps instead of 888.889 ps. The read-back did not see it, because its
own session read the same 1.0 files. The layout, the netlist, the SPEF and
the sign-off of 1.2 were not affected, since the flow, the sign-off
configuration and every check of timing read the grade's files.

Both the view script (``flow/view_constraints.tcl``) and the read-back's
own session (``tests/readback_sdc.tcl``) now read the mode files from the
build's constraint folder (``SDC_DIR``). With only the read-back changed,
``make FLOW_BUILD=build/tae_1125mhz DESIGN_JSON=grade/design.json readback``
failed on the views that had been released:

.. code-block:: text

   clk_smp      setup             22.4      73.1  +50.72  FAIL
   port groups  32 checks            -         -   52.29  FAIL
   func constraints slow: 4 passed, 2 failed
   readback: 0 passed, 6 failed

After the view script was changed, ``views readback`` on the same layout
gave 6 of 6, with ``create_clock -name clk_smp -period 888.8890`` in every
view. The Liberty models, which are written from these SDC files, were
written again as well. The model half of the read-back had passed 56 of 56
with the old views too, because it times the block's ports only against
the clock edges that the view itself declares.

.. list-table::
   :header-rows: 1

   * - Views of 1.2
     - clk_smp in the SDC
     - Read-back, constraints
     - Read-back, models
   * - as released with v1.2
     - 941.176 ps
     - 0 of 6 modes and corners
     - 6 of 6
   * - written again
     - 888.889 ps
     - 6 of 6
     - 6 of 6

The views of 1.0 and 1.1 come from ``constraints/`` as before and do not
change.
