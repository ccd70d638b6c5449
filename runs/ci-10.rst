ci-10: CI on the release 2.3.2 commit
=====================================

CI ran alone on the machine on a clean clone of commit ``f8bd93b`` with an empty build
folder and an empty ``HOME``, as the stop of a session runs it, with the locked limits
and testbench beside the clone so that the lock was compared::

   env -i PATH=$PATH HOME= bash .ci/run

It ended ``ci: 13 passed, 0 failed`` in 10 minutes 4 seconds (23:44:09 to 23:54:13 UTC
on 22 December 2026), within the 30-minute aim. The function checks' sign-off run
passed ``lock`` 3 of 3, ``design`` 14 of 14, ``bench`` 16 of 16, ``coverage`` 3 of 3
and ``mutants`` 3 of 3 with the control survivors 109 and 110, and ended ``SIGNOFF
PARTIAL`` as ``--only`` leaves the other checks out.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - model tests, sign-off lock, design, testbench, coverage and mutants
     - pass (539 s), with the SRAM views' damaged-input test
   * - testbench of the trial ECO on its patched RTL
     - pass (5 s)
   * - held prior terms: directed test and its damaged copies
     - pass (17 s): four damaged copies, each failing
   * - layout through routing, final layout and GDS
     - pass (364 s and 30 s)
   * - routed layout; layers; floorplan, Vt, port registers and spare cells; scan shift
     - pass (10, 63, 69 and 8 s); the spare check failed on its copy without one group,
       as it must
   * - both proofs
     - pass (33 s and 35 s)
   * - sign-off early
     - pass (142 s)
   * - trial metal-only ECO with its proof, checks, damaged copies and final-layout
       targets
     - pass (210 s): ten masks as stated, V1 to M6; the shortened mask list caught
