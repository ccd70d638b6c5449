signoff-4: whole sign-off with spare cells and the revision ties
================================================================

This run is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on the sources of release
1.1 (the RTL with the eight revision tie cells, the spare groups, the ECO stage), from
synthesis to GDS at 4 threads, the project's own checks, the views and then every check
of the sign-off command. It ended::

    SIGNOFF PASS aragats_sdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv`` afresh. Its
final DEF is byte for byte that of the layout of commit ``dce72ea``, on which the
sign-off's slack, electrical, constrained, clocks, structure, placement and equiv had
passed before.

The first attempt stopped in ``make views``. ``scripts/integration_tables`` counted
14,322 scan flip-flops in the netlist against 14,182 on the chains, because the 140
spare flip-flops are on no chain by design. The table now leaves the spares out of
that count, fails if one is on a chain, and says in the chain notes how many stand
apart. The second attempt is the one recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3`` (release 1.0)
     - ``signoff-4``
   * - setup slack at SS, ``func``
     - +19.5 ps
     - +20.9 ps
   * - hold slack at FF / SS, ``func``
     - +3.4 / +6.1 ps
     - +4.8 / +14.8 ps
   * - cells synthesized, placed
     - 77,808, 90,073
     - 77,872, 89,581 (1,268 spare cells, 8 revision ties)
   * - SLVT share
     - 15.2%
     - 17.3%
   * - utilization after routing
     - 61.1%
     - 61.1%
   * - IR drop VDD / VSS
     - 2.34% / 2.38%
     - 2.34% / 2.39%
   * - power in the workload
     - 85.8 mW
     - 86.0 mW
   * - clock skew, slew
     - 45.7 ps, 27.2 ps
     - 38.4 ps, 28.3 ps
   * - port registers from the mean arrival
     - 17.2 ps
     - 19.6 ps
   * - hold buffers
     - 1,126
     - 1,283 (742 at input ports)
   * - global-route overflow after repairs
     - 5 edges
     - 17 edges, none short of tracks (``route-5``)
   * - router violations, DRC deck, LVS
     - 0, 0 on 124 of 620 windows, pass
     - 0, 0 on 124 of 620 windows, pass

The worst setup path at SS runs from ``g_lane[2].u_lane.quad_q[8][0]`` to
``one_min_q[4][15]`` in 19 levels, 602.7 ps of cells with 32.3 ps of clock skew
against it. The worst hold path at FF is a scan hop in the LLR output, from
``u_out.g_slice[0].g_skid[1].skid_q[15]`` to the scan input of ``g_entry[8].entry_q[12]``,
at +4.8 ps with 24.3 ps of skew (``scripts/worst_paths``). The rest of the hold paths
under 6 ps go from the weight register to ``u_apply``'s rho register.

The project's own checks all passed in the run: routed layout and open items (the
flow's own figures, setup +8.3 ps and hold +1.6 ps before extraction), layers of the
DEF and GDS, the spare check (70 groups, 1,268 cells, 1.42%, farthest register 24.5 um
from a group) and its damaged copy, the floorplan (56.4% at the start, 140 spare
flip-flops apart from 32 chains), Vt mix, port registers, scan shift through every
chain (14,182 cells, no mismatch), the four-state reset on the RTL and netlist, both
equivalence proofs, the views, and the abstract's pins, whose 822 pin and strap shapes
equal release 1.0's.

``make hold-report`` ran beside it on the same layout and gave the hold-buffer row.
``make ir-outer`` and ``make lanes2`` were left to the release run. The spare cells were not exercised by any functional run, since
their outputs are open.
