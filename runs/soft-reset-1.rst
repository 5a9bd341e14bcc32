============================================
soft-reset-1: soft reset through clear arcs
============================================

``make soft-reset-paths THREADS=4`` ran on the tree of commit 9ae3d7d, in
3 min 49 s, beside release run release-6. Its layouts were those of the four
releases, rebuilt from the committed files at their released checksums
(final DEFs c69075f3ec20, 771d6ba483bc, e2e82e7d2d3b and ee3136eeb5b2), each
timed with its views' parasitics and the functional constraints, propagated
clocks and every clear and preset arc enabled.


1. Cause
========

The soft reset's datapath reset is launched by ``dp_released`` at a core clock
edge and clears the datapath registers asynchronously. Registers outside the
datapath reset take some of their outputs. Sign-off times only the SPI frame
registers' clear arcs (run frame-end-1), so these paths were never checked,
and the reason written for leaving them out gave the scope of the constraint
file, not a reason why they can't fail.

The report traces the datapath registers from ``dp_released`` through the
reset multiplexer and buffers, takes every other register as kept by the soft
reset (578 to 580 of them, including the FIFO storage, which has no reset) and
times every path from ``dp_released`` into their data pins and into the
enables of the clock gates that clock them. Gates that clock only datapath
registers are left out, since those registers are cleared whatever the gate
does.


2. Results
==========

The least setup slack at the slow corner of each group of kept registers is
given below in ns, with the number of pins below 0 in parentheses.

===============================  ==============  ==============  ==============  ==============
Registers                        1.0             1.1             2.0             2.1
===============================  ==============  ==============  ==============  ==============
``STATUS`` bit 2                 +2.348          +2.326          −0.824 (1)      −0.825 (1)
``STATUS`` bit 4 (spare flop)    n/a             n/a             n/a             −1.459 (1)
Read holding register, 16 bits   +0.769          +0.254          −0.613 (16)     −1.296 (16)
DRM FIFO storage, 128 flops      +0.220          +0.219          −0.303 (16)     −0.303 (16)
``STATUS`` bits 0, 1 and 3       +1.263          +1.369          +0.637          +0.440
AM FIFO storage, 64 flops        +1.426          +1.423          +0.708          +0.708
Storage clock gates' enables     +1.695          +1.694          +1.254          +1.254
===============================  ==============  ==============  ==============  ==============

At the fast corner every path meets setup (least +5.139, +5.139, +4.816 and
+4.607 ns), and hold is met at both corners (least +1.258, +1.258, +1.758 and
+1.758 ns, all at the fast corner). The first lines of release 2.1's slow
report, whose last column names the datapath register whose clear the path
passes, are::

    pin                                                  setup_ns   hold_ns  through
    spare_42_flop/D                                        -1.459     6.576  u_core.u_ctl.u_hop_timer.hop_start$_DFF_PN1_/RESET_B
    u_core.u_ctl.u_registers.read_hold[4]$_DFFE_PN0P_/D    -1.296     6.770  u_core.u_ctl.u_counters.hop_count[4]$_DFFE_PN0P_/RESET_B
    u_core.u_ctl.u_registers.status[2]$_DFF_PN0_/D         -0.825     7.694  u_core.u_src.u_drm_fifo.slip$_DFF_PN0_/RESET_B
    worst of 215                                           -1.459     4.535

Release 2.1 keeps release 2.0's cells and differs from it only on the nets
that ECO 2 rewired, which include bit 4 of the read multiplexer
(``read_hold[4]``, 0.72 ns worse) and the new ``ITERATIONS_LOW`` flop.

The effect of each miss is given in the specification, section 8.1. Only
``STATUS`` bit 2 (a slip in the cycle before can be lost or leave the bit
metastable) and, in release 2.1, ``STATUS`` bit 4 (a set without a short hop)
can go wrong. The read holding register and the DRM FIFO storage don't capture
in that cycle, since the first's clock gate opens only at a read request and
the second's enable, held off by the datapath reset, meets setup. The interface
specification, section 9.3, gives a software workaround for both bits.


3. Check of the report
======================

The first version of the report took its paths without asking that any run
through a clear arc. A copy of it without the timer's clear arcs reached only
the two storage clock gates' enables, directly, and passed. The committed
version fails there (``FAIL, 2 pins reached, 0 of them through a clear
arc``). On the released layouts it passes for 1.0 and 1.1 and for every fast
corner, and fails for the slow corners of 2.0 and 2.1, where the misses above
lie. It is listed as a failing check until they are mended.


4. Not checked
==============

The typical corner was not reported, and sign-off's own extraction was not
used. No simulation with cell delays shows the soft reset's assertion, so the
order in which ``hop_start``, ``hop_index[1]`` and ``ITERATIONS_DONE`` reach
the set gates of ``STATUS`` bit 4 is known only from the timer. No mend was
made: holding the set inputs of ``STATUS`` bits 2 and 4 off in that cycle needs
a new layout of releases 2.0 and 2.1.
