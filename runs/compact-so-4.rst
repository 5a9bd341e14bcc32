=====================================================
compact-so-4: sign-off of the third compact layout
=====================================================

``signoff run signoff/rochefort-compact.toml --record -j 8`` ran on the
layout of run compact-3 (commit 38189ca, final DEF e2e82e7d2d3b) from 18:00
and took 127 minutes. The sign-off runs of a ``make signoff`` from a clean
checkout went beside it (run make-signoff-1).

An earlier run on the first layout with the same settings (compact-so-3,
commit 58bdbcd) was stopped after 6 minutes. It had passed slack (63 of 63)
and electrical (28 of 28 items, with only the stale pending row of
compact-2's capacitance misses failing), and failed crossings, because a
spare flop had taken the raw reset (run compact-3, section 3).

1. Checks
=========

The run ended with one failing check::

    SIGNOFF FAIL rochefort-compact (not signed off): 29 passed; failed: drc;
    not applicable: frozen, rebuilt, levels, record
    FAIL  drc          3 of 4 items passed, 5880 s
          fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density
          [%]: 15.00.' at (1308.72, 1308.72) in rochefort_chip
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  faults       1 of 1 items passed

Every other check passed, among them lvs (21 of 21), crossings (12 of 12),
bench (18 of 18), gatesim (24 of 24), ir, power, mutants, rtl, equiv,
parasitics and goals (12 of 12). The record check is not applicable to a run
that writes the record, and the run wrote the derivative's 23 figures into
``runs/signoff.csv``.

The derivative's cells hold less GatPoly for the die's area than release
1.0's, and the fill script's own report gave 719,267 um² of drawn GatPoly and
292,894 um² of fill, 14.8% of the die. Release 1.0 has 16.7%. The fill script
gained a denser GatPoly mode for the derivative (commit d0709f0): its Activ
fill keeps only the large squares, in columns 9.9 um apart, and GatPoly bars
of 4.2 um and of 0.7 um join the passes. On the same layout this gives
647,880 um² of GatPoly fill, 20.0% of the die, and 38.4% Activ, with Activ
between 34.8% and 41.4% in every 400 um window. Release 1.0's fill is
unchanged, since the mode is off there. The layout itself did not change,
only its GDS.

2. Worst slack
==============

The worst slack of each mode and corner, from the run's timing tables (the
worst of setup, recovery and output checks, and of hold, removal and output
hold), was:

============  ======  ==========  =========
Mode          Corner  Setup (ns)  Hold (ns)
============  ======  ==========  =========
func          slow    +0.650      +0.284
func          typ     +1.403      +0.151
func          fast    +1.661      +0.069
scan_shift    slow    +13.022     +0.284
scan_shift    fast    +19.423     +0.069
scan_capture  slow    +13.022     +0.284
scan_capture  fast    +19.423     +0.069
============  ======  ==========  =========

The func setup path ends at the enable of a clock gate in the framer's
cross-fade store (``g_store[14].u_pair_gate``), and the hold path at
``bank_b1``'s data pin ``A_DIN[7]``. The capture stage R3 of every bank,
which held the chip's worst path in compact-so-2 (+0.099 ns into
``bank_a0``'s output registers), now keeps between +0.976 ns (``bank_a3``)
and +1.321 ns, with +1.309 ns for ``bank_a0``.

3. Limits, bench and power
==========================

The electrical check passes all 28 items: no slew, capacitance or fanout
limit is over in any mode or corner. The bench and the gate-level runs give
the release 1.1 figures: read 5 cycles, write 4, spread 0, no conflicts,
8,427-cycle iterations, 9 a hop. The static drop is 0.81% on VDD and 0.69%
on VSS. The mutant check passes with the four survivors argued in
``mutants-1.rst``.

4. Own scripts
==============

On the same layout the project's own scripts passed, each fault run failing:
the placed and routed floorplan checks (utilization 68.2% placed and 70.8%
routed, chains of 2,135, 2,136, 2,135 and 2,136, 649 spare cells; the copy
with a spare NAND on a flop's data input fails), the equivalence of the
placed and the routed netlists with the patched RTL, scan shift through
every chain (``SCAN PASS``; a swapped link, ``SCAN FAIL``), four-state on the
routed netlist, the view checks, the layout figures (section 14.3 of the
specification) and the current density check on this run's currents
(``EM PASS``, worst 0.51 of the limit on Metal1 of VDD).
