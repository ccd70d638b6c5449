# Aragats-SDM

Aragats-SDM is the MIMO detector and shaped 1024-QAM soft demapper of a microwave
backhaul modem. It takes one OFDM tone of four antennas every two cycles, applies its
tone group's 4x4 MMSE-IRC weights, and turns each of the four streams into ten max-log
LLRs with shaping priors, by an exact minimum search over all 32 levels of each PAM
axis. The block is one flat level, `aragats_sdm`, on ASAP7 with seven metal layers
(M1 to M7), with a 1.35 GHz datapath clock, an APB3 control port on its own clock,
12 weight SRAMs and 4 prior-table SRAMs, in an L-shaped outline that leaves its
north-east corner to the weight-compute engine.

Release 2.3.2 is release 2.3's design and layout, signed off (SIGNOFF PASS, run
`signoff-13`) with the locked testbench of twelve runs, whose `reset_apb` run also
tests an APB access that the master drops at `presetn`.

Release 2.3.1 was release 2.3's design, layout and figures with the interface
specification (`doc/interface.rst`) stating seven points that a reader verifying the
block would otherwise have to guess.

Release 2.3 is a new layout with two repairs and no new feature. An APB access that the
master leaves while it waits for the `clk` domain, as a master that is reset by
`presetn` does when the pin falls, gets no response, so the next access is served as
itself (`doc/plan.rst`, Resets). And the notch holds the whole of the weight-compute
engine's corner: it is 123.012 x 86.670 um (40.33% x 45.47% of the box), its west edge
at x = 181.980 um, west of the corner's 182.995 um. The pins on the notch's edges and
the straps that end there move with it, and so do 119 LLR data pins and the three LLR
handshake pins on the south edge, whose plan follows the notch's west edge, by up to
2.064 um west. The other pins, the latency, the registers and `ID` are release 2.2's.
Inside, the power grid's M5 straps stand twice as dense, every 2.7 um, which keeps the
IR drop at 2.52% (`doc/plan.rst`, Power grid).

Release 2.2 was a new layout with release 2.1's function, ports, latency, outline and
abstract, closed against timing views of the SRAMs at SS and FF. The kit's SRAM views
are typical only; the build now scales them to each corner by the kit's own LVT
flip-flops (`scripts/sram_corner_views`, `doc/plan.rst`, SRAM timing views), which
makes a read 346.8 ps at SS against the 240 ps that release 2.1 was timed with. These
corner views are the project's own modelling, not the memory vendor's; release 2.3 is
timed with them too. To keep the
slower read off the lanes' term stage, each lane now registers its half of the prior
word in the cycle after the read, and the macro is read a cycle earlier, so no cycle
moves at the ports.

Release 2.1 was a new layout of the block with the function, ports, latency and outline
of release 2.0. Each pair of lanes now holds the prior terms of its streams and makes
them again only when a stream's rho or profile changes, instead of on every cycle, and
each lane of a pair makes only half of them. At full load the block's own cells draw
74.58 mW, 16.9% less than release 1.2's 89.75 mW and within the goal of 76.291 mW
that release 2.0 missed (80.27 mW).

Release 2.0 was a new layout with the function of release 1.2. Its RTL carried release
1.2's metal-only change (`STATUS.INCOMPLETE` and `ID` `0x5344_4D02`), the prior tables
no longer registered the macros' output, synthesis and the layout flow were set to
spend less power, and a denser supply mesh brought the static IR drop under the 3%
limit that release 1.2 missed at full load.

Release 1.1 added 70 groups of spare cells and a revision byte in `ID` that a change of
metal alone can set, with `make eco`, a scripted metal-only ECO stage that wires a
change on them. Release 1.2 was the first such change, wired from eleven spare cells on
the release 1.1 layout: a sticky flag, `STATUS.INCOMPLETE` (bit 9), set when the weight
engine starts a record while another is still open, and the revision `0x02`.

![Routed layout](doc/layout_routed.png)

*The routed block of release 2.3, its standard cells coloured by unit as the key shows and the SRAMs hatched over their unit's colour; the black marks are the spare cells, grey cells belong to no unit (clock trees, hold and repair buffers, top-level logic), and fill, decap and tap cells are left out.*

![M6 and M7 at the notch's inner corner](doc/layout_corner.png)

*The M6 and M7 wires of release 2.3 in a 40 x 30 um window around the notch's inner corner at (182.0, 104.0) um, the power straps pale under the signal wires; on M7 the straps of the denser mesh leave one signal track between two of them.*

![The change of release 1.2](doc/layout_eco.png)

*The change of release 1.2 on the release 1.1 layout: the eleven spare cells that it took, its eleven new nets, and the base nets that it rerouted (spare tie nets left out).*

## Releases

| Release | Commit | Layout | What it brought | Verdict | Run |
|---|---|---|---|---|---|
| 1.0 | `3d655bc` | `make final` at that commit | the block signed off on the seven-layer stack, with its views and integration notes | SIGNOFF PASS, 29 passed | `release-1.0` |
| 1.1 | `08112ea` | `make final` (the base of release 1.2) | spare cells, the metal-programmable revision (`ID` still `0x5344_4D01`) and the metal-only ECO stage | SIGNOFF PASS, 29 passed | `release-1.1` |
| 1.2 | `df9937c` | `make eco ECO=incomplete` on the release 1.1 base: the same cells and layers below V1, twelve routing masks remade | `STATUS.INCOMPLETE` and `ID` `0x5344_4D02` as a metal-only change | SIGNOFF PASS, 30 passed (the base: 29 passed) | `release-1.2` |
| 2.0 | `9ad58c7` | `make final` at that commit | a new layout with release 1.2's function: 10.6% less own power and the IR limit met at full load, new timing models and supply straps | SIGNOFF OPEN, 28 passed, the own-power goal open; the release bars fail on that goal alone | `release-2.0` |
| 2.1 | `b594b64` | `make final` at that commit | a new layout with release 2.0's function: the lanes hold their prior terms, shared in each I/Q pair; own power 16.9% below release 1.2's and within the goal, new timing models, release 2.0's abstract | SIGNOFF PASS, 28 passed (`signoff-7`); the release bars PASS, 29 passed, on a fresh clone | `release-2.1` |
| 2.2 | `946adfe` | `make final` at that commit | a new layout with release 2.1's function, timed by SRAM corner views derived from the kit's own cells: a prior word register in each lane, global-route overflow within the bar, new timing models, release 2.1's abstract | SIGNOFF PASS, 28 passed (`signoff-8`); the release bars PASS, 29 passed, on a fresh clone | `release-2.2` |
| 2.3 | `75f00d4` | `make final` at that commit | a new layout: an APB access that the master leaves gets no response, the notch is the engine's whole corner, and M5 straps twice as dense keep the IR drop at 2.52%; new timing models and abstract | SIGNOFF OPEN, 27 passed (`signoff-12`), the count of bench runs open as a `tool:` row; the release bars fail on that row alone, 28 passed, on a fresh clone | `release-2.3` |
| 2.3.1 | `2df8d36` | release 2.3's | release 2.3's design; the interface specification states when a `CTRL` write acts, what `STATUS.PENDING` counts, the `rst_n` window's outcome, a withdrawn `tone_valid`, the master's choice at `presetn`, the latency's condition and the `ID` of this release | as release 2.3: the release bars fail on the `tool:` row alone, 28 passed, on a fresh clone | `release-2.3.1` |
| 2.3.2 | `f8bd93b` | release 2.3's | release 2.3's design with the locked testbench of twelve runs, whose `reset_apb` also tests an APB access that the master drops at `presetn` | SIGNOFF PASS, 28 passed (`signoff-13`); the release bars PASS, 29 passed, on a fresh clone | `release-2.3.2` |

Releases 1.0 to 1.2 were signed off against the limits as they were locked at their
release, which averaged power and IR over the whole workload run, and their testbench
was not yet part of the lock. The lock now holds limits that take power and IR over
the workload's steady window (full load) and release 2.3.2's testbench, so the
sign-off of an earlier release's commit, repeated today, reports the lock as changed
(its `lock` check fails on the changed files). Release 1.2's layout was measured again
over that window (run `power-1.2`) and misses the specification's 3% IR limit at full
load. Releases 1.0 and 1.1 were not measured again. Releases 2.0 to 2.3.1 were judged
against the present limits and the locked testbench of their time: release 2.0 stood
open on its own-power goal, which releases 2.1 on meet, and releases 2.3 and 2.3.1
stood open on the count of bench runs, thirteen against the sign-off command's twelve.
Releases 1.0 to 2.1 were timed with the SRAMs' typical view and a 10% derate,
releases 2.2 to 2.3.2 with the project's corner views.

Each release builds from its own commit: `make signoff` on a fresh clone with an empty
`build/` rebuilds everything from the technology set-up script to the GDS, runs the
project's own checks and the views, and ends in the whole sign-off; the release bars are
then run on that build. For release 1.2, `make signoff` also built the released
metal-only change on the release 1.1 base and signed it off with its own configuration.
From release 2.0 on, that change is part of the RTL, and `make signoff` signs off the
layout of `make final` alone. From release 2.1 the release run gives the release bars
to the sign-off of `make signoff` itself (`make signoff SIGNOFF_FLAGS="--release -j 8"`),
one uninterrupted run alone on the machine, 79 minutes for release 2.1, 35 for release
2.2, 36 for release 2.3, 36 for release 2.3.1 and 35 for release 2.3.2.

`signoff/pending` is empty. `make sim` runs the bench's twelve runs in the four-state
simulator.

Two points of the verdict rest on our modelling, and are stated here so that the chip
team can weigh them. The kit's SRAMs have a typical timing view only, and the slow and
fast views that every step reads are our own, scaled from it by the kit's LVT
flip-flops (`scripts/sram_corner_views`), not the memory vendor's; paths through the
SRAMs and their power are therefore estimates. The kit's SRAM views also carry
placeholder power (3.8 mW a macro in the workload), which the sign-off command would add
to the specification's SRAM power for the IR analysis; our views leave those tables
out, so that each SRAM counts the specification's 2.5 or 5 mW. With the placeholder
power on top, the layout has not been analysed. The IR limit holds at full load only
when the top level feeds the block's strap ends on the notch's edges as well as on the
outer edges (`doc/integration.rst`, Power), and it leaves the top's own grid 0.48% of
the supply on VDD and 0.49% on VSS.

**RTL freeze** is at commit `35cba24`. Its synthesized netlist has 77,824 cells (16 of
them SRAMs) and 25,743 um2 of cell area by Liberty (11,092 um2 of standard cells and
14,651 um2 of SRAMs). The outline that 56% utilization gives is a 304.992 x 190.620 um
bounding box with a notch at the north-east corner, derived in `doc/plan.rst`
(Floorplan), and every release keeps the box. Releases 1.0 to 2.2 had a notch of
120.960 x 86.670 um, whose west edge took a strip 1.037 um wide from the engine's
corner; from release 2.3 the notch is 123.012 x 86.670 um and holds the whole corner
(commit `e66abd5`). Release 1.1 took the revision
byte of `ID` from eight kit tie cells, one a bit, so that a change of metal alone can
set it (commit `54bbde8`). Release 1.2 changed no file of `rtl/`: its RTL change was a
patch in `eco/incomplete`. Release 2.0 folds that patch into `rtl/`, the testbench and
the model (commit `710020a`) and removes the prior tables' word register (commit
`4c6b60f`), and synthesis gives 79,652 cells besides the SRAMs. Release 2.1 holds the
lanes' prior terms in sets tagged in weight apply and shares them within each I/Q pair
(commits `9f54319`, `c97f81c`, `19bc0ad`, `7b7139d` and `a6ecc28`), and synthesis gives 82,411 cells besides
the SRAMs. Release 2.2 adds each lane's prior word register and weight apply's
registered read strobe (commits `e8b6e6c` and `96f1813`), and synthesis gives 83,402
cells besides the SRAMs. Release 2.3 changes the APB sequencer (commit `463e6c5`), and
synthesis gives 83,408 cells besides the SRAMs.

## Targets and results

Runs are named as in `runs/README.rst`. Every release 2.3.2 figure below is from
`signoff-13`, the closure run of the release candidate (`make signoff` with the project's
own checks, the views and the whole sign-off on the layout of `make final`), unless its
row names another run. Its layout is release 2.3's byte for byte, so a row that names
an earlier run of release 2.3 (`ir-3`, `signoff-12`) was measured on the same layout.
Release 2.2's figures beside them are from `signoff-8` and `release-2.2`. Power and IR
are taken over the workload's steady window (8,070 to 12,597 ns of the 12,623 ns run),
which is full load. Every figure of a path into or out
of an SRAM rests on the project's own SRAM corner views and is an estimate.

| Target | Specification | Release 2.3.2 | Release 2.2 |
|---|---|---|---|
| APB access left by the master | no response to it; the next access served normally (interface specification, Where requests meet) | the locked testbench's `reset_apb` run passes in sign-off's `bench` and `gatesim` checks, and at seeds 1 to 30 in the simulator (`bench-1`) | **missed**: the next access took the abandoned access's answer (20 errors in `reset_apb` at seed 10, `bench-1`) |
| Notch | the engine's corner, 40% of the width and 45% of the height | 123.012 x 86.670 um, 40.33% x 45.47% of the box, west edge at x = 181.980 um, west of the corner's 182.995 um (floorplan check) | **missed**: 120.960 um wide (39.66%), 1.037 um inside the corner |
| SRAM timing | views at SS and FF, derived from the kit's own cells | release 2.2's views: 346.8 ps clock to output at SS in synthesis, layout and sign-off | slow and fast views scaled by the kit's LVT flip-flops (`sram-1`) |
| Own power at full load | goal: at most 76.291 mW | 75.855 mW | 75.308 mW |
| Leakage at full load | goal: at most 0.12873 mW | 0.1066 mW | 0.1001 mW |
| Power at full load | | 126.78 mW, of which 50.93 mW in the SRAMs (the specification's 50 mW and the nets they drive) | 126.16 mW, 50.85 mW |
| Static IR drop | at most 3% a rail at full load | VDD 2.52% (17.6 mV), VSS 2.51% (17.6 mV), every strap end fed | VDD 2.83%, VSS 2.87% |
| Static IR drop, outer edges fed alone | reported, no limit (the top feeds the notch's edges) | VDD 3.14%, VSS 3.32% at full load (`make ir-outer` on this layout, `signoff-12`) | VDD 3.63%, VSS 3.44% |
| Setup at SS, 740.7 ps | slack at least 0, and +10 ps in `func` and in the slow model | `func` +20.6 ps, TNS 0, in lane 3's LLR output stage; worst out of an SRAM +59.2 ps (lane 1's prior read), into one +35.5 ps (a `PRIOR` write's merge into lane 3's macro) (estimates); `shift` +4,875 ps; slow model's `clk` minimum period 727.45 ps (at most 730.7) | +21.0 ps; model 726.25 ps |
| Hold at FF and SS | slack at least 0 | `func` and `shift` +5.2 ps at FF from `pwrite`, +18.6 ps at SS on a scan hop in the output buffer; into an SRAM +11.1 ps at FF and +57.7 ps at SS, into the weight store's word 4 (estimates) | +3.4 ps at FF, +17.1 ps at SS; into an SRAM +12.5 ps at FF |
| Hold buffers | counted at each SRAM | 818, 109 of them into SRAMs: 63 at the weight store's words 4 and 5 and one at word 0, 45 at the prior macros, 32 of those at lane 0's (`make hold-report`) | 848, 42 into SRAMs |
| Cells | about 84,000 placed | 91,589 placed after routing (no fill, tap or decap), 1,232 of them spare cells and revision ties; 83,408 synthesized besides SRAMs | 91,734; 83,402 |
| Macros | 12 of 256x64, 4 of 64x256 | 12 and 4, R0 and MY only | the same |
| Throughput | at most 2 cycles a tone | 2.000 (bench `workload`) | 2.000 |
| Latency | at most 16 cycles | 13 at `LANES = 4`, 15 at `LANES = 2` (`make lanes2` on the release RTL, 4 cycles a tone) | 13, and 15 |
| Die area (goal at RTL freeze) | at most 58,138 um2 | 58,137.6 um2 (304.992 x 190.620 um box) | the same |
| SLVT share | at most 25% | 5.8% | 5.3% |
| Start utilization | 56% | 57.7% of the L core (56% plus or minus 2); 61.6% after routing | 57.5%; 61.3% |
| Router DRC | none | 0 | 0 |
| Global route overflow | none; release 2.0's 19 edges after repairs the bar | **missed**: 13 gcell edges over the layers' reserve in the first pass, 46 after repairs, all with free tracks, none short of them (`ir-3`) | 14, then 8 |
| DRC and LVS of the GDS | clean | DRC 0 on 124 of 620 windows, LVS pass | the same |
| Routing layers | M1 to M7 only | 0 shapes above M7 in the final DEF and GDS | the same |
| Port registers | within 37 ps of the mean clock arrival | 19.0 ps at most | 16.8 ps |
| Clock skew | | 31.0 ps (`clk`) | 33.4 ps |
| Equivalence | proved | the synthesized netlist proved equal to the RTL and the final netlist to it; sign-off's `equiv` and `rtl` pass; the views' netlist is the proved one | proved |
| Coverage | 90% of lines and branches | 99.33% of lines, 99.15% of branches | 99.33%, 98.72% |
| Mutants | at least release 2.1's: 30 of 30 and 19 of 20 | **missed**: 30 of 30, and 18 of 20 in control logic; survivor 110, the LLR shift copies' clock gate held open, changes no output (below) | 30 of 30 and 19 of 20 |
| Held-term test | the specification's review, PR-7 and PR-14 | 16 runs at both sizes pass at seeds 1 to 10; its four damaged copies each fail (`tests/reload/README.rst`) | the same |
| Scan shift | every chain | 32 chains, 13,506 cells, no mismatch; the spare flip-flops on no chain | 32 chains, 13,505 cells |
| Reset, four-state | no unknown control output | none, on the RTL and its netlist | none |
| Abstract against release 2.2 | signal pins, outline, chip grid and own straps unchanged but where the notch moves | the notch's edge, the 78 weight pins on it and the 122 LLR pins of the south edge moved west by up to 2.064 um; 15 chip grid M6 straps and the M7 VDD strap at x = 183 um end at the new notch (`doc/integration/abstract_vs_2.2.rst`) | release 2.0's |
| Timing models against release 2.2 | each change beyond 1% or 0.5 ps stated | all 870 arcs of each corner kept, 866 at SS and 862 at FF moved (`doc/integration/arcs_vs_2.2.rst`, `doc/integration.rst`, Release 2.3) | against release 2.1 |
| Spare cells | about 1 to 2% of placed cells, every register within 30 um of a group | 68 groups, 1,232 cells (1.35%), 26.4 um at most | 67 groups, 1,214 cells, 26.2 um |
| CI | alone within 30 minutes | 10.1 minutes alone on the release commit, 13 steps passed (`ci-10`) | 11.8 minutes (`ci-8`) |
| Trial ECO | CI with its damaged copies | on the release 2.3 layout: ten masks, V1 to M6 (`make eco-ci`) | twelve masks, V1 to M7 |

Closed in release 2.3: an APB access that the master leaves while it waits for the `clk`
domain gets no response, so the access after a `presetn` pulse that no `pclk` edge
samples is served as itself (`doc/plan.rst`, Resets; the locked testbench's `reset_apb`);
the notch holds the whole of the weight-compute engine's corner, and the floorplan
check fails a notch smaller than 40% x 45% of the box; the grid's M5 straps stand every
2.7 um, which took the deepest IR drop from 3.16% on the first layout of the new
outline to 2.52% (runs `signoff-11` and `ir-3`).

Open: global routing overflows 46 gcell edges after repairs against the bar of 19;
every one has free tracks, and the router ends with no violation; the layouts of runs
`notch-1` and `ir-3` ranged from 14 to 59 such edges with no change in the places that
overflow, so the count was not brought back under the bar. Sign-off's control mutants
leave two survivors, one fewer caught than the bar: survivor 110 forces on the enable
of the clock gate of each lane's LLR shift copies, which then load `llr_shift` in every
cycle; each copy loads the same value whenever the gate opens, so no test can tell the
mutant from the design, and sign-off's proof did not decide it within its time.
Survivor 109, `PRIOR` writes no longer clearing the tags, survives the locked testbench
and is caught by the project's held-term test, which cannot count in sign-off's mutant
check. The SRAM corner views are our own modelling, not the memory vendor's, so every
path into or out of an SRAM, among them the worst hold into an SRAM (+11.1 ps at FF),
is an estimate; a chip team with the vendor's views should time the block with those.
Sign-off's `rtl` check rests 1,082 of its 42,739 compare points, bits of the held sets,
on random runs, which our own proofs cover in full. The top must still feed the
notch's edges for the IR limit. From earlier releases: the DRC deck runs on the
windows that the sign-off command draws, 124 of 620; the repair after the tree swaps
some 30,000 cells to a lower threshold voltage, which the threshold passes after
routing take back where slack allows (`doc/plan.rst`, Spare cells); and the single
equivalence proof of an ECO netlist against its RTL (`make eco-equiv-rtl`) found no
answer on the trial, so the stage proves it in two steps.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

Release 2.3.2's took 10.1 minutes alone (`ci-10`), release 2.3's 9.6 minutes (`ci-9`)
and release 2.2's 11.8 minutes (`ci-8`), within the 30-minute aim. Release 2.1's took
34.5 minutes alone (`ci-7`), over that aim, as the trial ECO's checks ran one after
another for 22 minutes after the final layout; they now run side by side, and the ECO
step took 210 s in `ci-10`. Release 2.0's took 35 minutes beside its release run
(`ci-6`), and release 1.2's 22 minutes alone (`ci-5`). It runs the model's tests and
the sign-off command on the lock, the design files, the testbench, coverage and mutants, the testbench of the
trial ECO on its patched RTL (`make eco-sim ECO=trial`), and the directed test of the
held prior terms with its damaged copies (`make reload-check`), with the SRAM views and
their damaged-input test (`make sram-views-damage`), beside the layout at full size
through detailed routing and the final stage with its GDS. On the layout it then runs,
side by side, the gate script of the routed layout (`make check-route`: unplaced cells,
illegal macros, unconnected supplies, unrouted nets, router violations and negative
slack that `signoff/pending` does not list), the layer check of the final DEF and GDS,
the floorplan, Vt, port-register and spare-cell checks of the final layout (the spare
check also on a copy without one group, where it must fail), the scan shift simulation,
the equivalence proofs of the synthesized and final netlists, the early sign-off run on
the placed design, and the trial ECO on the final layout with its proof, every check of
its own and their damaged copies, and the final-layout targets on its layout (`make
eco-ci`, whose checks run side by side after the stage).

Other targets of the `Makefile`:

| Target | What it does |
|---|---|
| `make platform` | seven-layer copy of the ASAP7 platform in `build/platform` and its check |
| `make sram-views`, `make sram-views-damage` | the SRAMs' slow, typical and fast views in `build/sram_views`, scaled from the kit's typical view by its LVT flip-flops (`doc/plan.rst`, SRAM timing views), and the script's run on a damaged copy of the flip-flops' SS view, where it must fail |
| `make synth` | synthesis at the slow corner into `build/synth` |
| `make floorplan place cts route final` | the layout flow, one database for each stage |
| `make views` | hand-off views in `build/views`: GDS, LEF abstract of the L, Liberty and SPEF at SS and FF, netlist, SDC, the models beside flat timing, the slow model's `clk` minimum period against the 10 ps guard, the arcs and the abstract compared with release 2.2's (a moved notch and its pins listed, not failed), and the integration notes' tables (`doc/integration.rst`) |
| `make ir-outer` | the static IR check with the block fed at the outer edges of the L only |
| `make hold-report` | the hold buffers of the final layout by the path each one fixes, and the count at each SRAM |
| `make power-breakdown` | power of a sign-off run (`POWER_RUN`) by unit, kind of cell, threshold flavour and clock gate, and the lanes' prior-term stage by part, as reStructuredText tables; `make power-breakdown-damage` and `make power-breakdown-renamed` show that it fails on a truncated power table and on a netlist whose shift copies it cannot find |
| `make power-groups` | sign-off's power check over the testbench's backlog run at tone groups of two, on this checkout's build or another's (`POWER_GROUPS_ROOT`), for the held terms' saving by group size (run `groups-1`) |
| `make reload-check` | the directed test of the held prior terms at both sizes (`tests/reload/README.rst`) and its damaged copies, each of which must fail it |
| `make pictures` | the layout pictures of this README |
| `make sim` | every testbench run in the simulator |
| `make lanes2` | synthesis and the workload at `LANES = 2`, with its latency |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized and final netlists with the RTL |
| `make early` | early sign-off of constraints and taps on the placed design |
| `make check-*` | the project's own checks (`doc/checks.rst`), `make check-spares` and `make check-spares-damage` among them |
| `make eco`, `make eco-checks`, `make eco-damage`, `make eco-equiv-damage`, `make eco-signoff` | the metal-only ECO of `eco/NAME` (`ECO=NAME`, `trial` by default) on the final layout, its checks (placement and untouched nets, layers below V1 and the masks to remake, router DRC, the proof in two steps), the damaged copies that they must refuse, and its own sign-off (`doc/plan.rst`, Metal-only ECO) |
| `make eco-source`, `make eco-sim` | the patched copy of the RTL, testbench, model and design description, and the patched testbench on the patched RTL |
| `make eco-check-final`, `make eco-report`, `make eco-views`, `make eco-pictures` | the final-layout targets on the ECO layout, the report of its nets, its hand-off views compared with release 2.2's, and its pictures |
| `make eco-test`, `make eco-ci` | `make eco` with its checks and damaged copies, and with the final-layout targets as well, as CI runs it on the trial; after the stage the checks run side by side, `ECO_JOBS` (4) at a time |
| `make signoff-eco` | a change's stage, checks, final-layout targets and views, then its whole sign-off with its own configuration and the report of its nets, as release 1.2 was signed off |
| `make eco-equiv-rtl` | the single proof of the ECO netlist against the patched RTL, which found no answer on the trial |
| `make signoff` | every stage from a clean checkout to GDS, the project's own checks, the views and the hold report, and the whole sign-off (`SIGNOFF_FLAGS` passes options such as `--record`) |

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
| `eco/` | ECO descriptions, patches and mask lists; `eco/incomplete` is release 1.2, whose patches apply to the release 1.1 base and run at commit `df9937c`, outside the build and CI since release 2.0; `eco/trial` the test of the stage on the present layout, run by CI, not released |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
| `tools/` | everything that names the tools (`tools/README.rst`) |
