signoff-7: closure run of release 2.1
=====================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on the release candidate, commit
``563b91c`` (branch ``held-sets``), from synthesis on. It ran the project's own checks of
the routed and final layout, the scan shift, the four-state reset check, the held-term
test with its damaged copies, both proofs, the views and the whole sign-off, which
ended::

   SIGNOFF PASS aragats_sdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Three closure runs came before it. The first, on ``9aa7f42``, with the sets of each term
in one array, stopped at the project's floorplan check, which found chain 24 empty: timing
repair had put a ``CKINVDCx20`` pair on ``scan_in[24]``, which the check did not follow
(mended in ``d5f52f7``). The second, on ``d5f52f7``, ended ``SIGNOFF FAIL`` in ``rtl`` alone, whose
reading of the RTL took the array of sets, written on two clocks, as a memory that it
could not map (``$mem_v2``); each set became a register of its own (``a6ecc28``), with the
same cells. The third, on ``a6ecc28``, ended ``SIGNOFF FAIL`` in ``electrical`` alone: one leaf of the
scan-enable tree, an RVT BUFx2 after the threshold-voltage passes, reached its far load
at 334 ps against the 320 ps limit. The flow's timer gives that tree no slew, as
functional timing holds ``scan_en`` by case analysis, and sign-off times it all the same.
Timed with sign-off's parasitics of that layout, the net reached 280 ps with the leaf in
LVT, and no other pin of the tree exceeded 255 ps with all of it in LVT, so the flow now
sets the tree's 408 buffers back to LVT after routing (``563b91c``, ``FLW-0956``). The
layout is otherwise that of the third run, built from the same files.

Figures beside release 2.0's, at full load (the workload's steady window, 8,070 to
12,597 ns) for power and IR:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``signoff-6``)
     - Release 2.1
   * - own power (``power_mw - macro_power_mw``)
     - 80.266 mW
     - 74.584 mW, goal at most 76.291
   * - leakage
     - 0.1009 mW
     - 0.10422 mW, goal at most 0.12873
   * - whole block
     - 132.823 mW
     - 125.372 mW
   * - SRAMs and the nets that they drive
     - 52.557 mW
     - 50.788 mW
   * - static IR drop, VDD
     - 2.920% (20.4 mV)
     - 2.752% (19.3 mV)
   * - static IR drop, VSS
     - 2.898% (20.3 mV)
     - 2.771% (19.4 mV)
   * - setup slack, ``func`` at SS
     - +13.1 ps
     - +14.9 ps, TNS 0
   * - setup slack, ``shift`` at SS
     - +4,793 ps
     - +4,510 ps
   * - hold slack, ``func`` and ``shift``, at FF and SS
     - +1.2 ps, +1.6 ps
     - +1.3 ps, +20.4 ps
   * - SLVT share of the cells
     - 6.8%
     - 6.5%
   * - placed standard cells
     - 88,278
     - 91,211
   * - synthesized cells besides SRAMs
     - 79,652
     - 82,411
   * - utilization of the L core, start and after routing
     - 56.7%, 60.6%
     - 57.1%, 60.9%
   * - global route overflow, first pass and after repairs
     - 38 and 19 gcell edges
     - 58 and 60 gcell edges, none short of tracks
   * - slow model's ``clk`` minimum period
     - 726.36 ps
     - 727.00 ps, at most 730.7
   * - coverage, lines and branches
     - 99.30%, 98.68%
     - 99.33%, 98.73%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20

Sign-off's items, as the run printed them::

   goals     own_power_mw: 74.584 (at most 76.291)
             leakage_power_mw: 0.10422 (at most 0.12873)
   ir        drop/VDD  2.7524 % (at most 3), 19.3 mV at clkbuf_2_0__f_macro_clock (97.146, 97.47)
             drop/VSS  2.7709 % (at most 3), 19.4 mV at clkbuf_2_1__f_u_apply__01294_ (89.748, 91.8)
   mutants   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
             survivor 110 (control): rtl/weight_apply.sv:421: u_regs.u_cfg_sync.prior_write stuck at 0
             in '!rst_n || prior_write', in the logic of u_apply.tag_valid_q

The worst setup path at SS runs from lane 3's prior macro into one of its held sets,
+14.9 ps; the worst from lanes 0, 1 and 2 are +18.1, +17.2 and +20.7 ps, each into a
held set. The worst hold path at FF runs from lane 1's prior-table profile register
(``rd_profile_q[0]``) into its macro's address pin, +1.3 ps, the same kind of path as
release 2.0's +1.2 ps into lane 0's macro; both end at a macro whose view is typical
only, so the figure is an estimate. The flow's own report of the layout gave 13.7 ps of
setup and 6.7 ps of hold slack.

The control mutant that survived is the change that the held-term test's damaged copy
``no_write_drop`` makes, which ``make reload-test-damage`` in this run showed the test
to catch (``prior_write`` and ``prior_write_presetn`` fail by an LLR mismatch). The
locked testbench has no run that sends the same group after a ``PRIOR`` write (design
review, PR-7), and only its runs count in sign-off's mutant check. ``equiv`` notes
that 1,020 of its 41,278 compare points, bits of the held sets, rest on 20,000 random
cycles; the project's own proofs in this run, the synthesized netlist against the RTL
and the final netlist against the synthesized one, both ended ``EQUIVALENT``.

Global routing overflowed more than in release 2.0: 47 of the 60 edges left after
repairs lie at lane 2's prior macro, along its pin edge (x 214 to 216 um, y 56 to
103 um) and under its south-east corner (x 200 to 240 um, y 40 to 60 um), and 10 more at
the notch's inner corner. Each is one track over the reserve, no edge is short of
tracks, and detailed routing ended with no violation.

The project's own checks, from the make log:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routed layout (``make check-route``)
     - no unplaced cell, illegal macro, unconnected supply pin, unrouted net or router
       violation, flow setup slack 13.7 ps and hold 6.7 ps
   * - layers
     - no shape above M7 in the final DEF and GDS
   * - floorplan
     - 57.1% of the L core at the start and 60.9% after routing, 49 VDD and 48 VSS straps
       on M6 and 202 of each on M7, 32 chains of 417 and 92
   * - Vt mix
     - SLVT 6.5% of 91,211 cells, every register, clock gate and clock-tree cell LVT
   * - port registers
     - every tone, weight and LLR port register within 30 um of its pin
   * - spare cells
     - 66 groups, 1,196 cells (1.31%), the farthest register 26.8 um from a group, and
       the copy without group g58 refused
   * - scan shift
     - all 32 chains with no mismatch, 31 ``clk`` chains of 417 cells and the ``pclk``
       chain of 92, 13,019 in all
   * - four-state reset
     - no unknown control output, on the RTL and on the netlist
   * - held-term test
     - 16 runs at both sizes pass; each of the three damaged copies fails its runs
   * - equivalence
     - both proofs ``EQUIVALENT``, and the views' netlist is the proved one

The views passed their checks. The slow model's ``clk`` minimum period is 727.00 ps,
and the copy set to 740.70 ps failed as it must. All 870 arcs of each model were kept;
869 at SS and 848 at FF moved beyond 0.5 ps or 1%, by up to 295.6 ps at SS (the early
fall transition of ``scan_out[16]``) and 294.4 ps at FF, with 398 pin capacitances
changed at each corner (``doc/integration/arcs_vs_2.0.rst``). The abstract keeps every
signal pin, the outline and every strap of release 2.0, the block's own included.
