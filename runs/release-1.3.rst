Release 1.3
===========

Release 1.3, the compact derivative, is the layout that the clean-checkout
``make signoff`` of e287a76 built (runs/clean-signoff-1.3.rst). That run
signed the derivative off with its release run, as
``COMPACT_SIGNOFF_FLAGS=--release`` asks::

   signoff run signoff/tae_compact.toml -j 14 --out build/signoff/tae_compact --release

It ended with SIGNOFF PASS: 29 checks passed, and the lock, antenna, rebuilt,
levels and faults checks had nothing to judge. The record check passed, with
all 18 items within 2% of the derivative's rows of ``signoff.csv``, which
the first passing run wrote with ``--record`` at cc2f483. The only row of
``signoff/pending`` is the project's own listed miss, which no check of the
command reads.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 174 s
   PASS  frozen       2 of 2 items passed, 191 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 679 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  record       18 of 18 items passed, 0 s
   PASS  slack        54 of 54 items passed, 186 s
   SIGNOFF PASS tae_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The drop at the two shifted bump offsets came from the same run, with
``make compact_drop``: VDD 2.10% and VSS 1.90% shifted in x, VDD 1.52% and
VSS 2.18% shifted in y, against 1.55% and 2.19% centred. Commits after
e287a76 change only documents and records. The release is tagged ``v1.3``.
