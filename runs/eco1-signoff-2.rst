==========================================================
eco1-signoff-2: make signoff of release 1.0 and ECO 1
==========================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` was started at 21:01 from a
clean checkout of commit 5277042 with an empty build folder. It rebuilt
synthesis, the release layout, fill and views, then ECO 1 (layout attempt 5,
``eco1-layout.rst``) on that routed database with its own fill and views,
and ran the two whole sign-off runs side by side. The release's final DEF is
identical to that of signoff-4 and signoff-5 (checksum c69075f3ec20).

Release 1.0
===========

The release run gave SIGNOFF PASS in 5,004 s, with every check passing
(30 passed; not applicable: frozen, rebuilt, levels, record)::

    PASS  lvs          22 of 22 items passed, 2246 s
    PASS  drc          3 of 3 items passed, 5004 s
          note: not counted: 859 markers inside black boxes, where a bond pad
                meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF PASS rochefort: 30 passed; not applicable: frozen, rebuilt, levels, record

Its recorded figures equal those of signoff-5, so ``runs/signoff.csv`` kept
its release rows unchanged. The release's own scripts followed in the same
make run and all passed, each fault run failing as required: four-state on
the RTL and the routed netlist, scan shift (``SCAN PASS``, and ``SCAN FAIL``
with one link broken), the floorplan check, the current density check
(``EM PASS``), the view checks and the layout figures.

ECO 1
=====

The ECO run of the make run was stopped by the kernel's out-of-memory
killer 22 minutes in, at about 21:45, in its bench and macro checks. Two
whole sign-off runs side by side, each holding 11 to 12 GB in its main
process plus its checks' own processes, outgrew the 47 GB of the machine
this time. The ECO run was started again at 22:27 in the same checkout and
build folder (``signoff run signoff/rochefort-eco1.toml --record -j 8``),
beside the end of the release run and the own scripts. Since commit
3a75a31 ``make signoff`` runs the two one after the other.

The rerun passed every check but the two that judge ``signoff/pending``
rows, which failed only because the rows still stood while nothing failed
under them::

    PASS  bench        18 of 18 items passed, 2671 s
    PASS  gatesim      24 of 24 items passed, 3848 s
    PASS  mutants      2 of 2 items passed, 4086 s
    PASS  frozen       7 of 7 items passed, 377 s
          note: clock_tree: frozen.except allows 56 changes
    PASS  goals        12 of 12 items passed, 0 s
          note: nets_rerouted = 858, with no bound
    PASS  ir           2 of 2 items passed, 3556 s
    PASS  lvs          22 of 22 items passed, 2106 s
    PASS  drc          3 of 3 items passed, 5651 s
          note: not counted: 859 markers inside black boxes, where a bond pad
                meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
    FAIL  faults       1 of 2 items passed, 1763 s
          fail pending/*: nothing fails under the pending row rochefort-eco1:faults: remove the row
    FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row rochefort-eco1:record: remove the row
          note: 21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rochefort-eco1 (not signed off): 31 passed; failed: faults, record; not applicable: levels

So the ECO's fault run (``eco1_later_iterations``) now fails the workload
run as required, and its first figures are in ``runs/signoff.csv``. The two
rows were removed after the run. No run has yet printed SIGNOFF PASS for
ECO 1, and its release run (``--release``) has not been run.

The ECO's own scripts ran in the make run and passed with their fault runs
failing: four-state on the patched RTL and the routed netlist, scan shift
through the chains of 2,120, 2,121, 2,121 and 2,121 flops, the routed
floorplan check, the view checks and the layout figures. The current density
check failed there for want of the ECO's IR currents, and passed once the
rerun had written them (``make eco-em``, worst 0.32 of the limit, Metal1 of
VSS).

Figures
=======

Worst slack by mode and corner (sign-off timing, the worst of setup and
recovery, and of hold and removal), release 1.0 from the release run and
ECO 1 from the rerun:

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

The other figures of the ECO against the release follow.

=====================================  ===================  ===================
Figure                                 Release 1.0          ECO 1
=====================================  ===================  ===================
Cells added, removed, resized, moved   (none)               359, 137, 0, 0
Nets routed again                      (none)               858
Register skew of core_clk, slow/fast   0.276 / 0.127 ns     0.282 / 0.130 ns
Utilization after layout               56.28%               56.39%
Static IR drop, VDD / VSS              0.73% / 0.70%        0.73% / 0.70%
Current density, worst                 0.32 of the limit    0.32 of the limit
Power, typical corner, workload        64.1 mW              64.3 mW
DRC                                    0 counted, 859 not   0 counted, 859 not
LVS                                    22 of 22             22 of 22
=====================================  ===================  ===================

Fault check with the rows removed
=================================

With ``signoff/pending`` empty (commit e0566d5), ``signoff run
signoff/rochefort-eco1.toml --only faults,record --out
build/signoff/eco1-rows`` in the same build passed the fault check, and the
record check could not judge a partial run::

    PASS  faults       1 of 1 items passed, 1629 s
    ERROR record       0 of 1 items passed, 0 s
          error run: the checks that ran gave no figure

The record check therefore waits for the next whole ECO run.
