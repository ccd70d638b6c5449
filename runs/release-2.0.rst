release-2.0: release run of commit 9ad58c7
==========================================

Release 2.0 is a new layout of the block with release 1.2's function in the RTL. Its
run started from a fresh clone of commit ``9ad58c7`` with an empty build folder, beside
CI's run ``ci-6``, at 4 threads for the layout::

   make signoff
   signoff run signoff/aragats_sdm.toml --release -j 8 --out build/signoff/release

``make signoff`` rebuilt the platform copy, synthesized the RTL, laid the block out to
GDS, ran the project's own checks and the views, and started the whole sign-off. The
release bars ran on the same build in a run of their own, started once the views stood.
The final DEF is byte for byte that of ``signoff-6``, so every figure of both runs
equals ``signoff-6``'s.

The release bars ended::

   SIGNOFF FAIL aragats_sdm (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

in 39 minutes. Every check passed, ``record`` 20 of 20 within 2% of
``runs/signoff.csv``, but for the own-power goal, which ``signoff/pending`` lists
(80.266 mW against 76.291 mW) and which the release bars do not accept as open.

The whole sign-off of ``make signoff`` was killed by the kernel's out-of-memory killer
31 minutes in, while CI's coverage and mutant runs and the release bars ran beside it
(a 9.9 GB sign-off process). Every step of ``make signoff`` before it had passed in the
same clone. Its sign-off step then ran again alone on that build::

   signoff run signoff/aragats_sdm.toml

and ended, in 23 minutes, ``record`` 20 of 20 within 2% of ``runs/signoff.csv``::

   SIGNOFF OPEN aragats_sdm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result
   * - routed layout, layers, floorplan, Vt, ports and spare cells, scan shift,
       four-state reset, both proofs
     - all PASS; 32 chains, 13,183 cells, no mismatch; EQUIVALENT twice
   * - views
     - slow model's ``clk`` minimum period 726.36 ps (at most 730.7); abstract's signal
       pins, outline and chip grid straps as in release 1.2; 870 arcs of each model kept
   * - sign-off (release bars)
     - 28 passed, goals failed on own power: setup +13.1 ps at SS, hold +1.2 ps at FF and
       +1.6 ps at SS, IR 2.920% and 2.898% at full load, power 132.82 mW (own 80.27,
       leakage 0.1009), DRC 0, LVS pass, coverage 99.30% and 98.68%, mutants 30 of 30 and
       20 of 20, 12 runs on RTL and both netlists

Not run here: the outer-edge IR check (``make ir-outer``, 3.91% VDD and 3.80% VSS on the
same layout, run on ``signoff-6``'s build), the hold report and the two-lane run
(``make lanes2`` passed on the same RTL, latency 15 cycles).
