eco-trial-3: the trial with the new choice of spares
====================================================

This run repeated the trial (``eco/trial``, revision ``0x02`` and ``STATUS.WAITED``) on
the release 1.1 base after the stage learned to choose spares for the shortest change,
with a branch on a base net counted twice. The description is unchanged apart from its
new ``masks.txt``. ``make eco``, ``make eco-checks``, ``make eco-signoff`` (slack,
electrical, frozen) and ``make eco-report`` ran at 4 threads.

The estimate of the change fell from 758.1 um after the first pass to 523.3 um after
three rounds. The routed touched nets came to 456.1 um, against 569.6 um for the
layout of ``eco-trial-2`` measured the same way (``flow/eco/report.tcl`` with that run's
sign-off parasitics). Five spares took other cells: ``addr13_copy`` and ``read_bit4``
in group 16, ``addr4_copy`` and ``status_waited`` in group 24, and ``reset_copy`` in
group 26.

.. list-table::
   :header-rows: 1

   * - Net
     - eco-trial-2 (um, ps of slew at SS)
     - eco-trial-3
   * - ``eco_trial_refused_n_Y`` (``tone_valid`` side to the flip-flop)
     - 129.1, 272.5
     - 129.1, 272.5
   * - ``eco_trial_reset_copy_Y``
     - 111.4, 92.8
     - 59.9, 66.4
   * - ``_1971_`` (``delay3_q`` ``QN``, base net)
     - 19.7, 198.8
     - 36.7, 252.0
   * - ``eco_trial_addr13_copy_Y``
     - 49.0, 48.2
     - 1.5, 11.6

The long net from the west edge stayed. Its two gates sit by the ``tone_valid`` and
``tone_ready`` ports, whose nets carry the 330 ps input budget, and the flip-flop sits
among the loads of its readback, so the 129 um lie between them whatever the choice.
The description would need a ``buf4`` on that net. The reset buffer now sits 34 um from
``delay3_q``, so the base's reset net carries a longer branch than before (252.0 ps of
slew against the 320 ps limit), a cost of the shorter total that the weight on base
branches did not prevent here.

All checks passed: placement and 97,966 untouched nets byte for byte, 19 layers below
V1 equal, 12 masks as stated, router DRC and antenna 0, both proofs (96 s and 3 s),
and sign-off's slack (+20.9 ps setup at SS, +4.8 ps hold at FF), electrical and frozen
checks. The worst path through the change keeps 70.4 ps of setup slack at SS and
12.4 ps of hold slack at FF.
