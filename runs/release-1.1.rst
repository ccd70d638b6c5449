release-1.1: release 1.1 from a fresh clone
===========================================

Release 1.1 is commit ``08112ea``. It was cloned afresh, with an empty ``build/`` and
the installed tools only, and two commands ran on it, one after the other, at the
default 4 threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Duration
     - Last line
   * - ``make signoff``
     - 33 minutes 8 seconds
     - ``SIGNOFF PASS aragats_sdm: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults``
   * - ``signoff run signoff/aragats_sdm.toml --release -j 8``
     - 29 minutes 58 seconds
     - ``SIGNOFF PASS aragats_sdm: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults``

``make signoff`` began with the technology set-up script on the empty folder::

    tclsh tech/setup_platform.tcl /opt/orfs/flow/platforms/asap7 .../build/platform/asap7_m7
    platform check passed: .../build/platform/asap7_m7 ends at M7

and went on through synthesis, every layout stage to the GDS (the spare groups placed
after global placement, locked after detailed placement), the project's own checks
(routed-layout gate, layers of the DEF and GDS, the spare check and its damaged copy,
floorplan, Vt and port registers, scan shift, four-state reset on the RTL and the
netlist, both equivalence proofs), the views (abstract with its checks, its 822 pin and
strap shapes equal to release 1.0's, read back on the seven-layer technology LEF;
Liberty and SPEF at SS and FF; the models beside flat timing; the netlist, identical to
the proved one; the GDS, identical to the judged one and with nothing above M7) and the
whole sign-off in both modes. The ``record`` check found all 19 recorded figures
within 2% of ``runs/signoff.csv`` (from ``signoff-4``), and under the release bars
nothing was open. ``signoff/pending`` is empty.

The final DEF is byte for byte that of ``signoff-4`` and of CI's run ``ci-4``, so every
figure equals those of ``signoff-4``: setup +20.9 ps at SS, hold +4.8 ps at FF and
+14.8 ps at SS, IR drop 2.34% on VDD and 2.39% on VSS with every strap end fed, SLVT
17.3%, 89,581 placed cells of which 1,268 are spare cells, the farthest register 24.5 um
from a spare group. In the same clone, ``make hold-report`` gave the same
1,283 hold buffers by class, ``make pictures`` the pictures of the README, byte for
byte, ``make lanes2`` a latency of 15 cycles and 4 cycles a tone at ``LANES = 2``, and
``make ir-outer`` 3.28% on VDD (over the limit, so the command ends with its
failure, as it must) and 2.98% on VSS with the outer edges fed alone.

Not covered, as in ``signoff-4``: the DRC deck drew 124 of the die's 620 windows, the
``rtl`` check rests 2,696 compare points on random runs, and every figure that involves
the SRAMs rests on their typical views and is an estimate. The ECO trial is not part of
the release and did not run here; CI's run ``ci-4`` and ``eco-trial-2`` ran it on this
layout.
