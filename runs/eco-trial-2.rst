eco-trial-2: the ECO trial on the base of release 1.1
=====================================================

This run repeated the trial of ``eco-trial-1`` (revision ``0x02`` and the sticky
``STATUS.WAITED`` bit, ``eco/trial``) on the base that release 1.1 carries: 70 spare
groups from 56 register shares, where ``eco-trial-1`` had the earlier base of 76
groups. ``make final`` built the base from committed files, and its final DEF is the
one that run ``signoff-4`` signed off. The description is unchanged. It also tried the
ECO netlist's proof in two steps, which replaced the single proof that found no answer
in ``eco-trial-1``.

The stage took 79 s at 4 threads and wired the change from nine spares and the two
revision ties of bits 0 and 1. The description's order put each spare by its base pins,
as in the earlier run.

.. list-table::
   :header-rows: 1

   * - Name in the description
     - Kind
     - Spare cell
     - Place (um)
   * - ``ready_low``
     - inv
     - ``spare_g66_inv_0``
     - 2.3, 38.1
   * - ``refused_n``
     - nand2
     - ``spare_g66_nand2_0``
     - 2.5, 38.1
   * - ``reset_copy``
     - buf4
     - ``spare_g60_buf4_0``
     - 148.3, 130.4
   * - ``waited_next``
     - aoi21
     - ``spare_g22_aoi21_0``
     - 82.8, 84.8
   * - ``addr13_copy``
     - buf2
     - ``spare_g24_buf2_0``
     - 116.7, 79.4
   * - ``addr4_copy``
     - buf2
     - ``spare_g20_buf2_0``
     - 136.0, 58.6
   * - ``read_bit4``
     - ao22
     - ``spare_g27_ao22_0``
     - 106.3, 117.7
   * - ``status_waited``
     - nor2
     - ``spare_g24_nor2_1``
     - 116.2, 78.6
   * - ``waited``
     - sdfh
     - ``spare_g22_sdfh_0``
     - 83.5, 85.1

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - nets touched
     - 26: 17 changed and 9 new, of which 9 are tie nets of the groups whose inputs were
       taken; 97,966 of 97,983 base nets wired byte for byte as in the base
   * - placement and nets (``make eco-check-def``)
     - PASS, 217,339 components, pins, supply wiring, rows and tracks as in the base
   * - base layers (``make eco-check-layers``)
     - PASS, 19 layers below V1 equal to the base, M1 included, 125 s
   * - router DRC (``make eco-drc``)
     - 0 violations, antenna check 0
   * - equivalence (``make eco-equiv``)
     - PASS in two proofs: the patched copy's synthesized netlist against the patched RTL,
       EQUIVALENT after 87 s, then the ECO layout netlist against that synthesized
       netlist with ``scan_en`` held low, EQUIVALENT after 3 s (30,840 points compared)
   * - equivalence, damaged copy (``make eco-equiv-damage``)
     - PASS: with the BUFx3 at ``prdata[4]`` replaced by an inverter, the second proof
       found the designs different at ``prdata[4]`` in frame 6 after 8 s

The sign-off of the ECO layout (``make eco-signoff
ECO_SIGNOFF_ONLY=slack,electrical,frozen,equiv,routing``) ended::

    PASS  frozen       5 of 5 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 456 s
    PASS  electrical   13 of 13 items passed, 589 s
    PASS  slack        42 of 42 items passed, 591 s
    PASS  routing      6 of 6 items passed, 707 s
    SIGNOFF PARTIAL aragats_sdm_eco_trial (not signed off): 5 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted, ``func``)
     - Base (``signoff-4``)
     - ECO layout
   * - worst setup slack at SS
     - +20.9 ps
     - +20.9 ps (in lane 2, not on the change)
   * - worst hold slack at SS
     - +14.8 ps
     - +14.7 ps
   * - worst hold slack at FF
     - +4.8 ps
     - +4.8 ps
   * - worst slew at SS
     - 240.3 ps at ``g_lane[1].u_prior.u_sram._0337_/A2``
     - 272.8 ps at ``spare_g22_aoi21_0/A2`` (limit 320 ps), the longest new net
   * - ``frozen``
     - n/a
     - 0 changes to base layers, placement, ports, pins and outline; 26 nets rerouted

``frozen`` again counts 2 cells added and 2 removed, the revision ties whose outputs
changed hands.

Not run or not met
------------------

- The single proof of the ECO layout netlist against the patched RTL (``make
  eco-equiv-rtl``) found no answer on the base of ``eco-trial-1``, guided by the stages
  of either synthesis (822 s and 850 s). On this base it was tried once more by hand,
  guided by the patched synthesis's stages together with the certificate that the
  base's own layout proof kept (``--keep``), and stopped after 844 s of a 1,200 s
  budget with no relation between the registers found and no difference. It stays a
  target outside the stage's checks.
- Of the sign-off, only ``slack``, ``electrical``, ``frozen``, ``equiv`` and ``routing``
  ran. ``drc``, ``lvs``, ``antenna``, ``ir``, ``rtl``, ``structure`` and the bench were
  not run on the ECO layout.
- WAITED sits on no scan chain, so it is neither controllable nor observable in test.
- The new nets are long where a spare's inputs sit far apart: the NAND2 by the west edge
  at (2.5, 38.1) um feeds the AOI21 at (82.8, 84.8) um, and the slew at that AOI21's
  input is the worst of the layout.
