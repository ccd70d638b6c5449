ci-4: CI on a clean checkout of release 1.1
===========================================

``.ci/run`` ran on a fresh clone of commit ``08112ea`` with an empty build folder, an
empty ``HOME`` and ``CI=true``, beside the release run, and ended with ``ci: 11
passed, 0 failed`` after 15 minutes 34 seconds. Its final DEF is byte for byte the one
that ``signoff-4`` signed off.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - model tests, sign-off lock, design, bench, coverage and mutants
     - pass
     - 552
   * - layout through routing (synthesis included)
     - pass
     - 249
   * - final layout and GDS
     - pass
     - 45
   * - routed layout and open items
     - pass
     - 20
   * - layers of the final DEF and GDS
     - pass
     - 122
   * - floorplan, Vt, scan structure and spare cells of the final layout
     - pass
     - 135
   * - scan shift through every chain
     - pass
     - 13
   * - equivalence of the synthesized netlist
     - pass
     - 132
   * - equivalence of the final netlist
     - pass
     - 140
   * - sign-off early
     - pass
     - 267
   * - metal-only ECO trial and its checks
     - pass
     - 639

The ECO step is new in this release and sets the length of the run. It built the trial
on the fresh base (9 spares taken, 26 nets touched), and its checks passed: placement
and untouched nets, 19 layers below V1 equal to the base, router DRC 0, and both
proofs. On the damaged copies the second proof found the inverted gate at
``prdata[4]``, and the placement and base-layer checks failed on the moved spare, as
they must.

A first run of the same steps on commit ``3bf19a4`` failed in the ECO step only: the
script that writes the proof's reference copy did not make its folder, which an
earlier run had left in place on the development build. It now makes it (commit
``e30f6a1``). That run's sign-off ``lock`` check read no lock, because the folder beside
the clone was laid a moment after the run began, and it is not counted here.
