==============================================
release-1: the release bars on the signed tree
==============================================

``signoff run signoff/rochefort.toml --release`` ran on the tree of commit
85e418c, with the build of run signoff-5 (``runs/signoff-5.rst``), in 33
minutes. The release bars allow nothing open, compare the run's figures with
``runs/signoff.csv`` and, for a design of over 10,000 cells, leave the kit's
extra DRC rules out, which signoff-5 ran. The verdict was::

    SIGNOFF PASS rochefort: 31 passed; not applicable: frozen, rebuilt, levels

Record passed 23 of 23 items, every figure within 2% of ``runs/signoff.csv``.
DRC passed 3 of 3 items without the extra rules (the note ``the kit's extra
rules were not run: this is a release of over 10,000 cells``), LVS 22 of 22,
faults 4 of 4, and every other check as in signoff-5. The commits after
85e418c change only the README, the integration notes and the run records.
