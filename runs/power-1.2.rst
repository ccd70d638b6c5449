power-1.2: release 1.2 at full load
===================================

Release 1.2 was signed off with power and IR averaged over the whole workload run, of
which the first 8 us load the prior tables and weights while the datapath idles. The
locked limits now take both over the workload's steady window
(``from_ns = "steady_from_ns"``, ``to_ns = "steady_to_ns"`` under ``[power]``), so we
measured the released layout again on that window. On a clone of ``df9937c`` with its
limits file replaced by the locked one, the ECO layout ``eco_incomplete`` was built as
released and the two checks ran alone::

   signoff run signoff/aragats_sdm_eco.toml --only power,ir -j 8

The power check took 721 s and the IR check 1,047 s. The report ended::

   PASS  power        4 of 4 items passed, 721 s
           note: activity is counted from 8070 to 12597 ns of the run's 12622.9
   FAIL  ir           0 of 2 items passed, 1047 s
           fail drop/VDD: 3.5419 % (at most 3), 24.8 mV at clkbuf_leaf_12_u_apply__01311_ (94.716, 83.43)
           fail drop/VSS: 3.6267 % (at most 3), 25.4 mV at clkbuf_2_0__f_macro_clock (97.2, 98.28)
   figures: power_mw=140.95
   SIGNOFF FAIL aragats_sdm_eco_incomplete (not signed off): 1 passed; failed: ir; not run: ...

At full load the block draws 141.0 mW, 89.8 mW of it in its own cells, 2.5 times the
whole-run figure. The static IR drop then exceeds the 3% limit on both rails, so
release 1.2 does not meet the IR target at full-load activity. The worst points are a
leaf clock buffer of weight apply (VDD) and a buffer of the SRAM clock tree (VSS),
both about 95 um from the west edge and just south of the weight store's macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run (``signoff-5``)
     - Full load (``power-1.2``)
   * - power
     - 86.007 mW
     - 140.954 mW
   * - SRAMs (50 mW stated and their pins' nets)
     - 50.470 mW
     - 51.199 mW
   * - own power (power less SRAMs)
     - 35.537 mW
     - 89.754 mW
   * - leakage
     - 0.2169 mW
     - 0.1839 mW
   * - clock trees and clock gates
     - not recorded
     - 11.713 mW
   * - registers, spare flip-flops included
     - not recorded
     - 35.376 mW
   * - static IR drop, VDD
     - 2.339% (16.4 mV)
     - 3.542% (24.8 mV)
   * - static IR drop, VSS
     - 2.395% (16.8 mV)
     - 3.627% (25.4 mV)

Leakage is lower over the window than over the whole run, because the kit's leakage
tables depend on each cell's input state and the pins' duties differ between the two
windows. A leakage target should therefore name the window it is measured over.

``make power-breakdown POWER_RUN=<the run's output folder> POWER_RUN_NAME=power-1.2
POWER_TABLES=doc/power/release_1.2.rst`` wrote the tables of the design specification
(Power at full load), and its sums agree with the report (own power 89.754 mW,
clock 11.713 mW, registers and spare flip-flops 35.376 mW). The four lanes take 71% of
own power. The 35 clock gates that are enabled for the whole window clock 11,071
registers, and those registers and their gated trees take 41.7 mW, so valid-bit gating
saves nothing at full load. ``make power-breakdown-damage`` on the same folder failed
the script on a copy of ``instances.tsv`` cut at 400,000 bytes, as it must
(``instances.tsv:7646: 2 fields, 6 expected``).

Not run: the other checks of the sign-off, which the layout passed in ``release-1.2``,
and the IR check with the outer edges fed alone. The register clock-pin share (19.9 mW)
is an estimate from the 541 registers whose data stayed still, and glitch power is left
out, because the activity comes from a simulation without cell delays.
