signoff-13: closure run of release 2.3.2
========================================

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` ran on the release candidate, commit
``06cf766`` (release 2.3's RTL, constraints and flow with the locked testbench of twelve
runs), from an empty build folder, alone on the machine, at 4 threads for the layout
and 8 for the sign-off, with sign-off 1.6d. It ran from 22:31:33 to 23:07:10 UTC on 22
December 2026 (35.6 minutes). The final DEF is byte for byte that of ``signoff-12`` and
``release-2.3`` (SHA-256
``857c5bd8b571d5f8fe08958d613299a95c01362debc4968cb51bfdfb53566867``). The project's
own checks of the routed and final layout, the scan shift, the four-state reset check,
the held-term test with its damaged copies, both proofs (``EQUIVALENT`` after 20 s and
21 s), the views and the hold report passed, and the run ended::

   PASS  design       14 of 14 items passed, 72 s
   PASS  bench        16 of 16 items passed, 620 s
   PASS  coverage     3 of 3 items passed, 730 s
   PASS  gatesim      24 of 24 items passed, 1222 s
   PASS  mutants      3 of 3 items passed, 1500 s
   ...
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aragats_sdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty. ``--record`` wrote ``runs/signoff.csv`` again with the
same values as ``signoff-12``, so the file did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-13``
   * - setup at SS
     - ``func`` +20.6 ps (``setup_slack_ns`` 0.020634)
   * - hold
     - +5.2 ps at FF, ``pwrite`` to ``u_regs.hold_write_q``; +18.6 ps at SS, a scan hop
       from the output buffer's skid into its entry 0
   * - power at full load (8,070 to 12,597 ns)
     - 126.78 mW; own 75.855 mW (goal at most 76.291); leakage 0.10662 mW (goal at most
       0.12873)
   * - static IR drop
     - VDD 2.5163% (17.6 mV), VSS 2.5149% (17.6 mV), at most 3
   * - coverage
     - 99.334% of lines (597 of 601), 99.149% of branches (233 of 235)
   * - mutants
     - 30 of 30; 18 of 20 in control logic, survivors 109 (``rtl/weight_apply.sv``
       line 422) and 110 (``rtl/demap_lane.sv`` line 426)
   * - bench
     - twelve runs, 2 cycles a tone, latency 13 cycles
   * - ``rtl``
     - 1,082 of 42,739 compare points rest on 20,000 random cycles
   * - DRC
     - 0, on 124 of the die's 620 windows

The seven tables that ``make views`` wrote into ``build/views/integration`` equal the
copies in ``doc/integration/`` (from ``signoff-12``) byte for byte.
