ci-9: CI on the release 2.3 commit
==================================

CI ran alone on the machine on a clean clone of commit ``75f00d4`` with an empty build
folder and an empty ``HOME``, as the stop of a session runs it, with the locked limits
beside the clone so that the lock was compared::

   env -i PATH=$PATH HOME= bash .ci/run

It ended ``ci: 13 passed, 0 failed`` in 9 minutes 35 seconds (20:38:13 to 20:47:48 UTC),
within the 30-minute aim. The function checks' sign-off run ended ``SIGNOFF PARTIAL ...
open: design``: the ``design`` check holds the count of bench runs open on its
``tool:`` row of ``signoff/pending``, which leaves the step's exit at 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - model tests, sign-off lock, design, testbench, coverage and mutants
     - pass (528 s): lock 3 of 3, design 13 of 14 with ``bench/runs`` open, bench 17 of
       17, coverage 3 of 3, mutants 3 of 3 with the control survivors 109 and 110, and
       the SRAM views' damaged-input test
   * - testbench of the trial ECO on its patched RTL
     - pass (7 s)
   * - held prior terms: directed test and its damaged copies
     - pass (18 s): four damaged copies, each failing
   * - layout through routing, final layout and GDS
     - pass (349 s and 33 s)
   * - routed layout; layers; floorplan, Vt, port registers and spare cells; scan shift
     - pass (11, 56, 60 and 7 s)
   * - both proofs
     - pass (28 s and 30 s)
   * - sign-off early
     - pass (129 s)
   * - trial metal-only ECO with its proof, checks, damaged copies and final-layout
       targets
     - pass (190 s): ten masks as stated, V1 to M6; each damaged copy caught
