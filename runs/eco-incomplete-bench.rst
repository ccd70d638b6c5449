eco-incomplete-bench: the testbench of release 1.2 on the patched and the release 1.1 RTL
=========================================================================================

Release 1.2 adds ``STATUS.INCOMPLETE`` (bit 9) and moves ``ID`` to ``0x5344_4D02``. The
testbench side of that change is ``eco/incomplete/bench.patch`` (commit ``bb67b66``),
which ``make eco-source ECO=incomplete`` applies beside ``rtl.patch``. We wrote it from the
interface specification (``STATUS`` fields, Where requests meet, Reset values) and the
design specification (Weight banks, groups and frame start), not from the RTL patch. The
scoreboard models INCOMPLETE the way it models SPLIT: the flag is set when word 0 is
taken with a record open, cleared by a ``STATUS`` write with bit 9 and by a ``clk``-domain
reset, and judged in every ``STATUS`` read once it has been steady for four edges. The
expected ``ID`` is ``0x5344_4D02`` and bit 9 is no longer an unlisted bit. The model
keeps the flag beside ``split`` and has three new tests. The new run is
``+test=incomplete +seed=12``, which ``design.json`` now lists (``tb/README.rst`` says
what it covers).

The clear that meets the word 0 setting the flag is aimed without looking inside the
block. Each ``STATUS`` access of that part starts from a ``pclk`` edge moved to 0.3 of a
``clk`` period after a ``clk`` edge, and a word 0 is taken 2 to 47 ``clk`` edges after the
setup edge, once under a read and once under a clear. Reads saw the word 0 up to offset
16 and missed it from 17 on, and the clears cleared exactly the offsets that the reads
saw, so the word 0 at offset 17 set the flag at the clear's own edge and the flag stayed
set. Seeds 1 to 40 all gave offset 17.

Commands, from the worktree: ``make eco-sim ECO=incomplete`` (patched bench on the patched
RTL, the four-state simulator), ``make sim SIM_DESIGN=build/eco/incomplete/design.json
SIM_DIR=build/eco/incomplete/sim_base`` (patched bench on ``rtl/files.f``, release 1.1),
``make sram-power``, ``make eco-source ECO=incomplete`` and ``signoff run
signoff/aragats_sdm_eco.toml -D eco=incomplete --only coverage,mutants -j 4 --out
build/signoff/eco_bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - Patched RTL
     - Release 1.1 RTL, first error
   * - ``workload``, ``vectors``, ``limits``, ``handworked``, ``backlog``,
       ``backpressure``, ``swap``
     - pass
     - FAIL, 2 errors each, both the ``ID`` read of start-up:
       ``read of 0000 gave 53444d01, expected 53444d02``
   * - ``apb``, ``reset_clk``, ``reset_apb``, ``reset_held``
     - pass
     - FAIL, 10, 4, 15 and 4 errors, every one an ``ID`` read (the same line)
   * - ``incomplete``
     - pass
     - FAIL, stopped after 71 errors: the ``ID`` read, then ``read of 0010 gave
       00000009, expected 00000209`` and ``STATUS after a record abandoned after word 0
       reads SPLIT 0 INCOMPLETE 0, expected 0 and 1``

So on the release 1.1 RTL every run fails on ``ID`` (``0x01`` against ``0x02``), and only
``incomplete`` fails on the flag itself. The release 1.1 runs never abandon a record, so
their scoreboard keeps INCOMPLETE at 0 and bit 9 reads 0 there as expected.

Sign-off on the patched copy, against release 1.1's figures (``signoff-4``):

.. code-block:: none

   PASS  coverage     3 of 3 items passed, 164 s
   lines     99.301 % (at least 90), 568 of 572 covered
   branches  98.684 % (at least 90), 225 of 228 covered
   PASS  mutants      3 of 3 items passed, 440 s
   all       100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 patched copy
   * - coverage lines / branches
     - 99.29% / 98.66%
     - 99.30% / 98.68%
   * - mutants all / control
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20

The lines and branches left are the same as in release 1.1 (``WAIT_LOW`` held and the
two ``default`` items). Two of the 50 were caught by the new run. None of them
fell in the logic of the new flag, so we also ran the ``incomplete`` run in Verilator on
three copies of the patched RTL changed by hand after the tests were written: the clear
given priority over the set (caught at offset 17 only, ``INCOMPLETE clear lost the word 0
at offset 17``), the flag left out of the ``clk``-domain reset, and the open record left
out of that reset. All three fail, and the last one passes every release 1.1 run.

Model tests of the patched copy: ``python3 -m pytest -q`` on
``build/eco/incomplete/source/model`` gave 61 passed and 1 skipped (the copy has no
vector cases), and the same model beside the repository's ``tests/cases`` gave 67 passed
and ``check`` passed every case.

Not checked here: the patched bench at ``LANES = 2`` and on a netlist of the ECO, which
need the ECO layout. The aimed clear rests on a read taking ``STATUS`` at the edge where
a clear acts (``tb/README.rst``, Limits).
