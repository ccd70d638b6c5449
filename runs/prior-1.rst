prior-1: prior tables without a word register
=============================================

At full load the 256-bit word register of each prior table loaded on every cycle. In
run ``power-1.2`` its 1,024 flip-flops drew 2.68 mW and their four clock gates and trees
0.86 mW, out of 89.8 mW of own power. Commit ``4c6b60f`` removes it. The traffic read
request (``rd_valid``, ``rd_profile``) is now registered once in the table, so the macro
samples the profile at edge 6 + h instead of 5 + h, and the term stage loads c_j from the
macro's output at edge 7 + h as it loaded them from the register before. A ``PRIOR``
write merges its 32 bits into the macro's output during WORD and writes the word back at
the end of WORD, and a read registers its pair in ``rdata_q`` at that edge instead of the
end of MERGE. MERGE and REPLY are unchanged, so the ports, the register map and the APB
timing stay as they were. The commit touches ``rtl/`` only.

Synthesis gives each ``prior_table`` 39 flip-flops (32 read-back, 7 request), where the
old RTL had 289 (256 word, one load flag, 32 read-back), and 76,830 cells in all, macros
apart.

Results
-------

Commands, from the worktree: ``make check`` (model tests, then ``signoff run
signoff/aragats_sdm.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/check``), ``make synth`` and ``make check-reset-x``. ``make sim`` had
passed all twelve runs before.

.. code-block:: none

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 322 s
   PASS  coverage     3 of 3 items passed, 323 s
   lines     99.301 % (at least 90), 568 of 572 covered
   branches  98.684 % (at least 90), 225 of 228 covered
   PASS  mutants      3 of 3 items passed, 667 s
   all       100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  reset_x rtl            1700 clk and 123 pclk cycles, 8813 checks, 16 tones, ...
   PASS  reset_x netlist        1700 clk and 123 pclk cycles, 8813 checks, 16 tones, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``eco-incomplete-bench``)
     - Without the word register
   * - coverage lines / branches
     - 99.30% / 98.68%
     - 99.30% / 98.68%
   * - mutants all / control
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20
   * - model tests
     - 67 passed
     - 67 passed, every case checked

The lines and branches left are the same three places as before (``WAIT_LOW`` held in
``apb_regs`` and the two ``default`` items). Five of the 50 mutants fell in the prior
path (the merge, the macro's write data, ``rd_profile_q`` and the enable of the read-back
gate), and all were caught, by ``backlog``, ``handworked``, ``reset_apb`` and
``vectors``. The lock check reported N/A in this checkout and compared nothing. The
commit leaves ``tb/`` and the limits file as they were.

Damaged copies
--------------

We also ran all twelve runs on five copies of the RTL, each changed in one place. Every
copy failed.

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs that failed
     - First error
   * - read pair registered at the end of MERGE, one edge late
     - ``apb``, ``reset_clk``, ``reset_apb``, ``reset_held``
     - ``read of 2000 gave xxxxxxxx, expected ff57ffd9``
   * - read pair registered at the end of READ, one edge early
     - ``apb``, ``reset_clk``, ``reset_apb``, ``reset_held``
     - as above
   * - write merged into a zero word
     - all twelve
     - ``apb``: ``read of 2000 gave 00000000, expected ff57ffd9``; traffic runs: wrong
       LLRs in tone 0
   * - write at the end of MERGE, one edge late, so it merges into the output of a
       cycle without a read
     - all twelve
     - ``unknown on a clk-domain output``, then ``llr_data xxxx...`` in tone 0
   * - traffic read one cycle early (``rd_valid`` and ``rd_profile`` straight to the
       macro)
     - all but ``reset_held``, which sends no tones
     - ``workload``: ``tone 0 beat 0: llr_data 3187e17d..., expected 3597e17d...``

Note that the two read-back copies and the late write are caught only because the
macro model drives its output unknown in every cycle without a read. A macro that kept
its last output would give the right pair in the late read copy and merge into the
right word in the late write copy, so the testbench could not tell them from the design.
Both would then still be correct at the ports.

Not checked
-----------

Timing of the new path was not measured. The term stage's prior input now starts at the
macro's clock to output (218 ps in its typical-only view, 240 ps at SS with the sign-off
derate) and has to carry the subtraction of c_j and the wire to the lane. Synthesis estimates a worst slack of
-81.9 ps (``rho_triple_q``, ideal clocks, before repair), and no path from a prior macro
is among its twenty worst endpoints, which end at -56.4 ps. Layout, sign-off timing,
power and IR of this RTL, the equivalence check, ``LANES = 2`` and a netlist run of the
testbench are still to run.
