signoff-11: closure run of layout ``a`` of ``notch-1``
=====================================================

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` ran on commit ``fa97ac1``, from an empty
``build/`` on, alone on the machine, with sign-off 1.6d. The final DEF and every table of
the views equal those of layout ``a`` of run ``notch-1``. The project's own checks, the
views and the hold report passed, and the sign-off ended, after 28 minutes of its own::

   SIGNOFF FAIL aragats_sdm (not signed off): 26 passed; failed: ir; open: design; not applicable: frozen, antenna, rebuilt, levels, faults, record

``design`` stood open on its pending row, the count of bench runs. ``ir`` failed on both
rails at the same place::

   fail drop/VDD: 3.1649 % (at most 3), 22.2 mV at clkbuf_leaf_50_clk (100.116, 103.95)
   fail drop/VSS: 3.0816 % (at most 3), 21.6 mV at u_apply._16035_ (100.116, 103.68)

Release 2.2's layout, rebuilt from ``946adfe`` in another checkout and measured by the
same sign-off (``signoff run ... --only power,ir``), read 2.8266% and 2.874%, its figures
of ``signoff-8``, so the command had not changed: the drop is this layout's. It lies at
the south mouth of the middle pin channel of the weight store's lower bank, between
``u_wstore.g_bank[1].g_word[2]`` (east edge x = 99.738 um) and ``g_word[3]``
(x = 108.648 um), whose lowest edge is at y = 104.448 um. The rows there, at y = 103.41
to 104.49 um, lie within the 1.08 um of the macros' halo below them and run only across
the channel's width, from x = 99.738 to 107.568 um. The channel's own M5 straps, which
``flow/post_pdn.tcl`` adds, began at the macros' lower edge and reached none of those
rails, so each rail had one via, on the grid's M5 strap at x = 103.95 um. The rail at
y = 103.95 um read 3.2% at x = 98 to 100 um and 2.5% one row up, where the channel's
straps have vias; two clock buffers, ``clkbuf_leaf_50_clk`` and ``clkbuf_leaf_9_clk``
(``BUFx12``), and six repair buffers of ``u_apply`` sat on it. In release 2.2's layout
the same rails were less loaded, and the deepest drop lay at (96.984, 97.47) um.

Every other check passed. Figures, all from this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS
     - ``func`` +20.7 ps, ``llr_ready`` to the clock gate of output slice 3's port
       register; ``shift`` +4,877.9 ps
   * - hold
     - +1.8 ps at FF, ``u_wstore.write_data_q[5]`` to ``wd_in[5]`` of bank 1's word 5;
       +7.0 ps at SS, ``scan_in[12]`` to a scan input in ``u_apply``
   * - power at full load
     - 126.10 mW, 50.91 mW of it in the SRAMs, own power 75.191 mW, leakage
       0.0971 mW
   * - clock skew and port registers
     - 38.9 ps; port registers within 14.7 ps of the mean arrival (at most 37.0)
   * - coverage
     - 99.33% of lines, 99.15% of branches; unreached: the ``default`` items of the
       register block's and the configuration synchronizer's state machines
   * - mutants
     - passed; control survivors 109 and 110 (below)
   * - DRC
     - 0 markers judged on 124 of 620 windows

Mutant 110 forces on the enable of the clock gate of ``demap_lane``'s LLR shift copies
(``rtl/demap_lane.sv``, line 426), which then load ``llr_shift`` in every cycle. Each
copy loads the same value whenever the gate opens and holds it otherwise, so the
mutant changes no output in any run; no test can tell it from the design, and
sign-off's proof did not decide it within its time. Mutant 109 is release 2.2's
survivor, caught by the held-term test.

The power grid was changed for the next layout (run ``ir-1``).
