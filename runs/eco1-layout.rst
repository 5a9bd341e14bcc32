============================================
eco1-layout: ECO 1 on the release 1.0 layout
============================================

ECO 1 was laid out four times on the routed release 1.0 database, each time
from a clean ``make eco-layout`` and judged with ``signoff run
signoff/rochefort-eco1.toml --only`` the layout checks and, for the last, the
project's own scripts. Every attempt added 356 to 358 cells, removed 137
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
fast corner, and mended it with one delay cell. The clock tree of the event
counter gate had no leaf parent with room, so one new leaf hangs on a branch
net two levels above its neighbours, and the new leaves load that gate's
tree. The register skew of ``core_clk`` in the project's own clock figures
rose from 0.276 to 0.702 ns at the slow corner and from 0.127 to 0.316 ns at
the fast corner (release figures from the release layout, ECO figures from
attempt 4). Timing passes in every mode at every corner; a leaf hung at the
depth of its neighbours through an inverter pair would avoid the rise, and is
not done. The whole sign-off runs of this layout are recorded in
``eco1-signoff-1.rst``.
