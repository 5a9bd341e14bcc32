=====================================================
release-3: release bars of the compact derivative
=====================================================

``signoff run signoff/rochefort-compact.toml --release -j 12 --out
build/signoff/rochefort-compact-release`` ran from 20:27 on the layout of run
compact-3 (commit 38189ca, final DEF e2e82e7d2d3b) with the GDS of the
denser GatPoly fill (commit d0709f0), and compared its figures with those
that run compact-so-4 wrote into ``runs/signoff.csv`` on the same layout.

The run gave SIGNOFF PASS in 4,988 s::

    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed, 2017 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 859 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          21 of 21 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS rochefort-compact: 31 passed; not applicable: frozen, rebuilt, levels

Every check of compact-so-4 passed again, with the same slack (+0.650 ns
setup, +0.069 ns hold), and DRC now passes with the global GatPoly density
rule. The release bars leave the kit's extra DRC rules out. Those ran in
compact-so-4, where only GFil.g failed, on the GDS with the release's fill,
and they have not run on the denser fill, whose own fill-to-fill spacings the
fill script checks on every layer before it writes the GDS.

Before the run, the kit's density deck alone (its ``run_drc.py
--density_only``) found no violation on the new GDS in 645 s. The fill
script's report gives 20.0% GatPoly and 38.4% Activ over the die.
