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

The same bench runs on the RTL (``rtl/files.f`` with the memory and clock-gate models
of ``tb/models``) and on a netlist. For a netlist the cell models come from the
synthesis tool's Liberty reader, written to ``build/checks/xcheck/cells.v``, and the
clock gate keeps its model from ``tb/models``.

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
floorplan and scan targets: the L outline (1.6:1 box, notch of 40% of the width and
45% of the height), a starting utilization of 56% within 2 points, an empty notch,
macro keep-outs and channels (9 to 11 um between facing pin edges, an 11 to 13 um
write-port column), macros R0 or MY on the grid, pin sides, no routing layer or
supply shape above M7, M6 and M7 straps at a 12 um pitch with VDD at 12k + 3 um and
VSS at 12k + 9 um, and 32 scan chains with chain 31 on ``pclk``.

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
       moved to the north edge and a cell moved into the notch
     - ``tests/cases/floorplan_damage.sh PLATFORM_DIR NETLIST DEF``
     - the check that each damage breaks

With ``--expect-fail`` (``--expect-unknown`` for the reset check) a script passes
only when the damaged copy fails on the damaged item.
