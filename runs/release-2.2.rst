release-2.2: release run of commit 946adfe
==========================================

Release 2.2 is a new layout of the block with release 2.1's function, closed against the
project's SRAM corner views. Its run started from a fresh clone of commit ``946adfe``
with an empty build folder and the locked limits beside the clone, alone on the
machine, at 4 threads for the layout and 8 for the sign-off::

   make signoff SIGNOFF_FLAGS="--release -j 8"

``make signoff`` rebuilt the platform copy and the SRAM views with their damaged-input
test, synthesized the RTL, laid the block out to GDS, ran the project's own checks, the
held-term test with its four damaged copies, both proofs, the views and the hold report,
and then ran the whole sign-off once, under the release bars (``signoff 1.6d``). So both
modes, the lock, every other check and the release bars were judged in one
uninterrupted run, from 01:02:48 to 01:37:24 UTC on 22 December 2026 (34.6 minutes),
which ended::

   PASS  lock         3 of 3 items passed, 0 s
   ...
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aragats_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars add ``record``, which compared the 20 figures of ``runs/signoff.csv``
(written by ``signoff-8`` with ``--record``) and found each within its bound; every
figure that the run printed equals the recorded one at the precision of the file. No
item was open: ``signoff/pending`` is empty, and the goals passed::

   own_power_mw: 75.308 (at most 76.291)
   leakage_power_mw: 0.10008 (at most 0.12873)

An earlier release run of the same commit, on another machine of the same kind, ran
uninterrupted for 59 minutes and ended ``SIGNOFF PASS aragats_sdm: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``: its clone stood in a
folder with no locked limits beside it, so ``lock`` had nothing to compare in that run
and passed only when run apart afterwards (3 of 3 items). Its final DEF was byte for
byte that of ``signoff-8``. This run was made with the locked files in place so that
the lock is judged within the release run, as in release 2.1's.

The final DEF of this run is byte for byte that of ``ci-8``, built from the same commit
(SHA-256 ``5799c2246de869cc06f2a2ae85f9d9fa013992fc99b0df3e1f2ad41b8cf09a49``), and
the run's figures are ``signoff-8``'s: own power 75.308 mW, leakage 0.1001 mW, whole
power 126.16 mW, setup +21.0 ps at SS in ``func``, hold +3.4 ps at FF, 83,402 cells
synthesized besides the SRAMs and 13,725 um2 of cells, 58,468 timed endpoints. Both of
the project's proofs ended ``EQUIVALENT`` (22 s and 21 s), the slow model's ``clk``
minimum period was 726.25 ps (at most 730.7; its damaged copy at 740.70 ps failed), the
views' netlist was the proved one, and the hold report counted 848 hold buffers, 42 of
them into SRAMs, 31 at bank 1's word 5 and 11 at bank 0's, none at a prior macro. The
mutants check kept the one control survivor, 109 (the ``PRIOR``-write drop of the
tags). Every figure of a path through an SRAM rests on the project's SRAM views and is
an estimate.
