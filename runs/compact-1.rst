=====================================================
compact-1: first layout of the compact derivative
=====================================================

``make compact-layout`` laid out ECO 1's synthesized netlist (66,173 cells) on
the compact outline with the settings of commit 93b62f9, at four threads. It
is the first of the three attempts that the plan allows, and it routed and
closed in the flow, so no second attempt was made. The layout stages took
about three minutes and the seal ring and fill about seven. The final DEF's
MD5 sum begins 65870ce9a1d3.

1. Outline and placement
========================

The outline script gave a 2,617.44 um die (6,850,992 um²) around a
1,891.68 x 1,890.00 um core, with a starting utilization of 66.46%. The
release's macro script placed the twelve macros as in release 1.0, with the
north row at the west end of the core and 104.7 um free at its east end.
Global placement at a density of 0.64 ended at an overflow of 0.0997. The
spare cell script then placed 59 clusters::

    spares: 59 clusters of 11 cells, 649 spare cells for 64884 logic cells (1.00%), 177 tie cells
    scan: chain 0 has 2135 flops
    scan: chain 1 has 2136 flops
    scan: chain 2 has 2135 flops
    scan: chain 3 has 2136 flops
    spares: 826 spare and tie cells fixed

Legalization moved cells 2.5 um on average and 120 um at most. The placed
floorplan check read 68.2% utilization against the derivative's 66.6% and
passed.

2. Global and detailed routing
==============================

Global routing had no overflow beyond the real tracks, but more edges above
the global router's share of them (70% of each layer) than release 1.0. The
congestion reports compare as follows.

=====================================  ============  ============
Figure                                 Release 1.0   compact-1
=====================================  ============  ============
Usage of all routing layers            19.98%        24.72%
Usage of Metal4                        26.42%        29.72%
Edges above the global router's share  997           2,009
Tracks above that share                1,703         4,790
Tightest area, of what detailed        112%          135%
routing can fill
Wire length                            7,196,659 um  7,235,236 um
=====================================  ============  ============

The tightest area lies at (1,022, 1,368) um, at the east mouth of the channel
inside the ``hop_in`` pair, which held 2,872 of the 4,790 tracks (design
review, finding F1). The detailed route ended with no violation and no
antenna violation.

3. Timing in the flow
=====================

The flow's own timing of the routed layouts (release 1.0 from run eco1-so-3's
build), at the slow corner for setup and with its hold margin, was:

=============================  ============  ============
Figure                         Release 1.0   compact-1
=============================  ============  ============
Worst setup slack              +0.72 ns      +0.63 ns
Worst hold slack               +0.10 ns      +0.06 ns
Total negative slack           0             0
=============================  ============  ============

The sign-off figures of this layout are in ``compact-so-1.rst``.

4. Not run
==========

No second or third attempt was made, because the first routed and met timing.
The wider ``hop_in`` channel that finding F1 proposes was not tried.
