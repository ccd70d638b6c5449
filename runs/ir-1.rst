ir-1: denser mesh, SRAM views without placeholder power
=======================================================

After ``signoff-1`` the grid got straps of the block's own between those that the chip
grid meets: two a net in each 12 um on M6 and four on M7, all 0.544 um wide and edge to
edge, with the chip grid's straps at 12k + 3 um (VDD) and 12k + 9 um (VSS) kept. The
sign-off read the SRAM views without power tables, so the SRAMs counted the
specification's 2.5 and 5 mW. The layout of commit ``b840066`` with that grid
(committed later, in ``e2da5bd``, with six M7 straps) was run to the final stage in a
scratch checkout at 4 threads, and the sign-off command ran its ``power`` and ``ir``
checks on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-1``
     - ``ir-1``
   * - power at TT
     - 145.9 mW
     - 86.6 mW
   * - IR drop, VDD
     - 11.22% (78.6 mV)
     - 3.21% (22.5 mV)
   * - IR drop, VSS
     - 9.07% (63.5 mV)
     - 3.03% (21.2 mV)
   * - global-route overflow (M6)
     - 26 (25)
     - 52 (42)
   * - router violations
     - 0
     - 0
   * - setup / hold at global route
     - +15.3 / +3.7 ps
     - +20.5 / +3.8 ps

The failing lines::

    fail drop/VDD: 3.21 % (at most 3), 22.5 mV at clkbuf_2_0__f_macro_clock (97.2, 98.01)
    fail drop/VSS: 3.0253 % (at most 3), 21.2 mV at clkbuf_2_0__f_macro_clock (97.2, 98.28)

The deepest point moved from the weight store to the middle of the west arm, about
90 um from each fed edge. A resistive sheet model of the L (uniform load, feeds at the
strap ends) put six M7 straps a net at 0.79 of this drop and a third M6 strap at 0.87;
M7 carries 15% of the signal demand and M6 35%, so the next grid has six straps a net
on M7 and keeps two on M6. The overflow was counted against M6 capacity less the
straps and 15% on top; the detailed router routed every edge without a violation, and
M6 now keeps 5%.
