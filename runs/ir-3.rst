ir-3: the rails at the notch's restored layout
=============================================

Layout ``a`` of run ``notch-1`` failed sign-off's IR check in its closure run,
``signoff-11``: 3.16% of VDD and 3.08% of VSS at (100.116, 103.95) um, against the limit
of 3%. Three layouts followed, each a whole layout at 4 threads from its own synthesis
(``make final``) in a checkout of ``fa97ac1`` with one change, and each was judged by
sign-off's ``power``, ``ir``, ``slack`` and ``electrical`` checks::

   make final
   signoff run signoff/aragats_sdm.toml --only power,ir,slack,electrical -j 4 --out build/signoff/NAME

- ``m1``: the channel straps of ``flow/post_pdn.tcl`` reach down and up to the rails of
  the rows at each channel's mouths, in the 1.08 um of the macros' halo, with vias to
  them (the rails there had one via each, on the grid's M5 strap at x = 103.95 um).
- ``m2``: the grid's M5 pairs every 2.7 um instead of 5.4 um, at the same offset, so at
  the old places and one between each two (``flow/pdn.tcl``), with ``m1``'s hook.
- ``m3``: ``m1`` with four sites of padding on either side of each clock buffer while
  the placement after the tree is legalized.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a`` (``signoff-11``)
     - ``m1``
     - ``m2``
     - ``m3``
   * - IR drop at full load, VDD
     - 3.1649% at (100.116, 103.95)
     - 2.8416% at (105.3, 90.45)
     - 2.5163% at (100.089, 109.35)
     - 2.807% at (106.407, 90.45)
   * - IR drop at full load, VSS
     - 3.0816% at (100.116, 103.68)
     - 3.007% at (106.65, 90.18)
     - 2.5149% at (108.108, 90.18)
     - 2.9131% at (106.65, 90.18)
   * - power at full load, own power (mW)
     - 126.10, 75.19
     - 126.04, 75.13
     - 126.78, 75.86
     - 125.93, 75.02
   * - setup at SS, hold at FF (ps)
     - +20.7, +1.8
     - +22.9, +3.0
     - +20.6, +5.2
     - +22.9, +6.5
   * - global route overflow, first pass and after repairs (gcell edges)
     - 8, 24
     - 9, 21
     - 13, 46
     - 11, 59
   * - router violations
     - 0
     - 0
     - 0
     - 0

In ``m1`` the rails at the mouth of the lower bank's middle channel read 2.5%, like the
rows above them, and the deepest drop moved to weight apply's rows at y = 90.18 um,
where four clock buffers, ``clkbuf_0_u_apply__01384_``, ``clkbuf_2_2__f_u_apply__01384_``,
``clkbuf_leaf_7_g_lane_1__u_lane__01917_`` and ``clkbuf_leaf_2_clk``, stood side by side
from x = 103.8 to 108.1 um on one VSS rail between the M5 straps at 104.142 and
109.542 um. That rail read 3.01% there and 2.6% a few rows away. The padding of ``m3``
spread them a little and left 2.91%, within the limit by less than the spread from one
layout to the next. The denser straps of ``m2`` shorten every stretch of rail between
two vias of its net to 2.7 um, which took the deepest drop to 2.52% on both rails; with
them the hook finds every channel row within 3 um of a via and adds no strap, so its
change of ``m1`` has no effect there and was not kept. ``m2`` draws 0.7 mW more, within
the own-power goal of 76.291 mW, and overflows more edges after repairs, all with free
tracks, none short of them, and the router ended with no violation. ``m2``'s grid is
commit ``ce89390``, whose closure run is ``signoff-12``.
