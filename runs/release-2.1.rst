release-2.1: release run of commit b594b64
==========================================

Release 2.1 is a new layout of the block with release 2.0's function, whose lanes hold
their prior terms. Its run started from a fresh clone of commit ``b594b64`` with an
empty build folder, alone on the machine, at 4 threads for the layout and 8 for the
sign-off::

   make signoff SIGNOFF_FLAGS="--release -j 8"

``make signoff`` rebuilt the platform copy, synthesized the RTL, laid the block out to
GDS, ran the project's own checks, the held-term test with its damaged copies, both
proofs and the views, and then ran the whole sign-off once, under the release bars. So
the functional and shift modes, every other check and the release bars were judged in
one uninterrupted run, from 17:44 to 19:03 (79 minutes), which ended::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aragats_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars add ``record``, which compared the 20 figures of
``runs/signoff.csv`` (written by ``signoff-7`` with ``--record``) and found each within
its bound. No item was open: ``signoff/pending`` is empty, and the goals passed::

   own_power_mw: 74.584 (at most 76.291)
   leakage_power_mw: 0.10422 (at most 0.12873)

The final DEF is byte for byte that of ``signoff-7``, and the GDS differs only in the
date of its header, so every figure of the run equals ``signoff-7``'s but the time of
the RTL simulation (9.35 s against 9.23 s): own power 74.584 mW, leakage 0.1042 mW, IR
2.75% on VDD and 2.77% on VSS, setup +14.9 ps at SS in ``func``, hold +1.3 ps at FF and
+20.4 ps at SS in both modes, coverage 99.33% of lines and 98.73% of branches, 30 of 30
mutants and 19 of 20 control mutants caught (survivor 110, the ``PRIOR``-write drop of
the tags, as in ``signoff-7``). Both of the project's proofs ended ``EQUIVALENT`` (35 s
and 37 s), and the slow model's ``clk`` minimum period was 727.00 ps.

Release 2.0's run had made the sign-off and the release bars two runs, side by side;
here the release bars were the sign-off of ``make signoff``, so that the release run
could finish alone in the time that one whole sign-off takes.
