place-1: first placement on the designed floorplan
==================================================

The first synthesized netlist (``synth-1``) was placed on the L-shaped floorplan with
the macros, pins and grid of the floorplan scripts, with scan flops swapped after the
floorplan and 32 chains stitched after global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, whole design
     - -484 ps
   * - WNS, ``clk`` only
     - -87 ps (TNS -2.03 ns, 128 endpoints)
   * - cells after placement
     - 87,757 besides taps, 12,730 scan flops
   * - utilization
     - 57.7% at the start, 60.9% after placement
   * - SLVT share
     - 29.2% (limit 25%)
   * - port registers
     - 10 of 13 port groups over 30 um from their pins, the farthest 238 um

The -484 ps was a missing exception: the held response of an APB access
(``u_regs.u_cfg_sync.resp_err_q``, on ``clk``) into ``u_regs.prdata_q`` (on ``pclk``)
was timed against a 1.1 ps edge pair. The constraints now bound every crossing with a
maximum delay of one ``clk`` period and drop its hold check.

The ``clk`` misses were in lanes 2 and 3 and in the APB read-back of the prior tables
into the register block, which crossed the whole die from the south-east arm. The RTL
now registers each prior table's read-back beside its macro. The tone port's
registers had been pulled 220 um east by the group counters that ``tone_valid``
reached in the same cycle, so the tone ingest was restructured: only a small group of
registers (input register, ``ready_q``, ``accept_q``, ``swap_q``) sees the pins, and
the counters work from registered copies without a cycle of latency.

The SLVT share rose from 16.2% at synthesis to 29.2% in placement repair. Synthesis
now prices SLVT higher (14.8% in the next run), and the repair's use of SLVT is the
next item for the flow.

The floorplan check passed on this run, and failed as it should on three damaged
copies (a macro moved 3 um, ``scan_en`` moved to the north edge, a cell in the notch).
