signoff-5: whole sign-off of release 1.2, recorded
===================================================

``make signoff-eco SIGNOFF_FLAGS="--record -j 8"`` ran the released change on the
development build, whose base is the release 1.1 layout of ``signoff-4``: the ECO stage
(``make eco ECO=incomplete``), its checks (placement and untouched nets, layers below V1
and the masks, router DRC, both proofs), the final-layout targets on the ECO layout
(``make eco-check-final``), its views (``make eco-views``), the whole sign-off with the
ECO configuration, and the net report with that run's parasitics. It took 45 minutes
and ended::

   SIGNOFF PASS aragats_sdm_eco_incomplete: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the seventeen main figures of the ECO layout to ``runs/signoff.csv`` under the
name ``aragats_sdm_eco_incomplete``, beside the base's rows of ``signoff-4``, which it
left as they were. The base itself was not signed off again in this run; the release
run does both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``signoff-4``)
     - Release 1.2
   * - setup slack, ``func`` at SS
     - +20.9 ps
     - +20.9 ps
   * - hold slack, ``func`` at FF and SS
     - +4.8 ps, +14.8 ps
     - +4.8 ps, +14.8 ps
   * - timed endpoints
     - 61,152
     - 61,154
   * - static IR drop, VDD and VSS
     - 2.339%, 2.395% (16.4 and 16.8 mV)
     - 2.339%, 2.395% (16.4 and 16.8 mV)
   * - power in the workload
     - 86.006 mW
     - 86.007 mW
   * - synthesized cells (of the patched RTL)
     - 77,872
     - 78,018
   * - wire length
     - 814,861 um
     - 815,175 um
   * - coverage, lines and branches
     - 99.29%, 98.66%
     - 99.30%, 98.68%
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - frozen figures
     - n/a
     - 0 cells moved or resized, 2 added and 2 removed (the revision ties), 30 nets
       rerouted

The testbench of release 1.2 (twelve runs, ``incomplete`` among them) passed on the
patched RTL, and ``gatesim`` passed all twelve on the patched synthesized netlist and
on the ECO layout's netlist, from three random starts and from all ones. ``rtl``,
``equiv``, ``lvs``, ``drc`` (0 violations of 258 rules on the windows that the command
draws) and ``crossings`` passed on the ECO layout, and the goals held ``cells_moved``
and ``cells_resized`` at 0.

Own checks of the ECO layout: 19 layers below V1 equal to the base, masks V1 to M7 as
stated, no shapes above M7, utilization 56.4% at the start and 61.1% after routing,
SLVT 17.3%, every port register within 30 um, and the scan shift through all 32 chains
with no mismatch (the flag flip-flop and the other 139 spare flip-flops on no chain).
The views kept all 870 arcs of each model within 0.5 ps of release 1.1's (largest
0.19 ps at SS), and the abstract's 822 pin and strap shapes equal release 1.0's.

Nets of the change
------------------

Every net that the change touched, from ``make eco-report``. Worst through the change: setup 84.6 ps at SS and 356.0 ps at FF, hold 67.6 ps at SS and 28.5 ps at FF; longest net 98.8 um, worst slew 190.3 ps at SS.
The tie nets are those of the groups whose inputs the change took, and
``u_regs._110_`` and ``u_regs._143_`` are revision bits 0 and 1.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Routed (um)
     - Slew at SS (ps)
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Worst setup path at SS
   * - ``net518``
     - 20
     - 98.8
     - 154.9
     - 138.3
     - 197.7
     - 419.3
     - 93.3
     - u_clk_reset.delay3_q$_DFF_P_/QN to u_wstore.g_weight[1].read_bank_q$_DFFE_PP_/D
   * - ``u_wstore._0962_``
     - 4
     - 65.4
     - 62.5
     - 239.3
     - 172.8
     - 419.1
     - 73.2
     - u_wstore.write_word_q[0]$_DFF_P_/QN to u_wstore.g_bank[1].g_word[0].u_sram.u_macro/ce_in
   * - ``u_wstore._0077_``
     - 5
     - 62.1
     - 170.1
     - 208.3
     - 93.5
     - 407.9
     - 43.3
     - u_wstore.write_valid_q$_DFF_P_/QN to u_wstore.g_bank[0].g_word[1].u_sram.u_macro/ce_in
   * - ``u_regs.u_cfg_sync._013_``
     - 8
     - 53.6
     - 107.0
     - 199.9
     - 130.0
     - 444.1
     - 54.7
     - u_regs.u_cfg_sync.state_q[0]$_DFF_P_/QN to u_regs.u_cfg_sync.llr_shift_q[4]$_DFFE_PP_/D
   * - ``eco_incomplete_word0_written_Y``
     - 2
     - 52.2
     - 120.7
     - 320.8
     - 171.6
     - 496.4
     - 80.5
     - u_wstore.write_word_q[0]$_DFF_P_/QN to spare_g27_sdfh_1/D
   * - ``eco_incomplete_read_bit9_Y``
     - 2
     - 51.6
     - 108.0
     - 90.1
     - 111.4
     - 396.0
     - 48.0
     - u_regs.u_cfg_sync.cmd_addr_q[4]$_DFF_P_/QN to u_regs.u_cfg_sync.resp_rdata_q[9]$_DFF_P_/D
   * - ``eco_incomplete_incomplete_QN``
     - 3
     - 50.6
     - 119.3
     - 454.4
     - 123.9
     - 578.9
     - 55.3
     - spare_g27_sdfh_1/QN to u_regs.u_cfg_sync.resp_rdata_q[9]$_DFF_P_/D
   * - ``eco_incomplete_status_bit9_w_Y``
     - 2
     - 49.0
     - 101.8
     - 238.8
     - 188.4
     - 475.4
     - 81.7
     - u_regs.u_cfg_sync.cmd_addr_q[4]$_DFF_P_/QN to spare_g27_sdfh_1/D
   * - ``u_regs.u_cfg_sync._017_``
     - 7
     - 43.9
     - 116.7
     - 209.1
     - 179.6
     - 456.6
     - 69.7
     - u_regs.u_cfg_sync.cmd_write_q$_DFF_P_/QN to u_regs.u_cfg_sync.llr_shift_q[2]$_DFFE_PP_/D
   * - ``u_regs.u_cfg_sync._132_``
     - 5
     - 42.5
     - 190.3
     - 97.8
     - 172.5
     - 397.3
     - 70.2
     - u_regs.u_cfg_sync.cmd_addr_q[4]$_DFF_P_/QN to u_regs.u_cfg_sync.resp_rdata_q[2]$_DFF_P_/D
   * - ``eco_incomplete_data9_n_Y``
     - 2
     - 39.9
     - 65.1
     - 382.5
     - 188.4
     - 550.0
     - 81.7
     - u_regs.u_cfg_sync.cmd_wdata_q[9]$_DFF_P_/QN to spare_g27_sdfh_1/D
   * - ``_0204_``
     - 4
     - 23.8
     - 85.6
     - 84.6
     - 67.6
     - 356.0
     - 28.5
     - u_regs.u_cfg_sync.cmd_wdata_q[9]$_DFF_P_/QN to g_lane[2].u_prior.u_sram.u_macro/wd_in[41]
   * - ``u_wstore._1359_``
     - 3
     - 9.7
     - 79.9
     - 400.0
     - 166.6
     - 561.2
     - 70.2
     - u_wstore.record_open_q$_DFFE_PP_/QN to u_wstore.split_q$_DFFE_PP_/D
   * - ``u_regs.u_cfg_sync._031_``
     - 3
     - 8.9
     - 23.8
     - 97.8
     - 111.4
     - 397.3
     - 48.0
     - u_regs.u_cfg_sync.cmd_addr_q[4]$_DFF_P_/QN to u_regs.u_cfg_sync.resp_rdata_q[2]$_DFF_P_/D
   * - ``u_regs.u_cfg_sync._065_``
     - 3
     - 7.5
     - 48.9
     - 90.1
     - 148.9
     - 396.0
     - 70.8
     - u_regs.u_cfg_sync.cmd_addr_q[4]$_DFF_P_/QN to u_regs.u_cfg_sync.resp_rdata_q[9]$_DFF_P_/D
   * - ``eco_incomplete_flag_Y``
     - 2
     - 1.2
     - 27.6
     - 534.6
     - 123.9
     - 625.2
     - 55.3
     - spare_g27_sdfh_1/QN to spare_g27_sdfh_1/D
   * - ``eco_incomplete_stays_n_Y``
     - 2
     - 1.2
     - 49.8
     - 238.8
     - 123.9
     - 475.4
     - 55.3
     - u_regs.u_cfg_sync.cmd_addr_q[4]$_DFF_P_/QN to spare_g27_sdfh_1/D
   * - ``eco_incomplete_not_cleared_Y``
     - 2
     - 1.1
     - 41.5
     - 238.8
     - 179.6
     - 475.4
     - 70.9
     - u_regs.u_cfg_sync.cmd_addr_q[4]$_DFF_P_/QN to spare_g27_sdfh_1/D
   * - ``eco_incomplete_incomplete_d_Y``
     - 2
     - 1.0
     - 37.0
     - 238.8
     - 123.9
     - 475.4
     - 55.3
     - u_regs.u_cfg_sync.cmd_addr_q[4]$_DFF_P_/QN to spare_g27_sdfh_1/D
   * - ``eco_incomplete_check_status_n_Y``
     - 2
     - 0.7
     - 45.0
     - 238.8
     - 212.9
     - 475.4
     - 97.2
     - u_regs.u_cfg_sync.cmd_addr_q[4]$_DFF_P_/QN to spare_g27_sdfh_1/D
   * - ``eco_incomplete_status_bit9_Y``
     - 3
     - 0.6
     - 34.1
     - 362.9
     - 111.4
     - 539.5
     - 48.0
     - u_regs.u_cfg_sync.cmd_addr_q[4]$_DFF_P_/QN to u_regs.u_cfg_sync.resp_rdata_q[9]$_DFF_P_/D
   * - ``spare_g21_tie_2``
     - 10
     - 4.1
     - 1.3
     - -
     - -
     - -
     - -
     - -
   * - ``spare_g27_tie_2``
     - 10
     - 4.0
     - 2.0
     - -
     - -
     - -
     - -
     - -
   * - ``spare_g60_tie_0``
     - 11
     - 3.1
     - 2.1
     - -
     - -
     - -
     - -
     - -
   * - ``spare_g27_tie_1``
     - 9
     - 2.5
     - 1.0
     - -
     - -
     - -
     - -
     - -
   * - ``spare_g27_tie_0``
     - 8
     - 2.1
     - 1.8
     - -
     - -
     - -
     - -
     - -
   * - ``spare_g24_tie_0``
     - 7
     - 1.8
     - 1.2
     - -
     - -
     - -
     - -
     - -
   * - ``spare_g24_tie_1``
     - 9
     - 1.8
     - 1.9
     - -
     - -
     - -
     - -
     - -
   * - ``u_regs._143_``
     - 2
     - 1.4
     - 0.1
     - -
     - -
     - -
     - -
     - -
   * - ``u_regs._110_``
     - 2
     - 0.5
     - 0.1
     - -
     - -
     - -
     - -
     - -
