release-1: sign-off with the release bars
=========================================

The final database of ``signoff-2`` (the layout that CI rebuilds at commit ``e02a563``)
went through the whole sign-off again with the release bars
(``signoff run signoff/aragats_sdm.toml -j 8 --release``, 31 minutes), under which an
open item fails. ``signoff/pending`` is empty. The last line was::

    SIGNOFF PASS aragats_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled that of ``signoff-2``, and the ``record`` check found all 19 of
them within 2% of ``runs/signoff.csv``. The DRC deck drew the same 124 of the die's 620
windows, so the other windows are still unchecked.
