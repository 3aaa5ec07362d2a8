The two required results
========================

Both results come from the release layout, which the ECO stage wrote, built
from a clean checkout of 4722533 by ``make signoff SIGNOFF_FLAGS=--record``
(runs/clean-signoff.rst).

At-speed capture
----------------

In capture, test_mode is high and scan_en low, so each controller's gate
passes its programmed pulses of the fast clock at full rate, and every
functional path is timed through the controller outputs. The sign-off
command's capture mode gives the worst path of each corner, and
``make capture_slack`` reads it from the report:

.. code-block:: text

   check  corner  slack ps  worst path
   setup  SS          32.5  u_window/samples_b[19]$_DFF_P_/QN to u_equalizer/pair_b[1][17]$_DFF_P_/D
   hold   SS          21.1  u_error/v_b[7]$_DFF_P_/QN to u_lms/response_b[21]$_DFFE_PP_/SI
   setup  TT         240.4  smp_data[46] to u_history/port_parity[7]$_DFF_P_/D
   hold   TT          14.6  u_predictor/gradient[5][15]$_DFF_P_/QN to u_predictor/state_copy[8][37]$_DFFE_PP_/SI
   setup  FF         320.4  smp_data[46] to u_history/port_parity[7]$_DFF_P_/D
   hold   FF           9.5  u_predictor/gradient[9][7]$_DFF_P_/QN to u_predictor/gradient[9][8]$_DFF_P_/SI

By domain, ``make final_slack`` times the release layout in capture mode,
each mode in its own session with the flow's extraction, at SS and FF:

.. list-table::
   :header-rows: 1

   * - Domain
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - clk_smp, 941.176 ps
     - +28.3
     - +21.0
     - +317.4
     - +9.5
   * - clk_dec, 1250 ps
     - +148.9
     - +35.5
     - +358.1
     - +10.7

TNS is 0 for setup and hold. Both domains meet setup and hold at full rate.
Paths through the SRAMs and regfiles rest on their typical-only views and
are estimates.

Pulse counts on the zero-delay netlist
--------------------------------------

``make netlist_clocks`` on the release netlist (``final.v``) simulates the
netlist at zero delay in four states from X, from all ones and from all
zeros. In capture it programs each controller in turn to 0, 1, 2 and 3
pulses with the other at 0, and counts the edges at eight sampled flip-flops
of each domain. All 42 rows came out as expected:

.. code-block:: text

   X      OCC clk_smp programmed 0 pulses 0 idle domain edges 0 unknown 0       ok
   X      OCC clk_smp programmed 1 pulses 1 idle domain edges 0 unknown 0       ok
   X      OCC clk_smp programmed 2 pulses 2 idle domain edges 0 unknown 0       ok
   X      OCC clk_smp programmed 3 pulses 0 idle domain edges 0 unknown 0       ok
   X      OCC clk_dec programmed 0 pulses 0 idle domain edges 0 unknown 0       ok
   X      OCC clk_dec programmed 1 pulses 1 idle domain edges 0 unknown 0       ok
   X      OCC clk_dec programmed 2 pulses 2 idle domain edges 0 unknown 0       ok
   X      OCC clk_dec programmed 3 pulses 0 idle domain edges 0 unknown 0       ok
   All 42 rows as expected

Each controller gives exactly its programmed count (3 is reserved and gives
none), and the other domain stays idle. The same run shows both domains
clocked from power-up in functional mode, scan_clk reaching every sampled
flip-flop in shift, and functional clocking again after the test.
``make netlist_clocks_bad`` opens the clk_smp controller's gate by its test
enable, and the check then reports 27 pulses where 0 were programmed.
