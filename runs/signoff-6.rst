signoff-6: closure run of release 2.0
=====================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on a checkout of the release
candidate, commit ``f88d323``, whose flow results were already built, so make rebuilt
no stage of the layout. It ran the project's own checks of the routed and final layout,
the scan shift, the four-state reset check, both proofs, the views, and the whole
sign-off, which ended::

   SIGNOFF OPEN aragats_sdm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but ``goals``, whose own-power item missed and is listed in
``signoff/pending``, so it stands open instead of failed::

   OPEN  goals        4 of 5 items passed, 0 s
           fail own_power_mw: 80.266 (at most 76.291) [open: own power at full load is ...]

The leakage goal and the bench's goals passed. ``drc`` ran the deck's 258 rules on
124 of the die's 620 windows with no violation, ``lvs``, ``equiv`` and ``rtl`` passed,
coverage was 99.30% of lines and 98.68% of branches, and 30 of 30 and 20 of 20 mutants
were caught. The pending item's text in the candidate still gave the own power of the
trial layouts (about 79.5 mW); main's ``signoff/pending`` gives this run's 80.27 mW.

The layout is that of ``power-2/c19``. Beside release 1.2, at full load (the workload's
steady window, 8,070 to 12,597 ns) for power and IR:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - own power (``power_mw - macro_power_mw``)
     - 89.754 mW (``power-1.2``)
     - 80.266 mW, goal at most 76.291
   * - leakage
     - 0.1839 mW (``power-1.2``)
     - 0.1009 mW, goal at most 0.12873
   * - whole block
     - 140.954 mW (``power-1.2``)
     - 132.823 mW
   * - SRAMs and the nets that they drive
     - 51.199 mW (``power-1.2``)
     - 52.557 mW
   * - static IR drop, VDD
     - 3.542% (24.8 mV, ``power-1.2``)
     - 2.920% (20.4 mV)
   * - static IR drop, VSS
     - 3.627% (25.4 mV, ``power-1.2``)
     - 2.898% (20.3 mV)
   * - setup slack, ``func`` at SS
     - +20.9 ps (``release-1.2``)
     - +13.1 ps, TNS 0
   * - setup slack, ``shift`` at SS
     - +4,881 ps
     - +4,793 ps
   * - hold slack, ``func`` at FF and SS
     - +4.8 ps, +14.8 ps
     - +1.2 ps, +1.6 ps
   * - hold slack, ``shift`` at FF and SS
     - +4.8 ps, +14.8 ps
     - +1.2 ps, +1.6 ps
   * - SLVT share of the cells
     - 17.3%
     - 6.8%
   * - placed standard cells
     - 89,581
     - 88,278
   * - synthesized cells besides SRAMs
     - 78,018 (patched RTL)
     - 79,652
   * - utilization of the L core, start and after routing
     - 56.4%, 61.1%
     - 56.7%, 60.6%
   * - global route overflow, first pass and after repairs
     - 23 and 17 gcell edges (``release-1.1``)
     - 38 (40 tracks) and 19 gcell edges, none short of tracks
   * - slow model's ``clk`` minimum period
     - 732.37 ps (``release-1.2``)
     - 726.36 ps, at most 730.7

Own power is 10.6% below release 1.2's, short of the 15% goal by 3.97 mW,
which ``signoff/pending`` lists with its reason, so the goal is open rather than
failed. Leakage is 55% of release 1.2's, within its 70% goal. The macro figure
holds the specification's 50 mW for the SRAMs and 2.56 mW in the nets that they
drive, 1.36 mW more than in release 1.2, because the prior macros' read data now go
straight into the lanes' term logic. The whole block draws 8.13 mW less. The
power and IR figures equal those of ``power-2/c19``, the same layout measured by the
same checks.

Both rails are within the 3% IR limit at full load, by 0.08% on VDD and 0.10%
on VSS::

   drop/VDD  pass  2.9197 % (at most 3), 20.4 mV at clkbuf_2_0__f_macro_clock (97.2, 98.55)
   drop/VSS  pass  2.898 % (at most 3), 20.3 mV at clkbuf_2_0__f_macro_clock (97.2, 98.28)

Timing is met in both modes at SS, TT and FF. The worst setup path at SS runs from
lane 3's prior macro into its term stage, +13.1 ps, the path that the removal of the
word register lengthened (design specification, Pipeline). The worst hold path at FF
runs from the write flag of the prior access (``u_regs.u_cfg_sync.prior_write_q``) into
lane 0's prior macro, +1.2 ps, against +4.8 ps in release 1.2 and +4.6 ps in the flow's
own report of this layout. Both paths end or start at a macro whose timing view is
typical only, so both figures are estimates. The slow model's ``clk`` minimum period of
726.36 ps puts the views' figure at +14.3 ps, 1.2 ps above sign-off's.

The project's own checks, from the make log:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routed layout (``make check-route``)
     - no unplaced cell, illegal macro, unconnected supply pin, unrouted net or router
       violation, flow setup slack 14.3 ps and hold 4.6 ps
   * - layers
     - no shape above M7 in the final DEF and GDS
   * - floorplan
     - 56.7% of the L core at the start and 60.6% after routing, 49 VDD and 48 VSS straps
       on M6 and 202 of each on M7
   * - Vt mix
     - SLVT 6.8% of 88,278 cells, every register, clock gate and clock-tree cell LVT
   * - port registers
     - every tone, weight and LLR port register within 30 um of its pin
   * - spare cells
     - 68 groups, 1,232 cells (1.40%), the farthest register 25.0 um from a group, and
       the copy without group g58 refused
   * - scan shift
     - all 32 chains with no mismatch, 31 ``clk`` chains of 422 or 423 cells and the
       ``pclk`` chain of 92, 13,183 in all
   * - four-state reset
     - no unknown control output, on the RTL and on the netlist
   * - equivalence
     - both proofs ``EQUIVALENT``, and the views' netlist is the proved one

The views passed their checks. The slow model's ``clk`` minimum period is 726.36 ps
against 732.37 ps in release 1.2, and the copy set to 740.70 ps failed as it must. All
870 arcs of each model were kept, and 864 at SS and 841 at FF moved beyond 0.5 ps or 1%,
by up to 170.2 ps at SS (``scan_out[20]`` from ``clk``) and 147.1 ps at FF, with 387 and
385 pin capacitances changed. The abstract keeps release 1.0's 453 signal pins, the
outline and the chip grid's straps. Of the block's own straps, 15 a net were added and
16 moved on M6, and 51 a net added and 125 (VDD) or 126 (VSS) moved on M7. The two
comparisons are copied to ``doc/integration/`` (``arcs_vs_1.2.rst`` and
``abstract_vs_1.2.rst``). Global routing ended its first pass with::

   [INFO GRT-9038] Overflow: 40 tracks on 38 gcell edges, 0 edges short of tracks.

and 19 gcell edges after the repairs, the tightest at (123.1, 14.8) to (125.4, 17.1) um,
at lane 1's prior macro's pin edge. Detailed routing is clean.

``make ir-outer`` on the same layout (outside this run) fed the outer edges alone and
failed, as expected without the notch's feed: VDD 3.91% (27.3 mV) at lane 2's prior
macro, VSS 3.80% (26.6 mV) at a leaf clock buffer beside it, both just under the notch's
lower edge. ``make power-breakdown POWER_RUN=build/signoff/aragats_sdm`` on this run
wrote the tables in ``doc/power/release_2.0.rst``.

The sign-off wrote its 18 recorded figures, own power among them, to
``runs/signoff.csv`` under ``aragats_sdm`` and left release 1.2's rows as they were.
Not run here: the release bars and a repeat on a fresh clone (both in run
``release-2.0``, which gave the same layout and figures), ``make lanes2`` (run on the
same RTL afterwards: latency 15 cycles, 4 cycles a tone) and ``make hold-report``. The
layout was built before the run and was not rebuilt.
