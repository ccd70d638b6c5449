hold-1: hold buffers by class, and scan chains that keep to their clock gates
=============================================================================

The layout of ``signoff-2`` (commit ``e2da5bd``) was rebuilt at 4 threads, which gave the
same final DEF, and ``scripts/hold_buffers.tcl`` timed it at FF in functional mode with
the flow's SPEF. Every one of the 5,511 hold buffers lies on a timed path. Each buffer
takes the class of the worst minimum-delay path through it; the slack without the
buffers is the slack less the hold buffers' own delays, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Share
     - After the tree / at global route
     - Endpoints
     - Median slack without them (ps)
   * - scan hop (flop to SI, no logic)
     - 4,098
     - 74.4%
     - 2,229 / 1,869
     - 2,921
     - +3.4
   * - port input (minimum input delay 0)
     - 651
     - 11.8%
     - 581 / 70
     - 232
     - -24.4
   * - ordinary data
     - 382
     - 6.9%
     - 73 / 309
     - 231
     - +11.0
   * - into an SRAM
     - 290
     - 5.3%
     - 163 / 127
     - 208
     - +17.4
   * - port output (minimum output delay 0)
     - 90
     - 1.6%
     - 0 / 90
     - 45
     - +32.6
   * - SRAM output, crossing
     - 0
     -
     -
     -
     -

The crossings' hold checks are false paths in the constraints, and no SRAM output needs
a buffer.

Causes
------

Scan hops. Of the 14,150 hops of the Hilbert-curve chains, 8,593 stay under one leaf
buffer and none of them got a buffer. 4,024 hops join flip-flops of two different clock
gates, and 2,891 of those (72%) got buffers. The two flip-flops of such a hop stand a
median 1.4 um apart with about 1 ps of nominal skew, but their clock paths part above
both gates, so the 5% derates act on each gated subtree (60 to 90 ps of it) and the
pessimism removal gives little back. A hop under one leaf keeps about 15 ps at FF
(clock to QN 30.6 ps early-derated, SI hold 7.0 ps, uncertainty 8 ps).

Padding. 2,287 buffers (41%) lie on paths that meet the 5 ps margin without any hold
buffer: at the tree 1,491 endpoints failed and 2,533 got buffers, and at global route
169 failed, hold WNS reached +6.0 ps after 722 buffers, and 1,743 more went in without
moving it. The repair keeps slack in hand at ends that meet the margin narrowly. That
padding is the repair's own and is not changed here.

Port inputs. An input with a minimum delay of 0 at the registers' mean clock arrival
has about -24 ps of hold without buffers, about 2.8 buffers an endpoint. That is the
specification's port budget, so the class stays.

Into SRAMs. ``flow/post_cts.tcl`` delays the macro clock in whole BUFx12 stages (about
25 ps at SS), so the macros land anywhere within about 12 ps of the 20 ps lead that the
plan gives them, and this class follows where they land.

Fix
---

``flow/scan_stitch.tcl`` now cuts the curve into windows of 512 flip-flops and, in each
window, puts each clock gate's flip-flops into one run at the place of their median.
Trial runs in scratch checkouts, to detailed routing at 4 threads. The first row is the
first grid trial of ``ir-2``, in the Hilbert order, with sizing that keeps each cell's
threshold voltage at global route. The others have the grid of its second trial and
free sizing, which the new order needed (``RSZ-0022`` otherwise).

.. list-table::
   :header-rows: 1

   * - Scan order
     - Hops between gates
     - Scan wire (placement)
     - Hold buffers
     - Edges over the reserve (first / last)
     - Setup WNS at finish
   * - Hilbert curve
     - 4,024
     - 22.7 mm
     - 6,227
     - 14 / 6
     -
   * - gate runs in windows of 512 (kept)
     - 468
     - 38.7 mm
     - 3,126
     - 16 / 8
     - +10.0 ps
   * - gate runs over the whole curve
     - 141
     - 48.6 mm
     - 2,827
     - 17 / 20
     - +7.6 ps

Runs over whole gates remove a few hundred more buffers, but their chains cross each
gate's area again and again, and the extra wire showed as overflow. The windows keep
most of the gain.

The padding was taken up next. ``tools/hold_repair.tcl`` sets the router's repair after
the tree and at global route to mend only the ends under the margin, and the margin
went from 5 to 8 ps: in a trial at 5 ps without padding,
sign-off found one scan input at -3.7 ps at SS and several ends under 1 ps at FF. The
macros' clock, which whole delay buffers had left 24 to 32 ps ahead of the flip-flops,
now lands within half a small buffer of 35 ps ahead (33 to 42 ps), and the class into
the SRAMs fell from 615 to 11. The final layout (run ``signoff-3``) has 1,126 hold
buffers: 839 at input ports, 231 on scan hops, 45 on ordinary data and 11 into the
SRAMs, and sign-off's hold slack is +3.4 ps at FF.
