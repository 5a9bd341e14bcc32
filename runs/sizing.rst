==========================================
Sizing: clip lane count at first synthesis
==========================================

The whole core was synthesized at the slow corner (1.08 V, 125 C) with the
flow's synthesis script, once for each clip lane count, from the RTL of commit
1ff6951 with the lane count set on the core. Cell counts are the synthesized
netlist's, and buffers and ties are counted apart.

The units were also synthesized alone by their authors. The table below
gives those counts, which add up to the core within the tool's flattening.

===============  ==========  ================================================
Unit             Cells       Note
===============  ==========  ================================================
Transform        37,921      3,811 registers; multipliers about 12,000,
                             twiddle lookups about 5,800
Clip, 1 lane     8,085
Clip, 2 lanes    15,108      five multipliers a lane
Clip, 4 lanes    29,217
Framer           6,305       cross-fade store is 1,024 flops
Source path      6,081       1,103 registers
Polar output     3,311
Control          1,521
===============  ==========  ================================================

The core totals follow.

===========  ========  ==========  ===============  ===============  ==========
Lanes        Cells     Registers   Buffers, ties    Logic cells      Iteration
===========  ========  ==========  ===============  ===============  ==========
1            65,807    8,434       6,078            59,729           8,427
2            73,159    8,938       6,692            66,467           7,403
4            88,311    9,946       8,398            79,913           6,891
===========  ========  ==========  ===============  ===============  ==========

One lane comes nearest the planned 32,000 cells, and its iteration of 8,427
cycles stays under the 9,000-cycle limit with nine iterations a hop. The core
is therefore built with ``CLIP_LANES`` = 1 and the iteration count resets to 9.
Before this run the core was set to two lanes and ten iterations.

The plan's estimate of 32,000 cells is missed by a factor of about two, mostly
in the transform engine and the clip lanes. The limits' ceiling of 64,000 cells
holds, and the sign-off size check allows 1.5 times that. The core outline
grows with the area (see the floorplan run).

Not checked in this run: timing of the whole core, because the synthesis
script then constrained the output bus with ideal clocks, which the tool took
as a far-missed clock (it reported core_clk missed by 18.4 ns at the output
bus) and relaxed its optimization of the whole clock.
