ci-6: CI on the release 2.0 commit
==================================

CI ran on a clean clone of commit ``9ad58c7`` with an empty build folder and an empty
``HOME``, as the stop of a session runs it::

   env -i PATH=$PATH CI=true HOME=$(mktemp -d) bash .ci/run

It ended ``ci: 12 passed, 0 failed`` in 35 minutes 8 seconds. The release run
``release-2.0`` ran beside it on the same machine, two whole sign-offs at eight threads
among them, so every step took longer than it would alone: the layout through detailed
routing took 722 s here against 493 s in the first CI run of the release candidate,
which a full disk later stopped. The 30-minute aim for CI is therefore not shown for release 2.0;
``ci-5`` took 22 minutes alone for release 1.2.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - model tests, sign-off lock, design, testbench, coverage and mutants
     - pass (1,043 s); coverage and mutants as in ``signoff-6``
   * - testbench of the trial ECO on its patched RTL
     - pass (10 s), 12 runs
   * - layout through routing, final layout and GDS
     - pass (722 s and 63 s); the final DEF is byte for byte that of ``signoff-6``
   * - routed layout, layers, floorplan, Vt, port registers and spare cells, scan shift
     - pass
   * - both proofs
     - EQUIVALENT after 145 s and 143 s
   * - sign-off early
     - pass (281 s)
   * - trial metal-only ECO with its proof, checks, damaged copies and final-layout
       targets
     - pass (1,323 s): 9 spares, 24 nets touched, 96,672 of 96,687 base nets byte for
       byte, the layers below V1 equal, 10 masks as stated (V1 to M6), proofs
       EQUIVALENT, every damaged copy caught, port registers within 30 um

The second CI run of the release candidate (commit ``fed2dc4``) failed on one step: the
trial ECO redrew V1 to M6 only, as none of its nets took M7 beside the denser M7 mesh,
while ``eco/trial/masks.txt`` still listed V6 and M7 from the release 1.1 layout; and
the damaged copy of that list, which dropped M7, would then have equalled it. Commit
``9ad58c7`` states the ten masks and drops the last stated mask in the damaged copy.
