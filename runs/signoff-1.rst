======================================================
signoff-1: first whole sign-off run on the routed chip
======================================================

The sign-off command ran every check on the layout of commit b149f2d (clock
tree, routing, seal ring and the kit's metal fill without Activ and poly),
handed over as the OpenROAD database of commit fc32016. It took 59 minutes,
most of it in DRC. The verdict was SIGNOFF FAIL with 25 checks passed and
five failed.

The main figures follow.

========================================  ================================
Figure                                    Value
========================================  ================================
Setup slack, worst mode and corner        +0.435 ns (func, slow)
Hold slack, worst mode and corner         +0.063 ns (scan modes, fast)
Clock latency, core clock, slow           3.41 ns
Power at the workload                     63.8 mW
Static IR drop, worst rail                0.73% (8.8 mV)
Utilization                               55.2%
Router violations                         0
Bench figures on RTL and both netlists    all within their limits
========================================  ================================

The checks that passed include bench, gatesim (every run on the synthesized
and the final netlist, from three random starts and all ones), coverage,
mutants (26 of 30 and 20 of 20), equiv, rtl, structure, slack in every mode
at every corner, electrical with the 24 board-loaded pad pins, sdc,
constrained, exceptions, grid, ir, power, antenna, macros and lvs.

The five failures, their causes and fixes:

* crossings: no ``[[crossing]]`` entry was listed. The entries now name the
  pin reset (a reset scheme, with the SPI frame logic apart because it is
  reset directly while its clock is idle), the mute synchronizer, the five
  toggle handshakes, and the held SPI and I2S words as qualified data.
* clocks, port skew: the four flops that end the scan chains were clocked
  1.4 ns ahead of the tree so that ``scan_out`` met the core cycle in the
  functional mode (``u_core.u_src.y_q[0]`` at 2.019 ns against a mean of
  3.413 ns). No board reads the scan outputs in that mode, so they are now
  bounded like the flags (20 ns) and the flops stay on their leaves.
* routing, top layer: the 42 signal terminals sat on TopMetal2 over the bond
  pads (``clk_core on TopMetal2 at 1352.000 2734.000 um`` and 41 more). The
  pad script now puts them on the bond pads' Metal5.
* drc: only density rules failed (AFil.g, GFil.g, and 800 um windows of
  Metal1 to Metal5 under 25%), because the kit's fill script left out Activ
  and poly. A tiled fill of the project's own now fills Activ, GatPoly and
  Metal1 to Metal5; the kit's density deck passes on it.
* record: ``runs/signoff.csv`` had no row yet; a run with ``--record`` writes
  it.

The project's own checks on this layout: the four-state reset check and the
scan shift through all four chains passed on the routed netlist and failed
on their planted faults, and the current density check passed with a worst
ratio of 0.40 of the limit (Metal1, VDD). The current density check was
also seen to fail on a current scaled by 1000, a Metal1 limit scaled to 0.3,
a missing file, a renamed column and an unknown layer.
