bench-1: the twelve-run testbench on release 2.3's RTL and on release 2.2's
===========================================================================

The locked testbench of commit ``06cf766`` ends ``reset_apb`` with the sweep of
``presetn`` pulses that lie between two ``pclk`` edges in ``CFG``, ``STATUS`` and prior
reads that the master drops, each followed at once by a ``STATUS`` read, an ``ID`` read
or a ``CFG`` write and its read-back (task ``drop_sweep``), and the bench has twelve
runs. Every run below is the four-state simulator of ``tools/`` through ``make sim``,
with a design description in ``build/`` that lists the runs named (not committed).

On the RTL of ``06cf766`` (release 2.3's RTL)::

   make sim
   make sim SIM_DESIGN=build/seeds_reset_apb.json SIM_DIR=build/sim_seeds

- The bench's twelve runs all end in ``BENCH PASS``, in 4.7 s of wall time together.
  ``workload`` gives 2.000 cycles a tone and a latency of 13 cycles; ``reset_apb`` at
  seed 10 ends at 26,862.7 ns with 172 APB accesses, none with ``pslverr``.
- ``+test=reset_apb`` at seeds 1 to 30: all 30 end in ``BENCH PASS``.

On release 2.2's RTL (a worktree of ``946adfe`` with this testbench copied in)::

   make sim SIM_DESIGN=build/r22_reset_apb.json

- ``+test=reset_apb`` at seeds 10, 1, 2 and 3: all four end in ``BENCH FAIL``. At seed
  10 the run ends ``BENCH FAIL: 20 errors in reset_apb``; the first error is ``CFG
  reads 0200f7ba, expected 1000649c`` at 14,003.2 ns, the read after a dropped access
  taking the dropped access's answer.

Sign-off's ``design`` check on the same checkout::

   signoff run signoff/aragats_sdm.toml --only design,bench -j 4 --out build/signoff_bench

- ``design``: 14 of 14 items passed, the count of bench runs among them.
- ``bench``: 16 of 16 items passed in 108 s, with 2 cycles a tone and a latency of 13
  cycles; the verdict line reads ``SIGNOFF PARTIAL``, as the other checks were not run.
