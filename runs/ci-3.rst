ci-3: CI on a clean checkout of the layout of signoff-3
=======================================================

``.ci/run`` ran on a fresh clone of commit ``3d655bc`` with an empty build folder and an
empty ``HOME`` (``CI=true``), beside the release run, and ended with ``ci: 10 passed,
0 failed`` after 8 minutes 10 seconds. Its final DEF is byte for byte the one that
``signoff-3`` signed off.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - model tests, sign-off lock, design, bench, coverage and mutants
     - pass
     - 490
   * - layout through routing (synthesis included)
     - pass
     - 226
   * - final layout and GDS
     - pass
     - 41
   * - routed layout and open items
     - pass
     - 10
   * - layers of the final DEF and GDS
     - pass
     - 66
   * - floorplan, Vt and scan structure of the final layout
     - pass
     - 41
   * - scan shift through every chain
     - pass
     - 8
   * - equivalence of the synthesized netlist
     - pass
     - 98
   * - equivalence of the final netlist
     - pass
     - 102
   * - sign-off early
     - pass
     - 219

The routed-layout gate read 0 router violations, setup +17.4 ps and hold +4.3 ps in the
flow's own final report, with ``signoff/pending`` empty.
