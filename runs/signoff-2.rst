signoff-2: whole sign-off run, SIGNOFF PASS
===========================================

The layout of commit ``e2da5bd`` (RTL of ``35cba24``, power grid with six M7 and two
M6 straps a net in each 12 um, flow at 4 threads from synthesis to GDS) went through
every check of the sign-off command in both modes
(``signoff run signoff/aragats_sdm.toml -j 8 --record``, 28 minutes). The last line
was::

    SIGNOFF PASS aragats_sdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-1``
     - ``signoff-2``
   * - setup slack ``func`` SS / TT / FF, TNS
     - +23.3 / +109.6 / +151.6 ps, 0
     - +19.2 / +114.0 / +155.6 ps, 0
   * - hold slack ``func`` SS / TT / FF
     - +22.4 / +13.6 / +4.7 ps
     - +21.1 / +12.0 / +4.5 ps
   * - setup slack ``shift`` SS, TNS
     - +4,829 ps, 0
     - +4,924 ps, 0
   * - hold slack ``shift`` SS / TT / FF
     - +22.4 / +13.6 / +4.7 ps
     - +21.1 / +12.0 / +4.5 ps
   * - clock skew, port skew (window 37 ps), clock slew
     - 33.6, 15.7, 30.3 ps
     - 46.4, 19.1, 30.7 ps
   * - global-route overflow (edges over the reserve, edges short of tracks)
     - 26, 0
     - 7, 0
   * - router violations, wire length, vias
     - 0, 787,530 um, 946,370
     - 0, 812,827 um, 965,010
   * - placed cells, standard-cell area
     - 93,039, 13,816 um2
     - 92,683, 13,787 um2
   * - hold buffers (after the tree, at global route)
     - 5,772
     - 5,512 (3,047 and 2,465)
   * - power at TT (of it SRAMs)
     - 145.9 mW (110.7 mW)
     - 85.7 mW (50.5 mW)
   * - IR drop VDD / VSS
     - 11.22% / 9.07%
     - 2.97% (20.8 mV) / 2.76% (19.3 mV)
   * - coverage lines / branches
     - 97.83% / 96.88%
     - 99.29% / 98.66%
   * - mutants all / control
     - 100% / 95%
     - 100% / 100%
   * - ``rtl`` registers proved, the rest by 64 random runs
     - failed (244 differ)
     - 11,525 of 14,216, 0 differences
   * - DRC violations (124 of 620 windows), LVS
     - 0, pass
     - 0, pass

The ``rtl`` check passes since the register arrays are loaded element by element
(``signoff-1.rst``). 2,691 of its 44,767 compare points, all in the lanes' metric
and search registers, rest on 64 random runs of 20,000 cycles instead of a proof; the
equivalence proofs of our own (``make equiv``, ``make equiv-layout``) prove the
synthesized and final netlists equal to the RTL in full.

The deepest IR point is at ``clkbuf_leaf_44_clk`` (111.3, 102.9 um), in the middle of
the west arm, 27 um below the notch level. The drop is 0.9% of the supply under the
limit on VDD. The SRAMs count the specification's 2.5 and 5 mW from copies of their
views without the kit's placeholder power, and their share is marked as an estimate by
the sign-off command, as is every path that touches an SRAM (typical views only).

The DRC deck ran on 124 of the die's 620 windows, which the command draws; the other
windows were not checked in this run. 154,778 markers lay in 16 rules that stock blocks
break too and are not judged.

The global route still ends with 7 gcell edges over the reserve that each layer keeps
back (one track each, on M2, M3, M4 and M6); none is short of tracks, and the detailed
router routed them with no violation.

Own checks on the same database: layer check 0 shapes above M7 in the final DEF and
GDS; floorplan, Vt and port-register checks of the final layout pass (SLVT 16.0% of
92,683 cells, utilization 61.5% of the L, notch empty); the scan shift passes all 32
chains (14,182 cells, 16,794 bits); the equivalence proof of the final netlist passes
in 95 s; the abstract check passes.
