ci-5: CI on a clean clone of the release 1.2 commit
===================================================

``.ci/run`` ran on a fresh clone of commit ``df9937c`` with an empty build folder, an
empty ``HOME`` and ``CI=true``, beside the release run, and ended with ``ci: 12 passed,
0 failed`` after 22 minutes 1 second. Its final DEF of the base and that of the ECO
layout are byte for byte those that ``signoff-4`` and ``signoff-5`` signed off.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - model tests, sign-off lock, design, bench, coverage and mutants
     - pass
     - 508
   * - testbench of the released ECO on its RTL (``make eco-sim``)
     - pass, 12 runs
     - 9
   * - layout through routing
     - pass
     - 243
   * - final layout and GDS
     - pass
     - 40
   * - routed layout and open items
     - pass
     - 11
   * - layers of the final DEF and GDS
     - pass
     - 81
   * - floorplan, Vt, scan structure and spare cells of the final layout
     - pass
     - 94
   * - scan shift through every chain
     - pass
     - 8
   * - equivalence of the synthesized netlist
     - pass
     - 112
   * - equivalence of the final netlist
     - pass
     - 116
   * - sign-off early
     - pass
     - 233
   * - released metal-only ECO, its proof, checks and damaged copies (``make eco-ci``)
     - pass
     - 1,037

The ECO step replaces the trial of ``ci-4`` and sets the length of the run. It built
``eco/incomplete`` on the fresh base (11 spares, 30 nets), and its checks passed:
placement and 97,964 untouched nets, 19 layers below V1 equal, the 12 stated masks,
router DRC and antenna 0, and both proofs. On the damaged copies the second proof
found the inverted gate at ``prdata[9]``, the placement and base-layer checks failed on
the moved spare, and the mask list without M7 was refused. The final-layout targets
then passed on the ECO layout: no shapes above M7, floorplan, SLVT 17.3%, port
registers, the scan shift through all 32 chains, and the four-state reset check on the
patched RTL and its netlist.

The trial is no longer part of CI. It stays the test of the stage in ``eco-trial-3``.
