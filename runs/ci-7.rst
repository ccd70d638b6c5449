ci-7: CI on the release 2.1 commit
==================================

CI ran alone on the machine on a clean clone of commit ``b594b64`` with an empty build
folder and an empty ``HOME``, as the stop of a session runs it::

   env -i PATH=$PATH CI=true HOME=$(mktemp -d) bash .ci/run

It ended ``ci: 13 passed, 0 failed`` in 34 minutes 31 seconds (19:03:12 to 19:37:43),
after the release run ``release-2.1`` had finished. That misses the 30-minute aim by
4.5 minutes: the steps after the layout wait for it, and the trial ECO took 22 minutes
after the final layout, so the layout (12.4 minutes), its final stage and the ECO make
the longest path. Release 1.2's CI took 22 minutes alone (``ci-5``), before the trial
ECO moved to the larger layouts of release 2.0 and the held-term test was added.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - model tests, sign-off lock, design, testbench, coverage and mutants
     - pass (964 s)
   * - testbench of the trial ECO on its patched RTL
     - pass (11 s)
   * - held prior terms: directed test and its damaged copies
     - pass (28 s)
   * - layout through routing, final layout and GDS
     - pass (683 s and 58 s)
   * - routed layout, layers, floorplan, Vt, port registers and spare cells, scan shift
     - pass (23, 119, 131 and 15 s)
   * - both proofs
     - pass (50 s and 53 s)
   * - sign-off early
     - pass (273 s)
   * - trial metal-only ECO with its proof, checks, damaged copies and final-layout
       targets
     - pass (1,323 s): twelve masks as stated, V1 to M7
