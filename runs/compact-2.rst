=====================================================
compact-2: second layout of the compact derivative
=====================================================

``make compact-layout`` laid out the derivative again with the two fixes that
run compact-so-1 called for (commit 485a13e): the spare tie nets are named
apart from their tie cells, and repair keeps a capacitance margin of 15%. The
outline, macros and spare clusters are those of compact-1. It is the second
of the three attempts that the plan allows. The final DEF's MD5 sum begins
b09d8a581684.

The layout figures of the two runs compare as follows.

=====================================  ============  ============
Figure                                 compact-1     compact-2
=====================================  ============  ============
Spare cells, clusters, tie cells       649, 59, 177  649, 59, 177
Cells after placement repair           74,451        74,648
Usage of all routing layers            24.72%        24.70%
Edges above the global router's share  2,009         2,056
Tracks above that share                4,790         4,268
Tightest area, of what detailed        135%          133%
routing can fill
Wire length at global route            7,235,236 um  7,232,263 um
Detailed route violations              0             0
Worst setup slack in the flow          +0.63 ns      +0.29 ns
Worst hold slack in the flow           +0.06 ns      +0.06 ns
=====================================  ============  ============

The capacitance margin adds about 200 repair cells and costs 0.34 ns of the
flow's own setup figure. The sign-off figures of this layout are in
``compact-so-2.rst``.
