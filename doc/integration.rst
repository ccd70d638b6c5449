Integration notes
=================

``aragats_sdm`` is the MIMO detector and soft demapper of the modem, delivered as a hard
block. Each of the modem's two instances takes one OFDM tone of four antennas every two
``clk`` cycles on a valid/ready port from the west, its weights from the weight-compute
engine over a 64-bit port at the notch, and gives 20 LLRs a beat to the LDPC decoder on
the south edge. ``clk`` runs at 1.35 GHz (740.7 ps) and the APB3 control port runs on
``pclk`` at 100 MHz, asynchronous to it. The interface specification gives the ports,
registers and access rules, and the design specification the floorplan and power grid.

The block is laid out on the seven-layer stack (M1 to M7). Its outline is an L in a box
of 304.992 x 190.620 um, and the weight-compute engine sits in the north-east notch of
123.012 x 86.670 um (40.33% x 45.47% of the box), whose inner corner is at (181.980,
103.950) um. The notch holds the whole of the engine's corner, 40% of the width and 45%
of the height, which begins at (182.995, 104.841) um. The top level reads the block through the views below, which
``make views`` writes into ``build/views`` from the final database (``6_final.odb`` and
``6_final.gds``). Release 1.2's views were written by ``make eco-views ECO=incomplete``
from the database of its metal-only change, with the same scripts.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - View
     - Made by
   * - ``aragats_sdm.gds``
     - layout, M1 to M7
     - copy of the flow's ``6_final.gds``
   * - ``aragats_sdm.lef``
     - abstract of the L with its pins, straps and obstructions
     - ``flow/views/abstract.tcl``
   * - ``aragats_sdm_slow.lib``, ``aragats_sdm_fast.lib``
     - timing models at SS and FF, functional mode
     - ``flow/views/timing.tcl``, one session a corner
   * - ``aragats_sdm_slow.spef``, ``aragats_sdm_fast.spef``
     - extracted parasitics
     - ``flow/views/timing.tcl``, in the same sessions
   * - ``aragats_sdm.v``
     - flat netlist without physical-only cells
     - ``flow/views/netlist.tcl``
   * - ``func.sdc``, ``shift.sdc``
     - constraints of both modes
     - copies of ``constraints/``
   * - ``model_vs_flat.rst``
     - the models' port figures beside flat timing of the routed block
     - ``flow/views/compare.tcl``, then ``scripts/compare_views``

The GDS names the twelve ``fakeram_256x64`` and four ``fakeram7_64x256`` instances but
holds no layout for them, because the kit ships none. The sign-off decks took them as
black boxes with their LEF pins, and the top's merge has to do the same or bring in
their layout.

The tables in these notes that depend on the layout are generated, so they must be
written again whenever the layout changes. ``make views`` and ``make eco-views`` write
them into the ``integration`` folder of their views: ``scripts/integration_tables``
writes ``pins.rst``, ``clocks.rst``, ``chains.rst`` and ``supply.rst`` from the views
and the scan chain table of the same layout, ``scripts/compare_views`` writes
``model_vs_flat.rst``, ``scripts/liberty_arcs`` writes ``arcs_vs_2.2.rst`` and
``scripts/compare_abstract_pins`` writes ``abstract_vs_2.2.rst``. Copies of all seven
for release 2.3 are kept in ``doc/integration/``::

   cp build/views/integration/*.rst doc/integration/

The script fails, and writes nothing, when an input is missing, a pin or strap end lies
on no edge of the L, a log line that it reads is absent, or the chain table does not
match the netlist link by link. The chain table also fails when a spare flip-flop is on
a chain. The present tables come from the views of run ``signoff-12``, the layout of
release 2.3; run ``signoff-13`` wrote all seven the same from release 2.3.2's layout,
which is release 2.3's byte for byte, so release 2.3.2 hands off release 2.3's views.
``arcs_vs_2.1.rst`` and ``abstract_vs_2.1.rst`` are release 2.2's
comparisons with release 2.1 (see Release 2.2), ``arcs_vs_2.0.rst`` and
``abstract_vs_2.0.rst`` are release 2.1's
comparisons with release 2.0 (see Release 2.1), ``arcs_vs_1.2.rst`` and
``abstract_vs_1.2.rst`` are release 2.0's
comparisons with release 1.2 (see Release 2.0), and ``arcs_vs_1.1.rst`` is release
1.2's with release 1.1 (see Release 1.2). No top level has been placed or routed on the
views yet.

Abstract
--------

The macro is ``CLASS BLOCK``, its size is the bounding box and its origin is the box's
south-west corner. OpenROAD's ``write_abstract_lef`` blocks each layer over the whole
box, which would close the notch to the top level, so our own script writes the abstract
from the database. Each routing layer from M1 to M7 is obstructed over the L, taken from
the die polygon, less a window around each pin shape on that layer. The window is the
layer's spacing to a shape of that size (0.024 um around the signal pins and 0.072 um
along the straps), and it runs on from the shape to the nearest edge of the outline. The
notch is free on every layer, and cut layers carry no obstruction.

The macro has no ``SYMMETRY`` and must be placed R0, because a flipped block puts its
straps off the chip grid.

``scripts/check_abstract`` reads the LEF on its own, with the ports of the netlist and
the sizes in ``flow/outline.tcl``. It fails when an obstruction reaches into the notch,
when less than 80% of the L is under obstructions or pins on any of M1 to M7, when a
port has no pin (or a pin is no port, or has the other direction), when VDD or VSS has a
shape off M6 and M7, when a strap of the chip grid's pattern is missing (VDD at
12k + 3 um and VSS at 12k + 9 um on both layers, from the outline to the outline or the
notch, wherever one fits 1 um clear of an edge), when a pin shape lies outside the L or
under an obstruction, and when a pin stands more than 1 um inside the outline or an
obstruction lies between it and the outline. ``make views`` runs it on the new LEF, and
then on two copies where it must fail: one with a bounding-box obstruction on each
layer, as ``write_abstract_lef`` would write it (it fails on the notch, the covered pins
and the cut-off pins), and one without the VDD strap at y = 15 um. ``make views`` also
reads the abstract on the technology LEF of the seven-layer platform copy, and both
timing models, in a session of their own, and fails on any warning there.

Pins
----

Signal pins are on M4 along the vertical edges and on M5 along the horizontal ones. The
tone port, the APB, the clocks, the resets and the test pins are on the west edge, the
LLR port on the south edge, and the weight port on the notch's two inner edges, where
the weight-compute engine reaches them through the open windows. A bus is one row when
its bits follow each other along the edge.

.. include:: integration/pins.rst

Clocks
------

``clk`` and ``pclk`` are ``USE CLOCK`` pins, each the root of its own tree inside the
block. The two clocks are asynchronous and every crossing between them is synchronized
inside the block, so the top need not relate them. Each clock pin of the models carries
the block's tree as ``min_clock_tree_path`` and ``max_clock_tree_path``. The views
sessions also report the late arrival of a rising edge at the clock pins of the block's
registers and SRAMs, with the derates of ``func.sdc`` and no transition at the pin. The
skew is the latest arrival less the earliest. The SRAMs' clock pins are clocked about
35 ps ahead of the flip-flops' mean by design, and that spread is in the ``clk`` rows;
sign-off's own clock skew figure is 32.0 ps (run ``signoff-6``).

.. include:: integration/clocks.rst

The model's clock tree paths are without the 5% derate and the arrivals are with it
(see Timing models), so the latest arrival is the maximum path times 1.05.

The top's tree has to treat each clock pin as a sink with the block's insertion delay,
and bring the edge to it earlier than to its own registers by the mean late arrival of
the table. The block's port budgets count from that mean, so only then do the block's
port registers and the top's registers see the same edge. The same delay is why, seen
from the pin, the inputs have large hold times and negative setup times in the models.
The skew inside the block is the block's own and is already in its arcs and
checks. In shift mode both pins take the tester's 100 MHz clocks.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active
low and asynchronous at the pins, and the two are independent, so either may be
asserted alone and in any order. Each enters a synchronizer of two flip-flops with an
asynchronous clear, which clear at once and release two edges after the pin rises. The
synchronizer's output then passes three plain stages on its own clock before it resets
anything, because every other register has a synchronous reset. The clock must
therefore run while its reset is low. After ``rst_n`` falls the port registers clear at
the third edge (fourth if the first stage goes metastable) and the logic behind them one
edge later. ``presetn`` acts the same way in the ``pclk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset alone
     - Effect
   * - ``rst_n``
     - The pipeline and the output buffer are flushed, bank 0 becomes active, ``CFG``
       returns to its reset value, and ``STATUS.SPLIT`` and the open record clear.
       ``tone_ready``, ``wgt_ready`` and ``llr_valid`` stay low until the reset ends.
       Weight words taken before the ports went low still reach their SRAMs, and the
       SRAM contents are kept. APB accesses to ``ID``, ``PARAM`` and ``CTRL`` are served
       normally, and those that need the ``clk`` domain end with ``pslverr``. After the
       reset the block takes no tone until it has seen ``CTRL.ENABLE`` low and then
       high, so software clears ENABLE, writes ``CFG`` again and sets ENABLE.
   * - ``presetn``
     - ``CTRL.ENABLE`` clears at the fourth ``pclk`` edge after ``presetn`` falls, and
       the ``clk`` domain stops taking tones two to three ``clk`` edges later. The tones
       taken until then finish and their beats leave normally. ``pready`` stays low
       while the ``pclk`` domain is in reset, and an access phase still held when it
       leaves reset is served as a new access.

The interface specification gives the exact windows of each case. With ``test_mode``
high the two synchronizer flip-flops, which are not scan flops, are bypassed and the
pin drives the three stages directly, so the tester controls reset. In that mode the
reset pins are synchronous inputs of their clocks and are timed as such.

Test pins and scan chains
-------------------------

Functional use holds ``scan_en`` and ``test_mode`` low. In shift, ``scan_en`` high
makes every scan flop take its scan input and opens every clock gate, and ``test_mode``
high bypasses the reset synchronizers. Every flip-flop is a scan flop except the two
synchronizer stages of each domain. The 32 chains shift at 100 MHz. Chains 0 to 30 are
on ``clk`` and balanced by length, chain 31 holds the ``pclk`` domain, and no chain mixes
the clocks. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. The scan flops have
only a QN output, so each passes its bit on inverted.

.. include:: integration/chains.rst

The chains are stitched by location after placement, so their order changes with every
layout. The cell order of each chain is in ``scan_chains.tsv``, which the layout writes
beside its final database. It is not among the views. ``make check-scan`` shifts a
pseudo-random pattern through every chain of the layout netlist and compares it at
``scan_out`` and at every cell.

Shift mode at the top
---------------------

The timing models describe functional mode only, so the top times shift mode flat. It
reads the block's netlist with the SPEF of each corner (``read_spef -path`` with the
instance name) in place of the model, and takes the block's side from ``shift.sdc``,
where both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are high, and every port
has 4 ns on either side of its clock. The paths that meet the top are ``scan_in`` to the
first flop of each chain, the last flop to ``scan_out``, ``scan_en`` to every scan flop
and clock gate, ``test_mode`` to the reset bypass, and ``rst_n`` and ``presetn`` through
the bypass to their delay stages. The crossing bounds and the reset pins' dropped hold
checks of ``shift.sdc`` name the block's registers, so in the top's session they need
the instance's name in front.

Spare cells and the revision
----------------------------

From release 1.1 the block carries spare cells, so that a functional fix after
tape-out can be made in metal alone. Release 2.1 has 66 groups of 18 LVT cells each:
two inverters (INVx2), two NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1,
AOI22x1, AO22x1 (a 2:1 mux with one of the inverters on the select, since the kit has
no mux cell), XOR2x1, BUFx2 and BUFx4, two SDFHx1 scan flip-flops, and three TIELOx1
that hold every input of the group low. With the eight opposite revision ties below
that makes 1,196 cells, 1.31% of the 91,211 placed standard cells (68 groups and 1,232
cells in release 2.0, 70 and 1,268 in release 1.1). The groups follow the
density of the registers over the whole L, and every register lies within 30 um of
a group's centre (measured in x plus y), the distance at which the wire of an ECO net
costs an x1 spare about 5% of the 740.7 ps stage at SS. The design specification
(Spare cells) gives the mix, the count and that derivation, and ``make check-spares``
measures the reach on the final layout (26.8 um at most in run ``signoff-7``).

Every spare is named ``spare_g<NN>_<kind>_<i>`` and is fixed in place and marked
dont_touch, so the layout's repair steps have left it alone. Its outputs are open. The
spare flip-flops are clocked from the ungated ``clk`` tree, which costs about 0.4 mW
(the timer's power report at TT), but are on no scan chain: D, SE and SI are tied low. An ECO that uses one gets a
register of the ``clk`` domain that is clocked every cycle. A register behind a clock
gate takes its enable into the D logic (the AO22 as a hold mux), and one of the
``pclk`` domain would need its clock pin moved to a ``pclk`` leaf net, which the ECO
stage does not do and whose skew would have to be timed by hand. The flip-flop has no
reset pin, so its reset comes into the D logic from its domain's reset. It stays off
the chains, because stitching it in would change the chain order that the test
patterns are built from, so its state can be neither loaded nor observed in test.

``ID`` reads ``0x5344_4D01`` in release 1.1. Its low byte is the revision, and each of
its bits comes from a tie cell of its own in the RTL (``u_regs.g_revision[b]``), with a
tie of the other level (``spare_revision_<b>``) placed beside it and left open. A metal
change moves a bit's net from one tie to the other, so any revision can be set without
new base layers. ``make eco`` is the project's stage for such a change: it wires a
described change on spares and revision ties into the routed database, reroutes only
the nets it touches, and checks that the layers below V1 are unchanged (design
specification, Metal-only ECO). Its trial (runs ``eco-trial-1`` and, on the base of
release 1.1, ``eco-trial-2``) is a test of the stage and is not part of any release.

The spares changed no pin or strap: the abstract of release 1.1 has exactly the pin and
supply shapes of release 1.0 (``scripts/compare_abstract_pins``, which ``make views``
runs).

Release 1.2
-----------

Release 1.2 is a metal-only change of release 1.1. The top sees three differences:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``STATUS[9]``
     - reads 0
     - INCOMPLETE, set when word 0 of a group is accepted while a record is open, and
       cleared by writing 1 to it (interface specification, APB registers)
   * - ``ID``
     - ``0x5344_4D01``
     - ``0x5344_4D02``
   * - views
     - layout of release 1.1
     - the ECO layout (``make eco-views ECO=incomplete``), with the abstract's pins and
       straps and the timing models' arcs unchanged (below)

Weight-engine software that writes records whole never sees INCOMPLETE. A driver that
reads it set should treat the group of the abandoned record as holding words of two
records and write that record again. Software that must run on both releases can
tell them apart by the revision byte.

The ECO redraws the twelve routing masks from V1 to M7 and reuses the nineteen layers
below V1 (wells, fins, gates, gate cut, active, the selects and threshold layers, LIG,
LISD, V0 and M1), which ``make eco-check-layers`` compares with release 1.1's GDS
polygon by polygon. All twelve change because the readback cuts the D net of the
response register's bit 9, which release 1.1 routes up to M7, and the stage reroutes
each touched net whole (design specification, Release 1.2).

``make eco-views`` writes the views of release 1.2 into ``build/eco/incomplete/views``
with the same scripts and checks as ``make views``. The abstract has exactly the pin
and strap shapes of releases 1.0 and 1.1, and the hand-off netlist is the one that the
ECO's proof used. ``scripts/liberty_arcs`` compares each timing model with a summary of
release 1.1's (``doc/integration/timing_arcs_1.1_slow.txt`` and ``_fast.txt``), every
table read at 20 ps of input transition and 4 fF beyond the pin's own capacitance, and
lists each figure that moved by more than 0.5 ps (``doc/integration/arcs_vs_1.1.rst``).
In run ``eco-incomplete-1`` all 870
arcs of each model were kept and none moved by more than 0.5 ps (the largest by 0.19 ps
at SS). Only the capacitance of ``scan_out[15]`` changed, from 53.950 to 53.940 fF,
because a new wire runs beside its net. A top that was closed on the release 1.1 views
therefore closes on these, and the release 1.2 models replace the older ones.

A later metal-only change builds on release 1.2 the same way. Its folder
``eco/NAME`` holds a file ``base`` with the word ``incomplete``, and ``make eco
ECO=NAME`` then takes the release 1.2 layout and the patched copy of
``eco/incomplete`` as its base. Its patches apply on top of the release 1.2 sources, its
description reads the nets of the release 1.2 layout, the spares that release 1.2 took
are no longer free (eleven cells of four groups, so 66 of the 70 groups are whole), and its checks compare its DEF and
GDS with release 1.2's. Its sign-off runs the ECO configuration with ``-D eco=NAME -D
base=eco_incomplete``, so that ``[frozen]`` starts from the release 1.2 DEF. The masks
that it must remake are those it redraws against release 1.2, and the layers below V1
stay those of release 1.1. Run ``eco-chain-1`` tried this with a change of the revision
alone.

Release 1.2 was signed off with power and IR averaged over the whole workload run
(86.0 mW, a static drop of 2.34% on VDD and 2.40% on VSS in run ``signoff-5``), and the
first 8 us of that run load the prior tables and weights while the datapath idles. Run
``power-1.2`` measured the released layout again over the workload's steady window,
which is full load. The block then draws 141.0 mW, of which 89.8 mW are its own cells'
and 51.2 mW the SRAMs' (the specification's 50 mW and the nets they drive), and its
leakage is 0.184 mW. The static drop with every strap end fed is 3.54% (24.8 mV) on VDD
and 3.63% (25.4 mV) on VSS, so release 1.2 misses the specification's 3% limit at full
load (see Power).

Release 2.0
-----------

Release 2.0 is a new layout of the block, made to cut its own power at full load and to
meet the 3% IR limit at full load, which release 1.2 missed. Its RTL carries release
1.2's change (``STATUS.INCOMPLETE`` and ``ID`` ``0x5344_4D02``), so the ports, registers
and access rules are those of release 1.2 and software sees the same block. Inside, the
prior tables have lost the word register that held each macro's output (design
specification, Pipeline), which moves no cycle at the ports. The top sees these
differences:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.2
     - Release 2.0
   * - power at full load
     - 140.95 mW, 89.75 mW of it in the block's own cells
     - 132.82 mW, 80.27 mW of it in the block's own cells
   * - static IR drop at full load, every strap end fed
     - VDD 3.54%, VSS 3.63%, over the limit
     - VDD 2.92%, VSS 2.90%
   * - slow timing model
     - ``clk`` minimum period 732.37 ps
     - ``clk`` minimum period 726.36 ps, and most arcs moved (below)
   * - abstract
     - the pins and straps of release 1.0
     - the same signal pins, outline and chip grid straps, with more straps of the
       block's own on M6 and M7 (below)
   * - scan chains
     - 31 ``clk`` chains of 454 or 455 flip-flops and the ``pclk`` chain of 92, 14,182
       in all
     - 31 ``clk`` chains of 422 or 423 and the ``pclk`` chain of 92, 13,183 in all
   * - ``ID``
     - ``0x5344_4D02``
     - ``0x5344_4D02``

Power at full load, over the workload's steady window with the same SRAM figures, in
runs ``power-1.2`` and ``signoff-6``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (mW)
     - Release 2.0 (mW)
   * - whole block
     - 140.95
     - 132.82
   * - the block's own cells
     - 89.75
     - 80.27
   * - SRAMs, the specification's 50 mW and the nets that they drive
     - 51.20
     - 52.56
   * - leakage
     - 0.184
     - 0.101

The nets that the SRAMs drive take 1.36 mW more than in release 1.2, because the
prior macros' read data now go straight into the lanes' term logic. The design
specification (Power at full load) breaks both releases down by unit and kind of cell.

The slow model's ``clk`` minimum period of 726.36 ps keeps the specification's 10 ps
setup guard below the 740.7 ps period with 4.3 ps to spare. Release 1.2's model missed
it by 1.7 ps (see Timing models). Sign-off times the same layout at +13.1 ps, 1.2 ps below the
model's +14.3 ps, whereas on release 1.2 it was the model that was 12.6 ps below
sign-off. Both timers keep the guard on release 2.0, and the gap between them has not
been traced on this layout. The
models have the same 870 arcs a corner as release 1.2's, none added or removed, but
the layout is new and nearly every figure moved. At SS 864 arcs and 387 pin
capacitances changed, at FF 841 and 385, and each change is listed in
``doc/integration/arcs_vs_1.2.rst`` (generated by ``make views``). The functional ports
moved least at SS: the setup and hold checks of the tone and weight inputs by -53 to
+71 ps, and the LLR outputs' clock to output by -15 to +35 ps. The APB and scan ports
moved by up to 170 ps (``scan_out[20]``, 667.9 to 497.8 ps from ``clk``), and the
``clk`` tree paths by -13.6 to +2.6 ps. A top that was closed on release 1.2's views is
therefore not closed on these, and must be timed again with the release 2.0 models.

The abstract keeps the 453 signal pins, the outline and the chip grid's straps of
release 1.0, which ``make views`` checks. The block's own straps were redrawn for IR at
full load (design specification, Power grid), and ``make views`` lists each one that was
added, removed or moved in ``doc/integration/abstract_vs_1.2.rst``:

.. list-table::
   :header-rows: 1

   * - Layer and net
     - Chip grid straps
     - Own straps, release 1.2
     - Own straps, release 2.0
     - Added
     - Moved
   * - M6, VDD
     - 16
     - 18
     - 33
     - 15
     - 16
   * - M6, VSS
     - 16
     - 17
     - 32
     - 15
     - 16
   * - M7, VDD
     - 26
     - 125
     - 176
     - 51
     - 125
   * - M7, VSS
     - 25
     - 126
     - 177
     - 51
     - 126

No strap was removed. Only the chip grid's straps meet the top, at the same strap ends as
before, so the top's grid needs no change. The obstructions follow the new straps, and
each M7 strap of the block's own now leaves one signal track to the next.

The two releases read the same ``ID``. The revision byte stays ``0x02`` in release 2.0,
because it is kept for metal-only changes of the new layout, the first of which takes
``0x03``. Software has no reason to tell the two apart, since the function is the same.
Test can: the ``clk`` chains of release 2.0 hold 422 or 423 flip-flops against 454 or
455, as the prior word registers are gone, so a flush test that counts the shift cycles
from ``scan_in[0]`` to ``scan_out[0]`` sees 454 on release 1.2 and 422 on release 2.0
(the chain table under Test pins and scan chains gives every chain). The layout tells them apart as well, for example by the M7 mesh, which has
16 straps in each 12 um against 12.

The notch feed stays the top's obligation (see Power). Fed at the outer edges alone,
release 2.0 drops 3.91% on VDD and 3.80% on VSS at full load, and with every strap end
fed it leaves the top 0.08% of the supply on VDD and 0.10% on VSS. Release 2.1 drops
3.42% and 3.34% fed at the outer edges alone (``make ir-outer`` on its layout), and
leaves the top 0.25% on VDD and 0.23% on VSS with every strap end fed.

Release 2.1
-----------

Release 2.1 is a new layout of the block, made to bring its own power at full load
within the goal of 76.291 mW, which release 2.0 missed. Its function, ports, registers,
latency and ``ID`` are release 2.0's, so software and the top's protocol see the same
block. Inside, each pair of lanes holds its prior terms and makes them again only when
a stream's rho or profile changes (design specification, Held prior terms), which moves
no cycle at the ports. The top sees these differences:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 2.0
     - Release 2.1
   * - power at full load
     - 132.82 mW, 80.27 mW of it in the block's own cells
     - 125.37 mW, 74.58 mW of it in the block's own cells
   * - static IR drop at full load, every strap end fed
     - VDD 2.92%, VSS 2.90%
     - VDD 2.75%, VSS 2.77%
   * - slow timing model
     - ``clk`` minimum period 726.36 ps
     - ``clk`` minimum period 727.00 ps, and most arcs moved (below)
   * - abstract
     - the signal pins, outline and chip grid straps of release 1.0, the block's own
       straps of release 2.0
     - the same, own straps included (``doc/integration/abstract_vs_2.0.rst``)
   * - scan chains
     - 31 ``clk`` chains of 422 or 423 flip-flops and the ``pclk`` chain of 92, 13,183
       in all
     - 31 ``clk`` chains of 417 and the ``pclk`` chain of 92, 13,019 in all
   * - ``ID``
     - ``0x5344_4D02``
     - ``0x5344_4D02``

Power at full load, over the workload's steady window with the same SRAM figures, in
runs ``power-1.2``, ``signoff-6`` and ``signoff-7``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (mW)
     - Release 2.0 (mW)
     - Release 2.1 (mW)
   * - whole block
     - 140.95
     - 132.82
     - 125.37
   * - the block's own cells
     - 89.75
     - 80.27
     - 74.58
   * - SRAMs, the specification's 50 mW and the nets that they drive
     - 51.20
     - 52.56
     - 50.79
   * - leakage
     - 0.184
     - 0.101
     - 0.104

The saving of the held terms depends on how often a tone group changes, since a set is
made again at each group's first tone. The workload has groups of four tones
(``GROUP_M1`` = 3). The backlog run of the testbench, tones on every second cycle in
groups of two, was measured on both layouts in run ``groups-1``, and groups of one tone
are an estimate (design specification, Release 2.1 at full load):

.. list-table::
   :header-rows: 1

   * - ``GROUP_M1``
     - Release 2.0 own power (mW)
     - Release 2.1 own power (mW)
     - Saving (mW)
     - Basis
   * - 3 (four tones, the workload)
     - 80.266 (``signoff-6``)
     - 74.584 (``signoff-7``)
     - 5.68
     - measured
   * - 1 (two tones, the backlog run)
     - 80.614 (``groups-1``)
     - 76.940 (``groups-1``)
     - 3.67
     - measured
   * - 0 (one tone)
     - about 80.6
     - about 79.7
     - about 1.0
     - estimate

The SRAMs' nets take 1.77 mW less than in release 2.0, because each prior
macro is read at the address of the last reload and its read data stay still between
reloads. The design specification (Release 2.1 at full load) breaks the power down by
unit, kind of cell and the parts of the term stage.

The slow model's ``clk`` minimum period of 727.00 ps keeps the specification's 10 ps
setup guard below the 740.7 ps period with 3.7 ps to spare, and sign-off times the same
layout at +14.9 ps. The models have the same 870 arcs a corner as release 2.0's, none
added or removed, but the layout is new and nearly every figure moved: at SS 869 arcs
and 398 pin capacitances changed, at FF 848 and 398, each listed in
``doc/integration/arcs_vs_2.0.rst`` (generated by ``make views``). At SS the setup and
hold checks of the tone and weight inputs moved by -47 to +46 ps, the LLR outputs'
clock to output by -20 to +84 ps, ``tone_ready``'s by +9 to +12 ps, and the early rise
transition of ``wgt_ready`` by +117 ps. The ``clk`` tree paths moved by +1 to +19 ps. The
APB ports moved by up to 265 ps (the hold check of ``paddr[13]``, 67.0 to -198.1 ps) and
the ``scan`` ports by up to 296 ps (the early fall transition of ``scan_out[16]``), both
on 10 ns clocks. A top that was closed on release 2.0's views is therefore not closed on
these, and must be timed again with the release 2.1 models.

The abstract keeps every pin and strap of release 2.0, the block's own M6 and M7 straps
included, which ``make views`` checks and lists in
``doc/integration/abstract_vs_2.0.rst`` (no strap added, removed or moved). The top's
grid and its feed of the notch's edges need no change.

A 2.1 die reads the same ``ID`` as a 2.0 die, and the revision byte stays ``0x02``, which
is kept for metal-only changes; software has no reason to tell them apart. Test can: the
``clk`` chains of release 2.1 hold 417 flip-flops against 422 or 423, since the term
registers became held sets of each lane's own eight terms, so a flush test that counts
the shift cycles from ``scan_in[0]`` to ``scan_out[0]`` sees 422 on release 2.0 and 417
on release 2.1 (the chain table under Test pins and scan chains gives every chain).

Release 2.2
-----------

Release 2.2 is a new layout of the block with release 2.1's function, ports, registers,
latency, ``ID``, outline and abstract, closed against timing views of the SRAMs at each
corner. The kit gives its SRAMs a typical view alone, and up to release 2.1 sign-off took
that view at SS and FF with a 10% derate, 240 ps clock to output at SS. From release 2.2
every step reads slow and fast views that the build scales from the typical one by the
kit's own LVT flip-flops (design specification, SRAM timing views). At SS the macros give
330.3 ps from ``clk`` to ``rd_out`` and need 75.8 ps of setup and of hold; at FF they give
153.2 ps, with 50 ps of setup and 61.4 ps of hold. Both SDCs dropped the SRAMs' 10%
derates, and the SRAMs now take the 5% of every cell. The views are the project's
modelling, not the memory vendor's, so every figure of a path through an SRAM is an
estimate, and a chip team that has the vendor's corner views should time the block with
those.

With the slower read, each lane now registers its half of a prior table's word in the
cycle after the read, and the macro is read one cycle earlier, so no cycle moves at the
ports and the latency stays 13 cycles (15 at ``LANES = 2``). The top sees these
differences:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 2.1
     - Release 2.2
   * - SRAM timing in the views and sign-off
     - typical view, 10% derate
     - the project's slow and fast views, 5% derate
   * - power at full load
     - 125.37 mW, 74.58 mW of it in the block's own cells
     - 126.16 mW, 75.31 mW of it in the block's own cells
   * - static IR drop at full load, every strap end fed
     - VDD 2.75%, VSS 2.77%
     - VDD 2.83%, VSS 2.87%
   * - static IR drop at full load, outer edges fed alone
     - VDD 3.42%, VSS 3.34%
     - VDD 3.63%, VSS 3.44% (``make ir-outer``)
   * - slow timing model
     - ``clk`` minimum period 727.00 ps
     - ``clk`` minimum period 726.25 ps, and most arcs moved (below)
   * - fast timing model
     - ``clk`` minimum period 573.87 ps
     - ``clk`` minimum period 444.75 ps, as the fast SRAM view reads in 153 ps
   * - abstract
     - release 2.0's pins, outline and straps
     - the same (``doc/integration/abstract_vs_2.1.rst``)
   * - scan chains
     - 31 ``clk`` chains of 417 and the ``pclk`` chain of 92, 13,019 in all
     - 31 ``clk`` chains of 432 or 433 and the ``pclk`` chain of 92, 13,505 in all
   * - ``ID``
     - ``0x5344_4D02``
     - ``0x5344_4D02``

Power at full load, over the workload's steady window with the same SRAM figures, in
runs ``signoff-7`` and ``signoff-8``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (mW)
     - Release 2.2 (mW)
   * - whole block
     - 125.37
     - 126.16
   * - the block's own cells
     - 74.58
     - 75.31
   * - SRAMs, the specification's 50 mW and the nets that they drive
     - 50.79
     - 50.85
   * - leakage
     - 0.104
     - 0.100

The lanes' 512 prior word flip-flops take 0.40 mW of the difference, and the repair
buffers 0.50 mW. A prior macro is now read only in the cycle of a reload, not in every
traffic cycle, which the specification's fixed 5 mW a macro does not show.

The models have the same 870 arcs a corner as release 2.1's, none added or removed.
The layout is new, so most figures moved: at SS 853 arcs and 401 pin capacitances
changed, at FF 857 and 401, each listed in ``doc/integration/arcs_vs_2.1.rst``
(generated by ``make views``). At SS the setup and hold checks of the tone inputs moved
by -61 to +48 ps and those of the weight inputs by -27 to +31 ps, the LLR outputs'
clock to output by -59 to +22 ps, and ``wgt_ready``'s by -122 to -65 ps. The ``clk``
tree paths moved by -19 to +3 ps and the ``pclk`` tree by up to -478 ps on its minimum
period. The APB ports moved by up to 370 ps and the ``scan`` ports by up to 296 ps, both
on 10 ns clocks. A top that was closed on release 2.1's views is therefore not closed
on these, and must be timed again with the release 2.2 models.

The function is release 2.1's, and a 2.2 die reads the same ``ID``. Test can tell it
from a 2.1 die: a flush test that counts the shift cycles from ``scan_in[0]`` to
``scan_out[0]`` sees 417 on release 2.1 and 432 on release 2.2 (the chain table under
Test pins and scan chains gives every chain).

Release 2.3
-----------

Release 2.3 is a new layout of the block with two repairs and no new feature. The APB
slave gives no response to an access that the master leaves while it waits for the
``clk`` domain, as a master that is reset by ``presetn`` does when the pin falls, so the
next access is served as itself (interface specification, Where requests meet). And the
notch holds the whole of the weight-compute engine's corner: its west edge is at x =
181.980 um, where release 2.2 had it at 184.032 um, 1.037 um inside the corner.
Inside the block the grid's M5 straps, which the abstract does not show, stand every
2.7 um instead of 5.4 um, for the IR limit (design specification, Power grid). The
ports, registers, latency and ``ID`` are release 2.2's. The top sees these differences:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 2.2
     - Release 2.3
   * - notch
     - 120.960 x 86.670 um, inner corner at (184.032, 103.950) um
     - 123.012 x 86.670 um, inner corner at (181.980, 103.950) um
   * - signal pins
     - release 2.0's
     - 200 moved west along their edge, none to another edge or layer: the 78 weight
       port pins on the notch's west edge by 2.016 to 2.064 um, 119 of the 120
       ``llr_data`` pins by 0.048 to 2.064 um, and ``llr_valid``, ``llr_sof`` and
       ``llr_ready`` by 2.016 to 2.064 um (``doc/integration/abstract_vs_2.2.rst``)
   * - chip grid straps in the abstract
     - release 2.0's
     - the 15 M6 straps that end at the notch's west edge end 2.052 um further west,
       at x = 181.908 um, and the M7 VDD strap at x = 183 um, which the notch no longer
       leaves to the block, stops at its south edge (y = 103.878 um); no strap added,
       removed or moved
   * - the block's own straps
     - 
     - 29 M6 straps end at x = 181.908 um as well, and the M7 VDD strap centred at
       x = 182.25 um stops at the notch's south edge; none added, removed or moved
   * - power at full load
     - 126.16 mW, 75.31 mW of it in the block's own cells
     - 126.78 mW, 75.86 mW of it in the block's own cells
   * - static IR drop at full load, every strap end fed
     - VDD 2.83%, VSS 2.87%
     - VDD 2.52%, VSS 2.51%
   * - static IR drop at full load, outer edges fed alone
     - VDD 3.63%, VSS 3.44%
     - VDD 3.14%, VSS 3.32% (``make ir-outer``)
   * - slow timing model
     - ``clk`` minimum period 726.25 ps
     - ``clk`` minimum period 727.45 ps
   * - fast timing model
     - ``clk`` minimum period 444.75 ps
     - ``clk`` minimum period 466.34 ps
   * - scan chains
     - 31 ``clk`` chains of 432 or 433 and the ``pclk`` chain of 92, 13,505 in all
     - 31 ``clk`` chains of 432 or 433 and the ``pclk`` chain of 93, 13,506 in all
   * - ``ID``
     - ``0x5344_4D02``
     - ``0x5344_4D02``

North of the notch's south edge the chip grid's M7 VDD strap at x = 183 um now lies
over the engine's corner, outside the block, and meets the block's strap end on the
notch's south edge; the top's M6 straps that meet the notch's west edge end at x =
181.980 um, 2.052 um further west than for release 2.2. The ``pclk`` chain gained the
sequencer's new flip-flop, so a flush test of chain 31 counts 93 shift cycles where
release 2.2 counted 92.

The models have the same 870 arcs a corner as release 2.2's, none added or removed.
The layout is new, so most figures moved: at SS 866 arcs and 405 pin capacitances
changed, at FF 862 and 404, each listed in ``doc/integration/arcs_vs_2.2.rst``
(generated by ``make views``). At SS the setup and hold checks of the tone inputs moved
by -72 to +43 ps and those of the weight inputs by -16 to +17 ps, the LLR outputs'
clock to output by -23 to +93 ps, ``tone_ready``'s by +19 to +21 ps and ``wgt_ready``'s
by +22 to +24 ps. The ``clk`` tree paths moved by +8 to +28 ps. The APB ports moved by
up to 76 ps and the ``scan`` ports by up to 195 ps (the transition of a ``scan_out``
pin), both on 10 ns clocks. A top that was closed on release 2.2's views is therefore
not closed on these, and must be timed again with the release 2.3 models.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that loads one corner
only, SS for ``slow`` and FF for ``fast``, each with the SRAMs' view of its corner
(design specification, SRAM timing views).
With both corners loaded, the fast model took the slow clock-to-output times. The
session reads the SPEF of its corner and sources ``func.sdc`` without its
``set_driving_cell`` line, with the clock tree marked as built, so the clocks are
propagated. The driving cell is left out because ``write_timing_model`` would add the
clock port's driver to every arc. The models therefore describe functional mode, with
``scan_en`` and ``test_mode`` held low, and those two pins have no arcs. The top holds
them low by case analysis as well.

Every arc and check is measured from the edge at the ``clk`` or ``pclk`` pin. ``make
views`` times the routed block flat in a session of its own with the same constraints,
no clock uncertainty and zero port delays, and sets the result beside the models. Each
group gives its worst bit, with each table of the model read at the slew and load that
the flat design has at the pin.

.. include:: integration/model_vs_flat.rst
   :start-line: 3

The setup and hold figures agree exactly, and the clock-to-output and clock tree
figures of the models are 5% short (late) or long (early). ``write_timing_model`` keeps
the derates of ``func.sdc`` in the setup and hold checks but leaves them out of the
clock-to-output and clock tree arcs. The top therefore applies its normal 5% cell delay
derate to the block's delay arcs, which gives back the flat figures, and no
``-cell_check`` derate, which would count the one in the checks twice::

   set_timing_derate -early 0.95 -cell_delay
   set_timing_derate -late 1.05 -cell_delay

If the top derates checks, it sets 1.0 for the block, for example
``set_timing_derate -cell_check -late 1.0 [get_lib_cells aragats_sdm_*/aragats_sdm]``.
The block's own wires are inside its arcs, and ``func.sdc`` derates wires and cells by the
same 5%, so the cell derate covers them, and from release 2.2 the SRAMs take the same
5%. No port arc passes through an SRAM.

``write_timing_model`` leaves out exceptions given with ``-to`` or ``-through``. In
``func.sdc`` those are the setup false path to ``scan_out``, whose arcs therefore stay in
the models, the bounds on the internal crossings, which no port arc passes, and the
bound and dropped hold check of each reset pin. ``rst_n`` and ``presetn`` therefore
carry setup and hold arcs to their clocks, which come from the recovery and removal
checks of the synchronizer's first two stages. The pins are asynchronous, so the top
drops their hold check and bounds the path from its reset source by one ``clk`` period,
as ``func.sdc`` does for both.

The slow model shows less setup slack than sign-off on the same layout, because the
views' session extracts the parasitics with the router's own engine, and the top should
plan with the model's figure.

.. include:: integration/timers.rst

Power
-----

The VDD and VSS pins are the M6 and M7 straps. Each runs from one outer edge of the
outline to the other, or to the notch, where it ends 0.072 um inside the outline. Every
12 um from the box origin one strap of each net and layer lies on the chip grid, centred
at 12k + 3 um (VDD) or 12k + 9 um (VSS). The others are the block's own, placed between
them to carry the current inward (the design specification's power grid gives the
pattern and the reason).

.. include:: integration/supply.rst

The chip grid meets the block end to end. Its M6 and M7 straps, 0.544 um wide on the
same 12 um pattern for each net, stop at the outline and butt against the block's strap
ends, and no metal above M7 joins them. For the ends to line up, the block's origin must
lie on the chip grid's pattern. In a frame where the chip's VDD straps are centred at
12k + 3 um on both layers, both coordinates of the origin are multiples of 12 um, and the
block is placed R0. A block placed at (600, 1200), for example, has its chip grid VDD
straps on M6 at y = 1203, 1215 and so on, on the chip's VDD straps.

The IR analysis feeds each net only at the ends of the chip grid's straps counted in the
table, never along a strap. It is static, with 2.5 mW for each ``fakeram_256x64`` and
5 mW for each ``fakeram7_64x256``, and the limit is 3% of the supply on each rail. The
specification asks for the testbench's full-load activity. Up to release 1.2 the
sign-off averaged the activity over the whole workload run of 12,623 ns, whose first
8 us are set-up over APB and the weight port. The locked limits now take power and IR
over the workload's steady window, from 8,070 to 12,597 ns (the testbench prints its
ends as ``steady_from_ns`` and ``steady_to_ns``).

.. list-table::
   :header-rows: 1

   * - Strap ends fed
     - Activity
     - VDD drop
     - VSS drop
     - Made by
   * - outer edges and the notch's two inner edges
     - full load (steady window), 141.0 mW
     - 3.54% (24.8 mV)
     - 3.63% (25.4 mV)
     - sign-off's IR check alone, run ``power-1.2`` on the layout of release 1.2
   * - outer edges and the notch's two inner edges
     - whole run, 86.0 mW
     - 2.34% (16.4 mV)
     - 2.39% (16.8 mV)
     - sign-off, run ``signoff-4`` (2.34% and 2.38% in ``signoff-3``, 2.34% and 2.40%
       on release 1.2 in ``signoff-5``)
   * - outer edges only
     - whole run
     - 3.28% (22.9 mV)
     - 2.98% (20.9 mV)
     - ``make ir-outer`` on the layout of ``signoff-4`` (3.26% and 2.99% in ``signoff-3``)
   * - outer edges and the notch's two inner edges
     - full load, 132.82 mW
     - 2.92% (20.4 mV)
     - 2.90% (20.3 mV)
     - sign-off, run ``signoff-6`` on the layout of release 2.0
   * - outer edges only
     - full load
     - 3.91% (27.3 mV)
     - 3.80% (26.6 mV)
     - ``make ir-outer`` on the layout of ``signoff-6``
   * - outer edges and the notch's two inner edges
     - full load, 126.16 mW
     - 2.83% (19.8 mV)
     - 2.87% (20.1 mV)
     - sign-off, run ``signoff-8`` on the layout of release 2.2
   * - outer edges only
     - full load
     - 3.63% (25.4 mV)
     - 3.44% (24.1 mV)
     - ``make ir-outer`` on the layout of ``signoff-8``
   * - outer edges and the notch's two inner edges
     - full load, 126.78 mW
     - 2.52% (17.6 mV)
     - 2.51% (17.6 mV)
     - sign-off, run ``signoff-12`` on the layout of release 2.3
   * - outer edges only
     - full load
     - 3.14% (22.0 mV)
     - 3.32% (23.2 mV)
     - ``make ir-outer`` on the layout of ``signoff-12``

The block is signed off with the notch's edges fed, where the chip grid continues past
the weight-compute engine. The top level must join its straps to the block's strap ends
on the notch's two inner edges as well as on the outer edges, with the same abutting
straps. Fed at the outer edges only, release 2.0 drops 3.91% on VDD and 3.80% on VSS at
full load, worst at lane 2's prior macro and the leaf clock buffers beside it, about
(218, 102) um, just under the notch's lower edge. The drop of the top's own grid comes on
top of these figures, so the top's share of the limit is what the block leaves. At full
load with every strap end fed that is 0.08% of the supply on VDD and 0.10% on
VSS in release 2.0, 0.17% and 0.13% in release 2.2, and 0.48% and 0.49% in release 2.3,
whose worst drop with the outer edges alone fed lies at the same place, (216, 102) um. Release 1.2 left none at full load and was itself 0.54% over the
limit on VDD and 0.63% on VSS, and over the whole run it left 0.6%.

Parasitics, netlist and constraints
-----------------------------------

The SPEF of each corner is extracted from the routed database with the platform's
extraction rules (``rcx_patterns.rules``). Those rules hold a single model, so both files
carry the same wire RC and the cells alone tell the corners apart. They are named for a
corner each, so that the top can read them with ``read_spef -corner`` and ``-path`` for
each instance.

The netlist is flat, with the layout's names. Cells without a signal pin (taps, fill and
decaps) are left out. ``make equiv-layout`` writes its netlist from the same final
database with the same command and the same cells left out, and proves it equal to the
RTL in functional mode (``scan_en`` low, ``scan_out`` left out of both sides). Sign-off
proves the final netlist equal to the synthesized one under the same conditions.
``make check-views-netlist``, which ``make signoff`` runs, compares the two files byte
for byte, so the netlist of the views is the proven one. The scan paths are checked by
simulation (``make check-scan``).

Both SDC files source the sign-off command's procedures in ``/opt/signoff/sdc.tcl``,
whose ``at_mean_arrival`` counts each port budget from the mean clock arrival at the
block's registers, so the top needs that file at the same path to read them. The
functional budgets are below. Every minimum delay is 0, every input is driven by a
``BUFx4_ASAP7_75t_L``, and every output has 4 fF of load except the LLR outputs, which
have 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum input delay (ps)
     - Maximum output delay (ps)
   * - ``tone_valid``, ``tone_sof``, ``tone_data``, ``tone_ready``
     - ``clk``
     - 330
     - 330
   * - ``wgt_valid``, ``wgt_addr``, ``wgt_data``, ``wgt_ready``, ``wgt_swap``
     - ``clk``
     - 260
     - 260
   * - ``llr_ready``, ``llr_valid``, ``llr_sof``, ``llr_data``
     - ``clk``
     - 400
     - 400
   * - APB
     - ``pclk``
     - 4000
     - 4000
   * - ``scan_in[0..30]``, ``scan_out[0..30]``
     - ``clk``
     - 4000, hold only
     - 4000, hold only
   * - ``scan_in[31]``, ``scan_out[31]``
     - ``pclk``
     - 4000, hold only
     - 4000, hold only

The scan ports keep their shift budgets in functional mode, where only their hold is
timed. ``shift.sdc`` gives every port, the reset and test pins included, 4 ns on either
side of its clock.

Estimates
---------

The kit gives both SRAMs a typical timing view only. From release 2.2 every step times
them by slow and fast views that the build scales from it by the kit's own LVT
flip-flops (design specification, SRAM timing views): 330.3 ps clock to output and
75.8 ps setup and hold at SS, 153.2 ps clock to output, 50 ps setup and 61.4 ps hold
at FF. These views are the project's own modelling, not the memory vendor's, so every
path into or out of an SRAM is an estimate, at every corner and in both modes. Up to
release 2.1 the typical view served every corner with 10% derates. The SRAM power that
the IR analysis uses is the specification's 2.5 and 5 mW a macro, since the kit's views
carry placeholder power, and is an estimate too. The port arcs of the models pass
through no SRAM.

Checks and their coverage
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - What it covered
   * - static timing
     - the whole netlist in both modes at SS, TT and FF, with the extracted parasitics
   * - router rule check
     - every wire and via of the routed database, over the whole die
   * - DRC deck
     - the windows of 10 um that the sign-off command draws, 124 of 620 in run ``signoff-6``, with the
       SRAMs as black boxes. Markers of the rules that stock blocks break too are
       counted but not judged.
   * - LVS
     - the whole die, with the metal and vias of the GDS traced to every cell pin (the
       kit has no LVS deck, so no device is extracted) and the SRAMs as black boxes
   * - IR drop
     - static, at the feed points of the Power section, with full-load activity (the
       workload's steady window) from release 2.0 on, and over the whole workload run in
       the sign-off of releases 1.0 to 1.2, whose layout was measured at full load in
       run ``power-1.2`` alone
   * - equivalence
     - functional mode, ``scan_out`` left out
   * - scan shift
     - every chain of the layout netlist, by simulation
   * - layers
     - no shape above M7 in the final DEF and GDS

Technology set-up script
------------------------

The block and its views refer to a seven-layer copy of the installed ASAP7 platform.
``tech/setup_platform.tcl`` writes that copy, and the top reuses it to build the same
stack. The ``platform`` target of the ``Makefile`` runs it as::

   tclsh tech/setup_platform.tcl $FLOW_HOME/platforms/asap7 build/platform/asap7_m7

Its input is the platform of OpenROAD-flow-scripts, and its output a full copy at the
second path, which it first deletes. The copy drops M8, M9 and their vias V7 and V8, and
also V9 and the Pad layer, which stand on M9 alone.

.. list-table::
   :header-rows: 1

   * - File of the copy
     - Change
   * - technology LEF
     - the ``LAYER``, ``VIA`` and ``VIARULE`` blocks of the removed layers, and those
       that use them, are gone
   * - ``openRoad/make_tracks.tcl``, ``setRC.tcl``, ``openlane/config.tcl``
     - lines that name a removed layer are gone
   * - ``rcx_patterns.rules``
     - sections of layers above M7, or coupling to one, are gone, and ``LayerCount`` is 7
   * - KLayout ``.lyt`` and ``.lyp``
     - the layer map, connectivity and layer views lose the removed layers (GDS layers
       75 to 95)
   * - ``config.mk``
     - ``MAX_ROUTING_LAYER`` is set to M7, no longer as a default

The cells, Liberty, GDS and the DRC and LVS rules stay as shipped. The DRC deck
therefore still reads layers 75 to 95, which must be empty. The target then runs
``tech/check_platform.tcl`` in the place-and-route tool, with ``PLATFORM_DIR`` and
``CHECK_DIR`` set, and keeps its log in ``build/platform/check.log``. The check fails
when the LEF stack goes on past M7, when a via or via rule uses a removed layer, when a
settings file names one or a KLayout file maps GDS layers 75 to 95, when the extraction
rules do not hold seven layers, when ``config.mk`` does not cap routing at M7, or when a
small register design does not place, route without violations and extract on the copy.
It ends with ``platform check passed``, or lists its findings and exits with 1.

The top builds its copy with the same two steps from its own installation of the
platform and points its flow's ``PLATFORM_DIR`` at it, so that the block's LEF, GDS and
SPEF and the top's own layers come from one stack. The ``Makefile`` hashes both scripts
into the platform's stamp, so a change to either rebuilds the copy and everything after
it.
