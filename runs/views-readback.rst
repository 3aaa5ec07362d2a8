Hand-off views and their read-back
==================================

The views were built by ``make views`` from the routed layout of commit
7353d41's sources (``final.odb``, ``final.v`` and ``final.gds``), with the
view and read-back scripts of commit e737d28, and read back by ``make
readback`` and ``make readback_bad``, 4 threads each. Building the views took
75 s and the read-back of all three modes at both corners 58 s.

Views
-----

.. list-table::
   :header-rows: 1

   * - File in ``results/views``
     - Content
   * - ``tae.gds``, ``tae.v``, ``tae.spef``
     - merged layout, final netlist with scan, extracted parasitics
   * - ``tae.lef``
     - abstract with the signal pins, VDD and VSS on M8 and M9, and
       obstructions on M1 to M7
   * - ``tae_MODE_CORNER.sdc``
     - constraints of func, shift and capture at slow and fast, plain
       commands that name only ports, clocks, cells and leaf pins
   * - ``tae_MODE_CORNER.lib``
     - timing model of each mode at each corner

Causes and fixes
----------------

The constraints view held the functional mode alone, and the files in
``constraints/`` source the sign-off command's ``sdc.tcl`` for their port
budgets. Each mode's constraints are now read on the routed block with its
extracted wires and written back with ``write_sdc``, so that every budget
names the register that ``at_mean_arrival`` chose as its reference. That
register is the one nearest the mean clock arrival, and it differs between
the corners. A single file written at SS and read at FF timed the port
groups up to 6.7 ps away from the mode's own constraints, and clk_dec setup
1.14 ps away, so each mode has a file for each corner.

``write_abstract_lef -bloat_occupied_layers`` obstructs every layer it finds
over the whole die, the six implant layers and the M8 and M9 mesh included,
and it leaves the pins under the obstruction. Placed in a wrapper, the block
got no access point on any of its 247 pins (``DRT-0073``), with the stock
abstract and with one obstructed on M1 to M7 alone. The abstract now takes
the command's pins, adds the M8 straps to VDD and VSS, and obstructs M1 to M7
but for a notch at each pin on its layer and the layers above and below,
two of the pin layer's tracks wide around the pin. The block's own metal in
the notches is kept as obstruction, taken from a second abstract that
follows the shapes (``-bloat_factor 1``). A one-off scan of ``final.def``,
not kept as a test, sampled 8,712 points on the routed wires near the edges
and found none outside an obstruction or the net's own pin.

The models hold the block's 5% derates in their setup and hold checks, but
their clock-to-output arcs and clock tree paths are nominal. A first
read-back with the derates left out of the wrapper read every clock-to-output
20 to 26 ps off (eqw_addr late 526.8 ps against the block's 552.6 ps). The
chip must derate the block's instance as it derates its own cells.

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - Constraints
     - func only, sourcing the sign-off ``sdc.tcl``
     - 6 files, plain commands
   * - Models
     - func at SS and FF
     - func, shift and capture at SS and FF
   * - Supply pins
     - M9
     - M8 and M9
   * - Obstructions
     - M1 to M9 and six implants, whole die
     - M1 to M7, notched at the pins
   * - Pins with an access point in a wrapper
     - 0 of 247
     - 247 of 247 (3,071 points)

Read-back
---------

For each mode and corner the read-back runs four fresh sessions. Two read
the netlist and SPEF with the mode's own constraints and with the hand-off
file, and compare the worst setup and hold slack of each clock, every port
group's worst path and the ``check_setup`` report, within 1 ps. The third
times the routed block, and the fourth places the block by its LEF and
model in a wrapper 20 um larger on each side. There the ports are timed with
the hand-off constraints less what names the block's inside, and the limit
is 1% of the period or 3 ps, whichever is larger. Both count every port delay
from the clock's edge at its pin, where the model's arcs count from, because
the hand-off budgets count from a register inside the block.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Constraints
     - Model
     - Largest model difference (ps)
   * - func
     - SS
     - 6 passed, 0 failed
     - 56 passed, 0 failed
     - 0.5
   * - func
     - FF
     - 6 passed, 0 failed
     - 56 passed, 0 failed
     - 0.2
   * - shift
     - SS
     - 8 passed, 0 failed
     - 56 passed, 0 failed
     - 0.6
   * - shift
     - FF
     - 8 passed, 0 failed
     - 56 passed, 0 failed
     - 0.4
   * - capture
     - SS
     - 6 passed, 0 failed
     - 56 passed, 0 failed
     - 0.5
   * - capture
     - FF
     - 6 passed, 0 failed
     - 56 passed, 0 failed
     - 0.2

Some lines of the func tables at SS, with setup, hold and clock-to-output
taken from the worst path's slack:

.. code-block:: text

   clock        check              own      view    diff  result
   clk_smp      setup             28.3      28.3   +0.00  pass
   clk_dec      hold              35.2      35.2   +0.00  pass
   port groups  32 checks            -         -    0.00  pass

   group            check                    clock                block     model     diff  limit  result
   smp_data         setup                    clk_smp               39.5      39.6     +0.0    9.4  pass
   smp_data         hold                     clk_smp              113.7     113.7     -0.0    9.4  pass
   vb_data          hold                     clk_dec               23.5      23.5     -0.0   12.5  pass
   eqw_addr         clock-to-out late        clk_smp              552.6     553.1     +0.5    9.4  pass
   pc_data          clock-to-out early       clk_dec              363.4     363.3     -0.0   12.5  pass
   clk_smp          insertion latest         clk_smp              254.9     254.9     -0.0    9.4  pass
   PASS pins on their placed edge and layer: 86 east M6, 122 west M6, 39 south M5
   PASS pin access: 3071 access points, none missing

The insertion compared is the earliest and latest rising arrival at the
register clock pins at nominal delays, on the extracted wires and without a
driver at the clock pin, against the first entry of the model's
``min_clock_tree_path`` and ``max_clock_tree_path`` tables.

.. list-table::
   :header-rows: 1

   * - Clock
     - func and capture SS (ps)
     - func and capture FF (ps)
     - shift SS (ps)
     - shift FF (ps)
   * - clk_smp
     - 221.6 to 254.9
     - 136.1 to 162.8
     - 248.8 to 253.8
     - 160.4 to 162.8
   * - clk_dec
     - 153.0 to 167.0
     - 95.8 to 107.8
     - 163.5 to 167.0
     - 106.1 to 107.8
   * - scan_clk
     -
     -
     - 189.1 to 290.9
     - 119.8 to 182.8

The clock budget of the release tree (``make clock_budget_final``) reads a
latest insertion of 273.9 ps for clk_smp and 178.5 ps for clk_dec at SS. It
estimates the wires from the placement and drives the clock pin with
BUFx4_ASAP7_75t_R. On the extracted wires with that driver the latest
arrivals are 264.8 and 177.2 ps, so the driver adds about 10 ps to the
model's figures.

The failing case, ``make readback_bad``, reads the func constraints at SS
with vb_valid's latest arrival moved by 100 ps, and the func model at SS with
smp_valid's hold raised by 100 ps:

.. code-block:: text

   port groups  32 checks            -         -  100.00  FAIL
   differing: vb_valid setup
   func constraints slow: 4 passed, 2 failed
   clk_dec      setup            149.4      63.1  -86.30  FAIL
   func slow: 55 passed, 1 failed
   smp_valid        hold                     clk_smp               93.6     193.6   +100.0    9.4  FAIL

Not checked
-----------

* The bounds of ``set_max_delay -ignore_clock_latency`` from rst_smp_n,
  rst_dec_n and the pulse counts, which no Liberty model carries. Both
  sessions leave them out, so the resets are compared as plain clocked
  inputs, whose worst paths cross into the other domain, and the pulse
  counts are untimed. The block's own slack under the bound is listed
  instead (func SS: rst_smp_n 756.3 ps, rst_dec_n 850.6 ps,
  test_smp_pulses 735.4 ps, test_dec_pulses 714.8 ps).
* The hand-off port budgets at the wrapper, which name a register inside the
  block. They are held to the mode's own only on the netlist.
* The models' tables away from a sharp edge and a 5 fF load, since the
  wrapper's ports have no driver and no wires.
* Routing from the chip to the pins. The router's pin access was run, but no
  route.
* The GDS, which is copied and not read back, and antenna values, which the
  abstract does not carry.
* The shift rows' limit is 1% of the 10 ns scan_clk period, 100 ps. The
  largest difference there was 0.6 ps.

No port path of the block passes an SRAM or regfile at func SS, so the port
figures do not rest on their typical-only views. The SRAM clock pins hang on
the register tree, so the insertion figures count only standard cells.
