ir-2: strap ends and store channels, with the outer edges fed alone
===================================================================

``signoff-2`` passed the IR check with VDD at 2.97% (20.8 mV) and VSS at 2.76%, and
that figure fed the strap ends on the notch's two inner edges as well as the outer
edges of the L. Its current map (``ir/VDD.current.csv``) gave the drop along each strap.
On the chip grid's M7 strap at x = 111 um, fed at both ends, the first 3 um from the
south edge took 6.8 mV and the last 5 um at the north edge 11 mV, while the 180 um
between them took the rest. Each fed end carries 2.5 to 3.6 mA into a single 0.544 um
strap (0.74 ohm/um), alone until the first M6 strap of its net, which stood 2.7 um from
the south edge and 5.8 um from the north edge for VDD, and 7.2 um from the south edge
for VSS. The VSS ends on the west and east edges likewise ran 5.7 um of M6 before an
M7 VSS strap. The rest of the drop is spread over the mesh, deepest under the weight
store. The M5 straps and the via stacks took less than 1 mV there.

The fixes keep every layer's share of straps. Each trial ran to detailed routing in a
scratch checkout at 4 threads, and the sign-off command's ``ir`` check ran on it twice,
with all strap ends fed (``signoff run ... --only ir``) and with the outer edges fed
alone (``make ir-outer``, whose sources leave out the ends on the notch's edges):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD, all ends
     - VSS, all ends
     - VDD, outer edges
     - VSS, outer edges
   * - ``signoff-2``
     - 2.97% (20.8 mV)
     - 2.76% (19.3 mV)
     - not run
     - not run
   * - a: M6 straps of the nets alternate, a VDD and VSS pair along the south edge
     - 2.59% (18.2 mV)
     - 2.52% (17.6 mV)
     - 2.91% (20.4 mV)
     - 2.99% (20.9 mV)
   * - b: as a, and M7 straps interleaved (VSS at 12k + 2, VDD at 12k + 8), VDD along
       the north edge
     - 2.38% (16.7 mV)
     - 3.00% (21.0 mV)
     - 2.84% (19.8 mV)
     - 3.22% (22.5 mV)
   * - final (``signoff-3``): as b, M5 offset 0.27 um and more M5 straps in the store's
       pin channels
     - 2.34% (16.3 mV)
     - 2.38% (16.7 mV)
     - 3.26% (22.8 mV)
     - 2.99% (20.9 mV)

Trial b took the mesh's drop down to about 15 mV on both nets, but its VSS figure came
from one spot, a clock buffer at (109.1, 108.0) um in the weight store's middle pin
channel, 6 mV below its surroundings. The rows in a store channel end 1.08 um from the
macros, and pdngen puts no vias on an M5 strap within that halo. At the M5 offset of
0.3 um the channel's second VSS strap (x = 109.572 um) reached 12 nm into the halo, so
its rows ran up to 5 um of rail to the one at 104.172 um. An offset of 0.27 um puts that
strap inside the rows, but the rows end in end caps, and pdngen puts no via on a strap
under an end cap, so a trial at 0.27 um still gave VSS 2.83% at a clock buffer in the
same channel. A hook after the grid (``flow/post_pdn.tcl``) now adds VDD and VSS straps
to each pin channel, with vias to every rail and M6 strap of their net, until no point
of a row is more than 3 um from a via of its net (six pairs). An offset of 0.05 um had
put a strap in the halo beside lane 2's pin edge, and the global route then overflowed
on 27 edges along that edge, so the offset is 0.27 um.

With the outer edges fed alone, the deepest points lie in the south-east arm under the
notch, around lane 2's prior macro (5 mW), whose M7 straps are then fed from the south
edge only, 103 um away, and whose M6 straps from the east edge only. On the final
layout VDD reaches 3.26% there at a macro clock leaf buffer on the arm's top row. The
grid could close that case only with straps along the notch's south edge, at the inner
corner where the lanes' buses crowd M6 and M7, so the integration notes require the
top to feed the strap ends on the notch's edges as well.
