sram-2: prior word register, read strobe and the prior tables' placement
=========================================================================

Run ``sram-1`` left the prior read at +10.0 ps. Three layouts followed, each a whole
layout at 4 threads from its own synthesis, with sign-off's ``slack``, ``electrical``
and ``power`` checks::

   make final
   signoff run signoff/aragats_sdm.toml --only slack,electrical,power -j 6 --out build/signoff/NAME

- ``a`` (commit ``e8b6e6c``): each lane registers its 128 bits of the prior word with
  rho in a prior word register that loads only on a reload, and the macro is read one
  cycle earlier, at edge 5 + h, at the sum stage's profile and with the tag
  comparison as its enable.
- ``b`` (``467fc74``): the tags compare the product stage's fields, and the read strobe
  comes from a register of the sum stage.
- ``c`` (``5236a0c``): ``b`` with each of lanes 2 and 3 holding its prior table's logic
  in its region, and a buffer put back on every data input that placement left without
  one.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sram-1``
     - ``a``
     - ``b``
     - ``c``
   * - flow WNS (ps)
     - +14.7
     - -25.3
     - +14.6
     - +14.5
   * - overflow, first pass and after repairs
     - 202, 91
     - 204, 181
     - 190, 129
     - 14, 8
   * - sign-off setup at SS (ps)
     - +10.0
     - -10.1
     - +19.7
     - +21.0
   * - sign-off hold at FF (ps)
     - +1.8
     - -2.7
     - -0.8
     - +3.4
   * - out of the prior macros, setup at SS (ps)
     - +10.0
     - -7.1
     - +34.2
     - +206.8
   * - read, merge and write, setup at SS (ps)
     - +53.2
     - +5.4
     - +35.5
     - +139.3
   * - into the macros, setup at SS / hold at FF (ps)
     - +31.5 / +3.5
     - +18.4 / -0.2
     - +38.4 / +7.7
     - +34.5 / +12.5
   * - out of the weight macros, setup at SS (ps)
     - +121.8
     - +120.2
     - +117.1
     - +141.7
   * - own power, leakage (mW)
     - not run
     - 75.736, 0.0796
     - 75.998, 0.0961
     - 75.308, 0.1001

``a`` moved the worst prior paths to the read-back registers and the merge, which still
start at the macro, and failed in two other ways. Its tag comparison drove the four
macros' enables directly, so the placer pulled the comparison towards them, and 37
gcell edges overflowed at the notch corner above lane 2's macro, against 2 in release
2.1. And timing-driven global placement had taken the input buffers of ``pwdata[14]``
and ``pwdata[29]`` out, which sign-off's ``port_buffers`` refused, with -6.0 ps of hold
at SS on the first. ``b`` registered the strobe, which cleared the notch corner, but
still overflowed 129 edges. Its placement showed the cause: the merge and read-back
multiplexers of lane 2 lay west of its own macro (median x 181 um against a pin edge at
216 um) and lane 3's 25 to 50 um west of its pins, in front of lane 2's pin edge, pulled
towards the register block. Each lane's 256 read and 256 write nets crossed lane 2's
macro or its pin edge. ``b`` also missed hold by 0.8 ps at FF on one scan hop in lane 2.

``c`` put the prior table's cells into the lane's placement region (``flow/macros.tcl``)
and mends a missing input buffer before the first repair and after the tree's
(``flow/port_buffers.tcl``, ``FLW-0885``; none was missing in ``c``). The multiplexers
then sat at their pins, the prior paths kept over 130 ps, and global routing ended with
8 edges over the reserve: 6 at lane 1's prior macro, 1 at lane 2's and 1 elsewhere. Its
hold report counted 848 hold buffers, 42 of them into the weight macros at word 5 of
each bank (31 and 11) and none at a prior macro. SLVT took 5.3% of 91,734 cells, and
start utilization was 57.5%. Sign-off's own-power figure is 0.72 mW above release
2.1's 74.584 mW and 0.98 mW under the goal: the repair buffers draw 0.50 mW more and
the 512 prior word flip-flops 0.40 mW, while the rest drew 0.18 mW less. Layout ``c`` is the one that the closure run
``signoff-8`` rebuilds.
