Integration notes
=================

``aragats_sdm`` goes to the modem as a hard block on the seven-layer stack (M1 to
M7). Its outline is an L of 304.992 x 190.620 um, and the weight-compute engine sits in
the north-east notch of 120.960 x 86.670 um (the plan gives the floorplan and the power
grid). The top level reads the block through the views below, which ``make views``
writes into ``build/views`` from the flow's final database (``6_final.odb`` and
``6_final.gds``) in about half a minute.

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

The top level also reuses the technology set-up script, ``tech/setup_platform.tcl``,
which writes the seven-layer copy of the kit that every view refers to.

The figures below come from ``make views`` on the final database of the run ``signoff-2``. The
LEF and both models were read back into OpenROAD without a warning. No top level has
been placed or routed on them yet.

Abstract
--------

The macro is ``CLASS BLOCK``, its size is the bounding box and its origin is the box's
south-west corner. OpenROAD's ``write_abstract_lef`` blocks each layer over the whole
box, which would close the notch to the top level, so the abstract is written from the
database by our own script. Every routing layer from M1 to M7 is obstructed over the L,
taken from the die polygon, less a window around each pin shape on that layer. The
window is the layer's spacing to a shape of that size, 0.024 um around the signal pins
and 0.072 um along the straps, and it runs on from the shape to the nearest edge of the
outline. The notch is free on every layer. Cut layers carry no obstruction.

The 453 signal pins are one shape each, 0.024 x 0.084 um, on M4 along the west edge and
the notch's west edge and on M5 along the south edges, where the plan's pin plan puts
them. On the outer edges they touch the outline. On the notch's edges (``wgt_*``) they
stand 0.096 um inside it, so the top's wires reach them through the open window.
``clk`` and ``pclk`` are ``USE CLOCK``, at y = 94.800 and 97.824 um on the west edge.

The macro has no ``SYMMETRY`` and must be placed R0, because a flipped block puts its
straps off the chip grid.

``scripts/check_abstract`` reads the LEF on its own, with the ports of the netlist and
the sizes in ``flow/outline.tcl``. It fails when an obstruction reaches into the notch,
when less than 80% of the L is under obstructions or pins on any of M1 to M7, when a
port has no pin (or a pin is no port, or has the other direction), when VDD or VSS has a
shape off M6 and M7, when a pin shape lies outside the L or under an obstruction, and
when a pin stands more than 1 um inside the outline or an obstruction lies between it
and the outline. ``make views`` runs it on the new LEF, and then on a copy with one
bounding-box obstruction on each layer, as ``write_abstract_lef`` would write it, where
it must fail. It does, on the notch, the covered pins and the cut-off pins.

Power
-----

The VDD and VSS pins are the M6 and M7 straps, 0.544 um wide. Each runs from one outer
edge of the outline to the other, or to the notch. Every 12 um from the box origin, the
chip grid's own straps meet one of them per net and layer, centred at 12k + 3 um (VDD)
and 12k + 9 um (VSS). The others are the block's own, placed between them to carry the
current inward (the plan's power grid gives the pattern and why).

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Of them at the chip grid's centres
   * - VDD
     - M6, horizontal
     - 32
     - 16, at y = 12k + 3
   * - VSS
     - M6, horizontal
     - 32
     - 16, at y = 12k + 9
   * - VDD
     - M7, vertical
     - 152
     - 26, at x = 12k + 3
   * - VSS
     - M7, vertical
     - 150
     - 25, at x = 12k + 9

The chip grid meets the block end to end. Its M6 and M7 straps, 0.544 um wide on the
same 12 um pattern for each net, stop at the outline and butt against the block's strap
ends, and no metal above M7 joins them from above. For the ends to line up, the block's
origin must lie on the chip grid's pattern: in a frame where the chip's VDD straps are
centred at 12k + 3 um on both layers, both coordinates of the origin are multiples of
12 um. A block placed at (600, 1200), for example, has its lowest VDD strap on M6 at
y = 1203 um, on a chip VDD strap.

The IR analysis feeds each net at the ends of the chip grid's straps on the outer edges
and on the notch's two inner edges, where the grid continues past the weight-compute
engine. The block's strap ends at the notch stand 0.072 um inside the outline, so the
top level joins them there with the same abutting straps. If the top cannot feed the
notch edges, the drop in the north-east of the west arm and in the south-east arm is
higher than the figures in the README; that case has not been analysed.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that loads one corner
only, SS for ``slow`` and FF for ``fast`` (the SRAMs have their typical view in both).
With both corners loaded, the fast model took the slow clock-to-output times. The
session reads the SPEF of its corner and sources ``func.sdc`` without its
``set_driving_cell`` line, with the clock tree marked as built, so the clocks are
propagated. The driving cell is left out because ``write_timing_model`` would add the
clock port's driver to every arc. The models therefore describe functional mode, with
``scan_en`` and ``test_mode`` held low. Shift mode is timed flat at the top, with the
netlist, the SPEF and ``shift.sdc``.

Every arc and check is measured from the edge at the ``clk`` or ``pclk`` pin, and each
clock pin carries the block's tree as ``min_clock_tree_path`` and
``max_clock_tree_path``. For a rising edge with no transition at the pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pin
     - Min clock tree path (ps)
     - Max clock tree path (ps)
     - Late arrival at registers and SRAMs (ps)
   * - SS
     - ``clk``
     - 276.6
     - 352.6
     - 295.7 to 370.2, mean 334.1
   * - SS
     - ``pclk``
     - 103.8
     - 111.9
     - 112.0 to 117.5, mean 116.1
   * - FF
     - ``clk``
     - 164.8
     - 224.0
     - 175.6 to 235.2, mean 202.8
   * - FF
     - ``pclk``
     - 62.1
     - 68.6
     - 68.1 to 72.0, mean 69.9

The top's tree has to treat each clock pin as a sink with this insertion delay and bring
the edge to it earlier than to its own registers by that much. Seen from the pin, the
inputs then have large hold times and negative setup times. Worst bit, with no
transition at either pin and the outputs at the table's smallest load (0.64 fF):

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - SS setup / hold (ps)
     - FF setup / hold (ps)
     - SS / FF clock to output (ps)
   * - ``tone_data``
     - ``clk``
     - -111.0 / 221.5
     - -93.7 / 152.9
     -
   * - ``wgt_data``
     - ``clk``
     - -120.0 / 222.8
     - -93.9 / 150.3
     -
   * - ``llr_ready``
     - ``clk``
     - -48.7 / 228.3
     - -43.6 / 151.9
     -
   * - ``pwdata``
     - ``pclk``
     - 5.6 / 64.0
     - -8.4 / 48.0
     -
   * - ``tone_ready``
     - ``clk``
     -
     -
     - 433.9 / 255.3
   * - ``wgt_ready``
     - ``clk``
     -
     -
     - 435.7 / 252.2
   * - ``llr_data``
     - ``clk``
     -
     -
     - 475.4 / 269.4
   * - ``prdata``
     - ``pclk``
     -
     -
     - 332.6 / 174.9

The models include the derates of ``func.sdc`` (5% on cells and wires, 10% on the
SRAMs), so the top must not derate the block's cell again. Set its derate to 1.0, for
example ``set_timing_derate -early 1.0 -late 1.0 -cell_delay [get_lib_cells */aragats_sdm]``.
Every port path ends or starts at a port register, so no arc of the models passes
through an SRAM. ``write_timing_model`` leaves out exceptions given with ``-to`` or
``-through``. In ``func.sdc`` those are the setup false paths to ``scan_out``, whose
arcs therefore stay in the models, and the bounds on the internal crossings, which no
port arc passes.

Parasitics, netlist and constraints
-----------------------------------

The SPEF of each corner is extracted from the routed database with the platform's
extraction rules (``rcx_patterns.rules``), 102,031 nets. Those rules hold a single
model, so both files carry the same wire RC, and the cells alone tell the corners apart.
They are named for a corner each, so that the top can read them with
``read_spef -corner`` and ``-path`` for each instance.

The netlist is flat, with the layout's names. Cells without a signal pin (taps, fill and
decaps, 129,683 of the 222,382 instances in the final database) are left out, as for
the equivalence proof.

Both SDC files source the sign-off command's procedures in ``/opt/signoff/sdc.tcl``, whose
``at_mean_arrival`` counts each port budget from the mean clock arrival at the block's
registers, so the top needs it at the same path.
