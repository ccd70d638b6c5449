ci-2: CI on a clean checkout of the signed-off layout
=====================================================

``.ci/run`` ran on a fresh clone of commit ``671a778`` with an empty build folder and an
empty ``HOME``, and ended with ``ci: 10 passed, 0 failed`` after 8 minutes 21 seconds.
The function checks ran beside the layout, and the checks of the final layout ran side
by side once it was built.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - model tests, sign-off lock, design, bench, coverage and mutants
     - pass
     - 487
   * - layout through routing (synthesis included)
     - pass
     - 239
   * - final layout and GDS
     - pass
     - 42
   * - routed layout and open items
     - pass
     - 13
   * - layers of the final DEF and GDS
     - pass
     - 73
   * - floorplan, Vt and scan structure of the final layout
     - pass
     - 49
   * - scan shift through every chain
     - pass
     - 9
   * - equivalence of the synthesized netlist
     - pass
     - 104
   * - equivalence of the final netlist
     - pass
     - 108
   * - sign-off early
     - pass
     - 221

The final DEF of this run is byte for byte the one that ``signoff-2`` signed off (same
SHA-1), and the flow's final report gives the same +6.49 ps of setup slack and the same
global-route overflow (7 edges over the reserve, none short of tracks).
