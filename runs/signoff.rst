Whole sign-off
==============

``signoff run signoff/tae.toml -j 8 --out build/signoff-whole --record`` ran
on 77ea8d9 with the layout of ``make finish`` (grid of 6142961). It took 31
minutes and ended with SIGNOFF PASS: 28 checks passed and 6 had nothing to
judge. Its 16 main figures are in ``signoff.csv``. The project's own checks
ran on the same layout and netlist before it (``make signoff``'s steps, one
by one), and all passed with their failing cases failing.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   PASS  bench        16 of 16 items passed, 1175 s
   PASS  clocks       21 of 21 items passed, 1638 s
   PASS  constrained  26 of 26 items passed, 1638 s
   PASS  corners      14 of 14 items passed, 789 s
   PASS  coverage     3 of 3 items passed, 1206 s
   PASS  crossings    9 of 9 items passed, 604 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  drc          3 of 3 items passed, 1561 s
   PASS  electrical   19 of 19 items passed, 783 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  exceptions   3 of 3 items passed, 1638 s
   PASS  gatesim      24 of 24 items passed, 1533 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  grid         7 of 7 items passed, 814 s
   PASS  ir           2 of 2 items passed, 1480 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 337 s
   PASS  macros       11 of 11 items passed, 1276 s
   PASS  mutants      2 of 2 items passed, 1736 s
   PASS  parasitics   3 of 3 items passed, 782 s
   PASS  placement    4 of 4 items passed, 534 s
   PASS  power        4 of 4 items passed, 1205 s
   PASS  routing      6 of 6 items passed, 1369 s
   PASS  rtl          7 of 7 items passed, 1838 s
   PASS  sdc          30 of 30 items passed, 1639 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  slack        54 of 54 items passed, 788 s
   PASS  structure    6 of 6 items passed, 72 s
   SIGNOFF PASS tae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of every mode at SS
     - +32.5 ps (func and capture, clk_smp)
   * - Hold slack, worst of every mode
     - +9.5 ps at FF, +21.1 ps at SS
   * - Clock latency, worst / skew
     - 273.6 ps (scan_clk in shift) / 94.6 ps
   * - Clock slew at TT
     - 31.2 ps (limit 60)
   * - Port skew
     - 6.4 ps clk_smp, 1.5 ps clk_dec at SS (limits 47.1 and 62.5)
   * - Power, sustained workload at TT (estimate)
     - 74.1 mW, of which 44.8 mW macros
   * - Static drop (estimate)
     - VDD 1.33% (9.3 mV), VSS 1.97% (13.8 mV), at ``u_predictor/u_state1``
   * - Cells
     - 48,386 synthesized, 53,458 placed, 8,025 registers
   * - Cell area, core, die
     - 8,023.9 um2, 21,042.4 um2, 21,711.8 um2
   * - Wire length
     - 344,384 um
   * - DRC
     - 0 violations in the judged rules, on 47 of 231 windows
   * - Routing, LVS
     - 0 router violations, 0 opens, 0 shorts

At-speed capture
----------------

The capture mode holds test_mode and scan_en low and lets the controllers'
gates pass the fast clocks, so its slack is that of the programmed pulses at
full rate. ``make capture_slack`` reads it from the report:

.. code-block:: text

   check  corner  slack ps  worst path
   setup  SS          32.5  u_window/samples_b[19]$_DFF_P_/QN to u_equalizer/pair_b[1][17]$_DFF_P_/D
   hold   SS          21.1  u_error/v_b[7]$_DFF_P_/QN to u_lms/response_b[21]$_DFFE_PP_/SI
   setup  TT         240.4  smp_data[46] to u_history/port_parity[7]$_DFF_P_/D
   hold   TT          14.6  u_predictor/gradient[5][15]$_DFF_P_/QN to u_predictor/state_copy[8][37]$_DFFE_PP_/SI
   setup  FF         320.4  smp_data[46] to u_history/port_parity[7]$_DFF_P_/D
   hold   FF           9.5  u_predictor/gradient[9][7]$_DFF_P_/QN to u_predictor/gradient[9][8]$_DFF_P_/SI

The sign-off report gives the worst path of a mode and corner. By domain,
``make route_slack`` on the same routed database (the flow's extraction, each
mode in its own session) reads in capture mode:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - clk_smp
     - +28.3
     - +21.0
     - +9.5
   * - clk_dec
     - +148.9
     - +35.5
     - +10.7

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_final``
     - 28 passed: 16 chains (15 of 520 to 521 on clk_smp, 1 of 194 on
       clk_dec), 8,003 scan flip-flops chained, 314 gates with their test
       enable on scan_en, every clock-path cell SLVT, SLVT 17.1% of cells
   * - ``clock_budget_final``
     - clk_smp 273.9 / 35.0 ps at SS and 170.4 / 25.6 ps at FF in func and
       capture, 264.5 / 5.9 ps in shift; clk_dec 178.5 / 8.3 ps at SS
   * - ``scan_shift``
     - 16 chains passed from X and from ones, fast clocks held and running
   * - ``netlist_clocks``, ``netlist_unknowns``
     - pass on ``final.v``
   * - ``scan_en_arrival``
     - 1,318.3 ps against a wait of 3,764.7 ps (clk_smp) and 5,000 ps
       (clk_dec)
   * - ``equivalence``
     - placed netlist equal to the RTL (exit 0)

What the run did not judge
--------------------------

The notes of the run say what it left out. The SRAM and regfile views are
typical only, so paths through them, power and drop are estimates. ASAP7 has
no LVS deck, so LVS traced metal to the cells' pins and extracted no device.
The DRC deck ran on 47 of the die's 231 windows, and 56,986 markers in 14
rules that stock blocks also break are not judged. Equivalence of the final
netlist covers scan_en at 0 only, and in the rtl check 1,144 of 25,095
compare points rest on 20,000 random cycles rather than a proof. Four mutants survive, each listed with its reason in
``doc/verification.rst``.
