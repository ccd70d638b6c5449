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

The block is **not signed off**. Open items are listed with their figures in
`signoff/pending`, and the table below gives each target against the latest
measurement and the run that made it.

## Targets and results

Runs are named as in `runs/README.rst`. `ci-1` is the CI run of commit `5a890b9` on a
clean checkout (synthesis to detailed routing at 4 threads, 25 minutes in all);
`route-2` is the same flow with its final stage and the timing, layout and clock
groups of the sign-off command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 740.7 ps | slack at least 0 | +0.8 ps at global route; +15 ps in sign-off timing | ci-1, route-2 |
| Hold at FF and SS | slack at least 0 | met in `func` at every corner; in `shift`, -18 ps hold and -60 ps removal on `rst_n` | route-2 (pending) |
| Cells | about 84,000 placed | 77,808 synthesized, 90,554 after routing (no fill, tap or decap) | ci-1 |
| Macros | 12 of 256x64, 4 of 64x256 | 12 and 4, R0 and MY only | ci-1 |
| Throughput | at most 2 cycles a tone | 2.000 | testbench `workload` |
| Latency | at most 16 cycles | 13 at `LANES = 4`, 15 at `LANES = 2` | `workload`, `make lanes2` |
| SLVT share | at most 25% | 15.2% | ci-1 |
| Start utilization | 56% | 56.0% | ci-1 (floorplan check) |
| Router DRC | none | 0 | ci-1 |
| Routing layers | M1 to M7 only | nothing above M7 in the routed database | route-2 (sign-off routing) |
| Port registers | about 30 um from their pins | all within 30 um | ci-1 |
| Hold buffers | 4,000 to 10,000 planned | 5,182 (2,895 after the tree, 2,287 at global route) | ci-1 |
| Equivalence | proved | synthesized and routed netlists proved | ci-1 |
| Mutants | 26 of 30 and 14 of 20 caught | passed, one control survivor | ci-1 |
| Static IR drop | at most 3% a rail | not yet analysed | none |
| DRC and LVS of the GDS | clean | not yet run | none |

Not run yet: the full sign-off (gate simulation, coverage, structure, crossings,
power, IR drop, DRC, LVS), the scan shift simulation, the hand-off views and the
abstract. The placed design, before the clock tree, times at -118.6 ps (ci-1), which
the repair after the tree closes; see `runs/ci-1.rst`.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

It runs the model's tests, the sign-off command on the lock, the design files and the
testbench, the layout at full size through detailed routing with the gate script of
the routed layout (`make check-route`), the floorplan check, the equivalence proofs of
the synthesized and routed netlists, and the early sign-off run on the placed design.

Other targets of the `Makefile`:

| Target | What it does |
|---|---|
| `make platform` | seven-layer copy of the ASAP7 platform in `build/platform` and its check |
| `make synth` | synthesis at the slow corner into `build/synth` |
| `make floorplan place cts route final` | the layout flow, one database for each stage |
| `make sim` | every testbench run in the simulator |
| `make lanes2` | synthesis and the workload at `LANES = 2`, with its latency |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized and routed netlists with the RTL |
| `make early` | early sign-off of constraints and taps on the placed design |
| `make check-*` | the project's own checks (`doc/checks.rst`) |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off |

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
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, own checks |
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
