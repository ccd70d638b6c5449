power-2: power levers of release 2.0
=====================================

Release 2.0 must bring own power at full load (``power_mw - macro_power_mw`` over the
workload's steady window) to at most 76.29 mW and leakage to at most 0.1287 mW, 85% and
70% of release 1.2's 89.754 mW and 0.1839 mW in run ``power-1.2``. We tried the levers
of the design specification (Power at full load, Levers of release 2.0) one or two at
a time, each in a full layout of the folded RTL (``710020a`` and later) on a scratch
branch, and measured each layout with the sign-off's power check alone::

   make final
   signoff run signoff/aragats_sdm.toml --only power -j 4 --out build/signoff/power

The IR check ran as well (``--only power,ir``) on ``fold``, ``e5`` and ``c1``. The
layouts are named ``power-2/<name>`` elsewhere and by their short names here. Every
power check that finished passed its own items and counted activity from 8,070 to 12,597 ns, as in
``power-1.2``.

Results
-------

Own power and its split are in mW. The split sums the power table of each run by cell:
clock-tree buffers, registers (spare flip-flops included), other buffers and inverters,
and the rest of the logic. Hold buffers (0.21 to 0.36 mW) and clock gates (about 0.13
to 0.16 mW) are in own power but in no column. Flow WNS is the worst setup slack of the
flow's final report, overflow the global router's count, and SLVT the share of cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Own power
     - Leakage
     - Clock tree
     - Registers
     - Buffers and inverters
     - Other logic
     - Flow WNS (ps)
     - Overflow
     - SLVT
   * - ``power-1.2``
     - release 1.2 (ECO layout)
     - 89.754
     - 0.1839
     - 11.71 (with gates)
     - 35.38
     - see record
     - see record
     - n/a
     - 17
     - 17.3%
   * - ``fold``
     - folded RTL, release 1.2's flow
     - 92.16
     - 0.1744
     - 11.48
     - 34.24
     - 20.98
     - 25.02
     - 10.44
     - 11
     - 14.4%
   * - ``e2``
     - ``fold``, clock tree of BUFx4 to BUFx12
     - 92.72
     - 0.1777
     - 10.29
     - 34.09
     - 22.84
     - 25.02
     - 19.13
     - 10
     - 14.1%
   * - ``e7``
     - ``e2``, no buffers from setup repair on global routes
     - 87.59
     - 0.1771
     - 10.28
     - 35.86
     - 15.34
     - 25.63
     - 11.48
     - 10
     - not read
   * - ``e8``
     - ``e7``, no SLVT from the tree's repair, SLVT priced at 0.3 in synthesis
     - 87.53
     - 0.1049
     - 10.40
     - 35.75
     - 15.81
     - 25.06
     - 11.17
     - 17
     - 5.4%
   * - ``e5``
     - ``e2``, word register idle in traffic, mesh of three M6 and seven M7 straps,
       threshold voltages by slack
     - 81.40
     - 0.1391
     - 10.74
     - 32.70
     - 13.95
     - 23.58
     - 9.04
     - 31
     - 11.0%
   * - ``c1``
     - RTL without the word register (``4c6b60f``), ``e7``, threshold voltages by
       slack, the same mesh
     - 80.85
     - 0.1347
     - 9.53
     - 32.50
     - 13.54
     - 24.91
     - 13.86
     - 14
     - 11.7%
   * - ``e9``
     - ``c2`` (``c1`` with two M6 straps a net), power-weighted synthesis on random
       activity
     - 79.19
     - 0.1091
     - 9.62
     - 33.09
     - 12.42
     - 23.70
     - 13.86
     - 15
     - 7.8%
   * - ``c3``
     - ``c1`` with the changes of ``e8``
     - 82.06
     - 0.0887
     - 9.56
     - 32.54
     - 15.12
     - 24.49
     - 12.96
     - 31
     - 4.2%
   * - ``c4``
     - ``c3``, power-weighted synthesis on random activity
     - not measured
     -
     -
     -
     -
     -
     - 2.59
     - 21
     - 3.1%
   * - ``c5``
     - ``c3``, soft placement blockage 4 um deep in front of each prior macro's pin edge
     - 81.53
     - 0.0917
     - 9.46
     - 32.90
     - 14.12
     - 24.69
     - 13.66
     - 16
     - 4.9%
   * - ``c6``
     - main at ``b445ce6`` (the flow of ``c3``), power-weighted synthesis on the
       workload's port activity
     - 80.57
     - 0.0779
     - 9.84
     - 32.43
     - 13.99
     - 23.96
     - 12.18
     - 51
     - 3.1%
   * - ``c7``
     - ``c6`` with SLVT allowed in the tree's repair
     - not measured
     -
     -
     -
     -
     -
     - 14.40
     - 47
     - 7.1%
   * - ``c8``
     - main at ``40211cd`` (``c3`` with the VSS strap along the south edge)
     - 81.94
     - 0.0915
     - 10.13
     - 32.62
     - 14.24
     - 24.60
     - 10.55
     - 20
     - 4.7%

The SRAMs' pin nets, which count in macro power, drew 1.16 mW in ``fold``, ``e2`` and
``e7`` and 1.26 mW in ``e8``, where the word register still took the prior macros'
output, and 2.15 to 2.57 mW in ``e5``, ``c1``, ``e9``, ``c3``, ``c5`` and ``c6``, where the
lanes' term logic takes it directly. Own power leaves that increase out, as the
specification defines it.

The IR check at full load:

.. list-table::
   :header-rows: 1

   * - Run
     - Mesh
     - Power (mW)
     - VDD
     - VSS
   * - ``power-1.2``
     - release 1.2's
     - 140.95
     - 3.54% (FAIL)
     - 3.63% (FAIL)
   * - ``fold``
     - release 1.2's
     - 143.32
     - 3.75% (FAIL)
     - 3.85% (FAIL)
   * - ``e5``
     - three M6 and seven M7 straps a net, no VSS strap along the south edge
     - 133.55
     - 3.11% (FAIL)
     - 3.43% (FAIL)
   * - ``c1``
     - as ``e5``
     - 133.06
     - 2.97%
     - 3.41% (FAIL)
   * - ``c8``
     - as ``c1``, with the VSS strap along the south edge
     - 134.28
     - 3.03% (FAIL)
     - 3.14% (FAIL)

Cause and effect
----------------

The largest single gain came from the setup repair on global routes (``e2`` to ``e7``).
Free to buffer, it had put the buffers and inverters of the first layouts of the
folded RTL at 21 to 23 mW. Limited to sizing, pin swaps and taking buffers out, it cut
them by 7.5 mW and own power by 5.1 mW, at 7.7 ps of flow WNS, about what the mixed
clock tree had gained in ``e2`` (10.44 to 19.13 ps). The tree itself saved 1.2 mW of
clock power, but in ``e2`` the other buffers rose by more.

Removing the prior word register took 3.4 mW off the registers and 0.75 mW off the
clock tree (``e7`` to ``c1``), 4.1 mW against the 3.5 mW that ``power-1.2`` gave for
the register and its gates and trees. About 1.0 mW of it reappears as macro power.
The register of ``e5``, kept for register accesses and idle in traffic, gave about the
same register power (32.70 mW), and main carries the removal (``4c6b60f``).

Once the tree's repair could no longer use SLVT and synthesis priced it at 0.3, SLVT
fell to 5.4% of the cells in ``e8`` (14.1% in ``e2``) and from 11.7% to 4.2% in ``c3``,
and leakage by 41% (``e7`` to ``e8``) and 34% (``c1`` to ``c3``). In ``c3`` the dynamic power rose by 1.2 mW in the logic, so the lever is not
free on the RTL without the word register. It costs up to 0.9 ps of flow WNS and, in
``c3``, 17 more overflows. ``c7`` confirms the timing side from the other direction:
with SLVT allowed again in the tree's repair it had 2.2 ps more flow WNS than ``c6``
and 7.1% SLVT.

Threshold voltages by slack after routing were never run alone. A probe on the final
layout of ``fold`` changed 27,786 cells and cut the leakage at SS by 8%, but the new
input capacitances took the worst slack from 10.44 to 9.86 ps. The flow now gives back
changed cells on or beside the worst path until it stands where it did (``3f7503c``).

Power-weighted synthesis gave the lowest own power of the series, 79.19 mW in ``e9``,
and 1.5 mW less than ``c3`` in ``c6``. On random activity it left ``c4`` at 2.59 ps of
flow WNS, under the 10 ps that the timing views must keep, so ``c4`` was dropped. On
the workload's port activity (``c6``) timing held, but overflow rose from 31 to 51, the
most of the series. Main does not use it.

Overflow gathers at the prior macros' pin edges, lane 1's at x about 126 um and y 0 to
47 um and lane 2's at x about 216 um and y 56 to 103 um, and at the notch's inner corner.
The soft blockage of ``c5`` kept global placement 4 um away from those edges and took
``c3``'s overflow from 31 to 16, with 0.5 mW less own power and 0.7 ps more flow WNS.
It is not on main.

The IR check of ``c1`` failed on VSS alone, 3.412% at ``clkbuf_1_0_0_clk``::

   FAIL  ir           1 of 2 items passed, 930 s
           fail drop/VSS: 3.412 % (at most 3), 23.9 mV at clkbuf_1_0_0_clk (118.584, 67.5)
   figures: power_mw=133.06

Without the strap along the south edge, the first VSS M6 strap sat 5 um up, and each
VSS feed of that edge carried 3.7 mA over 4.5 um of its M7 strap to reach it. The
strap is back in ``40211cd``, and ``c8`` measures that mesh.

We also tried the timing repair's own power recovery on the final layout of ``fold``
and after global routing (layouts ``e1`` and ``e3``, the second with RVT scan
flip-flops allowed). At setup margins of 12 and 25 ps it changed nothing, because it
took the design as missing its margin. Neither layout went to the power check.

Failures
--------

- ``c4`` met timing in the flow with 2.59 ps only and was dropped before its power was
  known.
- ``c9`` and ``c10`` (main at ``40211cd`` with the give-back of the worst path in the
  threshold-voltage step and a price on cell pins in synthesis, ``c10`` also with
  power-weighted synthesis on random activity) stopped in global placement, because a register of the LLR
  buffer stayed far from every spare group::

     [ERROR FLW-0894] Register u_out.g_slice\[3\].g_entry\[11\].entry_q\[12\]$_DFF_P_ is still 53.4 um from a spare group after 32 added groups.

  ``c10`` stopped the same way at 41.2 um. Both carry the fix of ``7cf7cb5`` for
  registers that placement leaves over a macro or its halo, so these registers miss
  their reach for another reason, which has not been traced.
- The disk filled once during the series and stopped three runs. The one that left no
  result is the power check of ``c4``, which ended with ``OSError: [Errno 28] No space
  left on device`` after its workload run had printed no verdict. It was not repeated,
  because ``c4`` had already failed on timing.

Second series
-------------

The runs after ``c8`` took power-weighted synthesis and the soft blockages into the
flow and worked on IR, which ``c8`` still missed by a little on both rails. Each is a
full layout with ``signoff run signoff/aragats_sdm.toml --only power,ir``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Own (mW)
     - Leakage (mW)
     - VDD
     - VSS
     - Flow WNS (ps)
     - Overflow
   * - ``c11``
     - ``c8`` with power-weighted synthesis (random activity), SLVT allowed in the
       tree's repair, soft blockages before the prior macros
     - 79.52
     - 0.0983
     - 2.95%
     - 3.007% (FAIL)
     - 13.97
     - 28
   * - ``c12``
     - ``c11`` without SLVT in the tree's repair
     - not measured
     -
     -
     -
     - 1.41
     - 30
   * - ``c13``
     - ``c11`` with four M6 straps a net
     - not read
     -
     - 2.78%
     - 2.82%
     - -8.66
     - 55
   * - ``c15``
     - ``c11`` with the south edge straps at the least spacing and a VSS strap at
       the notch; pdngen dropped both without a message
     - 79.85
     - 0.0986
     - 2.99%
     - 3.32% (FAIL)
     - 14.49
     - 40
   * - ``c16``
     - ``c17`` with one more M6 strap in every 12 um step
     - not measured
     -
     -
     -
     - 2.96
     - 108
   * - ``c17``
     - ``c11`` with a narrower VSS strap along the notch's lower edge
     - 80.05
     - 0.0988
     - 2.97%
     - 3.05% (FAIL)
     - 14.58
     - 46
   * - ``c18``
     - ``c17`` with VSS nearest the south edge
     - 79.64
     - 0.1036
     - 3.06% (FAIL)
     - 2.91%
     - 12.88
     - 31
   * - ``c19``
     - ``c17`` without the notch strap and with eight M7 straps a net
     - 80.27
     - 0.1009
     - 2.92%
     - 2.90%
     - 14.34
     - 38
   * - ``c20``
     - ``c19`` with synthesis weighing power at 2
     - 79.81
     - 0.1013
     - 2.83%
     - 3.00%
     - 14.23
     - 83

A fourth M6 strap a net met IR but took 22 ps of setup and doubled the overflow, as
the lanes' buses run on M6; one more M6 strap in every other step still took 11 ps.
The drop is spread over the west arm rather than made at a few points, so it follows
the mesh's sheet resistance: the feeds' first microns and the straps along the edges
moved it by a few tenths of a percent at most. M7 had the room: with eight straps a
net its signal wiring fell to one track between two straps, and the router still
ended with no violation. ``c19`` is release 2.0's layout. Weighing power at 2 in
synthesis saved nothing against 1.

Not measured
------------

The power of ``c2``, ``c4``, ``c7``, ``c12`` and ``c16``. No layout of the series was signed off in full. Sign-off setup and hold at SS
and FF in both modes, the timing views' minimum period against the 10 ps guard, hold
in the flow, DRC and the SLVT share of ``e7`` and ``c8`` were not read. The
threshold-voltage step with the give-back of the worst path (``3f7503c``) has not been
through a full layout. The share of each lever is taken from the runs that differ in
it, and some pairs differ in more than one change (``e7`` to ``c1``, ``c2`` to
``e9``). As in ``power-1.2``, the activity comes from a run without cell delays, so
glitch power is left out.

No layout reached the own-power target. The lowest, ``e9``, is 2.9 mW over 76.29 mW,
and release 2.0's (``c19``) 4.0 mW.
Leakage met its target in every layout with the SLVT lever (``e8``, ``c3``, ``c5`` and
``c6``) and in ``e9`` (0.1091 mW), and missed it in ``fold``, ``e2``, ``e7``, ``e5`` and
``c1``.
