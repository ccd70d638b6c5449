route-4: M6 over the prior macros left to signals (third overflow attempt), dropped
===================================================================================

The global route of ``signoff-2`` ended with 7 gcell edges over the reserve that each
layer keeps back, and 4 after the repairs (one track each, none short of tracks). Its
congestion reports put them at three places:

* over lane 2's prior macro, in the column of gcells beside its pin edge (x = 215.5 um,
  y = 73 to 104 um), and at the macro's north-east corner under the notch;
* over and beside lane 1's prior macro near its pin edge (x = 125 to 129 um,
  y = 31 to 54 um), and in lane 1's logic just north of it (x = 109 um, y = 51 to 60 um);
* once beside lane 0's macro (x = 58.7 um).

The nets on those edges are the lanes' own and the wrappers' nets to the macro pins.
A macro blocks M1 to M4, so the only horizontal layer over it is M6, where the block's
straps take four of every 12 um, and the lanes' nets that pass over a prior macro crowd
there. Lane 2's macro sits at the notch's inner corner, where the plan expects the worst
crowding.

The first two attempts (``route-3``) kept cells off the pin edges and spread lanes 2
and 3; both moved the overflow and made it larger. This third attempt took the block's
own M6 straps off the four prior macros, which leaves the chip grid's M6 straps there
and gives M6 back about 10% of its tracks over them. A hook after the grid cut 30 strap
segments with their vias and pin shapes at the macros' edges; the macros' supply still
reaches M6 over their M5 straps. It ran in a scratch checkout with the power grid and
scan order of this closure, to detailed routing at 4 threads, beside the same run
without the cut:

.. list-table::
   :header-rows: 1

   * - Figure
     - Straps over the macros
     - Own M6 straps cut over the macros
   * - edges over the reserve, first pass
     - 16
     - 25
   * - edges over the reserve, after the repairs
     - 8
     - 24
   * - of them in the column at lane 2's pin edge
     - 0
     - 13
   * - router violations
     - 0
     - 0

The cut made it worse. Its strap ends, with their via stacks down to M5, stand exactly at
the macros' pin edges, and 13 of the 24 edges lined up along lane 2's pin edge. The
change was dropped. The overflow that remains stays listed in the README with its
cause and the three attempts; every edge over the reserve still has free tracks, and
the detailed router leaves no violation.
