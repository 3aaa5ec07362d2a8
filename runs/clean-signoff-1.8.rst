Clean-checkout sign-off of release 1.8
======================================

A fresh clone of 00fb6fc with an empty build folder and an empty HOME ran::

   make signoff SIGNOFF_FLAGS=--release

It synthesized and laid out release 1.7 and wrote its abstract, the
reference of 1.8's pins and outline, then synthesized and laid out release
1.8 from its sources, ran the testbench's twelve runs and its 13 failing
cases, every own check on the final layout and netlist with its failing
case, the whole sign-off of ``signoff/tae_1_8.toml`` on 14 jobs as its
release run, the drop at the two shifted bump offsets and the capture slack
record. All 42 steps passed, in 62 minutes (3,730 s): the two layouts took
about 7 of them, the failing cases and own checks 8, the sign-off 27 and
the two drop runs 21.

The final DEF of 1.8 (1824b3f6) equals the working checkout's, whose
sign-off recorded the ``tae_1_8`` rows, and 1.7's (8eef6842) is that of its
release. The sign-off ended with SIGNOFF PASS, the record check at 18 of 18.
The clone has no lock folder beside it, so the lock check had nothing to
compare there; in the working checkout ``signoff lock`` passes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed   769 of 769 lines, 299 of 299 branches
   PASS  mutants      2 of 2 items passed   27 of 30, 18 of 20
   PASS  gatesim      24 of 24 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed   VDD 1.68%, VSS 2.38%, 77.73 mW
   SIGNOFF PASS tae_1_8: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: all 42 steps passed

The mutant check's survivors are 5, 12 and 24 of the 30 and 92 and 94 of
the 20 in control: the clock controller's shift select, the reset
controller's ``reopening`` and its synchronizer, and the adapt branch's gate
held open, which the own tests catch (``make occ_select_bad``, ``make
reset_reopen_bad``, ``make clock_gating_bad``). Mutant 28, which survived
the first sign-off, is caught.

The static drop, an estimate on the SRAMs' typical views, at each offset of
the bump checkerboard:

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD
     - VSS
   * - centred
     - 1.68%
     - 2.38%
   * - shifted 21.6 um in x
     - 2.29%
     - 2.06%
   * - shifted 21.6 um in y
     - 1.65%
     - 2.37%

Capture slack, from the sign-off's capture mode::

   setup  SS          36.4  u_predictor/v_a_delay[5][1] to u_predictor/gradient[11][14]
   hold   SS          25.0  u_predictor/product_a[3][11] to u_predictor/product_b[1][6]
   setup  TT         282.3  pc_ready to u_link_tx/pc_data[25]
   hold   TT          15.0  u_window/samples_a[19] to u_window/samples_a[18]
   setup  FF         360.5  pc_ready to u_link_tx/pc_data[25]
   hold   FF           9.4  u_predictor/product_a[5][11] to u_predictor/product_b[2][12]

Not run here: the builds and sign-offs of 1.0 to 1.6 and the 1.7 sign-off,
which ``make signoff`` at 850020a runs (runs/clean-signoff-1.7.rst).
