signoff-1: first whole sign-off run
===================================

The layout of commit ``93c8997`` (flow at 4 threads, synthesis to the final stage and
GDS) went through every check of the sign-off command in both modes
(``signoff run signoff/aragats_sdm.toml -j 8 --record``, about 30 minutes). The
verdict was SIGNOFF FAIL with four checks failing: ``rtl``, ``structure``, ``ir`` and
``slack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func`` at SS / TT / FF
     - +23.3 / +109.6 / +151.6 ps
   * - hold slack, ``func`` at SS / TT / FF
     - +22.4 / +13.6 / +4.7 ps
   * - hold slack, ``shift`` at SS / TT / FF
     - +22.4 / +13.6 / +4.7 ps
   * - clock skew, port skew, clock slew
     - 33.6 ps, 15.7 ps, 30.3 ps
   * - placed cells, cell area
     - 93,039, 13,816 um2
   * - wire length, vias, router violations
     - 787,530 um, 946,370, 0
   * - DRC (windows drawn), LVS
     - 0 violations, pass
   * - power at TT, of which macros
     - 145.9 mW, 110.7 mW
   * - static IR drop, VDD / VSS
     - 11.22% (78.6 mV) / 9.07% (63.5 mV)
   * - coverage, lines / branches
     - 97.83% / 96.88%
   * - mutants, all / control
     - 100% / 95% (one survivor in ``apb_regs``)

The failing lines::

    fail pending/removal/shift/*: nothing fails under the pending row ...: remove the row
    fail pending/hold/shift/*: nothing fails under the pending row ...: remove the row
    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
    fail drop/VDD: 11.224 % (at most 3), 78.6 mV at u_wstore.g_bank[1].g_word[2].u_sram.u_macro (92.33, 125.616)
    fail drop/VSS: 9.0659 % (at most 3), 63.5 mV at u_wstore.g_bank[1].g_word[2].u_sram.u_macro (92.33, 125.232)
    fail registers: 244 of 9462 registers' next states differ from the RTL: u_apply.lane_carry_q[0][10], ...

Slack. Every setup, hold, recovery and removal check met in both modes. The two shift
rows in ``signoff/pending`` were stale: the clock-tree step now buffers the test-mode
reset path until its hold slack clears 30 ps (4 buffers ahead of the ``rst_n`` bypass
gate, 3 ahead of the ``presetn`` one), and the shift constraints drop the removal check
at the synchronizers' asynchronous clears as the functional ones do. The rows are gone.

Structure. ``paddr[1:0]`` are unread because the register map is of 32-bit words and
the interface ignores the byte offset. They are now listed with that reason.

IR drop. The sign-off power was 145.9 mW, 110.7 mW of it in the 16 SRAMs: the kit's
SRAM views carry 3.6 mW of internal and 0.13 mW of leakage power a macro in this
workload, and the configuration's ``macro_mw`` (the specification's 2.5 and 5 mW)
came on top. The specification's figure is the SRAM power for the analysis, so sign-off
now reads copies of the SRAM views without power tables (``scripts/sram_power_view``),
and the SRAMs count 50 mW in all. The drop map was a bowl over the west arm, deepest
at the weight store and the apply band, 80 to 100 um from every fed edge, with about
7 mV next to the feed points. A one-strap-a-net mesh on M6 and M7 fed only at the
outline cannot carry that current; see ``ir-1.rst`` for the grid that followed.

RTL. The ``rtl`` check pairs registers by name. Arrays of registers assigned as a whole
reached its reader as flat vectors (``near_q[413]`` against the netlist's
``near_q[9][24]``), and ``lane_sum_q`` and ``lane_carry_q``, declared
``[SUM_WIDTH-1:5]``, were counted from 0 by the reader and from 5 by synthesis, so their
bits were paired wrongly and differed. Our own equivalence proofs of the synthesized
and routed netlists against the RTL passed. The register arrays are now loaded element
by element and the two arrays are zero-based; synthesis gives the same cells, area and
registers.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, crossings,
placement, macros, grid, routing, power, drc, lvs, corners, parasitics, clocks,
electrical, sdc, constrained, exceptions and goals. Not applicable: frozen, antenna
(the kit has no antenna rules), rebuilt, levels, faults and record.
