ci-1: the CI run of commit 5a890b9 on a clean checkout
======================================================

This is ``bash .ci/run`` on a fresh clone with an empty build folder, at 4 threads.
Every step passed (``ci: 7 passed, 0 failed``) in about 25 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - model tests, sign-off lock, design, bench, mutants
     - pass; bench 10 of 10 runs, mutants with one control survivor
     - 532 s
   * - synthesis and layout through detailed routing
     - pass
     - 331 s
   * - routed layout gate (``scripts/check_route``)
     - pass
     - 17 s
   * - floorplan check
     - pass, utilization 56.0%
     - 21 s
   * - equivalence, synthesized netlist
     - EQUIVALENT
     - 105 s
   * - equivalence, routed netlist (scan held off)
     - EQUIVALENT
     - 110 s
   * - sign-off early on the placed design
     - PARTIAL (every check it runs passed)
     - 359 s

Layout figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 77,808 (14,189 registers)
   * - cells after detailed placement
     - 89,642 with taps
   * - cells after routing, without fill, tap and decap
     - 90,554: LVT 50.6%, RVT 34.1%, SLVT 15.2%
   * - worst setup slack
     - -118.6 ps after placement (ideal clocks), +0.8 ps at global route
   * - worst hold slack at global route
     - +1.5 ps
   * - hold buffers
     - 2,895 after the clock tree, 2,287 at global route
   * - clock skew at global route
     - 113 ps (hold), 346 ps (setup, across the two clocks)
   * - router DRC violations, antenna violations
     - 0, 0
   * - port registers
     - every tone, wgt and llr port within 30 um of its register

Compared with ``route-1``, the hold buffers fell from 11,015 to 5,182 once the macros'
clock pins were taken off the tree and hung on the register tree after it, and the
router's 179 violations went to none. The SLVT share fell from 25.1% to 15.2% because
synthesis prices SLVT higher, the datapath has more margin (carry-save stages in weight
apply, replicated operands in the lanes) and repair keeps each cell's Vt.

The -118.6 ps after placement is the flow's figure before the clock tree, with ideal
clocks and the port budgets not yet counted from the tree. It is over the -37 ps that
was aimed at for placement. The repair after the tree and at global route closes it,
and detailed routing leaves it at +0.8 ps by the flow's estimate. The route gate found
800 unconnected supply pins on the ``scan_en`` buffer tree in a trial run of an earlier
flow, and none in this run.
