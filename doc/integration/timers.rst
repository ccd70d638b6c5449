Setup slack in sign-off and in the timing model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is timed twice at SS in functional mode. The sign-off command extracts the
routed layout itself and times it in OpenROAD. The views' session
(``flow/views/timing.tcl``) extracts the same layout with the router's own extraction and
writes the slow timing model from its own timing. Both read ``func.sdc`` with the clock
tree marked as built, so both apply the same 5% derates on cells and nets, 10% on the
SRAMs, the 22 ps setup uncertainty and clock reconvergence pessimism removal (CRPR). On
release 1.2's layout the two disagree by 12.6 ps:

.. list-table::
   :header-rows: 1

   * - Timer
     - Worst setup slack, ``clk``, SS
     - Run
   * - sign-off
     - +20.94 ps (``setup_slack_func_SS_ns`` 0.02094)
     - ``signoff-5``, ``release-1.2``
   * - views' session, slow model
     - +8.33 ps, ``clk`` minimum period 732.37 ps
     - ``release-1.2``

The top reads the slow model, so the figure that the top sees is the views' one. The
model's ``minimum_period`` on ``clk`` is the period less the worst internal slack
(740.7 - 8.33 = 732.37 ps), so the uncertainty, derates and CRPR of ``func.sdc`` are
already inside it. The flow's own final report times the layout with the router's
extraction as well and shows the same +8.33 ps and 732.37 ps.

The worst path
^^^^^^^^^^^^^^

Both timers find the same worst path, inside lane 2's minimum search, from
``g_lane[2].u_lane.quad_q[8][0]`` to ``g_lane[2].u_lane.one_min_q[4][15]``. It launches
from the ``partial`` clock gate's tree and is captured on the ``search`` gate's tree, with
19 cells between the registers and no SRAM or port on it. We re-timed this path outside
the flow on the build of ``release-1.2``, in OpenROAD with sign-off's libraries and
``func.sdc``, once with sign-off's SPEF, which gives sign-off's figure exactly, and once
with the views' SPEF. Times are in ps:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Sign-off's parasitics
     - Views' parasitics
     - Effect on slack
   * - launch clock at ``quad_q[8][0]/CLK``
     - 348.13
     - 353.37
     - -5.24
   * - data, ``CLK`` to ``D``
     - 669.05
     - 680.80
     - -11.75
   * - capture clock at ``one_min_q[4][15]/CLK``, less the period
     - 315.83
     - 319.83
     - +4.00
   * - CRPR
     - 19.82
     - 19.90
     - +0.08
   * - library setup time
     - 16.24
     - 15.89
     - +0.35
   * - clock uncertainty
     - 22.00
     - 22.00
     - 0
   * - slack
     - +20.94
     - +8.37
     - -12.57

Most of the difference is in the data path, whose nets carry more capacitance in the
views' extraction. The clock trees grow slower on both sides, and the capture side gives
back most of what the launch side loses.

Causes of the difference
^^^^^^^^^^^^^^^^^^^^^^^^

We changed one input at a time on the same path:

.. list-table::
   :header-rows: 1

   * - Step
     - Slack (ps)
     - Change (ps)
   * - sign-off as run
     - +20.94
     -
   * - ``func.sdc`` without ``set_driving_cell``, as the views read it
     - +20.94
     - 0.00
   * - the views' SPEF and the flow's Liberty copies in place of sign-off's
     - +8.37
     - -12.57
   * - the router's timer in place of OpenROAD's
     - +8.33
     - -0.04

The extraction accounts for the whole gap. Over the 97,854 nets that both SPEF files
hold, the views' extraction gives 148.5 pF of wire capacitance against sign-off's
128.0 pF (16.0% more, 24.7% more on the median net) and 1.7% less resistance. Both
extractors read the platform's one set of rules and the same cut resistances, so the
difference is in how each engine applies them.

The other candidates were checked and change nothing on this path. The driving cell on
``clk`` delays launch and capture alike, and CRPR gives the difference back because the
port and the first three buffers are common to both. The Liberty copies that sign-off
reads (clock gates without the ``when`` condition on ``GCLK``, SRAM views without power
tables) give the same slack to 0.001 ps. Both sessions take the uncertainty, the
derates and the propagated clocks from ``func.sdc``, and the port budgets and the SRAMs'
10% derate act on no part of the path.

How big the gap is elsewhere
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The gap grows with the share of wire in a path, so it is not the same for every
endpoint. We timed every endpoint under 200 ps of slack with both SPEF files in the
router's timer (``release-1.2`` build):

.. list-table::
   :header-rows: 1

   * - Endpoints, by slack with sign-off's SPEF
     - Count
     - Median gap (ps)
     - 95% of gaps under (ps)
     - Largest gap (ps)
   * - under 30 ps
     - 19
     - 7.8
     - 12.5
     - 12.5
   * - under 50 ps
     - 1,667
     - 10.6
     - 16.0
     - 23.5
   * - under 200 ps
     - 8,706
     - 10.5
     - 21.1
     - 44.9

The largest gaps are on the write data of the prior tables and on the response registers
of the APB crossing, which are reached over long wires. Run ``eco-incomplete-1`` met the
same effect in its first description, where a path through an 80 um branch kept
+32.9 ps with sign-off's parasitics and fell to -0.29 ps in the views.

Margin in sign-off
^^^^^^^^^^^^^^^^^^

The specification's 10 ps setup guard holds for the model when its ``clk`` minimum period
is at most 730.7 ps, that is when the views' session shows at least +10 ps. On release
1.2's layout that takes +22.6 ps in sign-off (10 ps plus this path's 12.6 ps), against
the +20.9 ps that ``signoff-5`` measured, so release 1.2's model misses the guard by
1.7 ps. Because another layout can put a different path at the top with a gap of up to
16 ps (23.5 ps at worst within 50 ps of the limit), we plan the block for at least +26 ps
of setup slack in sign-off and judge each release by the model itself. The flow's final
report times with the router's extraction, as the views do, so it shows the model's
figure before the views are written.

If the views were to take sign-off's extraction instead of their own, the two figures
would agree to about 0.1 ps. A re-timing of release 1.2's layout in the router's timer
with sign-off's SPEF gave +20.83 ps and a model with a ``clk`` minimum period of
719.87 ps. That has not been made part of the views. Hold and the fast model were not
compared here.
