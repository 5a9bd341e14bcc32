=====================================================
compact-3: third layout of the compact derivative
=====================================================

``make compact-layout`` laid out the derivative a third time, on commit
38189ca, after the causes below were read from the routed layout of run
compact-2. It is the last of the three attempts that the plan allows. The
final DEF's MD5 sum begins e2e82e7d2d3b.

1. Causes found in compact-2
============================

The seven pins over their capacitance limit in run compact-so-2 all drive
nets that end in or beside the channel inside the ``hop_in`` pair. Their
routed lengths are 2 to 5.5 times their half-perimeter (``max_cap60960``,
758 um half-perimeter, 2,066 um routed), and the global routes were already
as long (2,196 um), so the detours come from global routing around a full
channel, not from the detailed router. On the final global routes of
compact-2 five capacitance and two slew limits were already over, because
the stage's own limit repair ran before timing repair and hold buffers, and
nothing repaired the limits after them.

The channel is closed at the core's west edge. Both hop buffers open their
220 pins each into it, and every net to the logic inside leaves by its east
mouth, where the global router's congestion report places 827 of its 1,248
gcell edges above share. The output registers of ``bank_a0`` lay a median
703 um from the bank's pins, pulled towards the transport registers, and its
capture stage R3 held the worst setup slack of the chip.

The README compared the derivative's global-route wire length with release
1.1's routed length. At the same stage the two differ by 1.4%: release 1.1
has 5,752,149 um routed and compact-2 5,832,301 um. The growth is in scan
links (+117 mm, detours over twice their half-perimeter rising from 54 mm
to 283 mm) and on Metal5 (+152 mm), while Metal4 lost 97 mm. These figures
come from ``scripts/reports/wire_compare.py`` on the two final DEFs.

2. Trials at global route
=========================

The fixes were judged at global route, each trial from the same netlist in
a build folder of its own. The figures are those of the first global route
before its repairs. "Regions" holds each bank's output registers in front
of its pins.

=====  ==================  =======  ==========  =========  =========  ==========
Trial  ``hop_in`` pair     Regions  Placement   Tracks     Edges      Wire
                                    cap margin  above      short of   length
                                                share      tracks     (um)
=====  ==================  =======  ==========  =========  =========  ==========
c2     facing, 200 um      no       15%         3,854      30         7,232,263
B      facing, 200 um      yes      0           6,453      82         7,596,720
C      facing, 240 um      no       15%         6,289      39         7,281,266
D      facing, 240 um      yes      15%         12,111     411        7,670,037
A      facing, 240 um      yes      0           12,297     493        7,629,444
E      outward             yes      0           743        0          7,414,920
F      outward             yes      15%         798        0          7,437,643
=====  ==================  =======  ==========  =========  =========  ==========

Widening the channel to 240 um left its mouth as crowded as before (1,187
edges above share in the channel area in trial C, against 765), because the
placer fills the wider channel with more logic whose nets leave by the same
mouth. Turning each hop pair's pins away from the other macro removes the
closed channel: each buffer then opens into a gap of 364 um between the
pair and a bank row, open to the east, and the two buffers of a pair stand
40 um apart, which their halos fill. Trial E became run compact-3.

3. Layout
=========

The first layout with trial E's settings (commit 58bdbcd) failed the
sign-off crossing check: one spare flop had taken its reset from the
nearest core flop, which was the first stage of a reset synchronizer on the
raw reset, so the spare flop stood as a second first stage. The spare script
now skips a flop whose reset comes straight from a pad (commit 38189ca), and
the layout was run again from placement. That run is compact-3. Its slack,
limits and wire are within a few percent of the first one's, whose
electrical check passed (28 of 28 items, run compact-so-3, stopped).

The layout figures of compact-2 and compact-3 compare as follows. The bank
figures are at global route, from the estimated wires.

========================================  ==============  ==============
Figure                                    compact-2       compact-3
========================================  ==============  ==============
Hop buffer pairs                          facing, 200 um  outward
Tracks above share, first global routes   35,276          37,222
Edges above the global router's share     2,056           671
Tracks above that share                   4,268           739
Edges above share near the ``hop_in``     827             208
pair
Tightest area, of what detailed routing   133%            110%
can fill
Limits over on the final global routes    5 cap, 2 slew   0
Wire length at global route               7,232,263 um    7,411,874 um
Wire length routed                        5,832,301 um    5,864,645 um
Detailed route violations                 0               0
``bank_a0`` output registers, median      702.6 um        71.4 um
distance from the bank's pin edge
R3 slack of ``bank_a0``                   +0.190 ns       +1.328 ns
Least R3 slack of any bank                +0.190 ns       +0.944 ns
Worst setup slack at global route         +0.24 ns        +0.81 ns
Worst setup slack in the flow, routed     +0.29 ns        +0.54 ns
Cells and diodes                          85,058          84,144
Utilization, routed                       70.98%          70.8%
========================================  ==============  ==============

The regions hold all 272 output registers of the eight bank ports within
77.5 um of their bank's pin edge. The wire length at global route rose by
2.5% against compact-2, and routed by 0.6%, since each bank's output data
now travels to the middle band after its register rather than before it.
The tightest area lies at the core's west edge beside ``hop_in1``'s pin
edge.

The flow's worst setup figure of the routed layout, +0.54 ns, lies below
compact-1's +0.63 ns. It is the recovery check from ``rst_n`` through the
reset synchronizer's test bypass multiplexer and about twenty buffers of the
reset tree to ``u_core.u_src.cap_data[5]``, whose length is set by the reset
tree's span over the die, not by the bank paths. The next is the reset
input's own delay path (+0.58 ns), and the core clock's worst register path
keeps +0.79 ns in the flow. The project's own timing of the routed layout
(layout figures, platform extraction) reads +0.547 ns on the framer's
crossfade path ``new_weight_even[1]`` to ``out_write_even_data[15]``, and
+0.942 ns as the least bank stage (R3 of ``bank_a3``).

On the final global routes the limit repair found 11 slew and 4
capacitance pins over, with its 15% margin, and left none. The routed limit
stage then found eight drivers within 15% of a limit and sized each up::

    limits: _105986_ sg13g2_nand2_1 -> sg13g2_nand2_2, slew at _105986_/Y: 2148.1 of 2507.4 before
    limits: load_slew52861 sg13g2_buf_1 -> sg13g2_buf_2, capacitance at load_slew52861/X: 281.1 of 300.0 before
    limits: pin _105986_/Y (sg13g2_nand2_1 -> sg13g2_nand2_2) load 232.9 fF before, 131.1 fF after
    limits: pin load_slew52861/X (sg13g2_buf_1 -> sg13g2_buf_2) load 281.0 fF before, 288.6 fF after
    limits: pin max_cap67643/X (sg13g2_buf_1 -> sg13g2_buf_2) load 258.9 fF before, 329.0 fF after
    limits: 0 pins over a limit after the repair
    limits: 826 spare cells unchanged and fixed
    limits: PASS, 8 drivers resized

The resized nets are routed again, so their loads change both ways, and each
larger cell's limit covers the new load. The same stage, run on compact-2's
routed database during its development, sized ``max_cap60960`` and the
crossbar flop ``crossbar_data[16]`` up, the two worst pins of compact-so-2.
Its own extraction reads these two nets 10 to 12% below the sign-off
extraction (317.0 fF against 353.7 fF), which the 15% margin covers.

The routed floorplan check passes: utilization 70.8%, both supplies
connected, scan chains of 2,135, 2,136, 2,135 and 2,136 flops, 649 spare
cells in 59 clusters.

4. Release 1.0's places
=======================

The macro script's new settings are unset in release 1.0. Its floorplan,
run again with the script of this run on release 1.0's synthesized netlist,
wrote databases whose checksums equal those of the make signoff run of
commit acef948 at every floorplan step (2_2_floorplan_macro d900a4c9437b,
2_4_floorplan_pdn c8dc1d262a63), and that run's final DEF still begins
c69075f3ec20, release 1.0's released checksum.
