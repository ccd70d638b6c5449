term-1: held prior terms, the forms weighed
============================================

Release 2.0 missed its own-power goal by 3.97 mW (80.266 mW against 76.291 mW, run
``signoff-6``). Its power tables put 9.2 mW of own power in the lanes' term stage,
which made and loaded sixteen c_j on every cycle although a tone group fixes them. We
weighed the two forms of the design specification (Held prior terms) and two that join
them, each as a trial synthesis and a whole trial layout of the flow of release 2.0,
measured with the sign-off's power check alone over the workload's steady window::

   make final
   make sram-power
   signoff run signoff/aragats_sdm.toml --only power -j 4 --out build/signoff/power_NAME

``a1`` is one term stage for each I/Q lane pair, each lane making c_0 to c_7 or c_8 to
c_15 from its own table and taking the rest from its partner's term register. ``b1`` is
two held sets of all sixteen terms in each lane, tagged in weight apply, with 24-bit
terms and four rho copies. ``b2`` is ``b1`` with each term in the bits that its range
needs. ``h1`` holds each lane's own eight terms in two sets and sends the chosen ones to
the partner, ``h2`` sends the partner both sets and chooses in each lane. Every power
check counted activity from 8,070 to 12,597 ns and passed its own items.

.. list-table::
   :header-rows: 1

   * - Trial
     - Own power (mW)
     - Leakage (mW)
     - Flow WNS / hold (ps)
     - Overflow, first pass and after repairs
     - Synthesized area (um2), start utilization
   * - release 2.0 (``signoff-6``)
     - 80.266
     - 0.1009
     - +15.0 / +4.6
     - 38, 19
     - 25,895, 56.7%
   * - ``a1``
     - 78.082
     - 0.1000
     - +14.7 / +2.1
     - 19, 16
     - 25,578, 56.0%
   * - ``b1``
     - 74.943
     - 0.1290
     - -13.1 / +5.7
     - 221, 163
     - 26,732, 58.5%
   * - ``b2``
     - 75.044
     - 0.1068
     - -16.9 / +6.2
     - 154, 109
     - 26,522, 58.0%
   * - ``h1``
     - 76.139
     - 0.1037
     - +14.6 / +4.5
     - 218, 115
     - 25,957, 56.8%
   * - ``h2``
     - 75.229
     - 0.0997
     - +14.5 / -2.2
     - 79, 50
     - 26,076, 57.1%

Synthesized area is the sum of the units as synthesized, macros included; start
utilization is the floorplan check's figure for it (56% plus or minus 2).

``scripts/power_breakdown`` splits the term stage (mW):

.. list-table::
   :header-rows: 1

   * - Part
     - release 2.0
     - ``b1``
     - ``h2``
   * - term logic
     - 3.989
     - 1.091
     - 0.568
   * - term registers or held sets
     - 4.552
     - 1.078
     - 0.544
   * - rho copies for the terms
     - 0.489
     - 0.225
     - 0.085
   * - select of a set
     - none
     - 2.750
     - 1.377
   * - new clock gates and their trees, tags
     - none
     - 0.486
     - 0.179
   * - LLR-shift copies
     - 0.169
     - 0.000
     - 0.000

The held sets do what the tables promised for the term logic and registers, but the
select that chooses a set on every cycle took 0.69 mW a lane in ``b1``, since its
outputs switch as the term registers' did and its select lines switch on every cycle.
``b1`` and ``b2`` add 736 or 674 flip-flops and as many selects to each lane. They do
not fit the floorplan check's start utilization, and their layouts end 13 to 17 ps
under the setup guard with global routing overflowing across the lanes. A single copy
of rho for all sixteen terms made synthesis grow each lane by 25 um2 to drive it, so
four copies stay.

``a1`` lays out as well as release 2.0 and saves 2.2 mW, but its terms change on every
cycle and cross between the lanes, up to 100 um in the south-east arm. ``h1`` holds only
a lane's own eight terms, but still sends terms that change on every cycle, and saves
4.1 mW. ``h2`` sends the sets, which change only at a reload, chooses in each lane and
saves 5.0 mW, with the lowest leakage. Release 2.1 takes ``h2``. Its hold miss is a
scan chain's head (``scan_in[4]``, -2.1 ps in the flow and -4.0 ps in shift at SS in
sign-off), and its overflow of 50 edges sits in lane 2 below its prior macro, where
lane 3's sets meet lane 2's selects. Both are taken up by the closure of release 2.1.

Not checked here: IR, timing in sign-off (except ``h2``'s) and the function of the
trial netlists; the RTL of every trial passed the twelve runs of the testbench and the
held-term test (``make reload-check``) before its layout.
