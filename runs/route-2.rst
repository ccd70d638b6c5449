route-2: final stage and sign-off timing
========================================

The flow settings of commit ``5a890b9`` were run through the final stage at 4 threads
(synthesis 31 s, floorplan 25 s, placement 63 s, clock tree 162 s, routing 76 s, final
57 s), and the sign-off command then ran its placement, grid, macros, electrical,
slack, routing and clocks checks on the result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - flow's final report, setup and hold
     - +8.3 ps and +2.2 ps, no negative slack
   * - router DRC violations
     - 0
   * - sign-off setup slack
     - +15 ps (``func``, every corner met)
   * - sign-off hold and removal
     - ``func`` met at SS, TT and FF; ``shift`` fails on ``rst_n``
   * - sign-off placement, grid, macros, electrical, routing, clocks
     - pass
   * - standard-cell area
     - 14,542 um2

The sign-off report's failing lines::

    fail removal/shift/SS: -0.060067 ns (at least 0), rst_n to u_clk_reset.stage1_q$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
    fail hold/shift/SS: -0.00033 ns (at least 0), rst_n to u_clk_reset.delay1_q$_DFF_P_/D; 1 of 30364 endpoints miss
    fail hold/shift/FF: -0.018343 ns (at least 0), rst_n to u_clk_reset.delay1_q$_DFF_P_/D; 1 of 30364 endpoints miss

In ``shift`` mode ``test_mode`` takes the reset synchronizer out of the path, so
``rst_n`` reaches the first delay stage and the synchronizer's clear straight from the
pin with an input delay of 0. The flow repairs hold with the ``func`` constraints only,
where that path is bounded as an asynchronous input, so nothing repaired it. The fix is
a hold repair with the ``shift`` constraints (or a delay cell on the pin's path) in the
clock-tree stage. Both items stand in ``signoff/pending``.

Not run here: gate simulation, coverage, structure, crossings, power, IR drop, antenna,
DRC and LVS.
