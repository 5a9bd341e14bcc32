=====================================================
compact-so-2: sign-off of the second compact layout
=====================================================

``signoff run signoff/rochefort-compact.toml`` ran on the layout of run
compact-2 (layout settings of commit 485a13e) from 15:30. At 16:15, 45
minutes in, 27 checks had passed and one had failed, and the DRC deck's
extra rules were still running. The session ended before DRC, faults, goals
and record finished, so the run gave no verdict, and release 2.0 is not
signed off.

1. Checks that ended
====================

The checks that ended gave::

    PASS  lock, design, size, placement, structure (6 of 6), grid, antenna,
          parasitics (3 of 3), corners, slack (63 of 63), crossings (12 of 12),
          equiv (6 of 6), clocks, exceptions, constrained, sdc, macros,
          routing, bench (18 of 18), coverage, gatesim (24 of 24), lvs (21 of
          21), power, mutants, ir (2 of 2), rtl (7 of 7)
    FAIL  electrical   22 of 28 items passed
          fail capacitance/func/slow_1p08V_125C: 7 pins over; worst
          max_cap60960/X 353.7 fF (at most 300),
          u_core.u_fft.g_port[0].u_port.crossbar_data[16]$_DFFE_PN0P_/Q 315 fF
          (at most 300)
          fail capacitance/func/typ_1p20V_25C: 1 pins over; worst
          max_cap60960/X 316.3 fF (at most 300)
          (the same in scan_shift and scan_capture)

The tie nets of the spare clusters now carry parasitics, and the structure,
equivalence, rtl and gatesim checks pass with the 649 spare cells in, with no
entry for them. The bench and gate-level runs give the release 1.1 figures:
read 5 cycles, write 4, spread 0, no conflicts, 8,427-cycle iterations, 9 a
hop. The mutant check passes with four survivors, among them the conflict
counter's known one. The static drop is 0.79% on VDD (9.42 mV) and 0.67% on
VSS (8.00 mV), against 0.73% and 0.70% in release 1.1.

2. Worst slack
==============

The worst slack of each mode and corner, from the run's timing tables (the
worst of setup and recovery, and of hold and removal), was:

============  ======  ==========  =========
Mode          Corner  Setup (ns)  Hold (ns)
============  ======  ==========  =========
func          slow    +0.099      +0.205
func          typ     +2.141      +0.110
func          fast    +2.054      +0.058
scan_shift    slow    +13.880     +0.205
scan_shift    fast    +19.453     +0.058
scan_capture  slow    +10.544     +0.205
scan_capture  fast    +18.355     +0.058
============  ======  ==========  =========

The func setup path is ``bank_a0``'s capture stage R3, into
``g_port[0].u_port.output_data[28]``, and the hold path ends at
``bank_a1``'s data pin ``A_DIN[23]``.

3. The capacitance limits
=========================

The seven pins over their limit drive long nets of the bank ports and the
framer. The worst, the repair buffer ``max_cap60960`` (``sg13g2_buf_1``),
drives two loads about 850 um apart. Repair before routing met every limit on
estimated wires, with the 15% margin of compact-2, but the routed wires in the
crowded middle band are longer. The flow has no limit repair after routing,
because that step panics in the place-and-route tool (``tools/README.rst``,
section 3), so the fix is an ECO on the routed database that resizes or
buffers these drivers, as a scripted stage. It is not written yet, and the
item stands in ``signoff/pending``.

4. Own scripts
==============

On the same layout the project's own scripts passed, each fault run failing:
the routed floorplan check (spare cells 649 in 59 clusters, chains 2,135,
2,136, 2,135 and 2,136; the copy with a spare NAND on a flop's data input
fails it), the equivalence of the routed netlist with the patched RTL, scan
shift through every chain (``SCAN PASS``; a swapped link, ``SCAN FAIL``),
four-state on the routed netlist, the view checks, the layout figures and the
current density check (``EM PASS``, worst 0.47 of the limit on Metal1 of VDD,
against 0.32 in release 1.0).

5. Not run
==========

DRC, the fault check, the goals and the record were cut off by the session's
end. Without a whole run, ``runs/signoff.csv`` has no rows for the
derivative, so its release run (``--release``) was not tried.
