release-2.3.2: release run of commit f8bd93b
============================================

Release 2.3.2 is release 2.3's design and layout with the locked testbench of twelve
runs, where ``reset_apb`` ends with the sweep of ``presetn`` pulses in accesses that the
master drops. No file of the RTL, constraints or flow changed. Its run started from a
fresh clone of commit ``f8bd93b`` with an empty build folder and the locked limits and
testbench beside the clone, alone on the machine, at 4 threads for the layout and 8 for
the sign-off::

   make signoff SIGNOFF_FLAGS="--release -j 8"

``make signoff`` rebuilt the platform copy and the SRAM views with their damaged-input
test, synthesized the RTL, laid the block out to GDS, ran the project's own checks, the
held-term test with its four damaged copies, both proofs, the views and the hold report,
and then ran the whole sign-off once, under the release bars (``signoff 1.6d``), in one
uninterrupted run from 23:08:32 to 23:43:57 UTC on 22 December 2026 (35.4 minutes),
which ended::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 512 s
   PASS  bench        16 of 16 items passed, 546 s
   PASS  gatesim      24 of 24 items passed, 1209 s
   PASS  mutants      3 of 3 items passed, 1480 s
   ...
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aragats_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty, and every check that applies passed under the release
bars. ``record`` compared the 20 figures of ``runs/signoff.csv`` (written by
``signoff-13`` with the values of ``signoff-12``) and found each within its bound, and
the goals passed::

   own_power_mw: 75.855 (at most 76.291)
   leakage_power_mw: 0.10662 (at most 0.12873)

The final DEF of this run is byte for byte that of ``signoff-13``, ``signoff-12`` and
``release-2.3`` (SHA-256
``857c5bd8b571d5f8fe08958d613299a95c01362debc4968cb51bfdfb53566867``), and the run's
figures are theirs: whole power 126.78 mW, setup +20.6 ps at SS in ``func``, hold
+5.2 ps at FF, 83,408 cells synthesized besides the SRAMs, 58,472 timed endpoints. Both
of the project's proofs ended ``EQUIVALENT`` (19 s and 21 s), the slow model's ``clk``
minimum period was 727.45 ps (at most 730.7; its damaged copy at 740.70 ps failed), the
hold report counted 818 hold buffers, 109 of them into SRAMs, and the seven integration
tables of the views equal the copies in ``doc/integration/``. The mutants check kept
the control survivors 109 and 110, and the ``rtl`` check rested 1,082 of 42,739 compare
points on random cycles. Every figure of a path through an SRAM rests on the project's
SRAM views and is an estimate.
