Project checks
==============

The sign-off command judges function, timing, layout and the decks of
``aragats_sdm``. A few targets of the specification lie outside what it measures,
and short scripts in ``scripts/`` check them. Each prints one ``PASS`` or ``FAIL``
line per check with its figures and exits non-zero on a failure. A script that
cannot do its work (a missing or unreadable file, a bench that did not finish, a
crash) also fails, so a check is never passed by default.

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 32

   * - Check
     - What it checks
     - Limit
     - Command
   * - four-state reset
     - no control output is unknown once reset has acted, idle and through a burst of
       traffic, on the RTL and on a netlist
     - no unknown value
     - simulation of ``tests/xcheck/aragats_sdm_xcheck_tb.sv``, then
       ``scripts/check_reset_x judge LOG --status STATUS --run NAME``
   * - SRAM corner views
     - the slow, typical and fast views of both SRAMs, scaled from the kit's typical view
       by ratios of the kit's LVT ``DFFHQNx1`` and ``SDFHx1`` (design specification, SRAM
       timing views), every table of the rule found and rewritten, the power tables
       removed
     - every view, cell, table and ratio found and read
     - ``make sram-views`` (``scripts/sram_corner_views``)
   * - held prior terms
     - directed runs on the RTL at ``LANES = 4`` and 2: ``PRIOR`` writes between traffic
       phases, also after an ``rst_n``-aborted write and after ``presetn`` alone, group
       changes of rho or profile, ``PRIOR`` reads, ``LLR_SHIFT`` changes and ``rst_n``
       swept around a group with new fields (``tests/reload/README.rst``)
     - every LLR equal to the reference model's, and every change of the terms shown by
       some LLR
     - ``make reload-test``
   * - SLVT share and Vt mix
     - cells by threshold flavour, and that flip-flops, clock gates and clock-tree
       cells are LVT
     - SLVT at most 25% of cells
     - ``scripts/check_vt_mix NETLIST_OR_DEF``
   * - port registers
     - Manhattan distance from each signal pin to the registers that it feeds or that
       drive it, on a placed DEF
     - 30 um for the ``tone_``, ``wgt_`` and ``llr_`` ports
     - ``scripts/check_port_registers DEF``
   * - layers
     - shapes above M7 (V7, M8, V8, M9 and higher) in a DEF and in a GDS
     - none
     - ``scripts/check_layers DEF`` and ``scripts/check_layers GDS``
   * - floorplan
     - outline, utilization, notch, keep-outs, macros, pin sides, routing layers,
       power straps and scan chains
     - see below
     - ``scripts/check_floorplan --platform build/platform/asap7_m7 --netlist NETLIST --layout DEF``
   * - scan shift
     - a pseudo-random pattern through every scan chain of the layout netlist, compared at
       ``scan_out`` and at every cell
     - no mismatch and no unknown once a chain is flushed
     - ``make check-scan`` (``scripts/scan_shift bench``, a simulation, then
       ``scripts/scan_shift judge LOG --chains TABLE --status STATUS``)
   * - abstract
     - the hand-off LEF: the notch free of obstructions on every layer, the L covered,
       every port a pin of its direction and reachable from the outline, supply pins on
       M6 and M7 only, a strap of each net on the chip grid's pattern wherever one
       fits, and every supply strap, the block's own too, from edge to edge
     - see the integration notes, Abstract
     - ``scripts/check_abstract --lef LEF --netlist NETLIST --outline flow/outline.tcl``
       (run by ``make views``, with a bounding-box copy, a copy without one chip grid
       strap and a copy with one strap of the block's own 1 um short, on each of which
       it must fail)
   * - abstract pins
     - every pin and supply strap shape of the hand-off LEF against the pin table of the
       abstract of release 2.0 (``doc/integration/abstract_pins_2.0.txt``), whose signal
       pins, outline and chip grid straps are those of releases 1.0 to 2.2
     - signal pins, outline and chip grid straps identical, or, with
       ``--allow-difference`` (``make views`` of a layout that moves the notch on
       purpose), each change of them listed; each strap of the block's own that was
       added, removed, moved or resized listed by layer and net
     - ``scripts/compare_abstract_pins --lef LEF --reference TABLE --differences RST``
       (run by ``make views``, and, against the pin table of the abstract just built, on a
       copy with ``wgt_valid`` moved 0.144 um and on a copy without one chip grid strap,
       where it must fail)
   * - timing arcs
     - every timing arc of the hand-off timing models (pin, related pin, type, sense, early
       or late) with its delays, transitions or constraint values, and every pin
       capacitance, against the summaries of release 2.2's models
       (``doc/integration/timing_arcs_2.2_slow.txt`` and ``_fast.txt``)
     - no arc added or removed, no time moved by more than 0.5 ps or 1%, no capacitance
       by more than 0.01 fF, or each such change listed (``make views`` of the new base)
     - ``scripts/liberty_arcs compare --corner NAME LIBERTY SUMMARY ... --output RST``
       (run by ``make views``, and on a copy with one arc dropped and one table moved,
       where it must fail)
   * - slow model's minimum period
     - the ``clk`` minimum period of the slow timing model, which carries the setup
       slack that the top will see
     - at most 730.7 ps, the 740.7 ps period less the specification's 10 ps guard
     - ``make views`` (``views_period`` in the Makefile, on ``timing_arcs_slow.txt``, and
       on a copy set to 740.70 ps, where it must fail)
   * - power tables
     - power of a sign-off run by unit, kind of cell, threshold flavour and clock gate,
       and of the lanes' prior-term stage part by part (term logic and registers, rho
       copies, the new clock gates, select and tags, LLR-shift copies), from its
       power table, pin activity and final netlist; not a pass or fail of the design, but
       a script that must not print tables from input it cannot read
     - every line of the power table and the activity read, and a cell found for every
       part that the netlist must have
     - ``make power-breakdown POWER_RUN=FOLDER`` (and ``make power-breakdown-damage``, on
       a copy whose power table ends in mid-line and on one whose lanes' ``shift_q`` are
       renamed, where it must fail)
   * - views read back
     - the abstract on the seven-layer platform copy's technology LEF and both timing
       models, in a session of their own, without a warning; the views' GDS is the file
       that sign-off judged and holds nothing above M7
     - no warning, identical files
     - ``make views`` (``flow/views/read_back.tcl``, ``cmp``, ``scripts/check_layers``)
   * - spare cells
     - groups, their mix, count and reach from every register, tie and clock connections, open
       outputs, the revision ties' opposites, and every spare and revision tie where detailed
       placement left it
     - see below
     - ``scripts/check_spares DEF --platform build/platform/asap7_m7 --record spare_cells.tsv``
       (``make check-spares``, part of ``make check-final``)
   * - views netlist
     - the hand-off netlist is byte for byte the layout netlist that ``make
       equiv-layout`` proved equal to the RTL
     - identical files
     - ``make check-views-netlist``
   * - ECO views
     - the hand-off views of an ECO layout, made and checked as ``make views`` makes those
       of the base, and their netlist byte for byte the layout netlist that ``make
       eco-equiv`` proved
     - as for the base views, timing arcs reported only
     - ``make eco-views ECO=NAME`` (``make eco-check-views-netlist``)
   * - ECO placement and nets
     - the final DEF of a metal-only ECO against the base's: every section but the nets
       (components, pins, supply wiring, rows, tracks, vias) identical, and every net
       that the stage did not touch wired byte for byte as before
     - no difference outside the touched nets
     - ``scripts/check_eco_def --base DEF --eco DEF --touched LIST`` (``make eco-check-def``)
   * - ECO base layers and masks
     - every GDS layer of the ECO layout except M2 to M7 and V1 to V6, flattened, against
       the base's; then the routing layers, whose differences are the masks to remake
     - empty XOR on every such layer; the routing layers that differ are exactly those
       of ``eco/NAME/masks.txt``
     - ``scripts/check_eco_layers --platform DIR --base GDS --eco GDS --masks LIST``
       (``make eco-check-layers``)
   * - ECO router DRC
     - the router's rule check and the antenna check on the ECO database
     - no violation
     - ``make eco-drc`` (``flow/eco/drc.tcl``)
   * - ECO equivalence
     - the ECO layout netlist against the patched RTL, in two proofs: the patched copy's
       synthesized netlist against that RTL, then the ECO layout netlist against the
       synthesized netlist, with ``scan_en`` held low and ``scan_out`` left out of both
     - proved
     - ``make eco-equiv``
   * - ECO final layout
     - the targets of the final-layout checks on the ECO layout: no shapes above M7,
       floorplan, Vt mix, port registers, and the scan shift through every chain of its
       netlist
     - as for the base
     - ``make eco-check-final``

Four-state reset
----------------

The bench drives ``aragats_sdm`` from an unknown state with every input unknown,
asserts ``rst_n`` and ``presetn`` together, releases them and leaves the block idle
for 120 ``clk`` cycles with ``llr_ready`` low. It then loads a prior profile and four
weight records, sets ``CTRL.ENABLE`` and sends 16 tones at full rate, with weight
writes and APB reads during the burst and ``llr_ready`` low about one cycle in four.
Data inputs are driven unknown whenever their valid or select is low, so an output
that depends on them outside a transfer is caught too.

Each domain is judged from the fourth edge of its clock after its reset pin falls,
because the reset chain clears the port registers at the third edge and the logic
behind them at the fourth. From then on, at every falling edge, ``tone_ready``,
``wgt_ready``, ``wgt_swap``, ``llr_valid``, ``llr_sof``, ``pready`` and ``pslverr``
must be 0 or 1, ``llr_data`` whenever ``llr_valid`` is high and ``prdata`` whenever
``pready`` is high. ``scan_out`` is left out until the chains are stitched. The run
also fails if fewer than 16 tones and 32 beats go through, or if an APB access of the
set-up fails.

The same bench runs on the RTL (``rtl/files.f`` with the memory, clock-gate and tie-cell
models of ``tb/models``) and on a netlist. For a netlist the cell models come from the
synthesis tool's Liberty reader, written to ``build/checks/xcheck/cells.v``, and the
clock gate and memories keep their models from ``tb/models``.

SLVT share and Vt mix
---------------------

The script reads a flat Verilog netlist or the ``COMPONENTS`` of a DEF and sorts each
kit cell by its suffix (``_L``, ``_R``, ``_SL``). Fill, tap and decap cells and the
macros named in ``design.json`` are counted apart and are not in the share. A master
of no known kind stops the check. On a DEF the clock tree is traced from ``clk`` and
``pclk`` through buffers, inverters and clock gates, and every buffer and inverter on
it must be LVT, as must every flip-flop and clock gate.

Port registers
--------------

The port budgets of the design specification leave about 300 ps from an input pin to
its register and about 175 ps from an LLR register to its pin, so port registers sit
within about 30 um of their pins. The script reads a placed DEF, follows each input
pin forward through combinational cells to the first register, clock-gate or macro
inputs (clock pins aside), and each output pin back to the registers that drive it.
It prints, for every port, the number of registers found and the farthest one with its
distance from the pin centre to the register pin, measured in x plus y. Only the
``tone_``, ``wgt_`` and ``llr_`` ports are judged, and such a port that reaches no
register fails. Every instance must be placed.

Layers
------

The routed database and the GDS must hold nothing above M7. The DEF is read against
the installed kit's technology, which still has M8 and M9, so that a shape there is
read and counted instead of refused. Signal wires and vias, supply wires and vias,
pins, obstructions and fill of the top cell are counted by layer. The reader marks
the area outside the L-shaped die with reserved obstructions on every layer; these are
not in the DEF and are reported apart. In the GDS every shape of the hierarchy is
counted on the layer numbers that the kit's KLayout map gives to V7, M8, V8, M9 and
V9, whatever the datatype. For a database the script reads the DEF that the flow
writes beside it (``X.odb.def``).

Floorplan
---------

``scripts/check_floorplan`` holds the placed design and the flow's settings to the
floorplan and scan targets: the L outline (1.6:1 box, a notch of at least the
weight-compute engine's corner, 40% of the width and 45% of the height, and less than
one point more of either), a starting utilization of 56% within 2 points, an empty notch,
macro keep-outs and channels (9 to 11 um between facing pin edges, an 11 to 13 um
write-port column), macros R0 or MY on the grid, pin sides, no routing layer or
supply shape above M7, M6 and M7 straps at a 12 um pitch with VDD at 12k + 3 um and
VSS at 12k + 9 um, and 32 scan chains with chain 31 on ``pclk``.

Spare cells
-----------

The layout adds groups of spare cells after global placement and locks every spare
and revision tie after detailed placement, writing their masters, places and
orientations to ``spare_cells.tsv`` beside the databases (design specification,
Spare cells). ``scripts/check_spares`` reads a DEF, the platform's LEF files for cell
sizes and pin directions, and that record, and judges:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``mix``
     - each group ``spare_gNN`` holds exactly the specification's mix, every cell LVT
   * - ``count``
     - spare cells (groups and revision opposites) are 1% to 2% of the placed standard
       cells, which leave out taps, end caps, fill, decaps and the SRAMs
   * - ``reach``
     - every register that is not a spare has a group within 30 um, measured in x plus y
       from the centre of the register's cell to the mean of the centres of the group's
       cells
   * - ``ties``
     - every input of a spare gate or flip-flop, but a flip-flop's CLK, is on a net driven
       by a TIELO of its own group, each with at most 12 loads, all in that group
   * - ``outputs``
     - no output of a spare gate or flip-flop reaches another pin
   * - ``clocks``
     - every spare flip-flop's CLK is on a net that is reached from the ``clk`` port
       through buffers and inverters alone, so on the ungated tree
   * - ``revision``
     - eight revision ties (TIEHIx1 or TIELOx1 whose name holds ``revision``), one a bit,
       each with ``spare_revision_<bit>`` of the opposite polarity, output open, within
       5 um (centres, x plus y)
   * - ``record``
     - every spare and revision tie is in the record, and every recorded cell is in the
       DEF with the same master, place and orientation, and fixed

The script prints the number of groups, the spare cells and their share, and the
register farthest from a group, and ends with a ``PASS`` or ``FAIL`` line.

Two other checks know the spare flip-flops. These are on no chain by design, because
their D, SE and SI are tied low until a metal change uses one. So the ``scan_chains``
check of ``scripts/check_floorplan`` counts them apart instead of as scan flip-flops in
no chain, and ``scripts/scan_shift bench`` leaves them out of the flip-flops that must
be on the table and prints their number. Every other scan flip-flop is held to the
chains as before. The check follows a chain from ``scan_in[N]`` from one scan input to
the next through buffers, hold buffers and inverters, clock inverters among them, since
timing repair after the tree put a ``CKINVDCx20`` pair on ``scan_in[24]`` in the layout
of release 2.1, where the check found chain 24 empty until it knew that cell.

On the final layout of the release 1.1 RTL every item passes, with 70 groups, 1,268
spare cells (1.42% of 89,581 placed standard cells) and the farthest register 24.5 um
from a group. The record also matched the DEFs of the tree and routing stages.

Scan shift
----------

The flow replaces every plain flip-flop with the kit's SDFH scan flip-flop and, after
global placement, stitches them into 32 chains along a curve over the die. Chains 0 to
30 run on ``clk`` and chain 31 on ``pclk``, and each ends in a buffer at
``scan_out[N]``. The stitcher writes the order of every chain to ``scan_chains.tsv``
beside the databases. ``make check-scan`` writes the netlist of the newest database
(the same netlist as the layout equivalence proof), and ``scripts/scan_shift bench``
writes a testbench from the table and the netlist's ports. The bench runs on the
synthesis tool's cell models with the clock-gate and SRAM models of ``tb/models``,
without timing, and ``scripts/scan_shift judge`` reads its log.

The bench holds ``scan_en`` and ``test_mode`` high and runs both clocks at 100 MHz,
with ``pclk`` 3 ns behind ``clk``. Each chain gets its own PRBS-23 sequence
(x^23 + x^18 + 1, from a different start state) for 967 cycles, the longest chain plus
512. SDFH has only QN, so each cell passes its bit on inverted. A chain of L cells
therefore shows at ``scan_out`` in cycle n the bit driven in cycle n - L + 1, inverted
when L is odd. From cycle L - 1 on, every ``scan_out`` is compared at each falling
edge, and an unknown value counts as a mismatch and is also counted apart. Over the
last 32 cycles the bench also reads QN of every cell in the table by its hierarchical
name and compares it with that cell's expected bit. This finds the cell at which a
chain breaks, and it holds the netlist to the order in the table, from which test
patterns are built. Before writing the bench, the script checks that every scan
flip-flop of the netlist is in the table and that every cell of the table is a scan
flip-flop of the netlist. It lists the flip-flops outside the chains, which are the
first two stages of the two reset synchronizers.

``rst_n`` and ``presetn`` are deasserted from the start, as a tester holds them in
shift, and every other input is unknown. No reset is applied first, so the functional
state starts unknown too. A flip-flop that takes its D input instead of its scan input,
or whose clock gate stays closed, then puts an unknown value into its chain. Once every
chain is full, both resets are asserted for 16 cycles. With ``test_mode`` high a reset
pin reaches only the D input of its first delay stage and the asynchronous clear of
the first two synchronizer stages, which are on no chain, so no bit may change.

The judge fails on a non-zero simulator exit, on a chain of the table that is missing
from the log or reported with another length or clock, on fewer bits compared than the
chain's length implies, on a ``SCAN`` line that it cannot parse, and on a run without
its end line.

The figures below are from the final database of run ``signoff-4``, whose chains keep
each clock gate's flip-flops together, and of ``signoff-3`` before it. The layouts of
``signoff-2`` and of CI's run ``ci-2``, with the chains of the earlier order, gave the
same counts. The 140 spare flip-flops of ``signoff-4`` are on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Cells each
     - Bits compared each
     - Mismatches
     - Unknown
     - Cells off their bit
   * - 0 to 30
     - ``clk``
     - 454 or 455
     - 514 or 513
     - 0
     - 0
     - 0
   * - 31
     - ``pclk``
     - 92
     - 876
     - 0
     - 0
     - 0

In all, 14,182 cells and 16,794 bits were compared at ``scan_out``. Two more damaged
copies were tried by hand on ``3_place.odb`` and are not part of the build. With one
cell's SE tied low, its chain gave an unknown value on all 513 compared bits. A table
with two neighbouring cells swapped failed on those two cells alone, while ``scan_out``
matched.

The simulation has no timing, so hold and setup on the chain links are left to the
sign-off command's shift mode. Capture cycles are not simulated, and the clock gate
runs on its behavioural model.

Timing arcs
-----------

A chip integrator reads the timing model of a block arc by arc, so a new release of the
model should be compared with the last one in those terms. ``scripts/liberty_arcs
summary`` reads a Liberty timing model of the block and writes one line for each pin,
with its direction and rise and fall capacitance, and one for each timing group, keyed by
pin, related pin, timing type, timing sense and whether the group carries an
``sdf_cond``. The models that the router's timing engine writes hold their early times
in such a group, beside a plain group with the late times. Each line gives the value of
every table of its group (``cell_rise``, ``rise_transition``, ``rise_constraint`` and
the fall ones) at one point, 20 ps on every transition axis and 4 fF beyond the pin's
own capacitance on the load axis. The load axis of these models starts at that
capacitance, which an STA tool adds to the load outside the block. Values between the
indices are interpolated linearly.

``scripts/liberty_arcs compare`` reads a model at the point that its reference summary
names and lists the arcs added and removed, every figure that moved by more than
0.5 ps or by more than 1% of the reference, and every pin whose capacitance moved by
more than 0.01 fF, in a table (``build/views/integration/arcs_vs_2.0.rst``). The
relative test counts only changes beyond 0.005 ps, the rounding of a summary, so a
model compared with its own summary shows no change. A statement of the model that it
cannot read, a missing table, template or section, two groups with the same key, or a
summary line that it cannot parse fails the comparison, also where differences are
allowed.

The summaries of release 2.0 are those that ``make signoff`` wrote with the views of its
release run (commit ``9ad58c7``), and those of release 1.2 the ones written with the
views of its ECO layout (commit ``df9937c``). Releases 2.0 and 2.1 are new layouts whose
arcs change on purpose, so ``make views`` lists the changes and passes
(``--allow-difference``), and the table of each release run is copied to
``doc/integration`` (``arcs_vs_1.2.rst`` for release 2.0, ``arcs_vs_2.0.rst`` for
release 2.1). The
summaries of release 1.1 were written from the models of ``make views`` on the release
1.1 layout. A later ``make views`` on that layout rebuilt both models byte for byte,
and the comparison found every figure within 0.005 ps, the rounding of the summary.

Metal-only ECO
--------------

``make eco ECO=NAME`` leaves the touched nets in ``build/eco/NAME/touched_nets.txt``,
one a line with its pins, and the spares that it took in ``spares.tsv``.
``scripts/check_eco_def`` cuts both final DEFs into their sections and compares every
section but ``NETS`` as text. Then it compares the nets entry by entry. A net that
differs from the base, or that is new, must be on the stage's list, and no net may be
gone. It prints the touched nets with their pin counts. The comparison is of the DEF
that the flow's final report writes for each layout, so the base and the ECO are written
by the same code.

``scripts/check_eco_layers`` reads both GDS files with KLayout's Python module, takes
every layer and datatype that either holds, leaves out the routing layers by the names
that the platform's KLayout layer properties give them, and compares each of the rest,
flattened through the hierarchy, by XOR. Both files are read once, and each layer is
then compared in a worker process of its own, ``--threads`` of them at a time, the
layers with the most wires in the top cell first. It fails on any difference, on a layer
map that lacks a routing layer, on a file that it cannot read, or when a worker stops.
Why M1 is held with the cell layers is explained in the design specification (Metal-only
ECO). With ``--masks`` it compares the routing layers in the same pass, writes those that
differ (``--masks-out``) and fails unless they are exactly the stated list, so a change
that redraws a mask that its folder does not name, or names one that it leaves alone, is
refused.

``make eco-report`` is no check but the record of the change's wiring. It reads the
ECO database in one session a corner, SS and FF, with the parasitics of the ECO's
sign-off run and the functional constraints, and for each touched net gives its routed
length from the database, its worst slew over its pins, and the worst setup and hold
path through it. ``flow/eco/nets_table`` sets both corners side by side in
``build/eco/NAME/report/nets.rst``.

``make eco-equiv`` proves the ECO netlist against the patched RTL through the patched
copy's synthesized netlist. The first proof is the one that ``make equiv`` runs on the
base, guided by the stages of that synthesis. The second takes the synthesized netlist
as its reference, with the library cells read as cells and no stages. Registers are
left free in both, so the spare flip-flops, which nothing reads, need no partner.
Equivalence is transitive, so the two proofs together prove the layout netlist equal to
the RTL. A single proof of the layout netlist against the patched RTL
(``make eco-equiv-rtl``) ended with no answer on the trial, after 822 s of a 1,500 s
budget (run ``eco-trial-1``), and on the same layout guided by the base synthesis's stages instead after
850 s, with no difference found either time. We take the cause to be that neither set
of stages follows both sides: the layout keeps the base synthesis's netlist, while the
reference is the patched RTL. It is kept as a target and is not part of the stage's
checks.

``make eco-views ECO=NAME`` runs the steps of ``make views`` on the ECO's
``6_final.odb`` and ``6_final.gds`` into ``build/eco/NAME/views``, with the same checks
and damaged copies, and fails at once if either file is missing. The abstract's pins and
straps are held to release 2.0's as for the base, because a metal-only change moves
none. The timing arcs are compared with release 2.0's and written to
``integration/arcs_vs_2.0.rst`` there, but a difference does not fail, because the
ECO may change arcs on purpose. The scan chain table is the base's. Finally the views
netlist must equal the netlist of the ECO proof (``build/eco/NAME/equiv/netlist``),
so ``make eco-equiv`` must have run first.

Timing of an ECO layout is judged by the sign-off command with the ECO's own
configuration, ``signoff/aragats_sdm_eco.toml`` (``make eco-signoff``). It includes the
same limits, reads the patched RTL through ``build/eco/NAME/design.json``, takes the
netlist of the patched RTL's synthesis as ``files.synth``, and has a ``[frozen]`` table
whose start is the base's final DEF (``-D base=eco_EARLIER`` for a change that builds on
an earlier one). Its goals hold the frozen check's ``cells_moved`` and ``cells_resized``
at zero. ``make signoff`` runs it whole on the released change after the base, and
``make eco-sim`` runs the patched testbench on the patched RTL in the simulator.

Seen to fail
------------

Each check has a damaged copy of a real input on which it must fail. The copies are
made at run time and never committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Command
     - Expected
   * - four-state reset
     - the RTL with the reset of the ``llr_valid`` port register removed
     - ``scripts/check_reset_x damage --out DIR``, a run on ``DIR/files.f``, then
       ``judge ... --expect-unknown llr_valid``
     - ``llr_valid`` unknown from the first judged cycle
   * - held prior terms
     - copies of the RTL whose tags ignore ``PRIOR`` writes, whose tags ignore the ``clk``
       domain's reset, whose ``LLR_SHIFT`` copies load in reset only, and whose prior
       macros take the profile of the cycle before the read strobe
       (``tests/reload/damage``)
     - ``make reload-test-damage``
     - each copy fails by an LLR mismatch at both sizes, in ``prior_write`` and
       ``prior_write_presetn``, in ``rst_fields``, in ``shift`` and in ``fields``
       respectively
   * - SRAM corner views
     - a copy of the kit's SS flip-flop view whose ``DFFHQNx1`` is renamed
     - ``make sram-views-damage``
     - ``scripts/sram_corner_views`` fails on the missing cell and writes no view
   * - SLVT share and Vt mix
     - the synthesized netlist with every RVT logic cell made SLVT and every
       flip-flop RVT
     - ``scripts/check_vt_mix NETLIST --damage COPY``, then
       ``scripts/check_vt_mix COPY --expect-fail slvt_share --expect-fail lvt_clocking``
     - both checks fail
   * - port registers
     - a placed DEF with the ``wgt_ready`` register moved 100 um
     - ``scripts/check_port_registers DEF --damage wgt_ready COPY``, then
       ``scripts/check_port_registers COPY --expect-fail wgt_ready``
     - ``wgt_ready`` over 30 um
   * - layers
     - one M8 stripe added to VDD in a DEF, one M8 box in the top cell of a GDS
     - ``scripts/check_layers DEF_OR_GDS --damage COPY``, then
       ``scripts/check_layers COPY --expect-fail``
     - one shape above M7
   * - floorplan
     - copies of a placed DEF with a weight macro moved into its channel, ``scan_en``
       moved to the north edge, the notch's west edge moved 2.052 um east (a notch of
       39.66% of the width) and a cell moved into the notch
     - ``tests/cases/floorplan_damage.sh PLATFORM_DIR NETLIST DEF``
     - the check that each damage breaks
   * - scan shift
     - the layout netlist with the scan input of chain 7's middle cell (position 227)
       moved to the net on the scan input of the cell before it, so that the chain skips
       one cell
     - ``scripts/scan_shift damage --netlist NETLIST --chains TABLE --chain 7 --out COPY``,
       a run on the copy, then ``judge ... --expect-fail 7`` (``make check-scan-damage``)
     - chain 7 alone fails, with 255 of 513 bits mismatched from cycle 460 and 228 cells
       off their bit from position 227
   * - spare cells
     - the final DEF without the spare group whose loss leaves a register farthest from
       the other groups, its cells, tie nets and clock connections removed
     - ``scripts/check_spares DEF --damage COPY``, then
       ``scripts/check_spares COPY ... --expect-fail reach --expect-fail record``
       (``make check-spares-damage``)
     - ``reach`` and ``record`` fail: group 58 taken out leaves 13 registers farther
       than 30 um, the farthest 50.5 um, and 18 recorded cells missing
   * - abstract
     - the hand-off LEF with one obstruction over the whole bounding box on each layer
     - ``scripts/check_abstract --lef LEF --damage COPY``, then
       ``scripts/check_abstract --lef COPY ... --expect-fail`` (``make views``)
     - the notch, pin-cover and pin-access checks fail
   * - abstract straps
     - the hand-off LEF without the VDD strap at y = 15 um, and a copy with the first
       VSS strap of the block's own on M7 ending 1 um short
     - ``scripts/check_abstract --lef LEF --damage-grid COPY`` and ``--damage-strap
       COPY``, then ``--expect-fail`` on each (``make views``)
     - the chip grid check fails on the first, the edge-to-edge check on the second
   * - abstract pins
     - the hand-off LEF with ``wgt_valid`` moved 0.144 um, and a copy without the first
       chip grid strap of VSS on M7
     - ``scripts/compare_abstract_pins --lef LEF --damage COPY`` and ``--damage-grid
       COPY``, then ``--reference TABLE --expect-fail`` on each (``make views``)
     - one signal shape, and one chip grid shape, of the reference missing

   * - timing arcs
     - each corner's timing model with the setup arc of ``wgt_valid`` removed and every
       value of the first ``cell_rise`` table of ``llr_valid`` 5 ps later
     - ``scripts/liberty_arcs damage LIBERTY --output COPY``, then ``compare`` of the copies
       against the summaries of the models themselves with ``--expect-fail removed
       --expect-fail changed`` (``make views``, ``make eco-views``)
     - in each corner one arc removed and one ``cell_rise`` moved by +5.00 ps
   * - ECO equivalence
     - the ECO layout netlist with the gate at the output bit that the change alters
       inverted (``prdata[9]`` for ``incomplete``, ``prdata[4]`` for the trial)
     - the second proof of ``make eco-equiv`` with ``-expect different``
       (``make eco-equiv-damage``)
     - the designs differ at that bit
   * - ECO masks
     - the change's mask list without its last mask
     - ``scripts/check_eco_layers --masks COPY --redrawn MEASURED --expect-fail``
       (``make eco-damage``)
     - M7 redrawn but not stated
   * - ECO placement and base layers
     - the ECO's final DEF with its first spare (or, with none, the first cell on a
       touched net) moved 1 um east, streamed to GDS by the flow's own merge
     - ``scripts/check_eco_def ... --damage INSTANCE COPY``, then both ECO checks on the
       copy with ``--expect-fail`` (``make eco-damage``)
     - the components differ, and the cell layers of the moved cell differ

With ``--expect-fail`` (``--expect-unknown`` for the reset check) a script passes
only when the damaged copy fails on the damaged item.
