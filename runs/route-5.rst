route-5: global-route overflow with and without the spare groups
================================================================

The layout of run ``signoff-4`` ends its global route with 17 gcell edges over the
reserve that each layer keeps back, none short of tracks, where release 1.0 had 5
(``signoff-3``). The first pass has 23 edges, against 13. Detailed routing is clean in
both. This run asked how much of that the spare groups make, with two layouts of the
same sources to global and detailed routing at 4 threads.

- Without spares: the post-placement hook left out the spare groups (the revision ties
  stayed). The global route's first pass ended with 14 edges over the reserve, and the
  repairs left 13.
- Spares kept 10 um further from the prior-table macros: the spare hook stopped at
  placement, because the prior table's own registers beside the macro pins were then
  40.3 um from the nearest group (``FLW-0894``), over the 30 um reach.

.. list-table::
   :header-rows: 1

   * - Layout
     - First pass
     - After repairs
     - Where
   * - release 1.0 (``signoff-3``)
     - 13
     - 5
     - beside the prior macros of lanes 1 and 2
   * - release 1.1 sources, no spare groups
     - 14
     - 13
     - all 13 at the pin edge of lane 1's prior macro (x 125 to 141 um, y 11 to 59 um)
   * - release 1.1 (``signoff-4``)
     - 23
     - 17
     - 13 at the same pin edge, 4 in lanes 2 and 3 (x 185 to 261 um)

Most of the rise comes with the new sources alone, whose placement differs from
release 1.0's everywhere. The count has moved between 8 and 27 from one trial to the
next before (``signoff-3``), and the hot spot is the one that ``route-3`` and
``route-4`` described: the lanes' nets that cross a prior macro can only take M6
there. The spare groups add about four edges in lanes 2 and 3, and one group (``g65``)
stands in the pin channel of lane 1's macro, where the reach needs it. Neither layout
was kept, and the overflow stays open in the README with this figure.
