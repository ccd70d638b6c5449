release-1.0: release 1.0 from a fresh clone
===========================================

Release 1.0 is commit ``3d655bc``. It was cloned afresh, with an empty ``build/`` (a
link to an empty folder) and the installed tools only, and two commands ran on it, one
after the other, at the default 4 threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Duration
     - Last line
   * - ``make signoff``
     - 28 minutes 56 seconds
     - ``SIGNOFF PASS aragats_sdm: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults``
   * - ``signoff run signoff/aragats_sdm.toml --release -j 8``
     - 28 minutes 26 seconds
     - ``SIGNOFF PASS aragats_sdm: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults``

``make signoff`` began with the technology set-up script on the empty folder::

    tclsh tech/setup_platform.tcl /opt/orfs/flow/platforms/asap7 .../build/platform/asap7_m7
    platform check passed: .../build/platform/asap7_m7 ends at M7

and went on through synthesis, every layout stage to the GDS, the project's own checks
(routed-layout gate, layers of the DEF and GDS, floorplan, Vt and port registers, scan
shift, four-state reset on the RTL and the netlist, both equivalence proofs), the views
(abstract with its checks, read back on the seven-layer technology LEF; Liberty and
SPEF at SS and FF; the models beside flat timing; the netlist, identical to the proved
one; the GDS, identical to the judged one and with nothing above M7) and the whole
sign-off in both modes. The ``record`` check found all 19 recorded figures within 2% of
``runs/signoff.csv`` (from ``signoff-3``), and under the release bars nothing was open.
``signoff/pending`` is empty.

The final DEF is byte for byte that of ``signoff-3`` and of CI's run ``ci-3``, so every
figure equals those of ``signoff-3``: setup +19.5 ps at SS, hold +3.4 ps at FF, IR drop
2.34% on VDD and 2.38% on VSS with every strap end fed, 90,073 placed cells. In the
same clone, ``make ir-outer`` gave 3.26% on VDD and 2.99% on VSS with the outer edges fed
alone, ``make hold-report`` the same 1,126 hold buffers by class, ``make pictures``
the pictures of the README, byte for byte, and ``make lanes2`` a latency of 15 cycles
and 4 cycles a tone at ``LANES = 2``.

Not covered, as in ``signoff-3``: the DRC deck drew 124 of the die's 620 windows, the
``rtl`` check rests 2,693 compare points on random runs, and every figure that
involves the SRAMs rests on their typical views and is an estimate.
