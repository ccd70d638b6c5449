release-1.2: release run of commit df9937c
==========================================

Release 1.2 is the metal-only change ``eco/incomplete`` on the layout of release 1.1.
Its run started from a fresh clone of commit ``df9937c`` with an empty build folder,
beside CI's run ``ci-5``, at 4 threads for the layout::

   make signoff
   signoff run signoff/aragats_sdm_eco.toml --release -j 8

``make signoff`` rebuilt the platform copy, synthesized the release 1.1 RTL, laid the
base out to GDS, ran the project's own checks and the views, and signed the base off::

   SIGNOFF PASS aragats_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It then built the change on that base (11 spares, 30 nets), ran its checks and
final-layout targets, wrote its views and signed the ECO layout off with its own
configuration, then wrote the net report::

   SIGNOFF PASS aragats_sdm_eco_incomplete: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 67 minutes 20 seconds for both. The release bars on the ECO configuration took 32
minutes 18 seconds and ended with the same line, ``record`` 19 of 19 within 2% of
``runs/signoff.csv``. Both final DEFs are byte for byte those of ``signoff-4`` (base)
and ``signoff-5`` (ECO), and every figure of the ECO run equals ``signoff-5``'s but the
simulator's run time. ``make eco-sim``, ``make pictures`` and ``make eco-pictures``
then passed on the same build, and the change's picture equals ``doc/layout_eco.png``.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result
   * - base: routed layout, layers, floorplan, Vt, ports and spare cells, scan shift,
       four-state reset, both proofs, views (arcs equal to release 1.1's), sign-off
     - all PASS; SIGNOFF PASS, 29 passed
   * - ECO stage and its checks
     - 97,964 untouched nets byte for byte, 19 layers below V1 equal, 12 masks as
       stated, router DRC and antenna 0, both proofs EQUIVALENT
   * - ECO final-layout targets
     - no shapes above M7, SLVT 17.3%, utilization 56.4% and 61.1%, port registers, 32
       chains shifted with no mismatch, reset check on the patched RTL and netlist
   * - ECO views
     - abstract pins and straps as in releases 1.0 and 1.1, 870 arcs of each model within
       0.5 ps of release 1.1's, netlist equal to the proved one
   * - ECO sign-off
     - SIGNOFF PASS, 30 passed: setup +20.9 ps at SS, hold +4.8 ps at FF and +14.8 ps
       at SS, IR 2.339% and 2.395%, DRC 0, LVS pass, coverage 99.30% and 98.68%,
       mutants 30 of 30 and 20 of 20, 12 runs on RTL and both netlists
   * - ECO net report
     - worst through the change: setup +84.6 ps at SS, hold +28.5 ps at FF; longest
       net 98.8 um, worst slew 190.3 ps (table in ``signoff-5.rst``)

Not run here: the outer-edge IR check (``make ir-outer``), the hold report and the
two-lane run, whose inputs are those of release 1.1 (run ``release-1.1``).
