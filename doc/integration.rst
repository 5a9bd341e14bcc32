.. ======================================================================
.. integration.rst    Rochefort-CFR pads, board timing and floorplan
.. ======================================================================

=================================
Rochefort-CFR integration notes
=================================


1. Design
=========

Rochefort-CFR is one flat chip in IHP SG13G2, with its own pad ring of 64 pads
for a 64-pin QFP, 16 pads on each side. It runs from one 115.2 MHz core clock
and holds eight single-port banks and four two-port hop buffers.

The chip is routed. The figures of this note come from run signoff-4, the
sign-off command's whole run on the layout of commit 3446f49, whose verdict
was SIGNOFF PASS with every check passing. Timing, clock, power,
IR drop and electrical figures are those of its report, and the scan shift and
current density figures those of the project's own checks in the same run.
Utilization, clock sinks and bank paths come from the project's own layout
figures, written for the same layout after the run (its routed DEF is
identical). The hand-off views of section 6 were also made after signoff-4 and
are checked by their own script, not by that run. Sections 7 to 9 cover
releases 1.1 and 2.0 and name the runs of their own figures.


2. Pads
=======

2.1 Pin list
------------

The complete pin list of the routed layout, with each pin's number, side, pad
cell, supply domain, pad delay and slack at both corners, is given in the
Rochefort-CFR pad list and package timing, sections 2 and 3. Its numbering
must be checked against the footprint of the previous board before the
package drawing is released (the pad list, section 2.1).

Every pad cell is 80 x 180 um and stands 140 um inside the die edge, with its
70 um bond pad in the band outside it. Each pad's instance name carries the
letter of its side (``u_pad_n_vdd_0`` on the north), and the floorplan check
fails a pad placed on another side.


2.2 Pad cells
-------------

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, the
forwarded clock included, so that the pad delays of ``out_clk`` and its data
track. The input cell has no pull resistor, so ``test_mode``, ``scan_en`` and
``scan_in[3:0]`` must be tied low on the board in use, and ``scan_out[3:0]``
can be left open. Every output is timed into 10 pF. That load lies beyond the
pad's Liberty capacitance limit (2.1 pF at the slow corner) but within its
delay tables (up to 15 pF), so the output pad pins are held to their tables as
board-loaded pad pins in the sign-off configuration. In signoff-4 the 24
output pad pins carried their 10 pF within those tables, and their slew is not
judged. No other pin exceeded its slew, capacitance or fanout limit in any mode
or corner.


2.3 Supplies
------------

The chip has a core and an I/O supply domain. Their pad pairs on each side and
the voltages of the kit's Liberty corners that the timing uses are listed
below.

======  ============  =====  =====  =====  =====  =====  =======  ======  ======
Domain  Nets          Pairs  North  East   South  West   Typical  Slow    Fast
======  ============  =====  =====  =====  =====  =====  =======  ======  ======
Core    VDD, VSS      6      3      0      1      2      1.20 V   1.08 V  1.32 V
I/O     IOVDD, IOVSS  5      2      1      0      2      3.3 V    3.0 V   3.6 V
======  ============  =====  =====  =====  =====  =====  =======  ======  ======

The core pairs feed a core ring on TopMetal1 and TopMetal2 (the specification,
section 11). A signal pin switches in the I/O domain at its lead, and its pad
cell shifts the level to the core.

The static IR drop of the core grid was analysed in signoff-4 at the activity
of the sustained workload, with ideal supplies at the six VDD and six VSS pad
pins. The results are given below against the limit of the specification,
section 11.

======  =========  =========  ==========================  =======
Rail    Drop       Drop (mV)  Worst place                 Limit
======  =========  =========  ==========================  =======
VDD     0.73%      8.76       ``clkbuf_0__000585_``       2.5%
VSS     0.70%      8.42       ``clkbuf_19_6_0__000581_``  2.5%
======  =========  =========  ==========================  =======

IOVDD and IOVSS were not analysed, because they feed no logic cell or macro,
and the pads' own current is left out of the analysis. The current density
check on the same layout found the worst segment at 0.32 of its EM limit (VSS,
Metal1). The power at the typical corner on the workload was 64.1 mW, of which
14.2 mW was in the macros, 12.7 mW in the clock network and 6.1 mW in the
pads. Its activity comes from a simulation without cell delays, so glitch
power is not included.


3. Package and board timing
===========================

3.1 Clocks
----------

The constraints define the clocks below. The SPI and I2S clocks are
asynchronous to the core clock.

============  ==================  ==========  =========  =====================================
Clock         Port                Period      Rate       Source
============  ==================  ==========  =========  =====================================
``core_clk``  ``clk_core``        8.6806 ns   115.2 MHz  Board, locked to the I2S word rate
                                                         (2,400 core cycles a frame)
``out_clk``   ``out_clk`` (out)   26.042 ns   38.4 MHz   Generated from ``core_clk`` edges 1,
                                                         3 and 7, high for one core cycle
``spi_clk``   ``spi_sclk``        100 ns      10 MHz     SPI master, low between frames
``am_bclk``   ``i2s_am_bclk``     325.52 ns   3.072 MHz  AM source
``drm_bclk``  ``i2s_drm_bclk``    325.52 ns   3.072 MHz  DRM source
============  ==================  ==========  =========  =====================================

Every clock has 250 ps of setup and 50 ps of hold uncertainty, and cell and net
delays are derated by 5% early and late. The board's edges are taken as 1 ns at
every input and every output drives 10 pF, in all three modes. The forwarded
clock is defined at its output pin, so its own pad delay is part of the output
bus timing.

The budgets apply at the chip's pins. The constraints hold no package or bond
wire delay, so the board's budgets must include the package. The pad list,
section 4, estimates the package's share and what it leaves of each budget.


3.2 Functional mode
-------------------

In the functional mode ``test_mode`` and ``scan_en`` are held at 0. The port
budgets are listed below. A maximum input delay is the time after the clock
edge at which the board may still change the input, and an output delay is the
time that the board needs before the capturing edge.

===========================  ============  =============  ===========  ========================================
Ports                        Reference     Maximum        Minimum      Reason
===========================  ============  =============  ===========  ========================================
``spi_mosi``, ``spi_cs_n``   ``spi_clk``   40 ns in       0 ns         Requirement
                             rising
``spi_miso``                 ``spi_clk``   45 ns out      0 ns         Requirement, changes after one rising
                             rising                                    edge and is sampled at the next
``i2s_*_lrclk``,             own bit       130.21 ns in   0 ns         Requirement, 40% of the bit period
``i2s_*_sdata``              clock rising
``out_data[13:0]``,          ``out_clk``   15 ns out      −3 ns out    Valid 15 ns before and held 3 ns after
``out_strobe``, ``out_sel``  rising                                    the rising edge at the board
``rst_n``, ``mute``          none          8.6806 ns      no hold      Reaches every synchronizer within one
                                           to any flop                 core cycle
``flag_overload``,           none          20 ns from     no hold      Static levels that the board reads
``flag_irq``                               the register                without a clock
``scan_in[3:0]``,            ``core_clk``  0 ns           0 ns         Idle while ``scan_en`` is low, timed at
``scan_out[3:0]``            rising                                    the pin with no board budget
===========================  ============  =============  ===========  ========================================

The output bus is launched two core cycles before the rising edge of
``out_clk`` and holds until one core cycle after it, which a multicycle of 2
from ``core_clk`` to ``out_clk`` expresses for setup and hold. The interface
specification, section 7, derives the margin that this leaves for the skew
between the output pads. That multicycle and the hold false path to the scan
data pins are the exceptions that sign-off cannot prove itself, and the
specification, section 8.1, gives their reasons and proofs.

Within the chip, every crossing from an interface clock to ``core_clk`` and
from ``core_clk`` to ``spi_clk`` is bounded to one core period without a hold
check, because each passes a toggle synchronizer with held data.


3.3 Scan modes
--------------

Both scan modes clock the whole chip from ``clk_core`` at 40 ns (25 MHz), with
``test_mode`` at 1. The tester budget is 40% of the period. The modes differ as
the table shows.

================  ==========  ===============  ========================================
Mode              test_mode   scan_en          Port budgets against ``core_clk``
================  ==========  ===============  ========================================
``scan_shift``    1           1                16 ns in and out, minimum 0 ns, on every
                                               input but ``clk_core`` and every output
``scan_capture``  1           timed as input   The same, ``scan_en`` included, because
                                               it switches between the last shift and
                                               the capture edge
================  ==========  ===============  ========================================


3.4 Timing at the final layout
------------------------------

Sign-off timed every mode at the slow (1.08 V, 125 C), typical (1.20 V, 25 C)
and fast (1.32 V, −40 C) corners, with its own extraction of the routed layout,
propagated clocks and the uncertainty and derates of section 3.1 (signoff-4,
layout of commit 3446f49). Every check passed. Figures marked † rest on the
kit's fast SRAM Liberty, which is characterized at −55 C, while the sign-off
fast corner is −40 C.

The least slack at each interface of the functional mode is given below, in
ns. The typical corner lies between the slow and fast figures on every row.

==============  ============================  ==========  ==========  ==================
Interface       Check                         Slow        Fast        Worst pin
==============  ============================  ==========  ==========  ==================
SPI input       Setup                         +54.660     +57.227     ``spi_mosi``
                Hold                          not given   not given   see below
                Recovery of the frame reset   +54.945     +57.320     ``spi_cs_n``
                Removal of the frame reset    +3.834      +1.956      ``spi_cs_n``
SPI output      Setup                         +47.759     +51.855     ``spi_miso``
                Hold                          +5.856      +2.188      ``spi_miso``
I2S AM input    Setup                         +186.093    +190.949    ``i2s_am_lrclk``
                Hold                          +2.623      +1.090      ``i2s_am_sdata``
I2S DRM input   Setup                         +184.209    +190.182    ``i2s_drm_lrclk``
                Hold                          +4.904      +2.010      ``i2s_drm_lrclk``
Output bus      Setup against ``out_clk``     +1.115      +1.760      ``out_data[9]``
                Hold against ``out_clk``      +4.482      +4.899      ``out_data[1]``
``rst_n``       One core period               +0.763      +5.145      ``rst_n``
``mute``        One core period               +1.667      +5.451      ``mute``
Flags           20 ns from the register       +12.556     +17.059     ``flag_overload``
==============  ============================  ==========  ==========  ==================

The worst pin is that of the slow corner. At the fast corner the least bus
hold is at ``out_data[0]``. The bus slacks are what the skew between the bus
registers and the ``out_clk`` register leaves of the margin of the interface
specification, section 7, and sign-off measured 0.042 ns of skew between the
16 port registers of ``core_clk`` at the slow corner.

Sign-off reports the slack of every endpoint with the start of its worst path,
so an input's figure is that of the endpoints whose worst path starts at the
pin. No endpoint has its worst hold path from ``spi_mosi`` or ``spi_cs_n``, so
the report gives no hold figure for the SPI inputs. Their paths are covered
by the mode's hold check, which passed with a least slack of +0.088 ns at the
fast corner (†). The pad list, section 3.2, gives the hold of every input pin
from its own timing run of the same layout.

The least slacks of the whole chip were +0.777 ns of setup (``u_fft.radix2``
to ``u_butterfly.y1s[17]``) and +0.763 ns of recovery (``rst_n``) at the slow
corner, and +0.088 ns of hold at the fast corner (†), from
``g_port[6].u_port.input_data[23]`` into ``A_DIN[23]`` of ``bank_b2``.

The least slacks at the tester pins in the scan modes are given below, in ns.
Both modes give the same figures for the scan inputs and outputs, and
``scan_en`` is timed in ``scan_capture`` only, because ``scan_shift`` holds it
at 1.

=================  =======  ========  ========  =================
Pins               Check    Slow      Fast      Worst pin
=================  =======  ========  ========  =================
``scan_in[3:0]``   Setup    +19.547   +21.743   ``scan_in[3]``
                   Hold     +1.693    +0.595    ``scan_in[2]``
``scan_out[3:0]``  Setup    +14.102   +19.729   ``scan_out[0]``
                   Hold     +7.650    +2.993    ``scan_out[3]``
``scan_en``        Setup    +11.660   +18.755   ``scan_en``
                   Hold     +1.462    +0.561    ``scan_en``
=================  =======  ========  ========  =================

The least hold of the scan modes, +0.058 ns at the fast corner, was that of
``i2s_am_sdata``, which the tester drives as a data input.


4. Floorplan
============

4.1 Outline
-----------

The core is square and its side follows from 53% starting utilization of the
synthesized netlist (the specification, section 10.1). The outline of the
layout of signoff-4 is given below in die coordinates.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Die                             2,839.20 x 2,839.20 um
Core                            2,113.44 x 2,113.02 um from (362.88, 362.88)
Keep-out, cells and macros      (362.88, 362.88) to (662.88, 662.88)
Utilization                     52.78% at the start, 56.28% after layout
Placed cells                    84,232, of which 21,619 added by the layout
Macro halo                      20 um on each side
Gap between banks               40 um
Hop buffer channel              200 um
Signal routing                  Metal2 to Metal5
==============================  ==============================================

Utilization is the cell and macro area over the core less the keep-out. The
starting figure counts every flop at its scan twin's area, and the final one
leaves out the fill cells and the pad ring. The keep-out at the south-west
corner holds no cells or macros and is left for the process monitor. In
signoff-4 no signal net ran above Metal5, and no signal wire was drawn on
Metal1.


4.2 Macros and bank paths
-------------------------

The banks and hop buffers are placed as the specification, section 10.2,
describes. The position, orientation and pin edge of every macro, and the read
and write pipeline of every bank with its register distances and stage
slacks, are given in the specification, section 10.3. The project's bank path
figures for the signoff-4 layout are the same as those tables. They come from
the project's own timing run and differ slightly from sign-off, whose figures
hold.

In signoff-4 the testbench measured five cycles for every bank read and four
for every write, with no spread between banks and no bank conflict, on the RTL
and on the final routed netlist. Sign-off timing found the least setup slack of
a bank stage at the slow corner in the data capture of ``bank_a0``
(+0.794 ns, ``A_DOUT[19]`` to ``g_port[0].u_port.output_data[19]``), and the
least hold slack at the fast corner in the write into ``bank_b2``
(+0.088 ns †).


4.3 Design rule markers
-----------------------

The kit's DRC deck, with its extra rules and the density rules, counts no
marker in the final GDS. It also reports 859 markers that it does not count:
the kit's recommended pad exit-length rule (``Pad.fR_M2`` to ``Pad.fR_TM2``),
one group where each bond pad meets its I/O cell, inside the pad cells that
the deck takes as black boxes. They were reported by run signoff-5, a
``make signoff`` from a clean checkout of the release commit, and belong to
the kit's pad cells as placed, not to the design's own wiring. The pads and
bond pads are the same in release 1.1.


5. Clock, reset and test
========================

5.1 Clocks
----------

``clk_core`` is the only clock of the core and must be locked to the I2S word
rate, because the core takes one sample in 2,400 cycles. A rate that differs
makes the input FIFOs slip whole samples. The bit clocks and ``spi_sclk`` are
asynchronous to it. ``out_clk`` is forwarded at a third of the core clock and
stays low during a datapath reset. Its first rise after the release is given
in the interface specification, section 7.

The insertion delays and skew of each clock at the slow and fast corners are
listed below, in ns. They are the rising arrivals at every clock pin from the
project's own timing of the signoff-4 layout, with the kit's Liberty and wires
extracted by the platform's rules. The skew is the spread between the earliest
and the latest sink. The ``out_clk`` figure is the arrival at the output of
its pad cell.

============  ===============  ===============  ======  ===============  ======
Clock         Sinks            Slow insertion   Skew    Fast insertion   Skew
============  ===============  ===============  ======  ===============  ======
``core_clk``  8,224 flops      3.470 to 3.746   0.276   1.549 to 1.676   0.127
``core_clk``  16 macro pins    3.204 to 3.581   0.377   1.433 to 1.606†  0.173†
``core_clk``  All 8,240        3.204 to 3.746   0.542   1.433 to 1.676†  0.242†
``out_clk``   Pad output       8.780            none    3.826            none
``spi_clk``   79 flops         1.233 to 1.246   0.013   0.547 to 0.555   0.008
``am_bclk``   58 flops         1.141 to 1.149   0.009   0.515 to 0.521   0.005
``drm_bclk``  74 flops         1.352 to 1.395   0.043   0.646 to 0.667   0.021
============  ===============  ===============  ======  ===============  ======

In the scan modes ``core_clk`` reaches all 8,435 flops and the 16 macro clock
pins with the same figures. The sign-off clock check of signoff-4, which
reads the layout with its own extraction, gave a mean ``core_clk`` arrival of
3.41 ns at the slow corner, a skew of 0.259 ns, at most 0.143 ns between port
registers (scan shift) and a clock slew of at most 56.9 ps at the typical
corner.


5.2 Resets
----------

The chip has three resets. The pin ``rst_n`` reaches every domain, the soft
reset from ``CONTROL`` bit 0 reaches the core datapath, and the frame reset
holds the SPI frame logic while ``spi_cs_n`` is high. The board must hold
``rst_n`` low for at least 1.0 us and ``spi_cs_n`` high for at least 100 ns
between frames, and the soft reset lasts a fixed 16 core cycles (the
interface specification, section 9.1). What each reset clears and
keeps is given in sections 9.2 to 9.4 of that document, the first transfer
that each port accepts after a reset in section 9.5, and the SPI frame timing
after a reset in section 5.2. The specification, section 8, describes the
reset structure.

``rst_n`` is asserted asynchronously everywhere. The core and each I2S
receiver leave reset through a reset synchronizer on their own clock, so a
receiver whose bit clock is stopped stays in reset. The SPI frame logic is
released directly. The pin's path to every synchronizer is bounded to one core
period, and section 3.4 gives its slack.


5.3 Test
--------

All 8,435 flops are scanned and are stitched after global placement into four
chains, which are listed below.

=====  ===============  ================  =======
Chain  Input            Output            Flops
=====  ===============  ================  =======
0      ``scan_in[0]``   ``scan_out[0]``   2,108
1      ``scan_in[1]``   ``scan_out[1]``   2,109
2      ``scan_in[2]``   ``scan_out[2]``   2,109
3      ``scan_in[3]``   ``scan_out[3]``   2,109
=====  ===============  ================  =======

The flops are dealt into four bands of equal count from west to east, chain 0
the westernmost, and each chain runs south to north through its band. No chain
ends on the first stage of a synchronizer. The counts follow the netlist and
change with it.

``test_mode`` at 1 selects ``clk_core`` at every clock mux, bypasses the reset
synchronizers and holds the soft reset off, so the chip is one scan clock
domain without lockup latches. ``scan_en`` at 1 shifts every flop, and the
clock gates (``sg13g2_slgcp_1``) take it as their test enable. The SRAMs are
not scanned, and their BIST ports are tied off.

During test the tester must hold ``test_mode`` high, ``rst_n`` high and
``spi_cs_n`` low. It clocks ``clk_core`` at 25 MHz and holds ``scan_en`` high
while shifting. In capture ``scan_en`` switches between the last shift edge and
the capture edge within the budget of section 3.3. Section 3.4 gives the slacks
at the tester pins.

In signoff-4 the shift simulation of the routed netlist passed through all
four chains. Each chain's first bit appeared after exactly its length, and
none of the 6,335 bits shifted through each chain was wrong or unknown. The
simulation runs without cell delays, so the 25 MHz shift rate rests on the
scan-mode timing alone. The project generates no test patterns, so the fault
coverage of the chains was not measured.


6. Hand-off views
=================

6.1 Views
---------

The views for chip integration and the board are written from the final
routed database (``build/layout/final.odb``) by ``make views``, and
``make check-views`` reads each of them back. The GDS is the sign-off file
itself, with seal ring and fill. Every other view comes from an OpenROAD
session of its own on the routed database. The views are listed below.

=====================  ====================================  ==============================  ===============================
View                   File under ``build/views/``           Made from                       Leaves out
=====================  ====================================  ==============================  ===============================
GDS                    ``rochefort_chip.gds``                ``build/layout/final.gds``,     Nothing
                                                             copied
LEF abstract           ``rochefort_chip.lef``                Routed database, with the       The inner layout, since every
                                                             bond pads as pins               layer is one obstruction over
                                                                                             the die
Netlist                ``rochefort_chip.v``                  Routed database                 Supplies, and the fill, pad
                                                                                             filler, corner and bond pad
                                                                                             cells
Netlist with supplies  ``rochefort_chip_pg.v``               Routed database                 The fill, pad filler, corner
                                                                                             and bond pad cells
Liberty model          ``rochefort_chip_CORNER.lib``         Routed database, the corner's   The scan modes, minimum clock
                                                             SPEF, functional constraints    to output delays and
                                                                                             ``out_clk`` as a clock
Parasitics             ``rochefort_chip_CORNER.spef``        Extraction of the routed        Supply nets, the 42 pad nets
                                                             database                        and 128 nets with one pin
Constraints            ``rochefort_chip_MODE.sdc``           ``constraints/MODE.sdc`` as     Comments, Tcl variables and
                                                             the timer reads it              propagated clocks
=====================  ====================================  ==============================  ===============================

CORNER is one of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and MODE one of ``func``, ``scan_shift`` and
``scan_capture``. The corners use the kit's Liberty and wiring listed below.

==================  ================================  =================  ==========
Corner              Standard cells and pads           SRAMs              Wiring
==================  ================================  =================  ==========
slow_1p08V_125C     1.08 V, pads 3.0 V, 125 C         1.08 V, 125 C      Maximum
typ_1p20V_25C       1.20 V, pads 3.3 V, 25 C          1.20 V, 25 C       Nominal
fast_1p32V_m40C     1.32 V, pads 3.6 V, −40 C         1.32 V, −55 C      Minimum
==================  ================================  =================  ==========

With these views, release 1.0 hands over the pad list (the Rochefort-CFR pad
list and package timing), the floorplan note with each bank's read path (the
specification, section 10.3) and these notes.


6.2 Pins
--------

The abstract has one pin for each of the 42 signals and one for each supply
net (VDD, VSS, IOVDD and IOVSS), with a port on each of its bond pads, 64 ports
in all. Every port is the 70 x 70 um bond pad on TopMetal2, where the package
bonds. The routed database holds the signal terminals on the pads' Metal5 and
the core supply terminals on the grid's stripes, so the abstract's pins are
rebuilt from the bond pad instances and differ from the database's terminals.


6.3 Timing models
-----------------

Each model is written in an OpenROAD session that holds only its corner's
Liberty and SPEF, because with several corners loaded the fast model gets the
slow corner's delays. The session reads the functional constraints without
any ``set_driving_cell``, and the clocks are propagated. The delays therefore
contain the pad cells, the clock tree, the 1 ns input transition and the 5%
derates and clock uncertainty of the functional mode. Output delays are
tables over the load from 1 to 15 pF, which holds the 10 pF board load.

The model has four clock pins (``clk_core``, ``spi_sclk``, ``i2s_am_bclk`` and
``i2s_drm_bclk``) with their insertion delays. The forwarded clock is removed
before the model is written, because a generated clock on the ``out_clk`` pin
would relate that pin to itself. ``out_clk`` then has a clock-to-output arc
from ``clk_core`` like the bus, and the bus timing at the board is the
difference of the two arcs. The models give the maximum clock-to-output delay
of each corner only, so hold at the board is taken from the fast model.
``test_mode`` and ``scan_en`` are held low and have no arcs, and ``rst_n``,
``mute`` and ``scan_in[3:0]`` have setup checks without hold, as in the
constraints.


6.4 Parasitics
--------------

The kit's extraction rules for OpenRCX (``rcx_patterns.rules`` of the flow's
platform) are nominal only. The typical SPEF is that extraction. The maximum
and minimum SPEFs scale it by the mean spread of the kit's min and max rule
sets against their nominal set, with the factors below.

==========  ==========  ======================  ====================
Wiring      Resistance  Coupling capacitance    Ground capacitance
==========  ==========  ======================  ====================
Maximum     1.21        1.10                    1.15
Nominal     1.00        1.00                    1.00
Minimum     0.79        0.90                    0.86
==========  ==========  ======================  ====================

Sign-off extracts its own parasitics and reads none of these files. Each pad
net joins its bond pad by overlapping metal, so the 42 pad nets have no wire
and no SPEF entry.


6.5 Constraints
---------------

Each mode's file holds the constraints as the timer has them after reading
``constraints/MODE.sdc`` from the project's root, as sign-off reads it, with
``scan_common.sdc`` sourced and every object list resolved to ports and pins.
The clocks are ideal in the files, and a reader of the routed netlist must
set them propagated, as sign-off does.

Sign-off reads ``constraints/spi_frame_end.sdc`` after the functional file. It
times the clear arcs of the SPI frame registers (the specification, section
8.1) through a timer variable, which a written file can't carry, so the
functional view leaves it out.


6.6 Checks
----------

``make check-views`` reads every view back. Its checks, and their results on
the current routed layout, are listed below.

================  ========================================================  ==================================
View              Check                                                     Result
================  ========================================================  ==================================
GDS               Equal to the sign-off GDS, byte for byte                  Equal
LEF abstract      Read with the technology LEF. Every port is a 70 x 70     42 signal and 4 supply pins,
                  um TopMetal2 rectangle on one bond pad of the routed      64 ports, 16 on each side
                  DEF whose instance carries the pin's name. Sides,
                  directions and supply pairs follow section 2.1
Netlists          Same ports, wires and instances, and the same             84,308 instances, 168,756
                  connections but for supply pins. Every instance has a     supply pin connections
                  supply pin
Liberty models    Read by OpenSTA. Pins as in section 2.1, the four         46 pins, 4 clocks and 53 arcs at
                  clock pins, a clock-to-output arc on every output, a      each corner, 296 delays in order
                  setup check on every timed input, insertion delays on
                  the clocks and no arc from an output. Voltage and
                  temperature of the corner, and every delay falling
                  from slow to typical to fast
Parasitics        One entry for each routed signal net and no other.        81,745 nets at each corner,
                  Read by OpenSTA                                           1,042, 919 and 803 pF in all
Constraints       No ``source``. Clocks, worst and total setup and hold     Alike in all three modes
                  slack, failing endpoints and ``check_setup`` equal to
                  those of ``constraints/MODE.sdc`` at the slow corner
                  without wires
================  ========================================================  ==================================


7. Release 1.1
==============

Release 1.1 adds the read-only registers ``CLIP_PEAK_POINTS`` (0x19) and
``CLIP_FLOOR_POINTS`` (0x1A) of the interface specification, section 6.1.
Pins, pin order, pads, outline, supplies, clocks, resets and every other
register are those of release 1.0, and the output bus is bit-exact with it.

The change is a functional ECO on the routed release 1.0 database (the
specification, section 13). Its RTL, model and testbench changes are kept as
patches, and its layout change is the scripted stage ``make eco-layout``. A
change in the metal layers alone is not possible on release 1.0, because that
layout holds no spare cells. The ECO places its new cells with every released
cell held in place, so no released cell moves, 137 released gates that lost
their loads are removed, and only the nets whose pins changed, with their
neighbours, are routed again. The scan chains keep their ports, and each
chain gains 12 flops (2,120, 2,121, 2,121 and 2,121 flops).

``make views`` writes the views of release 1.1 under ``build/eco1/views`` with
the same names and checks as those of section 6, from the ECO's final
database ``build/eco1/layout/final.odb``. The LEF abstract, pins and supplies
equal those of release 1.0. The timing models and parasitics differ only by
the new cells and their nets.


8. Release 2.0
==============

Release 2.0 is the compact derivative of release 1.1 (the specification,
section 14). Its function, bit for bit from the locked RTL with ECO 1's
patch, and its registers, pins, pin order, package, pad cells, supplies,
clocks, resets, modes and constraints are those of release 1.1, and it meets
every target of the specification. The die is
2,617.44 um square (6.851 mm², 85% of release 1.0's), around a core of
1,891.68 x 1,890.00 um from (362.88, 362.88) um, with the same 300 x 300 um
keep-out at its south-west corner. The 16 pads of each side keep their order
and spread evenly along the shorter side, at a pitch of about 124 um.
The bank rows stand as in release 1.1, and the hop buffer pairs stand at the
west and east edges with their pins facing away from each other, north for
``hop_in0`` and ``hop_out0`` and south for ``hop_in1`` and ``hop_out1``
(the specification, section 14.2). ``make views`` writes its views under
``build/compact/views`` with the same names and checks as those of section
6, from ``build/compact/layout/final.odb``.

The derivative is laid out anew from ECO 1's synthesized netlist with settings
of its own (``flow/compact``). They include the release's and change the
outline, the placement density and the spare cells, turn the hop buffer
pairs' pins away from each other, hold each bank's output registers beside
its pins, and repair the electrical limits again on the final global routes
and on the routed database. The hop buffer pairs were turned because, facing
each other as in release 1.0, the two incoming buffers opened into one channel
that the core's edge closed, and its mouth stayed above the global router's
share at 200 um and at 240 um (run compact-3). The core starts at 66.5% utilization, which
replaces the specification's 53% for this derivative, because 53% can't hold
on a die 15% smaller.

The pad list of release 2.0 is given in the Rochefort-CFR release 2.0 pad list
and package timing. Its floorplan note with each bank's read path is the
specification, section 14.3.

8.1 Spare cells
---------------

The core holds 59 clusters of spare cells, 649 cells in all, about 1% of the
logic cells, placed in proportion to the placed logic (the specification,
section 14.6). Every spare cell and its tie cells are named
``spare_NN_ROLE``, with NN the cluster and ROLE one of the roles below.

==============  ======================  ==========================================
Role            Cell                    Connections
==============  ======================  ==========================================
``inv_0/1``     ``sg13g2_inv_2``        Input tied low, output open
``nand_0/1``    ``sg13g2_nand2_1``      Inputs tied low, output open
``nor_0/1``     ``sg13g2_nor2_1``       Inputs tied low, output open
``aoi``         ``sg13g2_a21oi_1``      Inputs tied low, output open
``mux``         ``sg13g2_mux2_1``       Inputs tied low, output open
``xor``         ``sg13g2_xor2_1``       Inputs tied low, output open
``buf``         ``sg13g2_buf_2``        Input tied low, output open
``flop``        ``sg13g2_sdfrbpq_1``    D tied low; clock from the core clock
                                        tree, reset of the nearest core flop
                                        on a synchronized reset,
                                        ``scan_en`` and the chain on SCD and Q
``tie_0`` to    ``sg13g2_tielo``        Eight inputs at most each
``tie_2``
==============  ======================  ==========================================

Spare cells are fixed and kept from repair. A metal-only change uses a spare
gate by moving the inputs it needs from the tie net to the new signals and
wiring its output to the loads it takes over, in Metal1 to Metal5 only. A
spare flop takes its new data on D and drives its loads from Q, which still
feeds the next flop's scan input, so its clock, reset and scan connections
stay. The four scan chains hold the spare flops and are 2,135, 2,136, 2,135
and 2,136 flops long. The floorplan check (``make
compact-check-floorplan-routed``) fails on a spare gate that drives a load
or an input that is not tied. A change names the spares it puts to use, and
the check holds those to the opposite rule and every other spare to this one
(``make eco2-floorplan``, section 10).


8.2 Figures against release 1.1
-------------------------------

The pictures below show release 1.0 (2,839.20 um die) and release 2.0
(2,617.44 um die) at the same size.

.. image:: images/layout.png
   :width: 300
   :alt: Release 1.0 layout

.. image:: images/layout_compact.png
   :width: 300
   :alt: Release 2.0 layout

The figures of release 2.0 against release 1.1 are listed below. Release
1.1's come from run eco1-so-3 (commit a508b8f), and release 2.0's from the
layout of run compact-3 (commit 38189ca) and its sign-off run compact-so-4.

=====================================  ===================  ===================
Figure                                 Release 1.1          Release 2.0
=====================================  ===================  ===================
Die                                    2,839.20 um square   2,617.44 um square
Die area                               8,061,057 um²        6,850,992 um²
Core                                   2,113.44 x           1,891.68 x
                                       2,113.02 um          1,890.00 um
Starting utilization                   52.78%               66.46%
Utilization after layout               56.39%               70.8%
Setup, func, slow                      +0.755 ns            +0.650 ns
Hold, func, fast                       +0.094 ns            +0.069 ns
Setup, scan shift, slow                +12.718 ns           +13.022 ns
Hold, scan shift, fast                 +0.057 ns            +0.069 ns
Setup, scan capture, slow              +11.659 ns           +13.022 ns
Hold, scan capture, fast               +0.057 ns            +0.069 ns
Slew, capacitance, fanout limits       met                  met
Static IR drop, VDD / VSS              0.73% / 0.70%        0.81% / 0.69%
Power, typical corner, workload        64.3 mW              64.4 mW
Cells and diodes after layout          84,454               84,144
Wire length, routed                    5,752,149 um         5,864,645 um
Spare cells                            none                 649 in 59 clusters
Scan chains (flops)                    2,120 to 2,121       2,135 to 2,136
=====================================  ===================  ===================


8.3 Fill and design rules
-------------------------

The derivative's cells hold less GatPoly for the die's area than release
1.0's. With the release's fill the GatPoly density over the die came to 14.8%,
under the kit's global minimum of 15% (rule ``GFil.g``, run compact-so-4). The
fill script therefore has a denser GatPoly mode for the derivative (commit
d0709f0). Its Activ fill keeps only the large squares, in columns 9.9 um
apart, and GatPoly bars of 4.2 um and of 0.7 um join the passes. On the same
layout this gives 20.0% GatPoly and 38.4% Activ over the die, with Activ
between 34.8% and 41.4% in every 400 um window. Release 1.0's fill is
unchanged, since the mode is off there.

On the final GDS with the denser fill, the kit's DRC deck counts no marker,
with the density rules (run release-3) and with its extra rules (run
make-signoff-2). The 859 uncounted pad markers of section 4.3 are the same as
in release 1.0.


9. Release records
==================

Each release had a whole run of the sign-off command and then passed the
command's release bars. The bars allow nothing open, compare the run's
figures with the recorded ones and, for a design of over 10,000 cells, leave
the kit's extra DRC rules out, which the whole run covers. The verdicts are
listed below, and every run has a run record of its own. Releases 1.0 and 1.1
are signed off. Releases 2.0 and 2.1 are not signed off at the setup target:
the command does not time the soft reset's paths through the datapath
registers' clear arcs, and these miss setup at the slow corner (section
9.4).

=======  ============  =======  ==================  ===========  =========  ==================
Release  Sign-off run  Commit   Verdict             Release run  Tree       Verdict
=======  ============  =======  ==================  ===========  =========  ==================
1.0      signoff-5     85e418c  SIGNOFF PASS,       release-1    85e418c    SIGNOFF PASS,
                                30 passed                                   31 passed
1.1      eco1-so-3     a508b8f  SIGNOFF PASS,       release-2    5beebaf    SIGNOFF PASS,
                                32 passed                                   33 passed
2.0      compact-so-4  38189ca  29 passed, DRC      release-3    38189ca,   SIGNOFF PASS,
                                failed on GFil.g                 fill of    31 passed
                                                                 d0709f0
2.1      eco2-so-1     692bb8b  SIGNOFF PASS,       release-6    4697b04    SIGNOFF PASS,
                                31 passed                                   32 passed
=======  ============  =======  ==================  ===========  =========  ==================


9.1 Release 1.0
---------------

``make signoff`` from a clean checkout of commit 85e418c (run signoff-5) gave
SIGNOFF PASS with all 30 checks passing, and the release bars passed on the
same tree (run release-1), with every figure of the record within 2%. The
routed DEF (checksum c69075f3ec20) is rebuilt exactly by ``make`` from the
locked RTL and the released scripts.


9.2 Release 1.1
---------------

``make signoff`` from a clean checkout of commit a508b8f gave SIGNOFF PASS for
release 1.0 and for ECO 1 (run eco1-so-3), and the release bars of ECO 1
passed on the tree of commit 5beebaf (run release-2). The commits between the
two add the clip count unit testbench and the equivalence of the ECO's routed
netlist with the patched RTL to the ECO's own checks, and change no file that
the layout or the sign-off configuration reads. The final DEF of ECO 1 has
the checksum 771d6ba483bc.


9.3 Release 2.0
---------------

The sign-off run compact-so-4 passed 29 checks, among them slack in every mode
and corner, the electrical limits, LVS, IR drop, the bench, the gate-level
runs and the fault check, with the spare cells in and no entry for them. It
failed DRC on the global GatPoly density (section 8.3). On the GDS of the
denser fill the release bars gave SIGNOFF PASS with 31 checks passing and the
25 figures of the record within their bars (run release-3). The kit's extra
DRC rules ran in compact-so-4 on the release's fill, where only the density
rule failed, and passed on the denser fill in run make-signoff-2. Every own
script of the derivative passed with its fault run failing (run
compact-so-4). The final DEF has the checksum e2e82e7d2d3b.


9.4 Whole sign-off
------------------

``make signoff`` rebuilds every layout and the hand-off views from the
committed files and runs the sign-off command's whole run on each design,
followed by the project's own scripts. These are four-state on the RTL and
on the routed netlist, scan shift through every chain of the routed netlist,
the floorplan check, the current density check, the view checks and the
layout figures, each with its fault run where it has one, and last the report
of the soft reset's paths on all four layouts. ECO 1 adds the
unit testbench of the clip counts, and the routed netlists of ECO 1 and of
the derivative are checked for equivalence with the patched RTL.

The whole run first went from a clean checkout of commit acef948
(run make-signoff-1). It rebuilt release 1.0 and ECO 1 exactly and signed both
off again in 4 h 15 min, and took 4 h 50 min in all, but the derivative's
sign-off beside them was stopped when the machine's 47 GB ran out, with layout
runs beside it. The sign-off runs were then put one after the other (commit
96f71a1).

In that form ``make signoff`` ran from a clean checkout of commit 23ecf2e (run
make-signoff-2) and ended with exit status 0 in 6 h 06 min 39 s. It gave
SIGNOFF PASS for all three designs, every own script passed with its fault
run failing, and the three final DEFs came out at their released checksums.
The machine's used memory peaked at 29.4 GB, in ECO 1's sign-off.

With ECO 2's sign-off one after the others the whole would take about eight
hours, so ``make signoff`` now builds the four layouts first, in two chains
side by side, and then runs the sign-off runs in two lanes, release 1.0 then
ECO 1 and release 2.0 then ECO 2, with six jobs each. A run starts only 50
minutes after any other started and with 30 GB free, so that no two runs are
in their high-memory phase at once. ECO 2's own scripts add its floorplan
check told the used spares, its equivalence run and fault run, its current
density check, the mutant runs of its new lines and the report of the SPI
frame end's slacks into the handshake registers with its fault run (``make
spi-frame-end``, the specification, section 8.1). This form has not yet run
as a whole. ECO 2's sign-off alone (run eco2-so-1, 10 jobs) took
3 h 25 min and peaked at 28.1 GB of used memory, and stood above 20 GB for
about 75 minutes, longer than the others, since its bench took 72 s.

The report of the soft reset's paths through the datapath registers' clear
arcs on all four layouts (``make soft-reset-paths``, the specification,
section 8.1) runs in ``make signoff`` after the other own scripts, and
``make signoff`` fails while it fails. It fails on releases 2.0 and 2.1,
whose least setup slacks at the slow corner are −0.824 ns and −1.459 ns (runs
soft-reset-1 and soft-reset-2), and the miss stands in ``signoff/pending`` under
``soft-reset-paths``. Releases 1.0 and 1.1 meet every path.


9.5 Release 2.1
---------------

The sign-off run eco2-so-1 gave SIGNOFF PASS with 31 checks passing, the kit's
extra DRC rules included. The release bars passed on the tree of commit
4697b04 (run release-6, 32 checks), on the same layout rebuilt exactly, with
the SPI frame end's constraints (the specification, section 8.1) and their
fault added and the timing figures of the record renewed for them (run
frame-end-1). The final DEF has the checksum ee3136eeb5b2.


10. Release 2.1
===============

Release 2.1 is release 2.0 with ECO 2, ``STATUS`` and ``IRQ_ENABLE`` bit 4
(``ITERATIONS_LOW``, the interface specification, section 6.2), made in the
metal layers alone from release 2.0's spare cells (the specification, section
15). Its cells, their places, the base layers, pins, pin order, outline and
clock tree are release 2.0's, and only the wires and vias of Metal1 to Metal5
differ. Its pins, pad list, package timing, constraints and floorplan note
are release 2.0's. ``make eco2-views`` writes its views under
``build/eco2/views`` with the names and checks of section 6, from
``build/eco2/layout/final.odb``.

10.1 Masks
----------

A mask order for release 2.1 takes release 2.0's base layers. The view
``build/eco2/views/changed_layers.txt`` lists every layer and datatype of the
two GDS files with the shapes that differ, from a comparison of each cell's
own shapes and of the cells' placements. In run eco2-layout-1 it lists 13 of
58 layers as changed: Metal1 (8/0, by via placements only), Metal2 to
Metal5 (10/0, 30/0, 50/0, 67/0) with their fill (datatype 22), and Via1 to
Via4 (19/0, 29/0, 49/0, 66/0). Activ, GatPoly, Cont, their fill, the top
metals and every other layer are unchanged. The list is a hand-off view and
not a check. The sign-off command's frozen check holds the base layers,
cells, placement and the layers above Metal5 in the database, and no check
compares the GDS front-end layers.

10.2 Spare cells after the change
---------------------------------

ECO 2 uses 19 spares in clusters 37, 42 and 48 (the specification, section
15.3), shown below with the new nets in yellow over the cells, south of
``bank_a2`` in the north bank row (picture written by ``make eco2-layout`` with
``scripts/eco2_image.tcl``, run eco2-layout-1).

.. image:: images/layout_eco2_spares.png
   :width: 700
   :alt: Spare cells of clusters 37, 42 and 48 used by ECO 2, with its new nets highlighted

The spares left for later changes are listed below.

==============  ======  =====
Role            Before  After
==============  ======  =====
``inv_0/1``     118     115
``nand_0/1``    118     112
``nor_0/1``     118     114
``aoi``         59      57
``mux``         59      57
``xor``         59      59
``buf``         59      59
``flop``        59      57
All             649     630
==============  ======  =====

Cluster 42 keeps only its XOR and buffer, and clusters 37 and 48 keep about
half of their gates, so a later change near the register file takes spares
from clusters further out. The floorplan check of the ECO layout
(``make eco2-floorplan``) is told the spares that ECO 2 uses, from the
stage's list ``build/eco2/layout/spares_used.txt``.

