Size trial and the choice of TAPS
=================================

The requirement asks for about 50,000 placed instances, with ``TAPS`` (the
equalizer taps per head) set within 8 to 12 to the value that comes
nearest. The first synthesis of the whole RTL (de318ea, ``TAPS`` = 10) gave
53,701 cells, 8,813 of them registers, and met 941 ps by the synthesis
estimate with no margin.

The trial synthesized and placed the RTL of ff6e2e2 at four values with
``make place FLOW_BUILD=build/tapsN RTL_PARAMETERS=TAPS=N THREADS=4``. The
placed count includes taps, macros and the repair of the placement stage.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Synthesized cells
     - Registers
     - Placed instances
     - Placed cell area (um2)
     - clk_smp setup (ps)
     - clk_smp hold (ps)
   * - 8
     - 48,394
     - 8,025
     - 53,981
     - 7,824
     - +10.3
     - -6.6
   * - 9
     - 49,777
     - 8,275
     - 55,192
     - 8,104
     - +12.6
     - -6.4
   * - 10
     - 51,107
     - 8,479
     - 57,186
     - 8,326
     - +16.1
     - -6.6
   * - 11
     - 52,813
     - 8,729
     - 58,593
     - 8,556
     - +12.2
     - -6.3

Each tap per head adds about 1,500 placed instances, two multipliers of the
equalizer and their LMS terms. Most of the block does not scale with
``TAPS``: the predictor alone is about 25,000 cells, because its 26 products
of 16 by 16 bits and six 224-bit state copies are fixed by the
specification. 8 is the lowest accepted value and the nearest to 50,000, so
``TAPS`` is 8 from ff6e2e2 on. The testbench passes at 8 (sign-off's bench
check, 16 of 16 items).

The 12 value was not placed, since the count only grows with ``TAPS``.
