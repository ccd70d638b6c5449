route-1: first run through detailed routing
===========================================

The RTL of commit ``d0a0a44`` went through synthesis, floorplan, placement, clock tree,
global and detailed routing with the project's flow at 4 threads. Synthesis gave
79,414 cells and 12,957 flops (SLVT 14.8%), with an outline of 304.992 x 190.620 um
and a notch of 120.960 x 86.670 um from 56% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS after routing
     - -34.5 ps (``llr_ready`` to the skid clock gate's enable)
   * - router DRC violations
     - 179
   * - hold buffers after the clock tree
     - 11,015
   * - SLVT share
     - 22.8% after placement, 25.1% after routing (limit 25%)
   * - run time through detailed routing
     - about 8 minutes (clock tree 1.5, global route 2.2, detailed route 0.8)

The final stage stopped on shorts in extraction (RCX-0577) because of the router's
violations, so this run has no GDS. The hold buffers are above the 4,000 to 10,000 of
the plan's budget, because the macros' clock pins were still on the clock tree.
Open after this run: the router's violations, the macro clock pins, the SLVT share in
repair, the port registers' distance and the last setup miss.
