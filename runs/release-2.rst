==================================================
release-2: the release bars of ECO 1 (release 1.1)
==================================================

``signoff run signoff/rochefort-eco1.toml --release --out
build/signoff/eco1-release`` ran on the tree of commit 5beebaf, in the build
of run eco1-so-3 (``eco1-signoff-3.rst``), from 05:13 to 06:21. The commits
between a508b8f, which eco1-so-3 built, and 5beebaf add the clip count unit
testbench and the ECO's routed-netlist equivalence to the ECO's own checks
and change no file that the layout or the sign-off configuration reads, so
no stage was rebuilt. The release bars allow nothing open, compare the run's
figures with ``runs/signoff.csv`` and, for a design of over 10,000 cells,
leave the kit's extra DRC rules out, which eco1-so-3 ran. The verdict was::

    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          22 of 22 items passed, 2134 s
    PASS  drc          3 of 3 items passed, 2196 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 859 markers inside black boxes, where a bond pad
                meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
    PASS  goals        12 of 12 items passed, 0 s
          note: nets_rerouted = 858, with no bound
    PASS  faults       1 of 1 items passed, 1767 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS rochefort-eco1: 33 passed; not applicable: levels

The record check passed 23 of 23 items, every main figure within 2% of
``runs/signoff.csv``. The frozen table (7 of 7), the lock against the
released RTL and every other check passed as in eco1-so-3. The figures are
those of eco1-so-3. The commits after 5beebaf change only the README, the
review table, the run records and the unit testbench of the conflict counter
with its make and CI steps, none of which a sign-off configuration reads.

Not run here: the release bars of release 1.0 again (release-1 stands), and
the kit's extra DRC rules, which eco1-so-3 ran and passed.
