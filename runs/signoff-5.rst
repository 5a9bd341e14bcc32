=====================================================
signoff-5: make signoff from a clean checkout, passed
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
85e418c with an empty build folder. It rebuilt synthesis, the layout, the
fill and the hand-off views, ran the sign-off command's whole run, and then
the project's own scripts, and it exited 0 after 99 minutes (69 of them in
the sign-off run, 59 of those in DRC). The routed DEF was byte-identical to
that of signoff-4, since no flow input changed between 3446f49 and 85e418c.
Against signoff-4 the run adds the two reset sweep runs, the early check of
the bank figures and the four planted faults. The verdict was::

    SIGNOFF PASS rochefort: 30 passed; not applicable: frozen, rebuilt, levels, record

1. Sign-off checks
==================

Every check passed, faults included (4 of 4, each caught by the figure it
plants, as in runs/faults-1.rst). Bench passed 17 of 17 items and gatesim 22
of 22 (the eleven runs on the synthesized and the routed netlist, from three
random starts and all ones). Record wrote ``runs/signoff.csv``, whose
figures equal signoff-4's except the workload's power, 64.1156 mW against
64.1152 mW.

The worst item of each mode and check follows, at its corner.

============  ===========  ======  ==========  ====================================================
Mode          Check        Corner  Slack (ns)  Path
============  ===========  ======  ==========  ====================================================
func          recovery     slow    +0.763      ``rst_n`` to ``u_spi_slave.write_data[11]/RESET_B``
func          setup        slow    +0.777      ``u_fft.radix2`` to ``u_butterfly.y1s[17]``
func          output       slow    +1.115      ``out_data[9]`` against ``out_clk``
func          hold         fast    +0.088      ``g_port[6].input_data[23]`` to
                                               ``bank_b2.u_macro/A_DIN[23]``
scan_shift    setup        slow    +14.902     ``i2s_drm_lrclk`` to ``u_drm_receiver.shift[6]``
scan_shift    hold         fast    +0.058      ``i2s_am_sdata`` to ``u_am_receiver.shift[0]``
scan_capture  setup        slow    +11.660     ``scan_en`` to ``in_even_held[0]/SCE``
scan_capture  hold         fast    +0.058      ``i2s_am_sdata`` to ``u_am_receiver.shift[0]``
============  ===========  ======  ==========  ====================================================

The fast func hold item ends at a macro pin, so it rests on the SRAM's fast
view at -55 C. The DRC, LVS and IR drop summaries were::

    PASS  drc          3 of 3 items passed, 4164 s
       deck | pass | ran 863 KLayout rules, density
       note: not counted: 859 markers inside black boxes, where a bond pad
             meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    PASS  lvs          22 of 22 items passed, 1921 s
       opens 0, shorts 0, ports 0 faults, devices 0
       top/rochefort_chip | compared 230881 instances, 81919 nets and 46 ports
    PASS  ir           2 of 2 items passed, 819 s
       drop/VDD | 0.7305 % (at most 2.5), 8.77 mV at clkbuf_27_32_0__000581_
       drop/VSS | 0.70158 % (at most 2.5), 8.42 mV at clkbuf_19_6_0__000581_

2. Own scripts
==============

All of the project's own scripts passed, and each fault run failed as it
must.

=============================  ==============================================
Script                         Result
=============================  ==============================================
Four-state, RTL                FOUR STATE PASS; fault run FOUR STATE FAIL
Four-state, routed netlist     FOUR STATE PASS; fault run FOUR STATE FAIL
Scan shift, routed netlist     SCAN PASS, chains 2,108, 2,109, 2,109 and
                               2,109 with 0 bits wrong; fault run SCAN FAIL
Floorplan check                pass, 54.3% after placement repair
Current density                EM PASS, worst 0.32 of the limit (VSS, Metal1)
Hand-off view checks           LEF, netlists, Liberty, SPEF and SDC pass
Layout figures                 starting utilization 52.78%, final 56.28%,
                               clock sinks and bank paths as in signoff-4
=============================  ==============================================

3. Not run
==========

Nothing of ``make signoff`` was left out. The package delay is not in the
constraints, and the scan shift simulation has no cell delays (the pad list
and the integration notes say so).
