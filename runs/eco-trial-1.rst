eco-trial-1: the metal-only ECO stage on the base with spares
==============================================================

This run tried the ECO stage (``make eco``, design specification, Metal-only ECO) on
the routed base of commit ``66f76e9``, the first commit with the revision tie cells and
the spare groups. ``make final`` built the base from committed files. The trial change
lives in ``eco/trial`` and is not part of any release. It sets the revision byte of
``ID`` to ``0x02`` and adds a sticky ``STATUS`` bit 4, WAITED, which is set at a ``clk``
edge where ``tone_valid`` is high and ``tone_ready`` low and is cleared by a reset of
the ``clk`` domain. The RTL patch brings both port signals to ``cfg_sync``. The
description ``eco/trial/changes.txt`` wires it from nine spare cells and two revision
ties. The stage was first developed on the release-1.0 layout with a throw-away change
of one tie load, which is not kept.

Wiring
------

The next state of WAITED is ``!reset & (waited | tone_valid & !tone_ready)``. The spare
flip-flop has only ``QN``, and the clock domain's reset is ``QN`` of
``u_clk_reset.delay3_q`` (high in reset), so an inverter on ``tone_ready``, a NAND2 and
an AOI21 make it. The read path ORs ``is_status & waited`` into the D input of
``u_regs.u_cfg_sync.resp_rdata_q[4]``, where ``is_status`` is ``cmd_addr_q[13]`` low
and ``cmd_addr_q[4]`` high. A NOR2 of the two QN outputs ``cmd_addr_q[4]`` and WAITED
and an AO22 with both B inputs on the old D net give that OR. The flip-flop is
``spare_g25_sdfh_0``, on the ungated ``clk`` tree. Its ``SE`` and ``SI`` stay tied low,
so it is on no scan chain. Its state can be neither loaded nor observed in test.

.. list-table::
   :header-rows: 1

   * - Name in the description
     - Kind
     - Spare cell
     - Place (um)
   * - ``ready_low``
     - inv
     - ``spare_g02_inv_1``
     - 10.2, 48.6
   * - ``refused_n``
     - nand2
     - ``spare_g02_nand2_0``
     - 10.4, 48.6
   * - ``reset_copy``
     - buf4
     - ``spare_g70_buf4_0``
     - 147.0, 130.4
   * - ``waited_next``
     - aoi21
     - ``spare_g26_aoi21_0``
     - 87.3, 92.9
   * - ``addr13_copy``
     - buf2
     - ``spare_g28_buf2_0``
     - 118.5, 78.8
   * - ``addr4_copy``
     - buf2
     - ``spare_g17_buf2_0``
     - 118.3, 49.4
   * - ``read_bit4``
     - ao22
     - ``spare_g71_ao22_0``
     - 106.2, 121.8
   * - ``status_waited``
     - nor2
     - ``spare_g28_nor2_0``
     - 118.4, 78.6
   * - ``waited``
     - sdfh
     - ``spare_g25_sdfh_0``
     - 95.5, 76.4

Revision bits 0 and 1 moved to their spare ties: net ``u_regs._110_`` (bit 0) is now
driven by ``spare_revision_0`` (TIELO) and ``u_regs._143_`` (bit 1) by
``spare_revision_1`` (TIEHI).

The stage touched 26 nets: 9 new nets on the spares' outputs, the two revision nets,
``net194`` (``tone_valid`` inside its port buffer), ``net427`` (``tone_ready`` inside its
port buffer), ``_1971_`` (``delay3_q`` QN), ``_0060_`` and ``u_regs.u_cfg_sync._003_``
(QN of ``cmd_addr_q[4]`` and ``[13]``), ``u_regs.u_cfg_sync._050_`` (the old D net of
``resp_rdata_q[4]``) and nine tie nets of the groups whose inputs it took. The other
104,241 signal nets were held as special wires while the router drew 620 um of new
wire (none on M1, 46 um on M2, 94 on M3, 100 on M4, 259 on M5, 118 on M6).

Three tries
-----------

The first description took the reset straight from ``delay3_q``. Its timing passed, but
the sign-off's electrical check failed on that net::

    FAIL  electrical   11 of 13 items passed, 652 s
            fail slew/func/SS: 5 pins over; worst spare_g24_aoi21_0/B 0.3463 ns (at most 0.32), ...

``delay3_q`` sits at (146.8, 112.6) um and drives the reset tree, so 110 um of new wire
to the AOI21 was too much for it. A BUFx4 spare beside ``delay3_q`` now takes the reset,
and the order of the ``spare`` lines puts it there (the stage takes spares in that order,
each by its base pins and the spares already chosen). In the second try the flow's
final report gave -15.2 ps at ``resp_rdata_q[4]/D`` with the AO22 40 um from that
register, and once the AO22 came first and sat beside it, -8.2 ps at
``g_lane[3].u_prior.u_sram.u_macro/wd_in[178]``. The NOR2 and AO22 hung on the QN nets
of ``cmd_addr_q[4]`` and ``[13]``, which also feed the prior-table write path. Two
BUFx2 spares beside those registers now take the taps, and the final report met again.
Only the third layout is recorded below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement and nets (``make eco-check-def``)
     - PASS, 220,212 components as in the base; 104,375 of 104,392 base nets byte for
       byte as in the base, 17 changed and 9 new, all on the stage's list
   * - base layers (``make eco-check-layers``)
     - PASS, 19 layers equal to the base (well, fin, P_SUB, gate, gate cut, active, N and
       P select, LIG, LISD, V0, M1, SDT, SLVT, LVT, boundary, die), 109 s. The router drew
       no M1 wire, and M1 is equal, so it stays held
   * - router DRC (``make eco-drc``)
     - 0 violations, antenna check 0
   * - equivalence (``make eco-equiv`` as it then stood, the single proof that is now
       ``make eco-equiv-rtl``)
     - not proved: with a 1500 s budget the proof ended INCONCLUSIVE after 822 s (exit 2,
       "no proof and no difference was found: no relation between the registers was
       found"), naming 151 spare flip-flops without partner and suspects in ``u_out``, far
       from the change. The second try's layout ended the same way at a 600 s budget
   * - damaged copy (``make eco-damage``)
     - PASS: with ``spare_g02_inv_1`` moved 1 um east, ``eco_placement`` failed on that
       component and ``eco_base_layers`` on 14 of 19 layers
   * - flow's final report
     - setup +9.8 ps at SS (base +17.4), hold +1.2 ps at FF and +17.0 ps at SS (base the
       same)

The sign-off of the ECO layout, ``make eco-signoff
ECO_SIGNOFF_ONLY=slack,electrical,frozen,equiv,routing`` (``signoff run
signoff/aragats_sdm_eco.toml -D eco=trial --only ... -j 4 --out build/signoff/eco_trial``),
ended::

    PASS  frozen       5 of 5 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  electrical   13 of 13 items passed, 560 s
    PASS  slack        42 of 42 items passed, 563 s
    PASS  routing      6 of 6 items passed, 670 s
    figures: wire_length_um=8.339e+05 period_ns=0.7407 setup_slack_ns=0.02826 hold_slack_ns=0.002753
    SIGNOFF PARTIAL aragats_sdm_eco_trial (not signed off): 5 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted, ``func``)
     - ECO layout
   * - worst setup slack at SS
     - +28.3 ps (``llr_ready`` to an LLR skid clock gate, not on the change)
   * - worst hold slack at SS
     - +21.6 ps
   * - worst hold slack at FF
     - +2.8 ps
   * - ``frozen``: base_layers, placement, ports, pins, outline
     - 0 changes each; cells_moved 0, cells_resized 0, nets_rerouted 26
   * - router violations
     - 0

``frozen`` counts 2 cells added and 2 removed. Those are the revision ties whose outputs
changed hands: the RTL ties of bits 0 and 1 now drive nothing, and their spare ties are
in the netlist. ``equiv`` compared the ECO netlist with the synthesis of the patched RTL
(``files.synth``) and passed. The sign-off of the base with spares was not run here, so
the base's column is the flow's final report above.

The stage took 69 s from the RTL copy to the GDS at 4 threads: synthesis of the patched
copy, the edit (1 s), the scratch route (17 s, 8 s of it in detailed routing), the
splice, and the flow's final report and GDS merge (about 30 s).

Not run or not met
------------------

- Our own equivalence proof of the ECO netlist against the patched RTL (``make
  eco-equiv``) is not passed, as said above. The sign-off's ``equiv`` passed against the
  patched RTL's synthesis. ``make equiv-layout`` on the base with spares was not run, so
  whether the base's own proof meets the same limit is not known.
- Of the sign-off, only ``slack``, ``electrical``, ``frozen``, ``equiv`` and ``routing``
  ran. ``drc``, ``lvs``, ``antenna``, ``ir``, ``rtl``, ``structure``, the bench and the rest
  were not run for lack of time. The ``rtl`` and bench checks would also need the bench to
  expect the trial's ``ID`` and ``STATUS``, which it does not.
- WAITED sits on no scan chain (``SE`` and ``SI`` tied low), so it is neither
  controllable nor observable in test.
- The spares of the trial are spread over six groups, because each goes by its own pins.
  The longest new nets run from the NAND2 in group 2, by the west edge, to the AOI21 in
  group 26 (about 120 um), and from the reset buffer to that AOI21 (about 100 um).
