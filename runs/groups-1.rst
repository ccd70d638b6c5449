groups-1: power of releases 2.0 and 2.1 at tone groups of two
===============================================================

The held prior terms of release 2.1 are made again at each tone group's first tone, so
their saving depends on the group size. Sign-off's power check takes the workload's
steady window, where groups hold four tones (``GROUP_M1`` = 3). This run measured both
releases over the first frame of the testbench's backlog run (``+test=backlog
+seed=4``), which programs ``GROUP_M1`` = 1 and a new random record for every group,
and takes its 600 tones on every second cycle from about 4,777 to 5,665 ns (its note:
``backlog: 600 tones in 1198 cycles`` at 5,664.9 ns). The window read is 4,800 to
5,650 ns, 850 ns at full load.

``make power-groups`` writes a copy of the sign-off configuration in which the limits
leave out the power window and the configuration's own ``[power]`` table names the run
and the window (``scripts/power_groups``), and runs sign-off's power check on it::

   make power-groups                                      # release 2.1, on this checkout
   make power-groups POWER_GROUPS_ROOT=<release 2.0 clone>  # release 2.0's build

Release 2.0's layout was rebuilt for it by ``make final`` and ``make sram-power`` on a
clone of ``9ad58c7``. Release 2.1's is the layout of ``signoff-7``, built from the same
files. Both checks passed their items with 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 2.0
     - Release 2.1
   * - whole block
     - 133.095
     - 128.147
   * - SRAMs and the nets that they drive
     - 52.481
     - 51.207
   * - own power
     - 80.614
     - 76.940
   * - leakage
     - 0.1004
     - 0.1036

Own power at tone groups of two is 3.67 mW lower in release 2.1. ``scripts/power_breakdown``
splits the lanes' prior-term stage (mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 2.0, groups of two
     - Release 2.1, groups of two
     - Release 2.1, groups of four (``signoff-7``)
   * - term logic
     - 3.956
     - 1.144
     - 0.577
   * - term registers or held sets
     - 4.534
     - 1.064
     - 0.542
   * - rho copies for the terms
     - 0.483
     - 0.141
     - 0.085
   * - the sets' clock gates and their trees
     - none
     - 0.362
     - 0.186
   * - select of a set
     - none
     - 1.442
     - 1.372
   * - tags
     - none
     - 0.161
     - 0.102
   * - LLR-shift copies
     - 0.169
     - 0.000
     - 0.000
   * - the stage in all
     - 9.143
     - 4.313
     - 2.864

Release 2.0's stage draws the same at both group sizes (9.14 mW here, 9.20 mW in
``signoff-6``), as it loads its terms on every cycle. In release 2.1 the parts that work
only at a reload, the term logic, the held sets, the rho copies and the sets' clock
gates, draw 1.7 to 2.0 times as much at groups of two as at groups of four, with the
reload rate, while the select and the tags change little. The estimate for one-tone
groups in the design specification (Release 2.1 at full load) rests on that.

Not measured: one-tone groups at full load, which no run of the testbench keeps up;
IR over this window; timing, which the layouts' sign-off runs judge.
