sram-1: release 2.1 timed by the SRAM corner views
==================================================

The first run of release 2.2 put release 2.1's RTL, flow and floorplan through the
new SRAM views (design specification, SRAM timing views) with the SRAMs' 10% derates
taken out of both SDCs, to see where the read and write stages lose. It ran at commit
``5322fce`` as a synthesis, a whole layout at 4 threads and sign-off's timing group,
and the hold report::

   make final
   make hold-report
   signoff run signoff/aragats_sdm.toml --only timing -j 4 --out build/signoff/trial

Every consumer read the new views. The synthesis report of a path out of each SRAM
(``build/synth/sram_path_*.txt``) and sign-off's SS setup report both give the macros
346.8 ps from ``clk`` to ``rd_out`` (330.3 ps in the slow view, with the 5% late
derate), against 240 ps in release 2.1. Sign-off's ``sdc`` check passed with the SRAM
derates removed, so it asks its 10% only of an instance with a typical view alone.

Synthesis estimated the prior read into the held sets at -58 ps (``FLOW-040``: 83,766
cells, the clock missed by 22 ps). The layout's repair closed it, and the timing group
passed, but only just:

.. list-table:: Worst path of each class at sign-off (func mode, ps)
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
     - Worst path
   * - out of the prior macros
     - +10.0
     - +99.4
     - lane 1's macro ``rd_out[144]`` to a held set (setup)
   * - out of the weight macros
     - +121.8
     - +104.9
     - bank 0 word 1 ``rd_out[8]`` to the weight register (setup)
   * - into the prior macros
     - +37.0
     - +4.0
     - ``cmd_addr_q[4]`` to lane 0's ``wd_in`` (setup); lane 0's ``rd_valid_q`` to
       ``ce_in`` (hold)
   * - into the weight macros
     - +31.5
     - +3.5
     - ``swap_q`` to ``ce_in`` (setup); ``write_data_q[0]`` to ``wd_in[0]`` (hold)
   * - a PRIOR write's read, merge and write
     - +53.2
     - +103.1
     - lane 2's ``rd_out[255]`` to its own ``wd_in[255]``
   * - every other path
     - +22.5
     - +1.8
     - a lane's ``u_triple_q`` to ``far_q`` (setup); ``pwdata[12]`` (hold)

The prior read class met the specification's 10 ps setup guard with nothing to spare,
so the slow model could not keep its period under 730.7 ps with any margin, and its
repair had packed the held sets' subtracters against the prior macros' pin edges.
Global routing overflowed on 202 gcell edges in the first pass and 91 after repairs
(release 2.1: 58 and 60), 64 of the 89 in the congestion report within 15 um of lane
2's prior macro: along its pin edge, above its north-west corner where it meets bank
1's word 5 under the notch, and under its south-east corner. SLVT took 5.4% of 92,311
cells.

``make hold-report`` counted 746 hold buffers, 34 of them into SRAMs, all at the
macros nearest the notch (``scripts/hold_buffers``, every macro listed):

.. list-table::
   :header-rows: 1

   * - Macro
     - Hold buffers at its inputs
   * - bank 1, word 5
     - 18
   * - bank 0, word 5
     - 10
   * - lane 1's prior table
     - 4
   * - lane 2's prior table
     - 2
   * - the other twelve
     - 0

What followed (run ``sram-2``): a prior word register in each lane, loaded only on a
reload, so that the prior read ends at a flip-flop beside its macro. The weight read,
the stages into the macros and the merge kept 30 ps or more, so the macro clock lead
stayed at 35 ps, no stage followed the weight read and the write-back stayed in one
cycle.
