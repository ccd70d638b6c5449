signoff-12: closure run of release 2.3
======================================

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` ran on the release candidate, commit
``ce89390`` (the outline of ``e66abd5``, the APB repair of ``463e6c5`` and the M5 straps
every 2.7 um), on the build of ``signoff-11``: it kept that run's synthesis, whose
inputs had not changed, and made the layout again from the floorplan on, since the grid
had. It ran alone on the machine but for ``make eco-ci`` in another checkout and ``make
ir-outer`` and ``make pictures`` on its layout, with sign-off 1.6d. The
final DEF is byte for byte that of layout ``m2`` of run ``ir-3``, built in another
checkout. The project's own checks of the routed and final layout, the scan shift, the
four-state reset check, the held-term test with its damaged copies, both proofs, the
views and the hold report passed, and the whole run took 34 minutes::

   SIGNOFF OPEN aragats_sdm (not signed off): 27 passed; open: design; not applicable: frozen, antenna, rebuilt, levels, faults, record

``design`` passed 13 of its 14 items and failed ``bench/runs``, "13 runs (at most 12)",
which ``signoff/pending`` holds as a ``tool:`` row; ``bench`` passed all 17 of its items
over the thirteen runs, ``gatesim`` its 26. ``runs/signoff.csv`` was renewed by
``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (``signoff-8``)
     - Release 2.3
   * - setup at SS
     - ``func`` +21.0 ps
     - ``func`` +20.6 ps, ``g_lane[3].u_lane.one_min_q[3][0]`` to ``out_llr[20]``;
       ``shift`` +4,875 ps
   * - hold
     - +3.4 ps at FF
     - +5.2 ps at FF, ``pwrite`` to ``u_regs.hold_write_q``; +18.6 ps at SS, a scan hop
       from the output buffer's skid into its entry 0
   * - SRAM paths (estimates)
     - out of one +139.3 ps, into one +34.5 ps; hold into one +12.5 ps at FF
     - out of one +59.2 ps (lane 1's prior read into ``rdata_q[18]``), into one
       +35.5 ps (``cmd_addr_q[4]`` to ``wd_in[138]`` of lane 3's prior macro); hold into
       one +11.1 ps at FF (``wd_in[62]`` of bank 0's word 4), +57.7 ps at SS
   * - power at full load
     - 126.16 mW, own 75.308 mW
     - 126.78 mW, 50.93 mW of it in the SRAMs, own 75.855 mW; leakage 0.1066 mW
   * - static IR drop at full load
     - VDD 2.83%, VSS 2.87%
     - VDD 2.5163% at ``u_wstore._1539_`` (100.089, 109.35), VSS 2.5149% at
       ``clkbuf_0_u_apply__01384_`` (108.108, 90.18)
   * - IR drop, outer edges fed alone (``make ir-outer``)
     - VDD 3.63%, VSS 3.44%
     - VDD 3.14% at (216.027, 102.33), VSS 3.32% at (216.27, 102.06)
   * - clock skew, port registers, clock slew
     - 33.4 ps, 16.8 ps
     - 31.0 ps, 19.0 ps (at most 37.0), 32.4 ps (at most 60)
   * - slow model's ``clk`` minimum period
     - 726.25 ps
     - 727.45 ps (at most 730.7); fast model 466.34 ps
   * - coverage
     - 99.33% of lines, 98.72% of branches
     - 99.33% of lines, 99.15% of branches; unreached: the ``default`` items of the
       register block's and the configuration synchronizer's state machines
   * - mutants
     - 30 of 30, 19 of 20 in control logic
     - 30 of 30, 18 of 20 in control logic, one more proved equivalent; survivors 109
       and 110 (``signoff-11``)
   * - hold buffers (``make hold-report``)
     - 848, 42 into SRAMs
     - 818, 109 into SRAMs: 64 into the weight store, 45 into the prior macros
   * - cells
     - 91,734 placed, 1,214 spare
     - 91,589 placed, 1,232 spare in 68 groups, the farthest register 26.4 um from one;
       SLVT 5.8%
   * - utilization
     - 57.5% at the start, 61.3% after routing
     - 57.7% and 61.6% of the L core of 46,410 um2
   * - global route overflow (gcell edges)
     - 14, 8 after repairs
     - 13, 46 after repairs, all with free tracks; router violations 0
   * - DRC, LVS
     - 0 on 124 of 620 windows, pass
     - 0 on 124 of 620 windows, pass

``make lanes2`` on the same RTL gave 15 cycles of latency at ``LANES = 2``, 4 cycles a
tone. ``make eco-ci`` on this layout, in the checkout of ``ir-3``'s ``m2`` with the trial's
new mask list, passed: the trial redraws V1 to M6, ten masks, and none of its nets
takes M7, where on release 2.2's layout one did.
