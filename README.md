# Aragats-SDM

Aragats-SDM is the MIMO detector and shaped 1024-QAM soft demapper of a microwave
backhaul modem. It takes one OFDM tone of four antennas every two cycles, applies its
tone group's 4x4 MMSE-IRC weights, and turns each of the four streams into ten max-log
LLRs with shaping priors, by an exact minimum search over all 32 levels of each PAM
axis. The block is one flat level, `aragats_sdm`, on ASAP7 with seven metal layers
(M1 to M7), with a 1.35 GHz datapath clock, an APB3 control port on its own clock,
12 weight SRAMs and 4 prior-table SRAMs, in an L-shaped outline that leaves its
north-east corner to the weight-compute engine.

Release 1.1 added 70 groups of spare cells and a revision byte in `ID` that a change of
metal alone can set, with `make eco`, a scripted metal-only ECO stage that wires a
change on them. Release 1.2 is the first such change: a sticky flag, `STATUS.INCOMPLETE`
(bit 9), set when the weight engine starts a record while another is still open, and
the revision `0x02`, wired from eleven spare cells on the release 1.1 layout. It remakes
the twelve routing masks from V1 to M7 and keeps the nineteen layers below.

![Routed layout](doc/layout_routed.png)

*The routed block of release 1.1, its standard cells coloured by unit as the key shows and the SRAMs hatched over their unit's colour; the black marks are the spare cells, grey cells belong to no unit (clock trees, hold and repair buffers, top-level logic), and fill, decap and tap cells are left out.*

![M6 and M7 at the notch's inner corner](doc/layout_corner.png)

*The M6 and M7 wires of release 1.1 in a 40 x 30 um window around the notch's inner corner at (184.0, 104.0) um, the power straps pale under the signal wires, most of which belong to lanes 2 and 3.*

![The change of release 1.2](doc/layout_eco.png)

*The change of release 1.2 on the release 1.1 layout: the eleven spare cells that it took, its eleven new nets, and the base nets that it rerouted (spare tie nets left out).*

## Releases

| Release | Commit | Layout | What it brought | Verdict | Run |
|---|---|---|---|---|---|
| 1.0 | `3d655bc` | `make final` at that commit | the block signed off on the seven-layer stack, with its views and integration notes | SIGNOFF PASS, 29 passed | `release-1.0` |
| 1.1 | `08112ea` | `make final` (the base that later releases keep) | spare cells, the metal-programmable revision (`ID` still `0x5344_4D01`) and the metal-only ECO stage | SIGNOFF PASS, 29 passed | `release-1.1` |
| 1.2 | `df9937c` | `make eco ECO=incomplete` on the release 1.1 base: the same cells and layers below V1, twelve routing masks remade | `STATUS.INCOMPLETE` and `ID` `0x5344_4D02` as a metal-only change | SIGNOFF PASS, 30 passed (the base: 29 passed) | `release-1.2` |

Each release was signed off against the limits as they were locked at its release,
which averaged power and IR over the whole workload run, and its testbench was not yet
part of the lock. The lock now holds release 1.2's testbench and limits that take power and
IR over the workload's steady window, so the sign-off of any of these commits, repeated
today, reports the lock as changed (its `lock` check fails on the changed files).
Release 1.2's layout was measured again over that window (run `power-1.2`) and misses
the specification's 3% IR limit at full load. Releases 1.0 and 1.1 were not measured
again.

Each release builds from its own commit: `make signoff` on a fresh clone with an empty
`build/` rebuilds everything from the technology set-up script to the GDS, runs the
project's own checks and the views, and ends in the whole sign-off; the release bars are
then run on that build. From release 1.2 on, `make signoff` signs off the release 1.1
base first (`signoff/aragats_sdm.toml`), then builds the released metal-only change on
it with its checks, views and net report, and signs that layout off with its own
configuration (`signoff/aragats_sdm_eco.toml`), on which the release bars run.
`signoff/pending` is empty. Two points of the verdict rest on our modelling, and are
stated here so that the chip team can weigh them. The SRAMs have typical timing views
only, so paths through them and their power are estimates. The kit's SRAM views also
carry placeholder power (3.8 mW a macro in the workload), which the sign-off command
would add to the specification's SRAM power for the IR analysis; sign-off therefore
reads copies of those views without power tables (`scripts/sram_power_view`), so that
each SRAM counts the specification's 2.5 or 5 mW. With the placeholder power on top, the
layout has not been analysed. The signed-off IR figures average the whole workload run,
and even then the limit holds only when the top level feeds the block's strap ends on
the notch's edges as well as on the outer edges (`doc/integration.rst`, Power). At full
load release 1.2 misses the limit with every strap end fed.

**RTL freeze** is at commit `35cba24`. Its synthesized netlist has 77,824 cells (16 of
them SRAMs) and 25,743 um2 of cell area by Liberty (11,092 um2 of standard cells and
14,651 um2 of SRAMs). The outline that 56% utilization gives is a 304.992 x 190.620 um
bounding box with a 120.960 x 86.670 um notch at the north-east corner, derived in
`doc/plan.rst` (Floorplan). One RTL change followed, for release 1.1 (commit `54bbde8`):
the revision byte of `ID` comes from eight kit tie cells, one a bit, so that a change of
metal alone can set it. `ID` reads the same, and the synthesized netlist has 77,872
cells besides the SRAMs. Release 1.2 changes no file of `rtl/`: its RTL change is a
patch in `eco/incomplete` that make applies to a copy, so that `make final` still
builds the release 1.1 layout on which the change is wired.

## Targets and results

Runs are named as in `runs/README.rst`. Every figure below is from `release-1.2`, the
release run of commit `df9937c` on a fresh clone (the base and the change `eco/incomplete`
on it, each with the project's own checks, views and whole sign-off, then the release
bars on the change), unless its row names another run. Its final DEFs are byte for byte
those of `signoff-4` (the base, signed off for release 1.1) and `signoff-5` (the change,
the run that recorded its figures), and of CI's run `ci-5`. `eco-incomplete-1` records
how the change was wired, and `eco-incomplete-bench` the tests of the change.

The power and IR figures of those sign-offs average the whole workload run of 12,623 ns,
whose first 8 us load the prior tables and weights over APB and the weight port while
the datapath idles. Run `power-1.2` measured the released layout again over the
workload's steady window (8,070 to 12,597 ns), the full-load activity that the
specification asks for, and both sets are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 740.7 ps | slack at least 0 | +20.9 ps in `func`, TNS 0; +4,881 ps in `shift` | release-1.2 |
| Hold at FF and SS | slack at least 0 | `func` +4.8 ps at FF, +14.8 ps at SS; `shift` the same | release-1.2 |
| Cells | about 84,000 placed | 89,581 placed after routing (no fill, tap or decap), as in release 1.1, 1,276 of them spare cells and revision ties, 11 spares now in use; 77,872 synthesized besides SRAMs from the release 1.1 RTL, 78,018 from the patched RTL of release 1.2 (the reference of the proofs); breakdown in `doc/plan.rst` (Planned size) | release-1.2, release-1.1 |
| Macros | 12 of 256x64, 4 of 64x256 | 12 and 4, R0 and MY only | release-1.2 |
| Throughput | at most 2 cycles a tone | 2.000 | release-1.2 (bench `workload`) |
| Latency | at most 16 cycles | 13 at `LANES = 4`, 15 at `LANES = 2` | release-1.2, release-1.1 (`make lanes2`) |
| Die area (goal at RTL freeze) | at most 58,138 um2 | 58,137.6 um2 (304.992 x 190.620 um box) | release-1.2 |
| SLVT share | at most 25% | 17.3% | release-1.2 (`make eco-check-final`) |
| Start utilization | 56% | 56.4% of the L core; 61.1% after routing | release-1.2 (floorplan check) |
| Power | | 141.0 mW at full load, of which 89.8 mW in the block's own cells and 51.2 mW in the SRAMs (the specification's 50 mW and the nets they drive), leakage 0.184 mW; 86.0 mW averaged over the whole run (own 35.5 mW, leakage 0.217 mW) | power-1.2, release-1.2 |
| Static IR drop | at most 3% a rail | **missed at full load**, VDD 3.54% (24.8 mV) and VSS 3.63% (25.4 mV) with every strap end fed; averaged over the whole run, as signed off, VDD 2.34% (16.4 mV) and VSS 2.40% (16.8 mV) | power-1.2, release-1.2 |
| Static IR drop, outer edges fed alone | | VDD 3.28% (22.9 mV), VSS 2.98% (20.9 mV) on the base, averaged over the whole run; not run on the ECO layout or at full load, and the top must feed the notch's edges | release-1.1 (`make ir-outer`) |
| Router DRC | none | 0 on the base and 0 on the change's nets | release-1.1, release-1.2 |
| Global route overflow | none | 17 gcell edges over the layers' reserve after repairs on the base (23 in the first pass), none short of tracks; the change is routed alone around the held wiring | release-1.1, `route-5` |
| DRC and LVS of the GDS | clean | DRC 0 on 124 of 620 windows, LVS pass | release-1.2 |
| Routing layers | M1 to M7 only | 0 shapes above M7 in the final DEF, the GDS and the views' GDS | release-1.2 (layer check) |
| Port registers | within 37 ps of the mean clock arrival | 19.6 ps at most | release-1.2 |
| Clock skew | | 38.4 ps (`clk`), slew 28.3 ps | release-1.2 |
| Hold buffers | 4,000 to 10,000 planned | 1,283 (970 after the tree, 313 at global route); 742 at input ports | release-1.1 (`make hold-report`) |
| Equivalence | proved | the patched RTL's synthesized netlist proved equal to it, and the ECO layout's netlist to that netlist; sign-off's `equiv` and `rtl` pass; the views' netlist is the proved one | release-1.2 |
| Coverage | 90% of lines and branches | 99.30% of lines, 98.68% of branches | release-1.2 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | release-1.2 |
| Scan shift | every chain | 32 chains, 14,182 cells, no mismatch on the ECO layout; the 140 spare flip-flops, the flag among them, on no chain | release-1.2 (`make eco-check-final`) |
| Reset, four-state | no unknown control output | none, on the patched RTL and its netlist | release-1.2 (`make eco-check-final`) |
| `STATUS.INCOMPLETE` | set by word 0 accepted while a record is open, cleared by writing 1, kept by `presetn` alone (interface specification) | run `incomplete` passes on the patched RTL, its netlist and the ECO layout's netlist, and fails on the release 1.1 RTL; every other run passes | release-1.2, `eco-incomplete-bench` |
| Revision | `ID` `0x5344_4D02` by metal alone | revision bits 0 and 1 moved to their opposite ties; `ID` reads `0x5344_4D02` | release-1.2 (bench `apb`) |
| Layers below V1 | unchanged | all 19 equal to release 1.1's | release-1.2 (`make eco-check-layers`) |
| Masks to remake | as few as the change allows | 12: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (`eco/incomplete/masks.txt`) | release-1.2 |
| The change's nets | every net with its length, slew and slack | 30 touched (19 changed, 11 new), longest 98.8 um, worst slew 190.3 ps at SS; worst path through the change +84.6 ps setup at SS, +28.5 ps hold at FF | release-1.2 (`make eco-report`) |
| Frozen base | no cell moved or resized | 0 moved, 0 resized | release-1.2 (goals) |
| Abstract against releases 1.0 and 1.1 | pins and straps unchanged, or each difference stated | all 822 pin and strap shapes equal | release-1.2 (`make eco-views`) |
| Timing models against release 1.1 | each change stated | all 870 arcs of each corner kept, none moved by more than 0.5 ps (0.19 ps at most); `scan_out[15]` 0.010 fF less | release-1.2 (`make eco-views`) |
| Spare cells | about 1 to 2% of placed cells, every register within 30 um of a group | 70 groups, 1,268 cells (1.42%); release 1.2 uses eleven of four groups | release-1.1, release-1.2 |

Closed in release 1.2: `STATUS.INCOMPLETE` and revision `0x02` as a metal-only change on
the release 1.1 layout, with the RTL, testbench, model and reset-check changes as
patches in `eco/incomplete`; its tests from the changed interface specification; the
choice of spares for the shortest change; the masks to remake, stated and checked; the
report of every touched net; the whole sign-off of the ECO layout with its own
configuration and goals; the views of the ECO layout compared with release 1.1's; a
change that builds on an earlier one (`eco/NAME/base`, tried in `eco-chain-1`); and the
integration notes on what the top sees change (`doc/integration.rst`, Release 1.2).

Open: at full load release 1.2 misses the specification's 3% IR limit on both rails,
with 3.54% on VDD and 3.63% on VSS and every strap end fed (run `power-1.2`), which its
sign-off did not show because it averaged the whole workload run. Every routing mask
from V1 to M7 is remade, because the stage reroutes each touched net whole and the
change cuts a net that the base routes up to M7; a stage that kept the base wiring of a
net and added only its new branch could save upper masks for later changes. The flag's
spare flip-flop is on no scan chain, so INCOMPLETE is neither loaded nor observed in
scan test. The description names gates of the release
1.1 layout, which hold for that base only. The testbench aims the clear at the flag's
setting edge on the assumption that a `STATUS` read takes its data at the edge where a
clear acts (`tb/README.rst`, Limits). The trial still hangs a 129 um wire on a small
gate (272.5 ps of slew against 320, `eco-trial-3`); its description would need a
buffer. The outer-edge IR run was not repeated on the ECO layout. From release 1.1: the
global route ends with 17 gcell edges over the reserve that each layer keeps back (one
track each, none short of tracks, and detailed routing is clean), 13 of them at the pin
edge of lane 1's prior macro, where M6 is the only horizontal layer over a macro, and
the same sources without spare groups end with 13 (`route-5`); fed at the outer edges
alone, VDD drops 3.28% in the south-east arm over the whole run, so the top must feed
the notch's edges;
the DRC deck runs on the windows that the sign-off command draws, 124 of 620; the `rtl`
check rests the lanes' metric and search registers on random runs, which our own
proofs cover in full; the repair after the tree can swap about 21,000 cells to SLVT
when a placement leaves one or two setup misses (`doc/plan.rst`, Spare cells); the
single equivalence proof of an ECO netlist against its RTL (`make eco-equiv-rtl`) found
no answer on the trial, so the stage proves it in two steps; hold at FF has 4.8 ps, on
a scan hop in the LLR output.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

It takes about 22 minutes on this machine (run `ci-5`), most of it in the released
change. It runs the model's tests and the sign-off command on the lock, the design files, the
testbench, coverage and mutants, and the testbench of release 1.2 on its patched RTL
(`make eco-sim`), beside the layout at full size through detailed routing and the final
stage with its GDS. On the layout it then runs, side by side, the gate script of the
routed layout (`make check-route`: unplaced cells, illegal macros, unconnected
supplies, unrouted nets, router violations and negative slack that `signoff/pending`
does not list), the layer check of the final DEF and GDS, the floorplan, Vt,
port-register and spare-cell checks of the final layout (the spare check also on a copy
without one group, where it must fail), the scan shift simulation, the equivalence
proofs of the synthesized and final netlists, the early sign-off run on the placed
design, and the released change with its proof, every check of its own and their
damaged copies, and the final-layout targets on its layout (`make eco-ci`).

Other targets of the `Makefile`:

| Target | What it does |
|---|---|
| `make platform` | seven-layer copy of the ASAP7 platform in `build/platform` and its check |
| `make synth` | synthesis at the slow corner into `build/synth` |
| `make floorplan place cts route final` | the layout flow, one database for each stage |
| `make views` | hand-off views in `build/views`: GDS, LEF abstract of the L, Liberty and SPEF at SS and FF, netlist, SDC, the models beside flat timing and the integration notes' tables (`doc/integration.rst`) |
| `make ir-outer` | the static IR check with the block fed at the outer edges of the L only |
| `make hold-report` | the hold buffers of the final layout by the path each one fixes |
| `make power-breakdown` | power of a sign-off run (`POWER_RUN`) by unit, kind of cell, threshold flavour and clock gate, as reStructuredText tables; `make power-breakdown-damage` shows that it fails on a truncated power table |
| `make pictures` | the layout pictures of this README |
| `make sim` | every testbench run in the simulator |
| `make lanes2` | synthesis and the workload at `LANES = 2`, with its latency |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized and final netlists with the RTL |
| `make early` | early sign-off of constraints and taps on the placed design |
| `make check-*` | the project's own checks (`doc/checks.rst`), `make check-spares` and `make check-spares-damage` among them |
| `make eco`, `make eco-checks`, `make eco-damage`, `make eco-equiv-damage`, `make eco-signoff` | the metal-only ECO of `eco/NAME` (`ECO=NAME`, `incomplete` by default) on the final layout, its checks (placement and untouched nets, layers below V1 and the masks to remake, router DRC, the proof in two steps), the damaged copies that they must refuse, and its own sign-off (`doc/plan.rst`, Metal-only ECO) |
| `make eco-source`, `make eco-sim` | the patched copy of the RTL, testbench, model and design description, and the patched testbench on the patched RTL |
| `make eco-check-final`, `make eco-report`, `make eco-views`, `make eco-pictures` | the final-layout targets on the ECO layout, the report of its nets, its hand-off views compared with release 1.1's, and its pictures |
| `make eco-test`, `make eco-ci` | `make eco` with its checks and damaged copies, and with the final-layout targets as well, as CI runs it |
| `make eco-equiv-rtl` | the single proof of the ECO netlist against the patched RTL, which found no answer on the trial |
| `make signoff` | every stage from a clean checkout to GDS, the project's own checks and the views, the whole sign-off of the base, then the released change with its checks, views, whole sign-off and net report (`SIGNOFF_FLAGS` passes options such as `--record` to both sign-offs) |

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
