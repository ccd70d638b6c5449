route-3: cells kept off the prior macros' pin edges
===================================================

After ``signoff-2`` the global route still ended with 7 gcell edges over the reserve
that each layer keeps back, one track each, none short of tracks. Its congestion report
placed them beside the pin edges of the prior macros (lane 2 at x = 215 to 219 um under
the notch, lanes 0 and 1 at x = 126 to 136 um) and at the notch's inner corner. In a
scratch checkout of ``a1acb23``, ``flow/macros.tcl`` got a soft placement blockage
3 um wide along each prior macro's pin edge (a hard one failed detailed placement,
because the row-end cells and the LLR port registers are fixed in that strip). The flow
ran to detailed routing at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-2``
     - ``route-3``
   * - edges over the reserve (M2, M3, M4, M6)
     - 7 (2, 1, 2, 2)
     - 11 (1, 3, 2, 5)
   * - edges short of tracks
     - 0
     - 0
   * - tightest area
     - (210.9, 73.0) um, 120%
     - (213.2, 94.6) um, 121%
   * - router violations
     - 0
     - 0
   * - setup / hold at global route
     - +6.5 / +5.2 ps
     - +5.8 / +7.5 ps

The overflow moved and grew rather than going away, so it is spread over the south-east
arm and not held by the pin edges alone. The change was dropped, and the layout of
``signoff-2`` stands. With the IR drop 0.9% of the supply under its limit, a new
placement would also need a new IR run before it could replace that layout.

A second trial in the same scratch checkout let the regions of lanes 2 and 3 grow to
the whole height of their halves of the south-east arm (46% density against 52%),
with the pin-edge keep-out taken out again. Global routing then overflowed on 72 edges
over the reserve, the tightest at the notch's inner corner (183.5, 95.8 um, 124%), and
the repair step after it stopped with no buffer left to use, so that trial was
dropped as well. Spreading the lanes moves their buses toward the notch's corner, which
the plan's known risks name as the worst place for them.
