# Aragats-SDM

Aragats-SDM is the MIMO detector and shaped 1024-QAM soft demapper of a microwave
backhaul modem. It takes one OFDM tone of four antennas every two cycles, applies its
tone group's 4x4 MMSE-IRC weights, and turns each of the four streams into ten max-log
LLRs with shaping priors, by an exact minimum search over all 32 levels of each PAM
axis. The block is one flat level, `aragats_sdm`, on ASAP7 with seven metal layers
(M1 to M7), with a 1.35 GHz datapath clock, an APB3 control port on its own clock,
12 weight SRAMs and 4 prior-table SRAMs, in an L-shaped outline that leaves its
north-east corner to the weight-compute engine.

Release 1.1 adds 70 groups of spare cells and a revision byte in `ID` that a change of
metal alone can set, with `make eco`, a scripted metal-only ECO stage that wires a
change on them.

![Routed layout](doc/layout_routed.png)

*The routed block of release 1.1, its standard cells coloured by unit as the key shows and the SRAMs hatched over their unit's colour; the black marks are the spare cells, grey cells belong to no unit (clock trees, hold and repair buffers, top-level logic), and fill, decap and tap cells are left out.*

![M6 and M7 at the notch's inner corner](doc/layout_corner.png)

*The M6 and M7 wires of release 1.1 in a 40 x 30 um window around the notch's inner corner at (184.0, 104.0) um, the power straps pale under the signal wires, most of which belong to lanes 2 and 3.*

## Releases

| Release | Commit | What it brought | Verdict | Run |
|---|---|---|---|---|
| 1.0 | `3d655bc` | the block signed off on the seven-layer stack, with its views and integration notes | SIGNOFF PASS, 29 passed | `release-1.0` |
| 1.1 | `08112ea` | spare cells, the metal-programmable revision (`ID` still `0x5344_4D01`) and the metal-only ECO stage | SIGNOFF PASS, 29 passed | `release-1.1` |

Each release builds from its own commit: `make signoff` on a fresh clone with an empty
`build/` rebuilds everything from the technology set-up script to the GDS, runs the
project's own checks and the views, and ends in the whole sign-off; the release bars are
then run on that build (`signoff run signoff/aragats_sdm.toml --release`).
`signoff/pending` is empty. Two points of the verdict rest on our modelling, and are
stated here so that the chip team can weigh them. The SRAMs have typical timing views
only, so paths through them and their power are estimates. The kit's SRAM views also
carry placeholder power (3.8 mW a macro in the workload), which the sign-off command
would add to the specification's SRAM power for the IR analysis; sign-off therefore
reads copies of those views without power tables (`scripts/sram_power_view`), so that
each SRAM counts the specification's 2.5 or 5 mW. With the placeholder power on top, the
layout has not been analysed. The IR limit holds only when the top level feeds the
block's strap ends on the notch's edges as well as on the outer edges
(`doc/integration.rst`, Power).

**RTL freeze** is at commit `35cba24`. Its synthesized netlist has 77,824 cells (16 of
them SRAMs) and 25,743 um2 of cell area by Liberty (11,092 um2 of standard cells and
14,651 um2 of SRAMs). The outline that 56% utilization gives is a 304.992 x 190.620 um
bounding box with a 120.960 x 86.670 um notch at the north-east corner, derived in
`doc/plan.rst` (Floorplan). One RTL change followed, for release 1.1 (commit `54bbde8`):
the revision byte of `ID` comes from eight kit tie cells, one a bit, so that a change of
metal alone can set it. `ID` reads the same, and the synthesized netlist has 77,872
cells besides the SRAMs.

## Targets and results

Runs are named as in `runs/README.rst`. Every figure below is from `release-1.1`, the
release run of commit `08112ea` on a fresh clone (layout from synthesis to GDS at 4
threads, the project's own checks and the views, then every check of the sign-off
command in both modes, and the release bars), unless its row names another run. Its
final DEF is byte for byte that of `signoff-4`, the whole sign-off run that recorded the
figures, and of CI's run `ci-4`. `eco-trial-2` is the ECO trial on that layout and
`route-5` the overflow comparison with and without the spare groups.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 740.7 ps | slack at least 0 | +20.9 ps in `func`, TNS 0; +4,881 ps in `shift` | release-1.1 |
| Hold at FF and SS | slack at least 0 | `func` +4.8 ps at FF, +14.8 ps at SS; `shift` the same | release-1.1 |
| Cells | about 84,000 placed | 77,872 synthesized besides SRAMs, 89,581 placed after routing (no fill, tap or decap), 1,276 of them spare cells and revision ties; breakdown in `doc/plan.rst` (Planned size) | release-1.1 |
| Macros | 12 of 256x64, 4 of 64x256 | 12 and 4, R0 and MY only | release-1.1 |
| Throughput | at most 2 cycles a tone | 2.000 | release-1.1 (bench `workload`) |
| Latency | at most 16 cycles | 13 at `LANES = 4`, 15 at `LANES = 2` | release-1.1, `make lanes2` |
| Die area (goal at RTL freeze) | at most 58,138 um2 | 58,137.6 um2 (304.992 x 190.620 um box) | release-1.1 |
| SLVT share | at most 25% | 17.3% | release-1.1 (final layout check) |
| Start utilization | 56% | 56.4% of the L core; 61.1% after routing | release-1.1 (floorplan check) |
| Static IR drop | at most 3% a rail | VDD 2.34% (16.4 mV), VSS 2.39% (16.8 mV), at 86.0 mW, every strap end fed | release-1.1 |
| Static IR drop, outer edges fed alone | | VDD 3.28% (22.9 mV), VSS 2.98% (20.9 mV): the top must feed the notch's edges | release-1.1 (`make ir-outer`) |
| Router DRC | none | 0 | release-1.1 |
| Global route overflow | none | 17 gcell edges over the layers' reserve after repairs (23 in the first pass), none short of tracks | release-1.1, `route-5` |
| DRC and LVS of the GDS | clean | DRC 0 on 124 of 620 windows, LVS pass | release-1.1 |
| Routing layers | M1 to M7 only | 0 shapes above M7 in the final DEF, the GDS and the views' GDS | release-1.1 (layer check) |
| Port registers | within 37 ps of the mean clock arrival | 19.6 ps at most | release-1.1 |
| Clock skew | | 38.4 ps (`clk`), slew 28.3 ps | release-1.1 |
| Hold buffers | 4,000 to 10,000 planned | 1,283 (970 after the tree, 313 at global route); 742 at input ports | release-1.1 (`make hold-report`) |
| Equivalence | proved | synthesized and final netlists proved equal to the RTL; the views' netlist is the proved one | release-1.1 |
| Coverage | 90% of lines and branches | 99.29% of lines, 98.66% of branches | release-1.1 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | release-1.1 |
| Scan shift | every chain | 32 chains, 14,182 cells, no mismatch; the 140 spare flip-flops on no chain | release-1.1 (`make check-scan`) |
| Reset, four-state | no unknown control output | none, on the RTL and the netlist | release-1.1 (`make check-reset-x`) |
| Spare cells | about 1 to 2% of placed cells, every register within 30 um of a group | 70 groups, 1,268 cells (1.42%), farthest register 24.5 um | release-1.1 (`make check-spares`, which fails on a copy without one group) |
| Revision | any value by metal alone, `ID` `0x5344_4D01` | eight tie cells with an opposite tie beside each; `ID` reads `0x5344_4D01`, and the ECO trial set `0x02` in metal | release-1.1 (bench `apb`), `eco-trial-2` |
| Abstract against release 1.0 | pins and straps unchanged, or each difference stated | all 822 pin and strap shapes equal | release-1.1 (`make views`) |
| Metal-only ECO trial | base layers unchanged, netlist proved, timing and DRC clean | 26 nets touched, 9 spares used, 19 layers below V1 equal, proved in two steps, setup +20.9 ps, hold +4.8 ps at FF, router DRC 0 | `eco-trial-2` |

Closed in release 1.1: spare cells in 70 groups over the whole L, in proportion to the
registers, locked after detailed placement and left alone by every later step
(`doc/plan.rst`, Spare cells); the revision byte of `ID` from tie cells, each with its
opposite beside it; the metal-only ECO stage, which wires a described change on spares
and revision ties, reroutes only the touched nets around the held wiring, and checks the
placement, the untouched nets, the layers below V1, router DRC and the proof
(`doc/plan.rst`, Metal-only ECO); the abstract's pins and straps checked against release
1.0's; the integration notes on spares and the revision.

Open: the global route ends with 17 gcell edges over the reserve that each layer keeps
back (one track each, none short of tracks, and detailed routing is clean), 13 of them at
the pin edge of lane 1's prior macro, where M6 is the only horizontal layer over a
macro. The same sources without spare groups end with 13 (`route-5`), and release 1.0 with 5;
a keep-out at the pin edges, lanes 2 and 3 spread, and the block's own M6 straps taken
off the macros each moved or grew the overflow before (runs `route-3` and `route-4`).
Fed at the outer edges alone, VDD drops 3.28% in the south-east arm, so the top
must feed the notch's edges. The DRC deck runs on the windows that the sign-off command
draws, 124 of 620. The `rtl` check proves 11,520 of 14,216 registers and rests the
lanes' metric and search registers on random runs; our own equivalence proofs cover them
in full. The repair after the tree can swap about 21,000 cells to SLVT when a
placement leaves one or two setup misses: two earlier spare layouts ended at 27.1% and
32.5% SLVT, and the final layout check is what catches it (`doc/plan.rst`, Spare
cells). A spare flip-flop that an ECO uses stays off the scan chains, so its state is
neither loaded nor observed in test. The single equivalence proof of an ECO netlist
against its RTL (`make eco-equiv-rtl`) found no answer in three tries (`eco-trial-1`,
`eco-trial-2`); the stage proves it in two steps instead. Hold at FF has 4.8 ps, on a
scan hop in the LLR output.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

It takes about 16 minutes on this machine (run `ci-4`), most of it in the ECO trial. It runs the model's
tests and the sign-off command on the lock, the design files, the testbench, coverage
and mutants, beside the layout at full size through detailed routing and the final
stage with its GDS. On the layout it then runs, side by side, the gate script of the
routed layout (`make check-route`: unplaced cells, illegal macros, unconnected
supplies, unrouted nets, router violations and negative slack that `signoff/pending`
does not list), the layer check of the final DEF and GDS, the floorplan, Vt,
port-register and spare-cell checks of the final layout (the spare check also on a copy
without one group, where it must fail), the scan shift simulation, the equivalence
proofs of the synthesized and final netlists, the early sign-off run on the placed
design, and the ECO trial with every check of its own and their damaged copies (`make
eco-test`).

Other targets of the `Makefile`:

| Target | What it does |
|---|---|
| `make platform` | seven-layer copy of the ASAP7 platform in `build/platform` and its check |
| `make synth` | synthesis at the slow corner into `build/synth` |
| `make floorplan place cts route final` | the layout flow, one database for each stage |
| `make views` | hand-off views in `build/views`: GDS, LEF abstract of the L, Liberty and SPEF at SS and FF, netlist, SDC, the models beside flat timing and the integration notes' tables (`doc/integration.rst`) |
| `make ir-outer` | the static IR check with the block fed at the outer edges of the L only |
| `make hold-report` | the hold buffers of the final layout by the path each one fixes |
| `make pictures` | the layout pictures of this README |
| `make sim` | every testbench run in the simulator |
| `make lanes2` | synthesis and the workload at `LANES = 2`, with its latency |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized and final netlists with the RTL |
| `make early` | early sign-off of constraints and taps on the placed design |
| `make check-*` | the project's own checks (`doc/checks.rst`), `make check-spares` and `make check-spares-damage` among them |
| `make eco`, `make eco-checks`, `make eco-damage`, `make eco-equiv-damage`, `make eco-signoff` | the metal-only ECO of `eco/NAME` (`ECO=NAME`, `trial` by default) on the final layout, its checks (placement and untouched nets, layers below V1, router DRC, the proof in two steps), the damaged copies that they must refuse, and its own sign-off (`doc/plan.rst`, Metal-only ECO) |
| `make eco-test` | `make eco` with its checks and damaged copies, as CI runs it |
| `make eco-equiv-rtl` | the single proof of the ECO netlist against the patched RTL, which found no answer on the trial |
| `make signoff` | every stage from a clean checkout to GDS, the project's own checks and the views, then the whole sign-off (`SIGNOFF_FLAGS` passes options such as `--record`) |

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
| `eco/` | ECO descriptions and RTL patches; `eco/trial` is the test of the stage, not released |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
| `tools/` | everything that names the tools (`tools/README.rst`) |
