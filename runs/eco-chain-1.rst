eco-chain-1: a metal-only change on top of release 1.2
======================================================

This run tried a change that builds on an earlier one, as a later fix of release 1.2
would. The change set the revision to ``0x03`` and nothing else. Its folder was made for
the run and is not kept in ``eco/``: a ``base`` file with ``incomplete``, an RTL patch
of ``REVISION`` from ``8'h02`` to ``8'h03`` against the release 1.2 sources, the line
``revision 0 high``, and a mask list. It ran as::

   make eco ECO=rev3 ECO_INPUT=FOLDER
   make eco-checks ECO=rev3 ECO_INPUT=FOLDER
   make eco-signoff ECO=rev3 ECO_INPUT=FOLDER ECO_SIGNOFF_ONLY=frozen

on the layout of ``eco-incomplete-1`` (second description), with the release 1.1 base
beneath it.

The stage took the patched copy of ``eco/incomplete`` as its sources, so the patch
applied to ``REVISION = 8'h02`` (with fuzz, since the run's patch had a stale context
line), and it read the release 1.2 database. Bit 0 went back from
``spare_revision_0`` to its RTL tie, one net touched (``u_regs._110_``) and no spare.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement and untouched nets against release 1.2
     - PASS, 97,993 of 97,994 nets byte for byte, 1 changed
   * - layers below V1 against release 1.2
     - PASS, 19 layers equal
   * - masks
     - the first list (V1, M2) failed: the router took the net up to M3, so V1, M2, V2
       and M3 are redrawn; with those four stated, PASS
   * - router DRC and antenna
     - 0 and 0
   * - proofs
     - both EQUIVALENT
   * - sign-off ``frozen`` with ``-D base=eco_incomplete``
     - PASS, 5 of 5 items

The first mask list was a guess, and the check refused it, as it should. Nothing else
of the sign-off ran on this layout.
