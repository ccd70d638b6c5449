ci-8: CI on the release 2.2 commit
==================================

CI ran alone on the machine on a clean clone of commit ``946adfe`` with an empty build
folder and an empty ``HOME``, as the stop of a session runs it, with the locked limits
beside the clone so that the lock was compared::

   env -i PATH=$PATH CI=true HOME=$(mktemp -d) bash .ci/run

It ended ``ci: 13 passed, 0 failed`` in 11 minutes 50 seconds (00:42:01 to 00:53:51),
within the 30-minute aim that release 2.1's CI missed by 4.5 minutes (``ci-7``, 34.5
minutes). The longest path is now the layout (416 s), its final stage (39 s) and the
trial ECO (251 s), whose checks, damaged copies and final-layout targets run side by
side after the stage (``make eco-ci``); in ``ci-7`` the ECO alone took 1,323 s. The
function checks (658 s) run beside the layout and ended before it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - model tests, sign-off lock, design, testbench, coverage and mutants
     - pass (658 s): lock 3 of 3, design 14 of 14, bench 16 of 16, coverage 3 of 3,
       mutants 3 of 3 with the control survivor 109, and the SRAM views' damaged-input
       test
   * - testbench of the trial ECO on its patched RTL
     - pass (7 s)
   * - held prior terms: directed test and its damaged copies
     - pass (21 s): four damaged copies, each failing
   * - layout through routing, final layout and GDS
     - pass (416 s and 39 s)
   * - routed layout; layers; floorplan, Vt, port registers and spare cells; scan shift
     - pass (17, 68, 77 and 10 s)
   * - both proofs
     - pass (38 s and 41 s)
   * - sign-off early
     - pass (172 s)
   * - trial metal-only ECO with its proof, checks, damaged copies and final-layout
       targets
     - pass (251 s): twelve masks as stated, V1 to M7; each damaged copy caught
