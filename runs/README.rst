Runs
====

One row for each run that decided something, failed ones too. Slack is in ps at the
slow corner (setup) and the fast corner (hold), as the flow's own report gives it,
unless the row says otherwise. The record of each run is beside this file.
``signoff.csv`` holds the main figures of the last whole sign-off runs, as the sign-off
command writes them with ``--record``: release 2.3.2's under ``aragats_sdm``
(``signoff-13``, the same values as ``signoff-12``) and release 1.2's ECO layout under
``aragats_sdm_eco_incomplete`` (``signoff-5``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth-1
     - first full RTL
     - synthesis
     - -101 (estimate)
     - -61,327
     - n/a
     - n/a
     - n/a
     - 81,563
     - 25,753
     - ``synth-1.rst``
   * - place-1
     - first full RTL
     - detailed placement
     - -484 (-87 on ``clk``)
     - -18,250
     - not run
     - n/a
     - n/a
     - 87,757
     - n/a
     - ``place-1.rst``
   * - route-1
     - ``d0a0a44``
     - detailed routing
     - -34.5
     - see record
     - see record
     - 0
     - 179
     - see record
     - see record
     - ``route-1.rst``
   * - ci-1
     - ``5a890b9``
     - detailed routing
     - +0.8 (global route)
     - 0
     - +1.5
     - 0
     - 0
     - 90,554
     - see record
     - ``ci-1.rst``
   * - route-2
     - ``5a890b9`` flow settings
     - final, sign-off timing
     - +15 (sign-off)
     - 0
     - -60 (``shift``)
     - 0
     - 0
     - see record
     - 14,542 (cells)
     - ``route-2.rst``
   * - signoff-1
     - ``93c8997``
     - GDS, whole sign-off (FAIL)
     - +23.3 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 26
     - 0
     - 93,039
     - 13,816 (cells)
     - ``signoff-1.rst``
   * - ir-1
     - ``b840066``, denser grid
     - GDS, sign-off power and IR (FAIL, 3.21%)
     - +20.5 (global route)
     - 0
     - +3.8 (global route)
     - 52
     - 0
     - see record
     - see record
     - ``ir-1.rst``
   * - signoff-2
     - ``e2da5bd``
     - GDS, whole sign-off (PASS)
     - +19.2 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 7 (none short of tracks)
     - 0
     - 92,683
     - 13,787 (cells)
     - ``signoff-2.rst``
   * - route-3
     - ``a1acb23``, keep-out at prior pin edges
     - detailed routing, and global routing (both dropped)
     - +5.8 (global route)
     - 0
     - +7.5 (global route)
     - 11 (none short of tracks)
     - 0
     - see record
     - see record
     - ``route-3.rst``
   * - ci-2
     - ``671a778``
     - CI, final layout and own checks
     - +6.5 (final report)
     - 0
     - see record
     - 7 (none short of tracks)
     - 0
     - as ``signoff-2``
     - as ``signoff-2``
     - ``ci-2.rst``
   * - release-1
     - ``e02a563``
     - whole sign-off, release bars (PASS)
     - +19.2 (sign-off)
     - 0
     - +4.5 (sign-off)
     - as ``signoff-2``
     - 0
     - 92,683
     - 13,787 (cells)
     - ``release-1.rst``
   * - hold-1
     - ``e2da5bd`` and trials of the scan order
     - detailed routing (scratch checkouts)
     - +10.0 (final report, windows of 512)
     - 0
     - see record
     - 8 (16 before repair)
     - 0
     - 89,171
     - see record
     - ``hold-1.rst``
   * - ir-2
     - trials of the power grid
     - detailed routing, IR check (scratch checkouts)
     - see record
     - see record
     - see record
     - see record
     - 0
     - see record
     - see record
     - ``ir-2.rst``
   * - route-4
     - own M6 straps cut over the prior macros (dropped)
     - detailed routing (scratch checkout)
     - see record
     - 0
     - see record
     - 24 (25 before repair)
     - 0
     - 88,342
     - see record
     - ``route-4.rst``
   * - signoff-3
     - ``eceec50``
     - whole sign-off, both modes (PASS)
     - +19.5 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 5 (13 before repair, none short of tracks)
     - 0
     - 90,073
     - 13,639 (cells)
     - ``signoff-3.rst``
   * - ci-3
     - ``3d655bc``
     - CI, final layout and own checks
     - +17.4 (final report)
     - 0
     - +4.3 (final report)
     - 5 (none short of tracks)
     - 0
     - as ``signoff-3``
     - as ``signoff-3``
     - ``ci-3.rst``
   * - release-1.0
     - ``3d655bc``
     - fresh clone: ``make signoff``, then the release bars (both PASS)
     - +19.5 (sign-off)
     - 0
     - +3.4 (sign-off)
     - as ``signoff-3``
     - 0
     - 90,073
     - 13,639 (cells)
     - ``release-1.0.rst``
   * - eco-trial-1
     - ``66f76e9`` with ``eco/trial`` (not released)
     - metal-only ECO on the routed base, sign-off of the ECO layout
     - +28.3 (sign-off)
     - 0
     - +2.8 (sign-off)
     - n/a
     - 0
     - as the base, 9 spares used
     - n/a
     - ``eco-trial-1.rst``
   * - signoff-4
     - release 1.1 sources
     - whole sign-off, both modes (PASS)
     - +20.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 17 (23 before repair, none short of tracks)
     - 0
     - 89,581 (1,268 spare)
     - 13,626 (cells)
     - ``signoff-4.rst``
   * - route-5
     - release 1.1 sources, spare groups left out
     - detailed routing
     - see record
     - see record
     - see record
     - 13 (14 before repair)
     - 0
     - see record
     - n/a
     - ``route-5.rst``
   * - eco-trial-2
     - release 1.1 sources with ``eco/trial`` (not released)
     - metal-only ECO on the routed base, sign-off of the ECO layout
     - +20.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - n/a
     - 0
     - as the base, 9 spares used
     - n/a
     - ``eco-trial-2.rst``
   * - ci-4
     - ``08112ea``
     - CI, final layout, own checks and the ECO trial
     - +8.3 (final report)
     - 0
     - +1.6 (final report)
     - 17 (none short of tracks)
     - 0
     - as ``signoff-4``
     - as ``signoff-4``
     - ``ci-4.rst``
   * - release-1.1
     - ``08112ea``
     - fresh clone: ``make signoff``, then the release bars (both PASS)
     - +20.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - as ``signoff-4``
     - 0
     - 89,581 (1,268 spare)
     - 13,626 (cells)
     - ``release-1.1.rst``
   * - eco-incomplete-bench
     - release 1.1 sources with ``eco/incomplete`` (``bb67b66``)
     - testbench of release 1.2 on the patched and the release 1.1 RTL, coverage and
       mutants of the patched copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``eco-incomplete-bench.rst``
   * - eco-incomplete-1
     - release 1.1 with ``eco/incomplete``
     - release 1.2 ECO layout, checks, sign-off slack, electrical and frozen, views
     - +20.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - n/a
     - 0
     - as the base, 11 spares used
     - n/a
     - ``eco-incomplete-1.rst``
   * - eco-trial-3
     - release 1.1 with ``eco/trial``
     - ECO trial with the new choice of spares, checks, sign-off slack, electrical and frozen
     - +20.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - n/a
     - 0
     - as the base, 9 spares used
     - n/a
     - ``eco-trial-3.rst``
   * - eco-chain-1
     - release 1.2 with a revision change
     - ECO on the ECO layout, checks and sign-off frozen
     - not run
     - not run
     - not run
     - n/a
     - 0
     - as release 1.2
     - n/a
     - ``eco-chain-1.rst``
   * - signoff-5
     - release 1.1 with ``eco/incomplete``
     - release 1.2: ECO, own checks, views, whole sign-off (PASS, recorded), net report
     - +20.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - as ``signoff-4``
     - 0
     - 89,581 (11 spares used)
     - 13,626 (cells)
     - ``signoff-5.rst``
   * - ci-5
     - ``df9937c``
     - CI, final layout, own checks and the released ECO
     - +8.3 (final report)
     - 0
     - not read
     - 17 (none short of tracks)
     - 0
     - as ``signoff-5``
     - as ``signoff-5``
     - ``ci-5.rst``
   * - release-1.2
     - ``df9937c``
     - fresh clone: ``make signoff`` (base and ECO), then the release bars on the ECO (all PASS)
     - +20.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - as ``signoff-4``
     - 0
     - 89,581 (11 spares used)
     - 13,626 (cells)
     - ``release-1.2.rst``
   * - power-1.2
     - ``df9937c``, locked limits of release 2.0
     - power and IR of the release 1.2 ECO layout over the workload's steady window: 141.0 mW
       (89.8 mW own), IR 3.54% VDD and 3.63% VSS (FAIL, limit 3%)
     - not run
     - not run
     - not run
     - n/a
     - not run
     - as ``signoff-5``
     - as ``signoff-5``
     - ``power-1.2.rst``
   * - prior-1
     - ``4c6b60f``
     - prior tables without a word register: testbench, coverage and mutants as release 1.2
       (99.30% / 98.68%, 30 / 30, 20 / 20), four-state reset check, five damaged copies
       all caught, synthesis
     - -81.9 (synthesis estimate)
     - -76,837 (estimate)
     - n/a
     - n/a
     - n/a
     - 76,830
     - 25,496
     - ``prior-1.rst``
   * - power-2
     - ``710020a`` to ``2e4aa66`` and trial changes
     - full layouts of the power levers, sign-off power over the steady window, and IR in
       the second series: own power 92.16 to 79.19 mW, none at the 76.29 mW target,
       leakage down to 0.0779 mW; ``c19``, release 2.0's layout, 80.27 mW with IR 2.92%
       VDD and 2.90% VSS
     - +2.59 to +19.13 (final report)
     - not read
     - not read
     - 10 to 51
     - not read
     - not read
     - 27,830 to 29,057 (design, macros included)
     - ``power-2.rst``
   * - signoff-6
     - ``f88d323``, release 2.0 candidate
     - closure run on the built layout of ``power-2/c19``: own checks, views and the
       whole sign-off, SIGNOFF OPEN, 27 passed, goals open; own power 80.27 mW against the 76.29 mW goal
       (pending), leakage 0.1009 mW, IR 2.92% VDD and 2.90% VSS at full load
     - +13.1 (sign-off)
     - 0
     - +1.2 (sign-off)
     - 38 (19 after repairs, none short of tracks)
     - 0
     - 88,278
     - 13,392 (cells)
     - ``signoff-6.rst``
   * - ci-6
     - ``9ad58c7``
     - CI on a clean clone, beside the release run: 12 passed, 0 failed, in 35 minutes; the
       trial ECO on the new base with its damaged copies
     - as ``signoff-6``
     - 0
     - as ``signoff-6``
     - as ``signoff-6``
     - 0
     - as ``signoff-6``
     - as ``signoff-6``
     - ``ci-6.rst``
   * - release-2.0
     - ``9ad58c7``
     - fresh clone: ``make signoff`` (its sign-off step killed for memory and run again
       alone) and the release bars; SIGNOFF OPEN with the own-power goal open, release
       bars FAIL on that goal alone; the layout of ``signoff-6`` byte for byte
     - +13.1 (sign-off)
     - 0
     - +1.2 (sign-off)
     - as ``signoff-6``
     - 0
     - 88,278
     - 13,392 (cells)
     - ``release-2.0.rst``
   * - term-1
     - ``9f54319`` to ``7b7139d`` and trial changes
     - trial syntheses and whole layouts of the held prior terms, sign-off power over the
       steady window: own power 74.94 to 78.08 mW against release 2.0's 80.27 mW; ``h2``,
       the form taken, 75.23 mW, leakage 0.0997 mW
     - -16.9 to +14.7 (final report)
     - not read
     - -2.2 to +6.2 (final report)
     - 16 to 163 after repairs
     - not read
     - not read
     - 25,578 to 26,732 (design, macros included)
     - ``term-1.rst``
   * - signoff-7
     - ``563b91c``
     - closure run of release 2.1 after three that stopped (floorplan check, ``rtl``,
       ``electrical``): SIGNOFF PASS, 28 passed; own power 74.584 mW, leakage 0.1042 mW,
       IR 2.75% VDD and 2.77% VSS
     - +14.9 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 58 (60 after repairs, none short of tracks)
     - 0
     - 91,211
     - 13,541 (cells)
     - ``signoff-7.rst``
   * - groups-1
     - ``9ad58c7`` and ``563b91c``
     - sign-off's power check over the backlog run's first frame (groups of two) on
       releases 2.0 and 2.1: own power 80.614 and 76.940 mW
     - not read
     - not read
     - not read
     - not read
     - not read
     - as ``signoff-6`` and ``signoff-7``
     - not read
     - ``groups-1.rst``
   * - release-2.1
     - ``b594b64``
     - fresh clone, alone: ``make signoff`` with the release bars in its sign-off, SIGNOFF
       PASS, 29 passed, in 79 minutes; the layout of ``signoff-7`` byte for byte
     - +14.9 (sign-off)
     - 0
     - +1.3 (sign-off)
     - as ``signoff-7``
     - 0
     - 91,211
     - 13,541 (cells)
     - ``release-2.1.rst``
   * - ci-7
     - ``b594b64``
     - CI on a clean clone, alone: 13 passed, 0 failed, in 34.5 minutes (over the 30-minute
       aim); the trial ECO on the new base with its damaged copies
     - as ``signoff-7``
     - 0
     - as ``signoff-7``
     - as ``signoff-7``
     - 0
     - as ``signoff-7``
     - as ``signoff-7``
     - ``ci-7.rst``
   * - sram-1
     - ``5322fce``
     - release 2.1's RTL and floorplan timed by the SRAM corner views: sign-off's timing
       group passes, the prior read at +10.0 ps; hold buffers by macro, 34 into SRAMs
     - +10.0 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 202 (91 after repairs)
     - 0
     - 92,311
     - not read
     - ``sram-1.rst``
   * - sram-2
     - ``e8b6e6c``, ``467fc74``, ``5236a0c``
     - prior word register, registered read strobe, prior tables' logic in the lane
       regions: three whole layouts with sign-off's slack, electrical and power checks;
       the last (``c``) meets every one, own power 75.308 mW
     - -10.1 to +21.0 (sign-off)
     - 0 in ``c``
     - -2.7 to +3.4 (sign-off)
     - 14 (8 after repairs) in ``c``; 204 and 190 before
     - 0
     - 91,734 in ``c``
     - not read
     - ``sram-2.rst``
   * - signoff-8
     - ``72e31e9``
     - closure run of release 2.2: SIGNOFF PASS, 28 passed; own power 75.308 mW,
       leakage 0.1001 mW, IR 2.83% VDD and 2.87% VSS, the SRAMs timed by the corner views
     - +21.0 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 14 (8 after repairs, none short of tracks)
     - 0
     - 91,734
     - 13,725 (cells)
     - ``signoff-8.rst``
   * - release-2.2
     - ``946adfe``
     - fresh clone, alone: ``make signoff`` with the release bars in its sign-off,
       SIGNOFF PASS, 29 passed, in 35 minutes; every recorded figure as ``signoff-8``
     - +21.0 (sign-off)
     - 0
     - +3.4 (sign-off)
     - as ``signoff-8``
     - 0
     - 91,734
     - 13,725 (cells)
     - ``release-2.2.rst``
   * - ci-8
     - ``946adfe``
     - CI on a clean clone, alone: 13 passed, 0 failed, in 11.8 minutes (within the
       30-minute aim); the trial ECO on the new base with its damaged copies
     - as ``signoff-8``
     - 0
     - as ``signoff-8``
     - as ``signoff-8``
     - 0
     - as ``signoff-8``
     - as ``signoff-8``
     - ``ci-8.rst``
   * - notch-1
     - ``463e6c5``, ``e66abd5``, ``e1eeace``
     - the notch at x = 181.980 um with the APB sequencer's repair: four whole layouts,
       ``a`` and ``b`` timed by sign-off's slack and electrical checks; ``a`` meets both,
       ``b`` misses hold by 0.008 ps, ``c`` (LLR pins of release 2.2) see ``signoff-10``
     - +20.7 in ``a`` (sign-off)
     - 0 in ``a``
     - +1.8 in ``a``, -0.008 in ``b`` (sign-off)
     - 8, 21, 16, 24 (24, 14, 24, 30 after repairs)
     - 0
     - 92,013 in ``a``
     - not read
     - ``notch-1.rst``
   * - signoff-9
     - ``5799af2``
     - closure run of layout ``a``: SIGNOFF FAIL, 26 passed; ``design`` failed on the
       count of bench runs (13, at most 12), ``ir`` on two feed points that lay on no wire
     - +20.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 8 (24 after repairs)
     - 0
     - 92,013
     - not read
     - ``notch-1.rst``
   * - signoff-10
     - ``e1eeace``
     - closure run of layout ``c``, stopped after its ``slack`` check failed hold: -5.3 ps
       at SS from ``scan_in[12]``, -1.2 ps at FF on a scan hop in the output buffer
     - passed (sign-off)
     - 0
     - -5.3 at SS, -1.2 at FF (sign-off)
     - 16 (24 after repairs)
     - 0
     - not read
     - not read
     - ``notch-1.rst``
   * - signoff-11
     - ``fa97ac1``
     - closure run of layout ``a``: SIGNOFF FAIL, 26 passed; ``ir`` failed, 3.16% of VDD
       and 3.08% of VSS at the mouth of the weight store's middle channel; ``design``
       open on the count of bench runs
     - +20.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 8 (24 after repairs)
     - 0
     - 92,013
     - 13,758 (cells)
     - ``signoff-11.rst``
   * - ir-3
     - ``fa97ac1`` with one change each
     - three layouts for the rails' drop: channel straps to the mouths (``m1``), M5
       pairs every 2.7 um (``m2``), clock buffers padded (``m3``); ``m2`` reads 2.52%
     - +20.6 to +22.9 (sign-off)
     - 0
     - +3.0 to +6.5 (sign-off)
     - 9 to 13 (21 to 59 after repairs)
     - 0
     - not read
     - not read
     - ``ir-3.rst``
   * - signoff-12
     - ``ce89390``
     - closure run of release 2.3: SIGNOFF OPEN, 27 passed, ``design`` open on its
       ``tool:`` row; IR 2.52% VDD and 2.51% VSS, own power 75.855 mW
     - +20.6 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 13 (46 after repairs, none short of tracks)
     - 0
     - 91,589
     - 13,769 (cells)
     - ``signoff-12.rst``
   * - release-2.3
     - ``75f00d4``
     - fresh clone, alone: ``make signoff`` with the release bars in its sign-off,
       SIGNOFF FAIL, 28 passed, the ``design`` check's ``tool:`` row alone failed, in
       36.2 minutes; every recorded figure as ``signoff-12``
     - +20.6 (sign-off)
     - 0
     - +5.2 (sign-off)
     - as ``signoff-12``
     - 0
     - 91,589
     - 13,769 (cells)
     - ``release-2.3.rst``
   * - ci-9
     - ``75f00d4``
     - CI on a clean clone, alone: 13 passed, 0 failed, in 9.6 minutes (within the
       30-minute aim); the trial ECO on the new base redraws ten masks, V1 to M6
     - as ``signoff-12``
     - 0
     - as ``signoff-12``
     - as ``signoff-12``
     - 0
     - as ``signoff-12``
     - as ``signoff-12``
     - ``ci-9.rst``
   * - release-2.3.1
     - ``2df8d36``
     - fresh clone, alone: the release bars fail on the ``design`` check's ``tool:``
       row alone, 28 passed, in 35.7 minutes; final DEF and recorded figures as
       ``release-2.3``
     - +20.6 (sign-off)
     - 0
     - +5.2 (sign-off)
     - as ``signoff-12``
     - 0
     - 91,589
     - 13,769 (cells)
     - ``release-2.3.1.rst``
   * - bench-1
     - ``06cf766`` and ``946adfe``
     - the twelve-run locked testbench in the simulator: all twelve runs pass, and
       ``reset_apb`` at seeds 1 to 30, on release 2.3's RTL; ``reset_apb`` fails with
       20 errors at seed 10 on release 2.2's; sign-off's ``design`` and ``bench`` pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench-1.rst``
   * - signoff-13
     - ``06cf766``
     - closure run of release 2.3.2, release 2.3's layout byte for byte with the
       twelve-run testbench: SIGNOFF PASS, 28 passed
     - +20.6 (sign-off)
     - 0
     - +5.2 (sign-off)
     - as ``signoff-12``
     - 0
     - 91,589
     - 13,769 (cells)
     - ``signoff-13.rst``
   * - release-2.3.2
     - ``f8bd93b``
     - fresh clone, alone: ``make signoff`` with the release bars in its sign-off,
       SIGNOFF PASS, 29 passed, record 20 of 20, in 35.4 minutes; final DEF and
       figures as ``signoff-13``
     - +20.6 (sign-off)
     - 0
     - +5.2 (sign-off)
     - as ``signoff-12``
     - 0
     - 91,589
     - 13,769 (cells)
     - ``release-2.3.2.rst``
   * - ci-10
     - ``f8bd93b``
     - CI on a clean clone, alone: 13 passed, 0 failed, in 10.1 minutes (within the
       30-minute aim)
     - +13.3 (route check)
     - 0
     - +6.5 (route check)
     - as ``signoff-12``
     - 0
     - 91,589
     - as ``signoff-12``
     - ``ci-10.rst``
