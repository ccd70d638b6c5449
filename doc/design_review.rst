Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked
concrete cases through it. Each row below is a fault they could show, with the fix now
in the specification and the test or run that covers it. A second reading of the plan
added R2-1 to R2-3, and the specification's own changes were read again by a fresh
reader (R3 rows). The plan of release 2.0, which folds release 1.2's change into the
RTL, locks the testbench and recovers power, was read the same way against the released
design and its sign-off configuration (PR-1 to PR-5), and so was the plan of release
2.1, which holds the lanes' prior terms (PR-6 to PR-10), and the plan of release 2.2,
which times the SRAMs by corner views (PR-11 to PR-15). Where its covering run is still
to come, the row names that run.

.. list-table::
   :header-rows: 1
   :widths: 8 38 8 26 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back tones: tone n+1 replaced tone n's samples in the input register
       while the product trees still needed them, and u and c_j were made with the next
       tone's rho. A lone tone came out right.
     - high
     - A sample register loads with the weight register at edge 2, and each half carries
       its rho and profile fields beside its data.
     - bench ``vectors`` (model case ``vectors_group1`` at full rate, where samples, group and rho differ between neighbours)
   * - DR-2
     - Two free credits were the only condition for ``tone_ready``, so with a backlog at
       the FFT two tones were taken on consecutive edges and met in the product trees.
     - high
     - ``tone_ready`` is low for one cycle after each acceptance (three at
       ``LANES = 2``).
     - bench ``backlog`` (assertion on acceptance spacing)
   * - DR-3
     - The prior term was added with the wrong sign: with rho = 1, z = 2,
       ln P(1) = -2.1 and ln P(3) = -2.3 the plan picked amplitude 3.
     - medium
     - ``m = 4 rho (z - a)^2 - lambda``, ``c_j = 4 rho a_j^2 - lambda_j``, with the
       scale fixed in the specification.
     - bench ``handworked`` (worked example checked against hand figures) and the
       model's own test
   * - DR-4
     - Every prior macro is read in every cycle of traffic, so an APB prior read either
       waited for ever or corrupted a half-tone's c_j.
     - medium
     - Prior reads and writes and ``CFG`` writes only while idle, otherwise ``pslverr``
       and no effect.
     - bench ``apb`` (prior and CFG access during traffic, LLRs checked)
   * - DR-5
     - At ``LANES = 2`` each lane makes 60 bits of a beat, but slices and pin groups
       were 30 bits.
     - medium
     - Each lane's slice and pin group is ``120 / LANES`` bits.
     - the project's own ``LANES = 2`` synthesis and simulation run
   * - DR-6
     - A ``rst_n`` pulse that began and ended between two ``pclk`` edges cleared the
       acknowledge unseen, and ``pready`` never rose.
     - high
     - The ``clk`` side's abort flag is "in reset, or out of reset with the request not
       yet seen low".
     - bench ``reset_clk`` (pulses of 1 to 8 cycles at each phase of an access)
   * - DR-7
     - With ready high, ``rst_n`` fell mid-cycle, the weight engine counted a transfer at
       the next edge and the block discarded it in its reset.
     - medium
     - Superseded by R2-1: port registers reset one stage before the logic behind them.
     - bench ``reset_clk`` (resets at several points of a cycle with both valids high)
   * - DR-8
     - A record written across a swap landed in two banks with no sign of it.
     - low
     - A record must not straddle a frame start, and ``STATUS.SPLIT`` records one that
       does.
     - bench ``swap``
   * - DR-9
     - The two macro rows left 0.6 um of the notch's west edge for 64 ``wgt_data`` pins
       and their register.
     - high
     - The store ends 12 um short of the notch's west edge, and that column holds the
       pins and the write register.
     - floorplan check (pin sides, keep-outs) and the placement run
   * - DR-10
     - Stage and port budgets assumed 70 ps of flop overhead; a scan flop at SS takes
       100 to 120 ps.
     - medium
     - Budgets re-derived (570 ps a stage), three stages of weight apply, an entrance
       register in each lane.
     - placed timing at SS with scan, clock gates, OCV and uncertainty, and the SLVT share
   * - DR-11
     - Hold repair at 1,944 macro inputs and on scan paths needs 4,000 to 10,000
       buffers, beyond the cell margin.
     - medium
     - Macro clock pins hang on the register tree after clock tree synthesis, and the
       placed estimate is 86,000 to 90,000 cells.
     - the routed runs: 1,126 hold buffers and 90,073 placed cells, port skew 17.2 ps
       of the 37 ps window (run ``signoff-3``; 5,511 hold buffers in ``signoff-2``
       before the scan order by clock gate, see ``hold-1``)
   * - DR-12
     - The latency reserve held only at ``LANES = 4``.
     - medium
     - 13 cycles at ``LANES = 4`` and 15 at ``LANES = 2``.
     - bench ``workload`` (``latency_cycles``) and the ``LANES = 2`` run
   * - R2-1
     - The synchronizer's output, asserted asynchronously, dropped ``tone_ready`` and
       ``llr_valid`` through AND gates in mid-cycle. With 330 ps and 400 ps of outside
       delay the FFT saw ready high at an edge where the block was already in reset, and
       the decoder could count a beat that its write enable missed. Static timing covers
       only clocked launches, and RTL simulation has no such delays.
     - high
     - The synchronizer's output is registered twice more before it resets anything;
       port registers take the reset first and the logic one edge later, and the AND
       gates are gone, so every port is a timed register output.
     - bench ``reset_clk`` and static timing of the port paths
   * - R2-2
     - An IR analysis that feeds whole straps holds them at full supply and sees only
       the drop in M5 and the rails, so narrow straps pass, although the chip feeds the
       block only where straps meet the outline.
     - medium
     - The analysis feeds each net only at the strap ends on the outline, and the strap
       widths come from it.
     - the static IR run (sources listed in the sign-off configuration): 2.34% on VDD,
       2.38% on VSS (run ``signoff-3``), and 3.26% on VDD with the outer edges fed alone
       (``make ir-outer``)
   * - R2-3
     - A frame of two OFDM symbols: the group index never restarted at the second
       symbol, so its tones all used group 255. The model shared the rule and agreed.
     - medium
     - ``CFG.SYMBOL_M1`` sets the tones of a symbol, and the tone and group index restart
       at each symbol boundary; banks still swap only at ``tone_sof``.
     - model vectors (several symbols a frame) and bench ``swap``
   * - R3-1
     - The stage table still read the prior macros at edge 3, so the prior register held
       the second half's word when the first half entered its lanes.
     - high
     - Prior macros are read at edge 5 + h and registered once at edge 6 + h beside the
       lane's entrance register.
     - bench ``vectors`` (each half's streams use different profiles)
   * - R3-2
     - The prior scale was ``lambda = K ln P / 4``; matching ``4 rho d^2 - lambda`` to
       the log-likelihood needs ``4 K ln P``, so a loader would weaken the prior 16-fold.
     - high
     - ``lambda_j = 4 K ln P(j)``, with an example.
     - review of the derivation; the worked example
   * - R3-3
     - With the credit returned through a registered ``llr_ready`` and then a registered
       ``tone_ready`` (three edges), a credit is held 17 cycles, so 16 slots gave
       2.125 cycles a tone.
     - medium
     - The credit loop is stated: credits return through a registered copy of each
       transfer, so they serve a new tone at edge 16 and 16 slots are exactly enough;
       a longer loop or a reserve stage needs 18.
     - bench ``workload`` (``cycles_per_tone``)
   * - R3-4
     - After an ``rst_n`` pulse with ENABLE still high, the block restarted silently with
       ``CFG`` at its reset values.
     - medium
     - After its own reset the ``clk`` domain waits for ENABLE low and then high.
     - bench ``reset_clk``
   * - R3-5
     - Restarting the tone index when ENABLE rose misnumbered a symbol paused in the
       middle.
     - medium
     - The index restarts at reset, ``tone_sof``, a symbol end and a ``CFG`` write only.
     - bench ``swap`` (pause inside a symbol)
   * - R3-6
     - Word 5 taken at the swap edge split a record, but the two documents disagreed on
       SPLIT; records out of order or interleaved were missed.
     - medium
     - SPLIT for a swap after word 0 and at or before word 5; records one at a time, in
       order.
     - bench ``swap`` (word 5 at the swap edge)
   * - R3-7
     - The first ``clk``-domain access after ``rst_n`` ends could get ``pslverr`` while
       the interface said it was served.
     - medium
     - The window is stated: 4 ``pclk`` edges after ``rst_n`` rises.
     - bench ``reset_clk``
   * - R3-8
     - A ``PRIOR`` write finished just before ``rst_n`` could still end with
       ``pslverr``, and a request synchronizer reset to 0 looked like a request seen low.
     - medium
     - ``pslverr`` after an ``rst_n`` abort means "maybe done" (all copies or none), and
       the request and acknowledge synchronizers are not reset.
     - bench ``reset_clk``
   * - R3-9
     - The reset rows ignored the two or three edges of the reset chain: accesses and
       tones are still taken right after a reset pin falls.
     - medium
     - Every reset row states its window in edges.
     - bench ``reset_clk`` and ``reset_apb``
   * - R3-10
     - The stage counts of the reset chain were stated two ways.
     - low
     - Stages S1, S2, D1, D2, D3 are named, with the edge counts.
     - bench ``reset_clk``
   * - R3-11
     - The SRAM read budget was 420 ps; with clock OCV and setup it is about 390 ps. No
       delay was stated for ``tone_ready``, ``wgt_ready``, ``wgt_swap`` and
       ``llr_ready``.
     - low
     - Budgets corrected; a port budget covers every signal of its prefix.
     - placed timing; sign-off ``sdc`` and ``constrained``
   * - R3-12
     - The weight apply row counted 32 complex products a tone; it is 16 (64 real).
     - low
     - Corrected.
     - none needed
   * - R3-13
     - At ``LANES = 2`` a lane's LLRs are two groups of the bus, so "each lane's bits
       under that lane" cannot hold with one pin order.
     - low
     - Pins are placed by query for the size built.
     - floorplan check at the size built
   * - R3-14
     - Fed only at the outline, the strap mesh needs about 0.9 um straps at 50 mW and
       1.9 um at 100 mW, which the plan did not derive.
     - low
     - Straps are at the widest width of the M6 and M7 table (0.544 um), and the IR
       analysis fed at the strap ends set their number and places instead: two a net on
       M6 and six on M7 in each 12 um, interleaved, with edge straps and more M5 straps
       in the weight store's pin channels.
     - the static IR runs (``ir-1`` at 3.21%, ``signoff-2`` at 2.97%, ``signoff-3`` at
       2.38%)
   * - R3-15
     - A SPLIT set and a SPLIT clear at one edge had no stated outcome.
     - low
     - Set wins.
     - bench ``swap``
   * - PR-1
     - Sign-off set no power window, so release 1.2's 86.0 mW and its IR drop (2.34% on
       VDD, 2.40% on VSS) averaged the whole workload run, whose first 8 us are set-up
       over APB and the weight port. Gating the idle datapath could have met a power
       target and eased IR with no saving at full rate.
     - high
     - Power and IR are taken over the workload's steady window (8,070 to 12,597 ns) in
       the locked limits. Release 1.2 was measured again on that window, its record
       corrected, and the power targets taken from that figure.
     - run ``power-1.2`` (141.0 mW, 89.8 mW of it own, IR 3.54% on VDD and 3.63% on
       VSS, over the limit), and the same figures for release 2.0 in runs
       ``signoff-6`` and ``release-2.0`` (own 80.27 mW, IR 2.92% and 2.90%)
   * - PR-2
     - With the locked testbench in ``tb/``, the ECO stage found the patches of
       ``eco/incomplete`` already applied and the patch of ``eco/trial`` no longer
       applied to the folded RTL, so the ECO stage and CI would fail at the first
       landing.
     - high
     - The lock, the fold and the removal of ``eco/incomplete`` from ``make signoff``
       and CI land together (commit ``710020a``). ``eco/trial`` is rebased on the
       folded RTL with revision ``0x03`` and patches ``ID`` in its own copy of the
       testbench.
     - CI on the release 2.0 commit (run ``ci-6``, 12 passed), with the trial ECO and
       its damaged copies on the new base
   * - PR-3
     - Releases 1.0 to 1.2 were signed off without the locked testbench and without the
       power window, so their sign-off repeated from their commits now fails the lock
       check (files changed).
     - medium
     - The README states that each release was signed off against the limits locked at
       its release, and that its sign-off repeated today reports the lock as changed.
     - the README's release table
   * - PR-4
     - Sign-off feeds every strap end, the notch's included, so a target with the outer
       edges fed alone could be judged only by a side run outside the verdict
       (``make ir-outer``). The chip grid's M6 and M7 straps cross the notch's edges
       from the weight engine's area, so the notch feed is what the top gives in any
       case.
     - medium
     - The outer-edge target is dropped. Sign-off keeps every strap end fed, the notch
       feed stays an obligation in the integration notes (Power), and the outer-edge run
       is reported as a sensitivity figure.
     - the whole sign-off's IR check at full load in run ``release-2.0`` (2.92% VDD,
       2.90% VSS), and
       ``make ir-outer`` reported as a sensitivity figure
   * - PR-5
     - The setup guard was measured by one of two timers. Sign-off gave +20.9 ps on
       release 1.2, but the views' session, which writes the top's slow model, gave
       +8.33 ps on the same layout (``clk`` minimum period 732.37 ps), and an early
       description of release 1.2's change took the model to -0.29 ps.
     - medium
     - At least +10 ps in ``func`` both in sign-off and in the slow model (``clk``
       minimum period at most 730.7 ps), with the difference between the timers
       explained in the integration notes (Timing models).
     - sign-off's slack (+13.1 ps) and the slow model's minimum period (726.36 ps) in
       run ``release-2.0``, and the check in ``make views`` that fails the slow model
       above 730.7 ps (seen to fail on release 1.2's model, 732.37 ps)
   * - PR-6
     - Held sets as first sketched save about 2 to 3 mW, not the whole term stage: the
       rho copies still load on every cycle, a macro that is not read gives no steady
       value in the power simulation, so the term logic keeps switching, and the select
       of a set costs 0.3 to 0.6 mW a lane.
     - high
     - The form is chosen by trial layouts at full load. Both inputs of the term logic
       are held between reloads (the macro is read in every cycle at the address of the
       last reload, the rho copies load only at a reload), the select is counted, and
       the shared form of a lane pair is weighed beside it. The power breakdown shows
       the term logic, the held sets, the new clock gates, the select and the tags as
       rows of their own.
     - run ``term-1`` (select 0.69 mW a lane in held sets of all sixteen terms; the
       shared form ``h2`` taken at 75.23 mW), and the breakdown of the closure run
       ``signoff-7`` (``doc/power/release_2.1.rst``: the term stage 2.86 mW against
       release 2.0's 9.20 mW, the select 1.37 mW of it)
   * - PR-7
     - No run of the locked testbench sends a group with the same rho and profile after
       a PRIOR write to that profile, so a set left valid passes every one of its runs.
     - high
     - A directed test of the project's own (``tests/reload``): traffic, ENABLE low
       until idle, a write of one pair of the profile in use, ENABLE high with no CFG
       write, every LLR against the model, for every lane and set, also after an
       ``rst_n``-aborted write and after ``presetn`` alone, with tests of rho-only and
       profile-only changes, PRIOR reads, shift changes, group sizes and ``rst_n`` swept
       across a reload, at both sizes. Damaged copies without the PRIOR-write drop,
       without the reset drop and with the shift copies stuck must fail it.
     - ``make reload-check`` in CI and ``make signoff`` (16 runs pass, each damaged copy
       fails its runs). Sign-off's mutant draw on release 2.1 holds that very change, the
       PRIOR-write drop of the tags, which the locked testbench leaves alive (``signoff-7``:
       19 of 20 control mutants caught), and which the damaged copy ``no_write_drop``
       shows the directed test to catch
   * - PR-8
     - Release 2.0 starts at 56.7% of the L core against 56% plus or minus 2, about
       600 um2 of room, and held sets in every lane add at least about 634 um2 at the
       prior macros' pin edges.
     - medium
     - The area is budgeted from trial synthesis; the outline, the 56% start and the
       check stay. Each term keeps only the bits its range needs, and each lane of a
       pair holds only its own eight terms.
     - run ``term-1`` (58.5% and 58.0% for held sets in every lane, 57.1% for the shared
       form) and the floorplan check in ``signoff-7`` (57.1% of the L core at the start,
       60.9% after routing)
   * - PR-9
     - The worst setup path ran from lane 3's prior macro into its term stage at
       +13.1 ps against the +10 ps guard, and more load on the term outputs costs about
       3.6 ps.
     - medium
     - The prior read stage keeps its budget (design specification, Timing budgets), the
       terms end at the held sets' D pins, and a lane holds only eight terms of two
       sets, 674 flip-flops a pair against 768 term registers. A word register before
       the terms was not needed.
     - the worst paths from every prior macro in ``signoff-7`` (+18.1, +17.2, +20.7 and
       +14.9 ps from lanes 0 to 3, lane 3's the worst of the block, into a held set) and
       the slow model's ``clk`` minimum period (727.00 ps, at most 730.7)
   * - PR-10
     - Held sets cost power at small tone groups: at one-tone groups each set reloads on
       every use, and the saving is only at the workload's four-tone groups, which is
       all that sign-off judges.
     - low
     - The saving is stated at ``GROUP_M1`` 0, 1 and 3: groups of four from the
       workload in sign-off, groups of two from sign-off's power check over the backlog
       run's first frame on both releases (``make power-groups``), and one-tone groups,
       which no run keeps at full load, as an estimate from the reload parts' growth
       between the two.
     - runs ``signoff-6``, ``signoff-7`` and ``groups-1`` (5.7 mW saved at groups of four,
       3.7 mW at groups of two, about 1.0 mW estimated at one-tone groups; design
       specification, Release 2.1 at full load)
   * - PR-11
     - The slow view and the constraints' 10% SRAM derate count the corner twice: lane
       3's prior read would be timed at 363 ps clock to output and 83 ps setup, not
       347 ps and 76 ps, and a fix sized to the smaller loss falls short.
     - high
     - Both SDCs drop the SRAMs' three derate lines, so the macros take the 5% derates
       of every cell. Sign-off asks its 10% only of an instance with a typical view
       alone, and its ``sdc`` check passed without them.
     - run ``sram-1`` (sign-off's ``sdc`` check with the lines removed; 346.8 ps clock
       to output in its SS report), closure run ``signoff-8``
   * - PR-12
     - A hold guard band in the constraints would stack on the slow view's scaled hold,
       and tens of picoseconds of new hold bring hundreds of buffers to the macros' pin
       edges.
     - high
     - No guard band in the constraints. The fast view's hold is the typical hold plus
       the largest TT-to-FF rise of the two flip-flops' hold tables, 11.42 ps from
       ``SDFHx1``'s scan enable, computed by the same script. The macro clock lead
       stays at 35 ps, and the hold report counts the buffers at each macro.
     - ``make hold-report`` in run ``sram-1`` (34 buffers into SRAMs, 18 of them at bank
       1's word 5) and in ``signoff-8``
   * - PR-13
     - Reading the weight word a cycle earlier would make a read and a write meet on one
       single-port macro at frame start.
     - high
     - Dropped. The weight read class kept +117 ps or more at SS in every trial, so no
       stage follows the weight read and the latency stays 13.
     - runs ``sram-1`` and ``sram-2`` (weight read class), the locked bench's frame-start
       runs
   * - PR-14
     - A reload spread over two cycles cannot serve halves that alternate every cycle
       from one single-port macro.
     - high
     - Dropped. Each lane registers its own 128 bits of the word in a prior word
       register that loads only on a reload, and the macro is read one cycle earlier,
       at edge 5 + h, from a strobe registered in weight apply.
     - ``make reload-check`` at both sizes with the damaged copy ``address_late``,
       which reads the macro at the previous cycle's profile and fails it
   * - PR-15
     - Synthesis and the ECO configuration kept the typical views, so the first trial
       would map the prior read against 218 ps, and a metal-only change on release
       2.2 would be judged by another model.
     - medium
     - Every consumer reads the views: synthesis (its SRAM path report), the layout's
       slow and fast lists with the hold report and the hand-off views, the final
       report's SRAM arcs at each corner, and both sign-off configurations.
     - the logged clock to output in run ``sram-1`` (346.8 ps in synthesis and sign-off
       at SS) and the ECO configuration read at the release
