# Aragats-SDM

Aragats-SDM is the MIMO detector and shaped 1024-QAM soft demapper of a microwave
backhaul modem. It takes one OFDM tone of four antennas every two cycles, applies its
tone group's 4x4 MMSE-IRC weights, and turns each of the four streams into ten max-log
LLRs with shaping priors, by an exact minimum search over all 32 levels of each PAM
axis. The block is one flat level, `aragats_sdm`, on ASAP7 with seven metal layers
(M1 to M7), with a 1.35 GHz datapath clock, an APB3 control port on its own clock,
12 weight SRAMs and 4 prior-table SRAMs, in an L-shaped outline that leaves its
north-east corner to the weight-compute engine.

Release 2.0 is a new layout of the block with the function of release 1.2. Its RTL
carries release 1.2's metal-only change (`STATUS.INCOMPLETE` and `ID` `0x5344_4D02`),
the prior tables no longer register the macros' output, and synthesis and the layout
flow were set to spend less power. At full load the block's own cells draw 80.27 mW,
10.6% less than release 1.2's 89.75 mW, and a denser supply mesh brings the static
IR drop under the 3% limit that release 1.2 missed at full load. The goal of 15% less
own power was not met (see Targets and results).

Release 1.1 added 70 groups of spare cells and a revision byte in `ID` that a change of
metal alone can set, with `make eco`, a scripted metal-only ECO stage that wires a
change on them. Release 1.2 was the first such change, wired from eleven spare cells on
the release 1.1 layout: a sticky flag, `STATUS.INCOMPLETE` (bit 9), set when the weight
engine starts a record while another is still open, and the revision `0x02`.

![Routed layout](doc/layout_routed.png)

*The routed block of release 2.0, its standard cells coloured by unit as the key shows and the SRAMs hatched over their unit's colour; the black marks are the spare cells, grey cells belong to no unit (clock trees, hold and repair buffers, top-level logic), and fill, decap and tap cells are left out.*

![M6 and M7 at the notch's inner corner](doc/layout_corner.png)

*The M6 and M7 wires of release 2.0 in a 40 x 30 um window around the notch's inner corner at (184.0, 104.0) um, the power straps pale under the signal wires; on M7 the straps of the denser mesh leave one signal track between two of them.*

![The change of release 1.2](doc/layout_eco.png)

*The change of release 1.2 on the release 1.1 layout: the eleven spare cells that it took, its eleven new nets, and the base nets that it rerouted (spare tie nets left out).*

## Releases

| Release | Commit | Layout | What it brought | Verdict | Run |
|---|---|---|---|---|---|
| 1.0 | `3d655bc` | `make final` at that commit | the block signed off on the seven-layer stack, with its views and integration notes | SIGNOFF PASS, 29 passed | `release-1.0` |
| 1.1 | `08112ea` | `make final` (the base of release 1.2) | spare cells, the metal-programmable revision (`ID` still `0x5344_4D01`) and the metal-only ECO stage | SIGNOFF PASS, 29 passed | `release-1.1` |
| 1.2 | `df9937c` | `make eco ECO=incomplete` on the release 1.1 base: the same cells and layers below V1, twelve routing masks remade | `STATUS.INCOMPLETE` and `ID` `0x5344_4D02` as a metal-only change | SIGNOFF PASS, 30 passed (the base: 29 passed) | `release-1.2` |
| 2.0 | `9ad58c7` | `make final` at that commit | a new layout with release 1.2's function: 10.6% less own power and the IR limit met at full load, new timing models and supply straps | SIGNOFF OPEN, 28 passed, the own-power goal open; the release bars fail on that goal alone | `release-2.0` |

Releases 1.0 to 1.2 were signed off against the limits as they were locked at their
release, which averaged power and IR over the whole workload run, and their testbench
was not yet part of the lock. The lock now holds release 1.2's testbench and limits that
take power and IR over the workload's steady window (full load), so the sign-off of
any of those commits, repeated today, reports the lock as changed (its `lock` check
fails on the changed files). Release 1.2's layout was measured again over that window
(run `power-1.2`) and misses the specification's 3% IR limit at full load. Releases 1.0
and 1.1 were not measured again. Release 2.0 is signed off against the present lock.

Each release builds from its own commit: `make signoff` on a fresh clone with an empty
`build/` rebuilds everything from the technology set-up script to the GDS, runs the
project's own checks and the views, and ends in the whole sign-off; the release bars are
then run on that build. For release 1.2, `make signoff` also built the released
metal-only change on the release 1.1 base and signed it off with its own configuration.
From release 2.0 on, that change is part of the RTL, and `make signoff` signs off the
layout of `make final` alone.

`signoff/pending` holds one open item, the own-power goal of release 2.0 (below).
Two points of the verdict rest on our modelling, and are stated here so that the chip
team can weigh them. The SRAMs have typical timing views only, so paths through them
and their power are estimates. The kit's SRAM views also carry placeholder power
(3.8 mW a macro in the workload), which the sign-off command would add to the
specification's SRAM power for the IR analysis; sign-off therefore reads copies of
those views without power tables (`scripts/sram_power_view`), so that each SRAM counts
the specification's 2.5 or 5 mW. With the placeholder power on top, the layout has not
been analysed. The IR limit holds at full load only when the top level feeds the
block's strap ends on the notch's edges as well as on the outer edges
(`doc/integration.rst`, Power), and it leaves the top's own grid 0.08% of the supply
on VDD and 0.10% on VSS.

**RTL freeze** is at commit `35cba24`. Its synthesized netlist has 77,824 cells (16 of
them SRAMs) and 25,743 um2 of cell area by Liberty (11,092 um2 of standard cells and
14,651 um2 of SRAMs). The outline that 56% utilization gives is a 304.992 x 190.620 um
bounding box with a 120.960 x 86.670 um notch at the north-east corner, derived in
`doc/plan.rst` (Floorplan), and every release keeps it. Release 1.1 took the revision
byte of `ID` from eight kit tie cells, one a bit, so that a change of metal alone can
set it (commit `54bbde8`). Release 1.2 changed no file of `rtl/`: its RTL change was a
patch in `eco/incomplete`. Release 2.0 folds that patch into `rtl/`, the testbench and
the model (commit `710020a`) and removes the prior tables' word register (commit
`4c6b60f`), and synthesis gives 79,652 cells besides the SRAMs.

## Targets and results

Runs are named as in `runs/README.rst`. Every release 2.0 figure below is from
`signoff-6`, the closure run of the release candidate (`make signoff` with the project's
own checks, the views and the whole sign-off on the layout of `make final`), unless its
row names another run. The release run `release-2.0` on a fresh clone of `9ad58c7` gave
the same layout byte for byte and the same figures.
Power and IR are taken over the workload's steady window (8,070 to 12,597 ns of the
12,623 ns run), which is full load. Release 1.2's figures beside them are from its
release run, or at full load from `power-1.2`.

| Target | Specification | Release 2.0 | Release 1.2 |
|---|---|---|---|
| Own power at full load | goal: at most 76.291 mW, 85% of release 1.2's | **missed**, 80.266 mW, 10.6% less (`signoff/pending`) | 89.754 mW (`power-1.2`) |
| Leakage at full load | goal: at most 0.12873 mW, 70% of release 1.2's | 0.1009 mW, 55% of release 1.2's | 0.1839 mW (`power-1.2`) |
| Power at full load | | 132.82 mW, of which 52.56 mW in the SRAMs (the specification's 50 mW and the nets they drive) | 140.95 mW, 51.20 mW in the SRAMs (`power-1.2`) |
| Static IR drop | at most 3% a rail at full load | VDD 2.92% (20.4 mV), VSS 2.90% (20.3 mV), every strap end fed | **missed**, VDD 3.54%, VSS 3.63% (`power-1.2`) |
| Static IR drop, outer edges fed alone | reported, no limit (the top feeds the notch's edges) | VDD 3.91%, VSS 3.80% at full load (`make ir-outer` on this layout) | VDD 3.28%, VSS 2.98%, whole run (`release-1.1`) |
| Setup at SS, 740.7 ps | slack at least 0, and +10 ps in the slow model | `func` +13.1 ps, TNS 0; `shift` +4,793 ps; slow model's `clk` minimum period 726.36 ps (at most 730.7) | +20.9 ps; model 732.37 ps |
| Hold at FF and SS | slack at least 0 | `func` +1.2 ps at FF, +1.6 ps at SS; `shift` the same | +4.8 ps at FF, +14.8 ps at SS |
| Cells | about 84,000 placed | 88,278 placed after routing (no fill, tap or decap), 1,232 of them spare cells and revision ties; 79,652 synthesized besides SRAMs | 89,581; 78,018 |
| Macros | 12 of 256x64, 4 of 64x256 | 12 and 4, R0 and MY only | the same |
| Throughput | at most 2 cycles a tone | 2.000 (bench `workload`) | 2.000 |
| Latency | at most 16 cycles | 13 at `LANES = 4`, 15 at `LANES = 2` (`make lanes2` on the release RTL, 4 cycles a tone) | 13, and 15 at `LANES = 2` |
| Die area (goal at RTL freeze) | at most 58,138 um2 | 58,137.6 um2 (304.992 x 190.620 um box) | the same |
| SLVT share | at most 25% | 6.8% | 17.3% |
| Start utilization | 56% | 56.7% of the L core; 60.6% after routing | 56.4%; 61.1% |
| Router DRC | none | 0 | 0 |
| Global route overflow | none | 38 gcell edges over the layers' reserve in the first pass (40 tracks), 19 after repairs, none short of tracks | 23, then 17 (`release-1.1`) |
| DRC and LVS of the GDS | clean | DRC 0 on 124 of 620 windows, LVS pass | DRC 0 on 124 of 620 windows, LVS pass |
| Routing layers | M1 to M7 only | 0 shapes above M7 in the final DEF and GDS | the same |
| Port registers | within 37 ps of the mean clock arrival | 16.9 ps at most | 19.6 ps |
| Clock skew | | 32.0 ps (`clk`) | 38.4 ps |
| Equivalence | proved | the synthesized netlist proved equal to the RTL and the final netlist to it; sign-off's `equiv` passes; the views' netlist is the proved one | proved |
| Coverage | 90% of lines and branches | 99.30% of lines, 98.68% of branches | 99.30%, 98.68% |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | 30 of 30, 20 of 20 |
| Scan shift | every chain | 32 chains, 13,183 cells, no mismatch; the 136 spare flip-flops on no chain | 32 chains, 14,182 cells |
| Reset, four-state | no unknown control output | none, on the RTL and its netlist | none |
| `STATUS.INCOMPLETE` and `ID` `0x5344_4D02` | interface specification | in the RTL; the testbench's twelve runs pass, `incomplete` and `apb` among them | wired from spares |
| Abstract against release 1.2 | signal pins, outline and chip grid straps unchanged, own straps stated | unchanged; own straps on M6 and M7 added and moved for IR (`doc/integration.rst`, Release 2.0) | equal to release 1.0's |
| Timing models against release 1.2 | each change stated | all 870 arcs of each corner kept, 864 at SS and 841 at FF moved, by up to 170 ps (`doc/integration/arcs_vs_1.2.rst`) | within 0.5 ps of release 1.1's |
| Spare cells | about 1 to 2% of placed cells, every register within 30 um of a group | 68 groups, 1,232 cells (1.40%), 25.0 um at most | 70 groups, 1,268 cells (1.42%), 24.5 um |

Closed in release 2.0: release 1.2's function in the RTL, with the locked testbench and
its checks on it (the flag is now a scan register like the others); the prior tables
without their word register (run `prior-1`); the IR limit at full load on both rails,
with three M6 and eight M7 straps a net in each 12 um (`doc/plan.rst`, Power grid); the
leakage goal; the 10 ps setup guard in the slow model, which release 1.2's model missed
by 1.7 ps; the views compared with release 1.2's, each changed arc and strap listed;
and the trial ECO moved to the new layout (revision `0x03`, `STATUS.WAITED`, a spare
placed near a port), which CI runs in place of the retired `eco/incomplete`.

Open: own power at full load is 80.266 mW, 10.6% below release 1.2's and
3.97 mW over the 76.291 mW goal (`signoff/pending`). Three attempts each gave 1 to
8 mW (run `power-2`): the layout levers (a clock tree of smaller buffers, no buffers from
setup repair on global routes, SLVT priced in synthesis, threshold voltages raised by
slack after routing), the prior tables without their word register, and power-weighted
synthesis. The lowest layout of the series drew 79.19 mW. What is left is mostly the
lanes' registers and their clock, loaded on every cycle at full load; a term stage shared
by each pair of lanes (about 4.2 mW) is the largest lever not yet tried
(`doc/plan.rst`, Levers of release 2.0). Global routing ends with 38 gcell edges over
the reserve that each layer keeps back in its first pass and 19 after repairs, against
17 in release 1.1, none short of tracks, and detailed routing is clean. The tightest
spot is at lane 1's prior macro's pin edge. A soft placement blockage before the prior
macros' pin edges took a trial layout from 31 to 16 edges (`power-2/c5`), but
power-weighted synthesis and the denser mesh brought it back up to 28 to 46 in the
second series, apart from the layouts with a fourth M6 strap a net or twice the weight
on power (55 to 108). The IR limit leaves the top's grid 0.08% of the supply on VDD
and 0.10% on VSS at full load with every strap end fed, and fed at the outer edges alone the block is 0.91% over on VDD,
so the top must feed the notch's edges. Hold at FF has +1.2 ps, into lane 0's prior
macro, whose typical-only view makes the figure an estimate. From earlier
releases: the DRC deck runs on the windows that the sign-off command draws, 124 of 620;
the `rtl` check rests the lanes' metric and search registers on random runs, which our
own proofs cover in full; the repair after the tree can swap about 21,000 cells to SLVT
when a placement leaves one or two setup misses (`doc/plan.rst`, Spare cells); and the
single equivalence proof of an ECO netlist against its RTL (`make eco-equiv-rtl`) found
no answer on the trial, so the stage proves it in two steps.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

It passed on the release 2.0 commit in 35 minutes (run `ci-6`, `ci: 12 passed, 0
failed`), beside the release run on the same machine; alone, release 1.2's took 22
minutes (run `ci-5`), and release 2.0's has not been timed alone. It runs the model's tests and the sign-off command on the
lock, the design files, the testbench, coverage and mutants, the testbench of the
trial ECO on its patched RTL (`make eco-sim ECO=trial`), and the directed test of the
held prior terms with its damaged copies (`make reload-check`), beside the layout at full size
through detailed routing and the final stage with its GDS. On the layout it then runs,
side by side, the gate script of the routed layout (`make check-route`: unplaced cells,
illegal macros, unconnected supplies, unrouted nets, router violations and negative
slack that `signoff/pending` does not list), the layer check of the final DEF and GDS,
the floorplan, Vt, port-register and spare-cell checks of the final layout (the spare
check also on a copy without one group, where it must fail), the scan shift simulation,
the equivalence proofs of the synthesized and final netlists, the early sign-off run on
the placed design, and the trial ECO on the final layout with its proof, every check of
its own and their damaged copies, and the final-layout targets on its layout (`make
eco-ci`).

Other targets of the `Makefile`:

| Target | What it does |
|---|---|
| `make platform` | seven-layer copy of the ASAP7 platform in `build/platform` and its check |
| `make synth` | synthesis at the slow corner into `build/synth` |
| `make floorplan place cts route final` | the layout flow, one database for each stage |
| `make views` | hand-off views in `build/views`: GDS, LEF abstract of the L, Liberty and SPEF at SS and FF, netlist, SDC, the models beside flat timing, the slow model's `clk` minimum period against the 10 ps guard, the arcs and the abstract compared with release 2.0's, and the integration notes' tables (`doc/integration.rst`) |
| `make ir-outer` | the static IR check with the block fed at the outer edges of the L only |
| `make hold-report` | the hold buffers of the final layout by the path each one fixes |
| `make power-breakdown` | power of a sign-off run (`POWER_RUN`) by unit, kind of cell, threshold flavour and clock gate, and the lanes' prior-term stage by part, as reStructuredText tables; `make power-breakdown-damage` and `make power-breakdown-renamed` show that it fails on a truncated power table and on a netlist whose shift copies it cannot find |
| `make reload-check` | the directed test of the held prior terms at both sizes (`tests/reload/README.rst`) and its damaged copies, each of which must fail it |
| `make pictures` | the layout pictures of this README |
| `make sim` | every testbench run in the simulator |
| `make lanes2` | synthesis and the workload at `LANES = 2`, with its latency |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized and final netlists with the RTL |
| `make early` | early sign-off of constraints and taps on the placed design |
| `make check-*` | the project's own checks (`doc/checks.rst`), `make check-spares` and `make check-spares-damage` among them |
| `make eco`, `make eco-checks`, `make eco-damage`, `make eco-equiv-damage`, `make eco-signoff` | the metal-only ECO of `eco/NAME` (`ECO=NAME`, `trial` by default) on the final layout, its checks (placement and untouched nets, layers below V1 and the masks to remake, router DRC, the proof in two steps), the damaged copies that they must refuse, and its own sign-off (`doc/plan.rst`, Metal-only ECO) |
| `make eco-source`, `make eco-sim` | the patched copy of the RTL, testbench, model and design description, and the patched testbench on the patched RTL |
| `make eco-check-final`, `make eco-report`, `make eco-views`, `make eco-pictures` | the final-layout targets on the ECO layout, the report of its nets, its hand-off views compared with release 2.0's, and its pictures |
| `make eco-test`, `make eco-ci` | `make eco` with its checks and damaged copies, and with the final-layout targets as well, as CI runs it on the trial |
| `make signoff-eco` | a change's stage, checks, final-layout targets and views, then its whole sign-off with its own configuration and the report of its nets, as release 1.2 was signed off |
| `make eco-equiv-rtl` | the single proof of the ECO netlist against the patched RTL, which found no answer on the trial |
| `make signoff` | every stage from a clean checkout to GDS, the project's own checks and the views, and the whole sign-off (`SIGNOFF_FLAGS` passes options such as `--record`) |

A stage is rebuilt when the content of its inputs changes, not their dates. `build/`
may be a link to a larger disk.

## What the project needs

- The `signoff` command, the project's sign-off. Only its SIGNOFF PASS signs the block
  off. The block is one level, so there is no flat timing across a hierarchy.
- OpenROAD-flow-scripts with its ASAP7 platform, KLayout, Python 3 with pytest, and the
  synthesis, place-and-route, simulation and equivalence tools of `tools/README.rst`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, design review, own checks |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench (`tb/README.rst`) and the SRAM models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `tech/` | technology set-up script that writes the seven-layer platform copy |
| `flow/` | flow settings and the floorplan, pin, macro, grid, scan, spare-cell and clock scripts; `flow/eco/` the ECO stage's scripts |
| `eco/` | ECO descriptions, patches and mask lists; `eco/incomplete` is release 1.2, `eco/trial` the test of the stage, not released |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
| `tools/` | everything that names the tools (`tools/README.rst`) |
