=================================================
signoff-4: whole run on the final layout, passed
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
3446f49, in a build folder that started empty. The layout was rebuilt from
synthesis in 8.6 minutes (2.5 of them place and route, 5.8 the fill), and the
placed and routed databases were identical to those of the working build.
Against signoff-2 and signoff-3 the layout carries four changes: the core box
ends on its last row (commit d79b822), supply pads are taken by the side
letter in their names (f4a6041), the fill keeps every pair of its own shapes
at the kit's fill spacing (5d415f3), and the routed repair hook lives with
the other tool files (00e970c, no change to the result).

The sign-off command's verdict was::

    SIGNOFF PASS rochefort: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Faults was not applicable because the run had no ``[[fault]]`` entry yet, and
record wrote ``runs/signoff.csv`` with 21 figures. The whole run took 69
minutes, 58 of them in DRC.

1. Timing
=========

Every mode was timed at the three corners with extracted parasitics and 5%
OCV. The worst setup and hold item of each mode follows, at its corner.

============  ======  ============  ==========  ===============================================
Mode          Check   Corner        Slack (ns)  Path
============  ======  ============  ==========  ===============================================
func          setup   slow          +0.777      ``u_fft.radix2`` to ``u_butterfly.y1s[17]``
func          recov.  slow          +0.763      ``rst_n`` to ``u_spi_slave.write_data[11]``
func          hold    fast          +0.088      ``g_port[6].input_data[23]`` to
                                                ``bank_b2.u_macro/A_DIN[23]``
func          output  slow          +1.115      ``out_data[9]`` setup against ``out_clk``
scan_shift    setup   slow          +12.815     ``status[0]`` to ``flag_overload``
scan_shift    hold    fast          +0.058      ``i2s_am_sdata`` to ``u_am_receiver.shift[0]``
scan_capture  setup   slow          +11.660     ``scan_en`` to ``in_even_held[0]/SCE``
scan_capture  hold    fast          +0.058      ``i2s_am_sdata`` to ``u_am_receiver.shift[0]``
============  ======  ============  ==========  ===============================================

Electrical passed 28 of 28 items with no pin over its slew, capacitance or
fanout limit in any mode or corner, although limit repair after routing is
skipped (the review table, R21). The worst fanout is 8 of 8, and the 24
board-loaded output pad pins carry 10 pF against their delay tables' 15 pF.
Clocks passed 24 of 24: insertion 3.41 ns at the slow corner, skew 0.259 ns,
port skew at most 0.143 ns (scan shift), clock slew 56.9 ps.

2. DRC, LVS and IR drop
=======================

The DRC summary of the report follows::

    PASS  drc          3 of 3 items passed, 4070 s
       gds/wires | pass | 0 shapes of the database are missing from the GDS
       gds/cells | pass | 0 cells differ between the GDS and the database
       deck | pass | ran 863 KLayout rules, density; markers in .../drc
       note: not counted: 859 markers inside black boxes, where a bond pad
             meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
             Pad.fR_TM1, Pad.fR_TM2)

The fill spacing markers of signoff-2 (245) are gone. LVS compared 230,881
instances, 81,919 nets and 46 ports with 0 opens, 0 shorts and 0 port faults
(22 of 22 items). The static IR drop at the workload's activity was 0.73% on
VDD (8.76 mV at ``clkbuf_0__000585_``) and 0.70% on VSS, against 2.5%.

3. Function and figures
=======================

Bench (15 of 15), gatesim (18 of 18), coverage (lines 99.2%, branches 98.7%),
mutants (26 of 30 and 20 of 20, the four survivors argued in
runs/mutants-1.rst), rtl and equiv passed. The bench figures of the workload
were the same on the RTL and on the final routed netlist from all four starts
of the gate-level run.

=====================  =======  ==========================
Figure                 RTL      Final netlist (4 starts)
=====================  =======  ==========================
Bank read cycles       5        5
Bank read spread       0        0
Bank write cycles      4        4
Bank write spread      0        0
Bank conflicts         0        0
Iteration cycles       8,427    8,427
Iterations per hop     9        9
=====================  =======  ==========================

Power at the typical corner on the workload was 64.1 mW (macros 14.2 mW,
clock 12.7 mW, pads 6.1 mW).

4. Own scripts
==============

Four-state on the RTL and on the routed netlist, scan shift through the four
chains of the routed netlist, the floorplan check and the current density
check passed, and the four-state fault runs failed as they must. The scan
shift fault run on the routed netlist ended without a verdict, because the
broken copy put an escaped net name straight before its parenthesis, which
the simulator rejected, so ``make signoff`` exited 1. Commit ddbc95d mends the
copy; run again on the same netlist, the fault run reports chain 1 wrong
(2,124 of 6,335 bits) and SCAN FAIL. The current density check reported EM
PASS, with the worst segment at 0.32 of its limit (VSS, Metal1). The floorplan
check on the placed design measured 54.3% utilization after placement repair.

5. Not run
==========

The hand-off views, the layout figure scripts and the fault entries landed
after this run, so neither they nor the two reset sweep runs were part of it.
