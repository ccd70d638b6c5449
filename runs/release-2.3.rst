release-2.3: release run of commit 75f00d4
==========================================

Release 2.3 is a new layout of the block with two repairs: an APB access that the master
leaves gets no response, and the notch holds the whole of the weight-compute engine's
corner; the grid's M5 straps stand every 2.7 um. Its run started from a fresh clone of
commit ``75f00d4`` with an empty build folder and the locked limits beside the clone,
alone on the machine, at 4 threads for the layout and 8 for the sign-off::

   make signoff SIGNOFF_FLAGS="--release -j 8"

``make signoff`` rebuilt the platform copy and the SRAM views with their damaged-input
test, synthesized the RTL, laid the block out to GDS, ran the project's own checks, the
held-term test with its four damaged copies, both proofs, the views and the hold report,
and then ran the whole sign-off once, under the release bars (``signoff 1.6d``), in one
uninterrupted run from 19:53:03 to 20:29:12 UTC on 22 December 2026 (36.2 minutes),
which ended::

   PASS  lock         3 of 3 items passed, 0 s
   ...
   FAIL  design       13 of 14 items passed, 77 s
           fail bench/runs: 13 runs (at most 12) [open: tool: the sign-off command allows a bench twelve runs at most, ...]
   ...
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL aragats_sdm (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so the one row of ``signoff/pending``, the
``tool:`` row on the count of bench runs, fails the ``design`` check here where the
closure run ``signoff-12`` left it open; it is the only failed item. ``bench`` passed
its 17 items over the thirteen runs and ``gatesim`` its 26. ``record`` compared the 20
figures of ``runs/signoff.csv`` (written by ``signoff-12``) and found each within its
bound, and the goals passed::

   own_power_mw: 75.855 (at most 76.291)
   leakage_power_mw: 0.10662 (at most 0.12873)

The final DEF of this run is byte for byte that of ``signoff-12`` (SHA-256
``857c5bd8b571d5f8fe08958d613299a95c01362debc4968cb51bfdfb53566867``), and the run's
figures are ``signoff-12``'s: whole power 126.78 mW, setup +20.6 ps at SS in ``func``,
hold +5.2 ps at FF, 83,408 cells synthesized besides the SRAMs, 58,472 timed endpoints.
Both of the project's proofs ended ``EQUIVALENT`` (17 s each), the slow model's ``clk``
minimum period was 727.45 ps (at most 730.7; its damaged copy at 740.70 ps failed), the
views' netlist was the proved one, and the hold report counted 818 hold buffers. The
mutants check kept the control survivors 109 and 110. Every figure of a path through an
SRAM rests on the project's SRAM views and is an estimate.
