==========================================================
eco1-signoff-1: make signoff of release 1.0 and ECO 1
==========================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` was started at 15:50 from a
clean checkout of commit e1235d7 with an empty build folder. It rebuilt
synthesis, the release layout, fill and views, then ECO 1 on that routed
database with its own fill and views, and ran the two whole sign-off runs
side by side. The release's final DEF is identical to that of signoff-4 and
signoff-5 (checksum c69075f3ec20), and the ECO's final DEF is identical to
the one built in the working tree (d5b8b6c61562).

Release 1.0
===========

The release run gave SIGNOFF PASS in 4,155 s, with every check passing
(30 passed; not applicable: frozen, rebuilt, levels, record)::

    PASS  slack        63 of 63 items passed, 448 s
    PASS  electrical   28 of 28 items passed, 443 s
    PASS  ir           2 of 2 items passed, 895 s
    PASS  lvs          22 of 22 items passed, 1908 s
    PASS  drc          3 of 3 items passed, 4155 s
          note: not counted: 859 markers inside black boxes, where a bond pad
                meets its I/O cell (Pad.fR_M2, Pad.fR_M3, ...)
    PASS  faults       4 of 4 items passed, 383 s
    SIGNOFF PASS rochefort: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures equal those of signoff-5. The release's own scripts followed in
the same make run.

ECO 1
=====

The first ECO run of this make run was stopped by the kernel's
out-of-memory killer at about 16:32, 14 minutes in, after routing had
passed. A whole run of ECO 1 in the working tree (started at 15:31) was
killed at the same moment: three whole sign-off runs at 10 to 13 GB each,
with the layouts beside them, were more than the 47 GB of the machine. The
ECO run was started again at 17:24 in the same checkout and build folder
(``signoff run signoff/rochefort-eco1.toml --record``), beside the release
run's own scripts.

Own scripts
===========

The make run then ran the project's own scripts on both layouts. On the
release every one passed and every fault run failed as required:
four-state on the RTL and on the routed netlist, scan shift through every
chain of the routed netlist (``SCAN PASS``, and ``SCAN FAIL`` with one link
broken), the floorplan check, the current density check (``EM PASS``), the
view checks and the layout figures. On the ECO the same scripts passed on
its patched RTL, routed netlist and final layout, with the floorplan check in
its routed mode (``scan chains: 2120 2121 2121 2121 flops``, and ``FAIL scan
chain 2 does not reach scan_out[2]`` with one link cut), except the current
density check, which found no current file because the ECO run that writes
it had been killed::

    check_em: no current file build/signoff/rochefort-eco1/ir/VDD.current.csv
    EM FAIL

So ``make signoff`` ended with exit 2. The check is run again on the rerun's
currents below.

ECO 1, second run
=================

The second ECO run found the layout sound and the patched sources missing.
``make signoff`` built the ECO's layout and views but not its patched
testbench and model, nor the rebuilt frozen table, so the checks that need
them could not run. The prerequisites were added in commit d788e07::

    ERROR bench        0 of 1 items passed, 0 s
          error run: the design's bench: there is no file build/eco1/tb/rochefort_tb_pkg.sv
    FAIL  design       8 of 10 items passed, 1 s
          fail files: 1 named files do not exist: build/eco1/model/cfr_model.py
    ERROR rebuilt      0 of 1 items passed, 0 s

Every other check passed: lock, size, placement, structure, antenna, grid,
parasitics, electrical, corners, slack (63 of 63), crossings, equiv, macros,
clocks, sdc, constrained, exceptions, frozen, routing, rtl, LVS (22 of 22)
and DRC::

    PASS  drc          3 of 3 items passed, 4543 s
          note: not counted: 859 markers inside black boxes, where a bond pad
                meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)

The whole ECO run on the working tree that the out-of-memory killer stopped
had already passed on the same layout (its final DEF has the same checksum)
the checks that the second run could not run: bench (18 of 18), coverage,
power (6 of 6), gatesim (24 of 24, on the ECO's synthesized and routed
netlists), IR drop (2 of 2) and mutants (2 of 2), as well as everything
above but DRC. No single run has therefore given SIGNOFF PASS for ECO 1 yet,
and the faults, goals and record checks have not passed in any run. A run of
the missing checks (``--only``, own ``--out``) was still in its bench when
the session ended. The faults and record checks and the ECO's current
density check stand in ``signoff/pending``; the other checks need no row,
since they pass whenever they run (a bench row was refused by CI's bench
check, which passes).

Figures
=======

Worst slack of ECO 1 by mode and corner, against release 1.0 (signoff-5),
both from the sign-off command's timing:

============  ======  =========  =========  =========  =========
Mode          Corner  Setup 1.0  Setup 1.1  Hold 1.0   Hold 1.1
============  ======  =========  =========  =========  =========
func          slow    +0.763     +0.760     +0.276     +0.276
func          fast    +1.760     +1.760     +0.088     +0.094
scan_shift    slow    +12.815    +12.753    +0.178     +0.176
scan_shift    fast    +19.331    +19.312    +0.058     +0.057
scan_capture  slow    +11.660    +11.659    +0.178     +0.176
scan_capture  fast    +18.755    +18.755    +0.058     +0.057
============  ======  =========  =========  =========  =========

The ECO added 357 cells, removed 137, resized none and moved none, and 858
nets were routed again (frozen check). The ECO's IR drop and DRC results are
those quoted above; its current density check has not yet been run on
currents of its own.
