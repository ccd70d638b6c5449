signoff-8: closure run of release 2.2
=====================================

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` ran on the release candidate, commit
``72e31e9``, from synthesis on, beside other jobs on the machine. It ran the project's
own checks of the routed and final layout, the scan shift, the four-state reset check,
the held-term test with its damaged copies, both proofs, the views and the whole
sign-off, which ended, after 69 minutes::

   SIGNOFF PASS aragats_sdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The SRAMs were timed by the project's corner views in every step. The flow's final
report gives 330.3 ps from ``clk`` to ``rd_out`` at the slow corner and 153.2 ps at the
fast one for both macros, and sign-off's SS report 346.8 ps with the 5% late derate.
The final DEF is byte for byte that of layout ``c`` of run ``sram-2``, built from the
same sources in another checkout. ``runs/signoff.csv`` was renewed by ``--record``. The
SRAM views' damaged-input test and the hold report, which ``make signoff`` runs from
``d6bb0b7`` on, were run by hand on the same build and passed.

Figures beside release 2.1's, at full load (the workload's steady window, 8,070 to
12,597 ns) for power and IR. Every figure of a path through an SRAM is an estimate,
since the views are the project's own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (``signoff-7``)
     - Release 2.2
   * - own power (``power_mw - macro_power_mw``)
     - 74.584 mW
     - 75.308 mW, goal at most 76.291
   * - leakage
     - 0.10422 mW
     - 0.10008 mW, goal at most 0.12873
   * - whole block
     - 125.372 mW
     - 126.16 mW
   * - static IR drop, VDD
     - 2.752% (19.3 mV)
     - 2.827% (19.8 mV)
   * - static IR drop, VSS
     - 2.771% (19.4 mV)
     - 2.874% (20.1 mV)
   * - setup slack, ``func`` at SS
     - +14.9 ps, out of lane 3's prior macro
     - +21.0 ps, TNS 0, in lane 1's LLR scaling
   * - setup slack, ``shift`` at SS
     - +4,510 ps
     - +4,881 ps
   * - hold slack, ``func`` and ``shift``, at FF and SS
     - +1.3 ps, +20.4 ps
     - +3.4 ps, +17.1 ps
   * - worst hold into an SRAM, at FF and SS
     - +1.3 ps (lane 1's prior macro), not stated
     - +12.5 ps and +66.2 ps, both into bank 0's word 5
   * - SLVT share of the cells
     - 6.5%
     - 5.3%
   * - placed standard cells
     - 91,211
     - 91,734
   * - synthesized cells besides SRAMs
     - 82,411
     - 83,402
   * - utilization of the L core, start and after routing
     - 57.1%, 60.9%
     - 57.5%, 61.3%
   * - global route overflow, first pass and after repairs
     - 58 and 60 gcell edges
     - 14 and 8 gcell edges, none short of tracks
   * - slow model's ``clk`` minimum period
     - 727.00 ps
     - 726.25 ps, at most 730.7
   * - coverage, lines and branches
     - 99.33%, 98.73%
     - 99.33%, 98.72%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Worst paths at SS by class (setup) and at FF (hold), from sign-off's timing of the
``func`` mode:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - out of the prior macros
     - +206.8 ps, lane 0's macro into its read-back register
     - +85.3 ps, into lane 2's prior word register
   * - out of the weight macros
     - +141.7 ps
     - +102.7 ps
   * - into the prior macros
     - +38.8 ps, ``cmd_addr_q[3]`` to lane 2's ``wd_in``
     - +24.4 ps
   * - into the weight macros
     - +34.5 ps, ``swap_q`` to ``ce_in``
     - +12.5 ps, ``write_data_q[31]`` to ``wd_in[31]``
   * - a ``PRIOR`` write's read, merge and write
     - +139.3 ps
     - +99.4 ps
   * - every other path
     - +21.0 ps
     - +3.4 ps, a scan hop in lane 3

Sign-off's items, as the run printed them::

   goals     own_power_mw: 75.308 (at most 76.291)
             leakage_power_mw: 0.10008 (at most 0.12873)
   ir        drop/VDD  2.8266 % (at most 3), 19.8 mV at clkbuf_2_0__f_macro_clock (96.984, 97.47)
             drop/VSS  2.874 % (at most 3), 20.1 mV at clkbuf_0_u_apply__01384_ (110.862, 90.72)
   mutants   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
             survivor 109 (control): rtl/weight_apply.sv:422: u_regs.u_cfg_sync.prior_write stuck at 0
   rtl       not a full proof: 1092 of 42736 compare points rest on 20000 random cycles

The surviving control mutant is release 2.1's, one line lower, and the held-term test's
damaged copy ``no_write_drop`` still catches it. The ``rtl`` check's random compare
points are bits of the held sets; the project's own proofs in this run, the synthesized
netlist against the RTL and the final netlist against the synthesized one, both ended
``EQUIVALENT``.

Global routing ended with 8 gcell edges over the layers' reserve, 6 of them at lane 1's
prior macro, each one track over, and detailed routing with no violation. The hold
report counted 848 hold buffers, 587 at port inputs, 175 on scan hops, 42 into SRAMs
(31 at bank 1's word 5 and 11 at bank 0's, none at a prior macro) and 44 on other
paths.
