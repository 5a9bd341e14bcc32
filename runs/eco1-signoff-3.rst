======================================================
eco1-signoff-3: make signoff of release 1.0 and ECO 1
======================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` was started at 01:25 from a
clean checkout of commit a508b8f with an empty build folder, and ended at
05:13. It rebuilt synthesis, the release layout, fill and views, then ECO 1
(layout attempt 5, ``eco1-layout.rst``) on that routed database with its own
fill and views, and ran the release's and the ECO's whole sign-off runs one
after the other, followed by the project's own scripts on both. The
release's final DEF is identical to that of signoff-4, signoff-5 and
eco1-so-2 (checksum c69075f3ec20). ``signoff/pending`` was empty.

Verdicts
========

Both runs passed every check::

    PASS  drc          3 of 3 items passed, 4177 s
          note: not counted: 859 markers inside black boxes, where a bond pad
                meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
    PASS  faults       4 of 4 items passed, 396 s
    SIGNOFF PASS rochefort: 30 passed; not applicable: frozen, rebuilt, levels, record

    PASS  frozen       7 of 7 items passed, 381 s
          note: clock_tree: frozen.except allows 56 changes
    PASS  bench        18 of 18 items passed, 1273 s
    PASS  gatesim      24 of 24 items passed, 1941 s
    PASS  lvs          22 of 22 items passed, 2097 s
    PASS  mutants      2 of 2 items passed, 2109 s
    PASS  drc          3 of 3 items passed, 4537 s
          note: not counted: 859 markers inside black boxes, where a bond pad
                meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
    PASS  goals        12 of 12 items passed, 0 s
          note: nets_rerouted = 858, with no bound
    PASS  faults       1 of 1 items passed, 1691 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rochefort-eco1: 32 passed; not applicable: levels, record

This is the first SIGNOFF PASS of ECO 1. The record check compares figures
only in a run without ``--record``, so it had nothing to judge here. Every
figure that the two runs wrote equals the one in ``runs/signoff.csv`` from
eco1-so-2, so the file did not change.

Own scripts
===========

The release's and the ECO's own scripts passed in the same make run, each
fault run failing as required: four-state on the RTL and on the routed
netlist (``FOUR STATE PASS``, and ``FOUR STATE FAIL`` without the reset),
scan shift through every chain of the routed netlist (ECO 1: 2,120, 2,121,
2,121 and 2,121 flops, ``SCAN PASS``; one link cut, ``SCAN FAIL``), the
floorplan check (routed ECO: one chain link cut fails it), the current
density check (``EM PASS``, worst 0.32 of the limit on Metal1 of VSS for the
ECO), the view checks and the layout figures.

The checks added after a508b8f (the clip count unit testbench and the
equivalence of the ECO's routed netlist with the patched RTL, commits b9d0fe3
and f749b4d) were run afterwards in the same build, on commit 5beebaf, with
``make eco-clip-counts eco-clip-counts-fault eco-equivalence
eco-equivalence-fault THREADS=4`` (5 minutes, no layout stage rerun)::

    CLIP COUNTS PASS 5624 checks
    CLIP COUNTS FAIL 189 of 5624      (peak compare made non-strict)
    CLIP COUNTS FAIL 1247 of 5624     (floor compare made non-strict)
    CLIP COUNTS FAIL 42 of 5624       (load without the last cycle's flags)
    CLIP COUNTS FAIL 101 of 5624      (later passes counted)

The equivalence run proved the routed netlist equal to the patched RTL. On
the copy with one new register's input tied low it gave no answer, which the
fault target takes as the failure it requires. The checker's own messages
are kept with the tool notes (``tools/README.rst``, section 2).

Figures
=======

Worst slack by mode and corner (sign-off timing, the worst of setup and
recovery, and of hold and removal), release 1.0 against ECO 1:

============  ======  =========  =========  =========  =========
Mode          Corner  Setup 1.0  Setup 1.1  Hold 1.0   Hold 1.1
============  ======  =========  =========  =========  =========
func          slow    +0.763     +0.755     +0.276     +0.276
func          fast    +1.760     +1.760     +0.088     +0.094
scan_shift    slow    +12.815    +12.718    +0.178     +0.176
scan_shift    fast    +19.331    +19.295    +0.058     +0.057
scan_capture  slow    +11.660    +11.659    +0.178     +0.176
scan_capture  fast    +18.755    +18.755    +0.058     +0.057
============  ======  =========  =========  =========  =========

The other figures of the ECO against the release follow, from the sign-off
runs and the layout figures of this run.

=====================================  ===================  ===================
Figure                                 Release 1.0          ECO 1
=====================================  ===================  ===================
Cells added, removed, resized, moved   (none)               359, 137, 0, 0
Nets routed again                      (none)               858
Register cells                         8,435                8,483
Register skew of core_clk, slow/fast   0.276 / 0.127 ns     0.282 / 0.130 ns
Utilization after layout               56.28%               56.39%
Static IR drop, VDD / VSS              0.73% / 0.70%        0.73% / 0.70%
Power, typical corner, workload        64.1 mW              64.3 mW
DRC                                    0 counted, 859 not   0 counted, 859 not
LVS                                    22 of 22             22 of 22
=====================================  ===================  ===================

Not run here: the release bars of ECO 1 (``--release``), which are recorded
in ``release-2.rst``.
