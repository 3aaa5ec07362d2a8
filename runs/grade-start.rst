1.125 GHz grade: starting point
===============================

The grade runs clk_smp at 888.889 ps instead of 941.176 ps, 52.3 ps less,
and its setup uncertainty is 26.7 ps instead of 28.2 ps. Release 1.1 met
setup with 32.5 ps to spare at SS, so its layout was expected to miss the
grade by about 18 ps. ``make grade_start`` times the release 1.1 final
layout against the grade's constraints (``grade/constraints``), on wires
extracted with the flow's rules, without a new layout. It lists every
endpoint with setup slack under 30 ps at SS, and every failing hold endpoint
at FF, by class. The run below was made at 3615cf8 on the 1.1 layout that
``make eco_layout`` rebuilt there.

.. code-block:: text

   func     setup slow     716 endpoints under 30.0 ps
   func     setup slow    counters              96  worst   -11.4 ps  u_lms/update_11 -> u_config/updates[15]
   func     setup slow    error_terms           86  worst   -13.1 ps  u_equalizer/x_bits_out[1] -> u_error/e[14]
   func     setup slow    lms                   66  worst   -18.5 ps  u_lms/delay_a[4][30] -> u_lms/product_a[5][20]
   func     setup slow    predictor_forward    115  worst    -3.7 ps  u_predictor/wb_state[192] -> u_predictor/wb_state[207]
   func     setup slow    predictor_other      185  worst   -19.2 ps  u_predictor/v_b_delay[4][10] -> u_predictor/gradient[7][13]
   func     setup slow    predictor_products   104  worst   -22.4 ps  u_predictor/v_a_delay[2][0] -> u_predictor/product_a[2][31]
   func     setup slow    window_equalizer      53  worst   -22.4 ps  u_window/samples_b[19] -> u_equalizer/pair_b[1][17]
   func     setup slow    port_in                1  worst   +24.7 ps  smp_data[46] -> u_history/port_parity[7]
   func     hold  fast       0 endpoints under 0.0 ps
   shift    setup slow       0 endpoints under 30.0 ps
   shift    hold  fast       0 endpoints under 0.0 ps

Capture mode gives the same lines as functional mode. Of the endpoints
under 30 ps, 157 fail, all at SS in functional and capture mode. The
classes that the plan for the grade named come out as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst setup slack at SS (ps)
   * - History shifter into the equalizer (``u_window/samples_b`` to
       ``u_equalizer/pair_b``), 1.0's worst path
     - 18
     - -22.4
   * - Tap accumulators back into the multiplier array (``u_lms`` to
       ``u_equalizer``)
     - 0
     - none under 30 ps
   * - Predictor's context forwarding (``take_write_back[12]`` selecting
       ``wb_state``)
     - 1
     - -3.7
   * - Predictor's products and gradients
     - 77
     - -22.4
   * - SRAM paths
     - 0
     - none under 30 ps
   * - Port paths at 376 ps (``smp_``, ``eqw_``)
     - 0
     - +24.7
   * - Controller and clock-gate enables
     - 0
     - none under 30 ps
   * - LMS products, error terms and counters
     - 61
     - -18.5

The misses are spread over the datapath, each short of the clock by a few
gates, and none is a structural class that a layout can't reach. The
forwarding loop, which the specification fixes at one cycle, misses by only
3.7 ps. Hold is met everywhere, and shift mode has over 400 ps to spare.
The grade therefore keeps the 1.1 RTL and is closed by implementation: a
new synthesis for the grade's period and a new layout in the 1.0 outline,
recorded in runs/grade-1.2.rst.
