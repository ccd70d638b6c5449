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

The block is signed off: the whole sign-off run `signoff-2` on the layout of commit
`e2da5bd` ended in **SIGNOFF PASS** (28 checks passed, six not applicable), the same
database passed again under the release bars (run `release-1`), and the project's own
checks pass on it. `signoff/pending` is empty. Two
points of that verdict rest on our modelling, and are stated here so that the chip
team can weigh them. The SRAMs have typical timing views only, so paths through them
and their power are estimates. The kit's SRAM views also carry placeholder power
(3.8 mW a macro in the workload), which the sign-off command would add to the
specification's SRAM power for the IR analysis; sign-off therefore reads copies of those
views without power tables (`scripts/sram_power_view`), so that each SRAM counts the
specification's 2.5 or 5 mW. With the placeholder power on top, the same layout has
not been analysed.

**RTL freeze** is at commit `35cba24`. Its synthesized netlist has 77,824 cells (16 of
them SRAMs) and 25,743 um2 of cell area by Liberty (11,092 um2 of standard cells and
14,651 um2 of SRAMs). The outline that 56% utilization gives is a 304.992 x 190.620 um
bounding box with a 120.960 x 86.670 um notch at the north-east corner, derived in
`doc/plan.rst` (Floorplan). Later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

Runs are named as in `runs/README.rst`. `signoff-2` is the whole sign-off run of commit
`e2da5bd` (layout from synthesis to GDS at 4 threads, then every check of the sign-off
command in both modes). `ir-1` and `signoff-1` are the runs before it that decided the
power grid and the last RTL change.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 740.7 ps | slack at least 0 | +19.2 ps in `func`, TNS 0; +4,924 ps in `shift` | signoff-2 |
| Hold at FF and SS | slack at least 0 | `func` +4.5 ps at FF, +21.1 ps at SS; `shift` the same | signoff-2 |
| Cells | about 84,000 placed | 77,808 synthesized besides SRAMs, 92,683 placed after routing (no fill, tap or decap) | signoff-2 |
| Macros | 12 of 256x64, 4 of 64x256 | 12 and 4, R0 and MY only | signoff-2 |
| Throughput | at most 2 cycles a tone | 2.000 | signoff-2 (bench `workload`) |
| Latency | at most 16 cycles | 13 at `LANES = 4`, 15 at `LANES = 2` | signoff-2, `make lanes2` |
| SLVT share | at most 25% | 16.0% | signoff-2 (final layout check) |
| Start utilization | 56% | 56.4% of the L core; 61.5% after routing | signoff-2 (floorplan check) |
| Static IR drop | at most 3% a rail | VDD 2.97% (20.8 mV), VSS 2.76% (19.3 mV), at 85.7 mW | signoff-2 |
| Router DRC | none | 0 | signoff-2 |
| Global route overflow | none | 7 gcell edges over the layers' reserve by one track, none short of tracks | signoff-2 |
| DRC and LVS of the GDS | clean | DRC 0 on 124 of 620 windows, LVS pass | signoff-2 |
| Routing layers | M1 to M7 only | 0 shapes above M7 in the final DEF and GDS | signoff-2 (layer check) |
| Port registers | within 37 ps of the mean clock arrival | 19.1 ps at most | signoff-2 |
| Clock skew | | 46.4 ps (`clk`), slew 30.7 ps | signoff-2 |
| Hold buffers | 4,000 to 10,000 planned | 5,512 (3,047 after the tree, 2,465 at global route) | signoff-2 |
| Equivalence | proved | synthesized and final netlists proved equal to the RTL | signoff-2 |
| Coverage | 90% of lines and branches | 99.29% of lines, 98.66% of branches | signoff-2 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | signoff-2 |
| Scan shift | every chain | 32 chains, 14,182 cells, no mismatch | signoff-2 (`make check-scan`) |
| Reset, four-state | no unknown control output | none, on the RTL and the netlist | `make check-reset-x` |

Open: the global route ends with 7 gcell edges over the reserve that each layer keeps
back, one track each (none short of tracks, and detailed routing is clean); a keep-out
beside the prior macros' pin edges moved them rather than removing them, and spreading
lanes 2 and 3 over their halves of the arm made it worse (run `route-3`). The DRC deck runs on the
windows that the sign-off command draws, 124 of 620 in `signoff-2`. The `rtl` check
proves 11,525 of 14,216 registers and rests the lanes' metric and search registers on
random runs; our own equivalence proofs cover them in full. The IR drop is 0.9% of
the supply under its limit, with the notch's edges fed as the integration notes
describe.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

It takes about 8 minutes on this machine (run `ci-2`). It runs the model's tests and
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
| `make views` | hand-off views in `build/views`: GDS, LEF abstract of the L, Liberty and SPEF at SS and FF, netlist, SDC (`doc/integration.rst`) |
| `make sim` | every testbench run in the simulator |
| `make lanes2` | synthesis and the workload at `LANES = 2`, with its latency |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized and final netlists with the RTL |
| `make early` | early sign-off of constraints and taps on the placed design |
| `make check-*` | the project's own checks (`doc/checks.rst`) |
| `make signoff` | every stage from a clean checkout to GDS, the project's own checks and the views, then the whole sign-off |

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
