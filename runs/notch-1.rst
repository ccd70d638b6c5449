notch-1: the engine's whole corner, and the APB sequencer's repair
====================================================================

Release 2.2's notch was 120.960 um wide, its west edge at x = 184.032 um, 1.037 um east of
the weight-compute engine's corner at 0.60 W = 182.995 um. The outline now puts that
edge at x = 181.980 um (commit ``e66abd5``), and the RTL carries the APB sequencer's
repair (``463e6c5``). Four layouts followed, each a whole layout at 4 threads from its
own synthesis (``make final``); ``a`` and ``b`` were then timed by sign-off's ``slack``
and ``electrical`` checks, and ``c`` by a closure run, ``signoff-10``::

   make final
   signoff run signoff/aragats_sdm.toml --only slack,electrical -j 4 --out build/signoff/NAME

- ``a`` (commits ``463e6c5`` and ``e66abd5``): the new outline, every region, macro and
  pin plan derived from it as before.
- ``b``: ``a`` with a soft placement blockage 4 um high over the north edges of the
  prior macros of lanes 0 and 1 and their pin-edge strips, where ``a`` overflowed; not
  committed.
- ``c`` (``e1eeace``): ``a`` with the LLR pins laid out from the notch of the outline
  of RTL freeze, as in releases 1.0 to 2.2.
- ``d``: ``c`` with ``b``'s blockage; not committed, stopped after global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a``
     - ``b``
     - ``c``
     - ``d``
   * - overflow, first pass and after repairs (gcell edges)
     - 8, 24
     - 21, 14
     - 16, 24
     - 24, 30
   * - setup at global routing, before and after its repair (ps)
     - -53.7, -28.7
     - not read, -0.2
     - not read, -20.8
     - not read, -21.5
   * - flow WNS at the end, ``clk`` minimum period (ps)
     - +14.6, 726.09
     - +13.5, 727.25
     - +14.5, 726.25
     - not routed
   * - sign-off setup at SS, hold at FF (ps)
     - +20.7, +1.8
     - +21.7, -0.008
     - passed, -5.3 at SS and -1.2 at FF (``signoff-10``)
     - not run
   * - LLR pins moved against release 2.2
     - 122, by up to 2.064 um
     - 122
     - none
     - none

In ``a`` the first pass of global routing overflowed 8 edges, and the setup repair that
follows it brought that to 34 and, after power recovery, 24. Its worst ends at global
routing were the ``PRIOR`` write's merge into lane 2's prior macro (``wd_in``, from the
held command's address ``cmd_addr_q``), -53.7 ps on 123 endpoints, and the repair
resized 1,050 cells without adding a buffer. The overflowing edges lay over the north
edges of the prior macros of lanes 0 and 1 and at the north end of lane 1's pin edge,
the same places as in release 2.2's layout (8 edges there after repairs). Detailed
routing ended with no violation, and the route stage's repair closed setup. ``a`` also
moved 122 LLR pins on the south edge by up to 2.064 um, because the lanes' stretches of
that edge and the handshake pins were laid out from the notch's west edge.

``b`` kept placement out of a band over those macros' north edges. It ended with 14
edges after repairs but 21 in the first pass, and missed hold by 0.008 ps at FF in
``shift`` on one end, ``u_wstore.write_data_q[13]`` into ``wd_in[13]`` of bank 1's
word 5. ``c`` lays the LLR pins out from the notch of the outline of RTL freeze, so the
LLR port keeps its pins, and ended at 24 edges after repairs, like ``a``. ``d`` put
``b``'s band on ``c`` and overflowed 30 edges after repairs, more than ``c``, so the band
is not a cure: the count after repairs ran from 14 to 30 over these layouts with no
change in those places that explains it, and the bar of 19 edges after repairs is
missed in ``a`` and ``c`` (24 edges each, none short of tracks, no router violation).

``a`` went through the whole sign-off as ``signoff-9`` (``make signoff
SIGNOFF_FLAGS="-j 8 --record"`` at ``5799af2``, 57 minutes beside other jobs)::

   SIGNOFF FAIL aragats_sdm (not signed off): 26 passed; failed: design, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``design`` check failed on its item ``bench/runs``, "13 runs (at most 12)": the
sign-off command allows a bench twelve runs, and the bench now has thirteen with the
locked testbench's ``reset_drop``. Its ``bench`` check ran and passed all thirteen (17
of 17 items), and ``gatesim``, ``coverage`` and ``mutants`` ran them too, so the count
stands in ``signoff/pending`` as a ``tool:`` row (commit ``4f6f021``). The ``ir`` check
refused two of its feed points, which lay on no wire: ``signoff/aragats_sdm.power.toml``
still fed the chip grid's VDD strap at x = 183 um at the north edge and the M6 straps
north of the notch's south edge at x = 183.732 um. ``scripts/power_sources`` wrote them
again from the new outline (commit ``4ba6a43``). Mutants were 30 of 30 and 18 of 20 in
control logic: the draw of control mutants moved with the sequencer's new expressions,
and besides survivor 109 (``PRIOR`` writes no longer clearing the tags, caught by the
held-term test) survivor 110 forces on the enable of the LLR shift copies' clock gate
in ``demap_lane``, which then reload the same value in every cycle. By reasoning it
changes no output, since every copy loads ``llr_shift`` together and holds it
otherwise; sign-off's proof did not decide it within its time, and no test can catch
it.

``c`` went into a closure run, ``signoff-10`` (``make signoff SIGNOFF_FLAGS="-j 8
--record"`` at ``e1eeace`` in a second checkout), which was stopped once its ``slack``
check had failed on hold: -5.3 ps at SS in both modes, from ``scan_in[12]`` to the scan
input of ``u_apply.antenna_sum_q[3][0][15]``, and -1.2 ps at FF, a scan hop from
``u_out.g_slice[0].g_skid[1].skid_q[28]`` to ``port_q[19]``, one endpoint each. The
flow's own hold check, with the router's extraction, had read +5.4 ps on it. Setup,
electrical, placement, structure, crossings, LVS and the proofs had passed. Layout
``a`` had met both holds (+1.8 ps), so the pin plan went back to ``a``'s (commit
``fa97ac1``), and the LLR pins move with the notch. Layout ``a`` is the one that the
closure run ``signoff-11`` signs off.
