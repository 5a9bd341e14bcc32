======================================
place-1: the real design at placement
======================================

The flow took the synthesized chip (66,030 cells, 8,435 flops, one clip lane)
through floorplan, pad ring, macro placement, power grid, scan replacement,
global placement, chain stitching, repair and legalization. The run was the
CI flow on the sources of commit 9bfb82e. Core and die came out at
2,113.44 um and 2,839.20 um from 53% starting utilization (measured 54.3%
after repair, within the floorplan check's 2% band).

An earlier attempt on the same RTL started at -5.04 ns with a reset recovery
path of -3.4 ns. Timing-driven placement had been allowed to change the
netlist and strung the reset and scan-enable loads into chains of about 50
buffers, and synthesis buffers had been repaired at the floorplan into
rebuffer chains. Synthesis buffers are now removed at the floorplan,
placement stays timing-driven without netlist changes, and repair after
placement builds the reset and scan-enable trees with a fanout of 8.

The worst register-to-register slack per unit, from the flow's timing report,
follows.

============  ==========  ================================================
Unit          Worst (ns)  Path
============  ==========  ================================================
Transform     +0.544      bank_b3 macro to its output register
Clip          +0.856      lane stage 5 product
Source path   +0.507      shared multiplier to product register
Polar output  +1.166      CORDIC scaling
Framer        +0.677      cross-fade sum
Control       +2.306      sequencer stage decode
Output ports  -3.313      out_data against the ideal forwarded clock
============  ==========  ================================================

The port figure is not a design miss. With an ideal clock the forwarded
clock's own path (divider register, two buffers and the north pad into
10 pF, 7.26 ns at placement) earns no credit, while the data path counts in
full (5.35 ns). The clock tree run decides it with propagated clocks.

The placed netlist was proved equal to the RTL (equivalence, 25 s), the
floorplan check and the constraint checks passed, and the sign-off early run
gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.
Global routing, hold and DRC were not run.
