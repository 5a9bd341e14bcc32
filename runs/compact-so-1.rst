=====================================================
compact-so-1: sign-off of the first compact layout
=====================================================

``signoff run signoff/rochefort-compact.toml`` ran on the layout of run
compact-1 (commit 93b62f9, layout settings of 6a41520). It was stopped after 20 minutes, once two checks
had failed on that layout and the fixes called for a new layout. The checks
that had ended by then were::

    PASS  lock, design, size, placement, grid, antenna, macros, corners,
          slack (63 of 63), exceptions, clocks, sdc, constrained,
          bench (18 of 18), coverage, routing (6 of 6)
    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 177 of 82444 loaded nets have no or partial
          parasitics (unrouted or open?): spare_00_tie_0, spare_00_tie_1, ...
    FAIL  electrical   25 of 28 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
          u_core.u_frm.wr_data[8]$_DFF_PN0_/Q 302.7 fF (at most 300)

1. Tie nets without parasitics
==============================

The 177 nets were exactly the spare clusters' tie nets, each named as the tie
cell that drives it (``spare_00_tie_0``). They were routed, and the extracted
SPEF holds each of them with a resistor to every pin, but the sign-off timing
listed all 177 as unannotated, while no other net of the layout shares its
name with an instance. The spare cell script now names the tie nets apart from
their cells (``spare_00_low_0``).

2. One capacitance limit
========================

The register ``u_core.u_frm.wr_data[8]`` drove 302.7 fF at the slow corner
once the routed wires were extracted, 1% over its 300 fF limit, in all three
modes. The repair before routing had met the limit on estimated wires. The
derivative's settings now give repair a capacitance margin of 15%
(``CAP_MARGIN``), so that the extracted load stays within the limit.

3. Not run
==========

Gate-level simulation, power, IR drop, DRC, LVS, mutants, faults, goals and
record did not run on this layout. The layout after both fixes is that of run
compact-2.
