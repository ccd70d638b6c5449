signoff-3: whole sign-off run after the closure of margins, SIGNOFF PASS
========================================================================

The layout of commit ``eceec50`` (RTL of ``35cba24``; flow at 4 threads from synthesis
to GDS) went through ``make signoff SIGNOFF_FLAGS="-j 8 --record"``: every stage, the
project's own checks, the views, then every check of the sign-off command in both
modes (38 minutes in all). The commit after it changed a comment in
``flow/post_cts.tcl`` only. The last line was::

    SIGNOFF PASS aragats_sdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against ``signoff-2``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-2``
     - ``signoff-3``
   * - setup slack ``func`` SS / TT / FF, TNS
     - +19.2 / +114.0 / +155.6 ps, 0
     - +19.5 / +112.9 / +157.5 ps, 0
   * - hold slack ``func`` SS / TT / FF
     - +21.1 / +12.0 / +4.5 ps
     - +6.1 / +8.3 / +3.4 ps
   * - setup slack ``shift`` SS, TNS
     - +4,924 ps, 0
     - +4,938 ps, 0
   * - clock skew, port skew (window 37 ps), clock slew
     - 46.4, 19.1, 30.7 ps
     - 45.7, 17.2, 27.2 ps
   * - IR drop VDD / VSS, all strap ends fed
     - 2.97% (20.8 mV) / 2.76% (19.3 mV)
     - 2.34% (16.3 mV) / 2.38% (16.7 mV)
   * - IR drop VDD / VSS, outer edges fed alone (``make ir-outer``)
     - not run
     - 3.26% (22.8 mV) / 2.99% (20.9 mV)
   * - hold buffers (after the tree, at global route)
     - 5,511 (3,046 and 2,465)
     - 1,126 (790 and 336)
   * - global-route edges over the reserve, first pass / after repairs
     - 7 / 4
     - 13 / 5
   * - edges short of tracks, router violations
     - 0, 0
     - 0, 0
   * - placed standard cells, their area
     - 92,683, 13,787 um2
     - 90,073, 13,639 um2
   * - wire length, vias
     - 812,827 um, 965,010
     - 835,240 um, 971,643
   * - power at TT (of it SRAMs)
     - 85.7 mW (50.5 mW)
     - 85.8 mW (50.5 mW)
   * - coverage lines / branches, mutants all / control
     - 99.29% / 98.66%, 30 / 30 and 20 / 20
     - the same
   * - ``rtl`` registers proved, the rest by 64 random runs
     - 11,525 of 14,216
     - 11,523 of 14,216, 0 differences
   * - DRC violations (windows drawn), LVS
     - 0 (124 of 620), pass
     - 0 (124 of 620), pass
   * - die area (goal at most 58,138 um2)
     - 58,137.6 um2
     - 58,137.6 um2, pass

The project's own checks passed on the same database: router violations 0, no shape
above M7 in the final DEF, GDS and the views' GDS, utilization 56.4% of the L at the
start and 61.1% after routing, SLVT 15.2% of the cells, port registers within 30 um of
their pins, the scan shift through all 32 chains (14,182 cells, 16,794 bits compared,
no mismatch), the four-state reset run on the RTL and the netlist, equivalence of the
synthesized and final netlists with the RTL, the views' netlist identical to the proved
one, and the abstract's checks, including the chip grid's straps. The hold buffers by
class (``make hold-report``, at FF with the flow's SPEF): 839 at input ports with a
minimum delay of 0, 231 on scan hops, 45 on ordinary data and 11 into the SRAMs.

IR drop
-------

The deepest point with all strap ends fed is the macro clock tree's second-level buffer
at (97.2, 98.0) um under the weight store, on both nets. The weight store's pin
channels, where ``ir-2``'s trials found the deepest point, no longer stand out. With the
outer edges fed alone, VDD reaches 3.26% at a macro clock leaf buffer at
(217.8, 102.9) um, on the top row of the south-east arm next to lane 2's prior macro:
the arm's M7 straps are then fed from the south edge only, 103 um away, and its M6
straps from the east edge only. The limit holds only with the notch's edges fed, and
the integration notes say so. Closing the outer case would need straps along the
notch's south edge, at the inner corner where the lanes' buses crowd M6 and M7.

Global-route overflow
---------------------

After the repairs the global route ends with 5 edges over the reserve, none short of
tracks: two beside lane 2's prior macro (x = 215 and 221 um), one by lane 1's macro, and
two more over lane 2's macro near its pin edge. This is the cause that ``route-3`` and
``route-4`` named: a macro blocks M1 to M4, so the lanes' nets that pass over a prior
macro all take M6, and lane 2's macro stands at the notch's inner corner. The three
attempts (a keep-out at the pin edges, lanes 2 and 3 spread, the block's own M6 straps
taken off the macros) each moved the overflow or made it larger. The first pass has 13
edges, against 7 in ``signoff-2``; the scan chains' longer wire (38.6 mm against
22.7 mm at placement) accounts for part of it, and the count moved between 8 and 27
from one trial to the next with no change near those macros. The detailed router
leaves no violation.

Worst paths
-----------

From the sign-off reports of this run, by ``scripts/worst_paths``; times in ps. The
launch and capture columns are the clock arrivals at the two registers, and for an
input port the launch is the port's reference register and the clock-to-output column
holds the port's input delay.

.. list-table:: Setup, ``func``, SS
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Depth
     - Launch / capture clock
     - Clock to output
     - Cells
     - Dominant
   * - ``llr_ready`` (input, 400 ps budget)
     - ``u_out.skid_write_ptr_q``
     - +19.5
     - 7
     - 338.5 / 290.5
     - 402.4
     - 230.9
     - the port budget, then cells
   * - ``g_lane[1].u_lane.rho_q[0][1]``
     - ``g_lane[1].u_lane.u_magnitude_q[0][18]``
     - +21.9
     - 18
     - 344.1 / 283.4
     - 101.6
     - 524.3
     - cells, with 60.7 ps of skew against the path
   * - ``g_lane[1].u_lane.rho_q[0][1]``
     - ``u_magnitude_q[1][18]``
     - +22.5
     - 18
     - 344.1 / 284.0
     - 101.6
     - 524.3
     - the same
   * - ``g_lane[1].u_lane.rho_q[0][1]``
     - ``u_magnitude_q[2][18]``
     - +22.5
     - 18
     - 344.1 / 284.0
     - 101.6
     - 524.3
     - the same
   * - ``g_lane[1].u_lane.rho_q[0][1]``
     - ``u_magnitude_q[3][18]``
     - +22.5
     - 18
     - 344.1 / 284.0
     - 101.6
     - 524.3
     - the same

Wire delays read as almost nil because the sign-off reports fold each net's delay into
the next cell's line. The next 20 ps of setup are in the lanes' clock gating: the
clock gate of the ``u_magnitude_q`` registers (``u_term_gate``) hangs on the tree one
level above that of the ``rho_q`` registers (``u_entry_gate``), so the capture clock
arrives 60 ps before the launch clock, and the pessimism removal gives back 20 ps of
it. Hanging the two gates at the same depth of the tree, or registering ``rho`` once
more ahead of the magnitude logic (a latency cycle, within the 16-cycle limit), would
buy it. The ``llr_ready`` path has 231 ps of cells after a 400 ps budget; moving
its skid pointer's update a level earlier would buy as much.

.. list-table:: Hold, ``func``, FF (both clocks)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Depth
     - Launch / capture clock
     - Dominant
   * - ``pwrite`` (input, minimum delay 0)
     - ``u_regs.hold_write_q``
     - +3.4
     - 1
     - 64.1 / 75.2
     - the port's zero minimum delay against 11 ps of skew
   * - ``u_out.g_slice[1].g_entry[5].entry_q[12]``
     - ``u_out.g_slice[1].g_entry[6].entry_q[7]`` (SI)
     - +3.6
     - 0
     - 168.3 / 195.1
     - clock skew (26.8 ps) on a scan hop
   * - ``paddr[2]`` (input)
     - ``u_regs.hold_addr_q[2]``
     - +3.9
     - 1
     - 64.1 / 75.0
     - the port's zero minimum delay
   * - ``g_lane[3].u_lane.rho_q[4][9]``
     - ``g_lane[3].u_lane.term_q[8][11]`` (SI)
     - +5.5
     - 0
     - 175.6 / 208.7
     - clock skew (33.1 ps) on a scan hop
   * - ``pwdata[31]`` (input)
     - ``u_regs.hold_wdata_q[31]``
     - +5.9
     - 2
     - 64.1 / 75.1
     - the port's zero minimum delay

Hold at FF is thinner than in ``signoff-2`` (+3.4 against +4.5 ps), because the repair
now pads no end that meets its 8 ps margin in the flow's own timing.

Not covered
-----------

The DRC deck ran on 124 of the die's 620 windows, which the command draws; the others
were not checked in this run. 159,441 markers lay in 15 rules that stock blocks break
too and are not judged. The ``rtl`` check rests 2,693 compare points of the lanes'
metric and search registers on random runs; our own proofs cover the netlists in full.
Every path that touches an SRAM, and the SRAMs' power, are estimates (typical views
only).
