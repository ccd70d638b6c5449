# Aragats-SDM

Aragats-SDM is the MIMO detector and shaped 1024-QAM soft demapper of a microwave
backhaul modem. It takes one OFDM tone of four antennas every two cycles, applies its
tone group's 4x4 MMSE-IRC weights, and turns each of the four streams into ten max-log
LLRs with shaping priors, by an exact minimum search over all 32 levels of each PAM
axis. The block is one flat level, `aragats_sdm`, on ASAP7 with seven metal layers
(M1 to M7), with a 1.35 GHz datapath clock, an APB3 control port on its own clock,
12 weight SRAMs and 4 prior-table SRAMs, in an L-shaped outline that leaves its
north-east corner to the weight-compute engine.

![Routed layout](doc/layout_routed.png)

*The routed block of release 1.0, its standard cells coloured by unit as the key shows and the SRAMs hatched over their unit's colour; grey cells belong to no unit (clock trees, hold and repair buffers, top-level logic), and fill, decap and tap cells are left out.*

![M6 and M7 at the notch's inner corner](doc/layout_corner.png)

*The M6 and M7 wires in a 40 x 30 um window around the notch's inner corner at (184.0, 104.0) um, the power straps pale under the signal wires, most of which belong to lanes 2 and 3.*

**Release 1.0** is commit `3d655bc`. On a fresh clone with an empty `build/`, `make
signoff` rebuilt everything from the technology set-up script to the GDS, ran the
project's own checks and the views, and ended in **SIGNOFF PASS** (29 checks passed,
five not applicable); the sign-off with the release bars then passed the same way (run
`release-1.0`). `signoff/pending` is empty. Two points of that verdict rest on our modelling, and are stated here so that
the chip team can weigh them. The SRAMs have typical timing views only, so paths through
them and their power are estimates. The kit's SRAM views also carry placeholder power
(3.8 mW a macro in the workload), which the sign-off command would add to the
specification's SRAM power for the IR analysis; sign-off therefore reads copies of those
views without power tables (`scripts/sram_power_view`), so that each SRAM counts the
specification's 2.5 or 5 mW. With the placeholder power on top, the layout has not been
analysed. The IR limit holds only when the top level feeds the block's strap ends on
the notch's edges as well as on the outer edges (`doc/integration.rst`, Power).

**RTL freeze** is at commit `35cba24`. Its synthesized netlist has 77,824 cells (16 of
them SRAMs) and 25,743 um2 of cell area by Liberty (11,092 um2 of standard cells and
14,651 um2 of SRAMs). The outline that 56% utilization gives is a 304.992 x 190.620 um
bounding box with a 120.960 x 86.670 um notch at the north-east corner, derived in
`doc/plan.rst` (Floorplan). Later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

Runs are named as in `runs/README.rst`. Every figure below is from `release-1.0`, the
release run of commit `3d655bc` on a fresh clone (layout from synthesis to GDS at 4
threads, the project's own checks and the views, then every check of the sign-off
command in both modes, and the release bars). Its final DEF is byte for byte that of
`signoff-3`, the whole sign-off run that closed the margins. `ir-2`, `hold-1` and
`route-4` are the runs before it that decided the power grid, the scan order and hold
repair, and the last overflow attempt.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 740.7 ps | slack at least 0 | +19.5 ps in `func`, TNS 0; +4,938 ps in `shift` | release-1.0 |
| Hold at FF and SS | slack at least 0 | `func` +3.4 ps at FF, +6.1 ps at SS; `shift` the same | release-1.0 |
| Cells | about 84,000 placed | 77,808 synthesized besides SRAMs, 90,073 placed after routing (no fill, tap or decap); breakdown in `doc/plan.rst` (Planned size) | release-1.0 |
| Macros | 12 of 256x64, 4 of 64x256 | 12 and 4, R0 and MY only | release-1.0 |
| Throughput | at most 2 cycles a tone | 2.000 | release-1.0 (bench `workload`) |
| Latency | at most 16 cycles | 13 at `LANES = 4`, 15 at `LANES = 2` | release-1.0, `make lanes2` |
| Die area (goal at RTL freeze) | at most 58,138 um2 | 58,137.6 um2 (304.992 x 190.620 um box) | release-1.0 |
| SLVT share | at most 25% | 15.2% | release-1.0 (final layout check) |
| Start utilization | 56% | 56.4% of the L core; 61.1% after routing | release-1.0 (floorplan check) |
| Static IR drop | at most 3% a rail | VDD 2.34% (16.3 mV), VSS 2.38% (16.7 mV), at 85.8 mW, every strap end fed | release-1.0 |
| Static IR drop, outer edges fed alone | | VDD 3.26% (22.8 mV), VSS 2.99% (20.9 mV): the top must feed the notch's edges | release-1.0 (`make ir-outer`) |
| Router DRC | none | 0 | release-1.0 |
| Global route overflow | none | 5 gcell edges over the layers' reserve after repairs (13 in the first pass), none short of tracks | release-1.0 |
| DRC and LVS of the GDS | clean | DRC 0 on 124 of 620 windows, LVS pass | release-1.0 |
| Routing layers | M1 to M7 only | 0 shapes above M7 in the final DEF, the GDS and the views' GDS | release-1.0 (layer check) |
| Port registers | within 37 ps of the mean clock arrival | 17.2 ps at most | release-1.0 |
| Clock skew | | 45.7 ps (`clk`), slew 27.2 ps | release-1.0 |
| Hold buffers | 4,000 to 10,000 planned | 1,126 (790 after the tree, 336 at global route); 839 at input ports | release-1.0 (`make hold-report`) |
| Equivalence | proved | synthesized and final netlists proved equal to the RTL; the views' netlist is the proved one | release-1.0 |
| Coverage | 90% of lines and branches | 99.29% of lines, 98.66% of branches | release-1.0 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | release-1.0 |
| Scan shift | every chain | 32 chains, 14,182 cells, no mismatch | release-1.0 (`make check-scan`) |
| Reset, four-state | no unknown control output | none, on the RTL and the netlist | release-1.0 (`make check-reset-x`) |

Closed in release 1.0: the IR drop has 0.6% of the supply in hand on each rail
(2.97% in `signoff-2`), with the feed points on the outer edges alone analysed as well;
the hold buffers are down from 5,511 to 1,126, classified by the path each one fixes
(`hold-1`); the worst setup and hold paths are on record with their make-up
(`runs/signoff-3.rst`); the planned size is corrected with its breakdown
(`doc/plan.rst`); the views are checked as the top level uses them, and the
integration notes give pins, clocks, resets, chains, shift-mode timing, power feeds and
the models' fidelity (`doc/integration.rst`).

Open: the global route ends with 5 gcell edges over the reserve that each layer keeps
back (one track each, none short of tracks, and detailed routing is clean). They sit over
and beside the prior macros of lanes 1 and 2, where M6 is the only horizontal layer
over a macro; a keep-out at the pin edges, lanes 2 and 3 spread, and the block's own M6
straps taken off the macros each moved or grew the overflow (runs `route-3` and
`route-4`). Fed at the outer edges alone, VDD drops 3.26% in the south-east arm, so
the top must feed the notch's edges. The DRC deck runs on the windows that the sign-off
command draws, 124 of 620 in `release-1.0`. The `rtl` check proves 11,523 of 14,216
registers and rests the lanes' metric and search registers on random runs; our own
equivalence proofs cover them in full. Hold at FF has 3.4 ps, at an input port whose
minimum delay is 0.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

It takes about 8 minutes on this machine (run `ci-3`). It runs the model's tests and
the sign-off command on the lock, the design files, the
testbench, coverage and mutants, beside the layout at full size through detailed routing
and the final stage with its GDS. On the layout it then runs, side by side, the gate
script of the routed layout (`make check-route`: unplaced cells, illegal macros,
unconnected supplies, unrouted nets, router violations and negative slack that
`signoff/pending` does not list), the layer check of the final DEF and GDS, the
floorplan, Vt and port-register checks of the final layout, the scan shift simulation,
the equivalence proofs of the synthesized and final netlists, and the early sign-off run
on the placed design.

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
| `make check-*` | the project's own checks (`doc/checks.rst`) |
| `make eco`, `make eco-checks`, `make eco-damage`, `make eco-signoff` | the metal-only ECO of `eco/NAME` (`ECO=NAME`, `trial` by default) on the final layout, its checks, a damaged copy that they must refuse, and its own sign-off (`doc/plan.rst`, Metal-only ECO) |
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
| `flow/` | flow settings and the floorplan, pin, macro, grid, scan and clock scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
| `tools/` | everything that names the tools (`tools/README.rst`) |
