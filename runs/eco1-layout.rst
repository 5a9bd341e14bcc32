============================================
eco1-layout: ECO 1 on the release 1.0 layout
============================================

ECO 1 was laid out five times on the routed release 1.0 database, each time
from a clean ``make eco-layout`` and judged with ``signoff run
signoff/rochefort-eco1.toml --only`` the layout checks and, for the last two,
the project's own scripts. Every attempt added 356 to 359 cells, removed 137
released gates, moved no released cell and passed slack, electrical, frozen
and routing. The attempts differed in equivalence and scan as below.

=======  ========  ============================================  ===========  ============
Attempt  Commit    Change                                        equiv        Scan shift
=======  ========  ============================================  ===========  ============
1        c892254   First cones, reuse by random simulation       56 differ    not run
2        (work)    Nets under 64 of 16,384 patterns not reused    56 differ    not run
3        754835b   Every reused gate net proved by SAT, chains   pass         chains 0, 3
                   levelled by shortest first                                 fail
4        c11f7c3   Chains given the release's band lengths       pass         pass
5        5277042   Clock leaves at their neighbours' depth       pass         pass
=======  ========  ============================================  ===========  ============

Attempt 1 failed sign-off equivalence on the 44 new counter registers, the
lane's ``floor_hit`` and ``read_hold[10:0]``::

    FAIL  equiv        5 of 6 items passed, 220 s
          fail registers: 56 of 8483 registers' next states differ from the
          synthesised netlist: u_core.u_clip.g_lane[0].u_lane.floor_hit, ...

Random simulation of every register input over 1,024 patterns found no
difference, so the difference lay in states that the patterns never reach.
The reuse proof of attempt 3 showed it: 20 of 113 matched nets of the
release netlist agree with a register output except under a rare condition,
for example ``slot[9]`` OR a term that is true only at the end of a hop.
Synthesis of the release had simplified them against conditions that their
loads never see, so they stand in for the register output there but not in
the new cones. Attempt 2 raised the rarity bar and did not help, because the
functions themselves are not rare, only their difference. From attempt 3 a
register, macro or pad output is taken from its own cell and every other
reused net must be proved equal by a SAT check of both cones; all 92 were.

Attempt 3 levelled the chains with the shortest chain first, which gave
2,121, 2,121, 2,121 and 2,120 flops. The scan shift run derives each chain's
length from the release's band rule (2,120, 2,121, 2,121, 2,121) and failed
on chains 0 and 3::

    chain 0: length 2120, head seen after 2121 cycles, 2148 of 6371 bits wrong
    chain 3: length 2121, head seen after 2120 cycles, 2110 of 6371 bits wrong
    SCAN FAIL

Attempt 4 gives each chain the length of the band rule, 12 new flops each,
and passes the scan shift run, with its fault run failing as required. The
routed floorplan check reads ``scan chains: 2120 2121 2121 2121 flops`` and
passes.

Attempt 4's hold repair found one new path below the 0.05 ns margin, the
scan link into ``peak_points[0]`` at -0.067 ns in the scan shift mode at the
fast corner, and mended it with one delay cell. Its clock leaves raised the
register skew of ``core_clk`` from 0.276 to 0.702 ns at the slow corner and
from 0.127 to 0.316 ns at the fast corner (release figures from the release
layout, ECO figures from attempt 4, the project's own clock figures). The
clock arrivals at the slow corner showed two causes::

    clknet_0__000628_ -> eco1_clock_leaf_4 (inv_8) -> peak_points[4..]  3.114 ns
    clknet_2_0__f__000628_ -> clkbuf_leaf_0..5 (inv_8) -> flops          3.654 ns
    clknet_26_8__f__000581_ -> clkbuf_leaf_41 (buf_8) -> u_limit_gate CLK
                            -> eco1_clock_leaf_3, _5 -> running counts  3.30 ns

One new leaf of the event gate's tree hung on the tree's root net, a buffer
stage short of its neighbours, because the leaves' parent net was full. The
running counts joined the leaf of the limit registers' clock gate, which the
tree builder balances ahead of the flops, and two new leaves beside it.

Attempt 5 takes only leaves that clock flops alone, and hangs a new leaf at
the depth of the nearest of them: on its parent net, or below a copy of each
tree cell between that parent and the nearest net above it with room. The
event gate's tree gets one copy of its ``sg13g2_buf_8`` stage and the core
tree one copy of a ``sg13g2_buf_8`` stage, so the ECO adds six leaves and
two stage cells, 359 cells in all. No new path needed a hold delay cell.
Slow-corner arrivals of the new flops against their neighbours::

    event gate, beside released leaves     3.684 to 3.700 ns   (released 3.658 to 3.668)
    event gate, below the stage copy       3.538 to 3.543 ns
    core tree, beside released leaves      3.573 to 3.581 ns   (released 3.569 to 3.623)
    core tree, below the stage copy        3.464 to 3.470 ns

The flops below a stage copy are early by 0.12 to 0.13 ns, because the copy
drives one leaf where the released cell drives six to eight. They lie within
the release's spread of register arrivals (3.470 to 3.746 ns). The sign-off
command's slack, electrical, frozen, equivalence, clock, placement and
structure checks pass on attempt 5 (setup +0.755 ns at func slow, hold
+0.057 ns), as do the scan shift run (2,120, 2,121, 2,121, 2,121 flops, fault
run failing) and the routed floorplan check with its fault run.

The whole sign-off runs of attempt 4 are recorded in ``eco1-signoff-1.rst``
and those of attempt 5 in ``eco1-signoff-2.rst``.
