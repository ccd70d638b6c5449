release-2.3.1: release run of commit 2df8d36
============================================

Release 2.3.1 is release 2.3's design with the interface specification stating seven
points where a reader looks: when a ``CTRL`` write sets ENABLE, what ``STATUS.PENDING``
counts, the ``rst_n`` window's outcome, that ``tone_valid`` may fall before a tone is
taken, that the APB master may drop or hold its access at ``presetn``, the latency's
condition, and the ``ID`` that the release reads. No file of the RTL, testbench,
constraints or flow changed. Its run started from a fresh clone of commit ``2df8d36``
with an empty build folder and the locked limits beside the clone, alone on the
machine, at 4 threads for the layout and 8 for the sign-off::

   make signoff SIGNOFF_FLAGS="--release -j 8"

It ran from 20:57:26 to 21:33:06 UTC on 22 December 2026 (35.7 minutes) and ended::

   FAIL  design       13 of 14 items passed, 81 s
           fail bench/runs: 13 runs (at most 12) [open: tool: the sign-off command allows a bench twelve runs at most, ...]
   ...
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL aragats_sdm (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, rebuilt, levels, faults

as ``release-2.3`` did: the release bars fail on the one ``tool:`` row of
``signoff/pending`` alone. The final DEF is byte for byte that of ``release-2.3`` and
``signoff-12`` (SHA-256
``857c5bd8b571d5f8fe08958d613299a95c01362debc4968cb51bfdfb53566867``), both proofs
ended ``EQUIVALENT`` (23 s and 19 s), and ``record`` found the 20 figures of
``runs/signoff.csv`` within their bounds, so every figure of release 2.3 stands.
