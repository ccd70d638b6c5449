synth-1: first synthesis at full size
=====================================

The first RTL with every unit at full size (``LANES = 4``, 12 weight macros and 4 prior
macros) was synthesized at the slow corner with the LVT, RVT and SLVT libraries.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 81,563 (81,547 without the macros)
   * - registers
     - 12,737
   * - area
     - 25,753 um2, of which 14,651 um2 are macros
   * - worst slack (synthesis estimate)
     - -101 ps
   * - Vt share
     - LVT 45.2%, RVT 38.6%, SLVT 16.2%

By unit, each demapper lane came to 14,527 cells, weight apply to 13,911 and the LLR
output to 3,392. The count is close to the 80,000 that the plan estimated for
synthesis, and with the clock tree and hold repair it lands near the 84,000 placed
cells of the specification, so ``LANES`` stays at 4, the planned value.

The worst paths were the output ports of the LLR slices (a few ps, from the estimate's
clock depth), the weight apply half select into the product registers and the metric
and search stages of the lanes. The datapath was restructured after this run (see
``route-1.rst`` and the later records).
