eco-incomplete-1: STATUS.INCOMPLETE wired on the release 1.1 base
=================================================================

This run built the change of release 1.2 (``eco/incomplete``) with ``make eco
ECO=incomplete`` on the routed database of release 1.1 and ran the stage's checks, the
sign-off's ``slack``, ``electrical`` and ``frozen`` checks with the ECO configuration
(``make eco-signoff``), the net report (``make eco-report``) and the hand-off views
(``make eco-views``). It took two descriptions. The patched testbench was not part of
this run.

First description
-----------------

The first description took write data bit 9 from the inverter that ``cmd_wdata_q[9]``
drives (``_3810_``), and used ten spares. The new choice of spares cut the estimated
wire of the change from 554.6 um after the first pass to 387.2 um after four rounds.
The router left no violation, both proofs passed (87 s and 3 s), the nineteen layers
below V1 were equal to the base, and sign-off's setup, hold, electrical and frozen
checks passed with the same worst figures as the base (+20.9 ps setup at SS, +4.8 ps
hold at FF).

The views' own timing session, which extracts with the flow's rules, did not agree.
Its worst setup slack at SS fell from +8.33 ps on the base to -0.29 ps, and the slow
model's ``clk`` minimum period rose from 732.37 to 740.99 ps, above the 740.7 ps clock::

   g_lane[2].u_prior.u_sram.u_macro/wd_in[41]   (from cmd_wdata_q[9])
   132.9  550.0 ^ _3810_/Y (INVx1_ASAP7_75t_R)
          -0.3   slack (VIOLATED)

The inverter starts the prior tables' write data, and the description had hung an
80 um branch on it (256.0 ps of slew at SS in the net report, 32.9 ps of setup slack
left through it with the sign-off parasitics). A model with a minimum period above the
clock would have stopped the top, whatever the sign-off said.

Second description
------------------

Bit 9 now comes from ``QN`` of the register through a ``buf2`` spare, and the choice of
spares counts a branch on a base net twice, so that the buffer sits by the register
(24 um from it). The clear and hold terms are rearranged for the buffer's polarity, and
the change takes eleven spares, one more than before: ``spare_g21_buf2_0``, ``spare_g24_nand2_0``,
``spare_g24_nor2_0``, ``spare_g24_nor2_1``, ``spare_g24_ao22_0``,
``spare_g27_sdfh_1``, ``spare_g27_inv_1``, ``spare_g27_aoi22_0``,
``spare_g27_nor2_0``, ``spare_g27_nand2_0`` and ``spare_g60_nor2_0``, with revision
bits 0 and 1 on their opposite ties. The estimate went from 775.9 um to 498.0 um in two
rounds.

.. list-table::
   :header-rows: 1

   * - Check
     - First description
     - Second description
   * - nets touched
     - 30 (20 changed, 10 new)
     - 30 (19 changed, 11 new)
   * - placement and untouched nets (``eco-check-def``)
     - PASS
     - PASS, 97,964 of 97,983 base nets byte for byte
   * - layers below V1, masks (``eco-check-layers``)
     - PASS, 12 masks
     - PASS, 19 layers equal, 12 masks (V1 to M7) as stated
   * - router DRC and antenna (``eco-drc``)
     - 0 (router log)
     - 0 and 0
   * - proofs (``eco-equiv``)
     - EQUIVALENT, 92 s and 3 s
     - EQUIVALENT, 87 s and 3 s
   * - sign-off setup at SS, hold at FF
     - +20.9 ps, +4.8 ps
     - +20.9 ps, +4.8 ps
   * - worst setup through the change at SS (net report)
     - +32.9 ps
     - +84.6 ps
   * - worst slew of a touched net at SS
     - 256.0 ps
     - 190.3 ps
   * - views' session, worst setup at SS
     - -0.29 ps
     - +8.33 ps, as the base
   * - timing-model arcs that moved by more than 0.5 ps
     - 10 at SS (minimum period +8.62 ps), 3 at FF
     - none (largest 0.19 ps)

The longest net of the second description is the ``clk`` domain's reset net beside
``record_open_q`` (``net518``, 98.8 um after rerouting with the new load, 56.4 um in
the base). Its worst path keeps 138.3 ps of setup slack. The net report of the
release run lists every net.

The flag flip-flop ``spare_g27_sdfh_1`` is on no scan chain, so INCOMPLETE can be
neither loaded nor observed in scan test.

What was not run here: the patched testbench, coverage and mutants, the whole sign-off
of the ECO layout, and the own checks of its final layout (scan shift, floorplan, Vt
and port registers). The release runs cover them.
