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
and holds eight single-port banks and four two-port hop buffers. The figures of
this note come from the placement run (place-1) and its placed database. In
that run the die is 2,839.20 um square and the core is 2,113.44 um square (now
2,113.44 x 2,113.02 um, ending on its last row), with
its lower-left corner at (362.88, 362.88) um. The chip has not been through
clock tree synthesis or routing, so every timing figure here is a placement
estimate with ideal clocks.

The chip has two supplies, listed in the table below with the voltages of the
kit's Liberty corners that the timing uses.

==============  ============  ==========  ==========  ==========================
Supply          Pads          Nominal     Slow        Fast
==============  ============  ==========  ==========  ==========================
VDD, VSS        6 pairs       1.2 V       1.08 V      1.32 V
IOVDD, IOVSS    5 pairs       3.3 V       3.0 V       3.6 V
==============  ============  ==========  ==========  ==========================

The core pairs feed a core ring on TopMetal1 and TopMetal2 (the specification,
section 11). The static IR drop limit is 2.5% on each rail, which is 30 mV on
VDD at the activity of the sustained workload.


2. Pads
=======

2.1 Pin list
------------

Pins are numbered anticlockwise as seen from the top, with the die's north
edge at the top of the package and pin 1 the northernmost pad of the west
side. Pins 1 to 16 run down the west side, 17 to 32 along the south side from
west to east, 33 to 48 up the east side and 49 to 64 along the north side from
east to west. The numbers must be checked against the footprint of the
previous board, whose side order the ring keeps.

Every pad cell is 80 x 180 um and stands 140 um inside the die edge, with its
70 um bond pad in the band outside it. The pads are 134 um apart. Each pad's
instance name carries the letter of its side (``u_pad_n_vdd_0`` on the north),
and the floorplan check fails a pad placed on another side. The complete pin
list of the routed layout, with each pin's pad cell, supply domain, pad delay
and slack at both corners and an estimate of the package's share of the board
budgets, is given in the Rochefort-CFR pad list and package timing, sections
2 to 4.


2.2 Pad cells
-------------

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, the
forwarded clock included, so that the pad delays of ``out_clk`` and its data
track. The input cell has no pull resistor, so ``test_mode``, ``scan_en`` and
``scan_in[3:0]`` must be tied low on the board in use, and ``scan_out[3:0]``
can be left open. Every output is timed into 10 pF. That load lies beyond the
pad's Liberty capacitance limit (2.1 pF at the slow corner) but within its delay
tables (up to 15 pF), so the output pad pins are held to their tables as
board-loaded pad pins in the sign-off configuration.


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
wire delay, so the board's budgets must include the package.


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
``out_clk`` and holds until one core cycle after it. A multicycle of 2 on the
launch clock moves the setup launch back one core cycle from the default
pairing and takes the hold launch one cycle after the capturing edge. The
interface specification, section 7, derives the margins that this leaves for
the skew between the output pads (2.36 ns of setup and 5.68 ns of hold).

Within the chip, every crossing from an interface clock to ``core_clk`` and
from ``core_clk`` to ``spi_clk`` is bounded to one core period without a hold
check, because each passes a toggle synchronizer with held data.

At placement the output bus reads −3.313 ns. With ideal clocks the forwarded
clock's own path (divider register, two buffers and the north pad into 10 pF,
7.26 ns) earns no credit while the data path counts in full (5.35 ns). The
clock tree run with propagated clocks decides it, and until then the output
bus timing is open.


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


4. Floorplan
============

4.1 Outline
-----------

The core is square and its side follows from 53% starting utilization of the
synthesized netlist (the specification, section 10.1). The outline of the
placement run is given below in die coordinates.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Die                             2,839.20 x 2,839.20 um
Core                            2,113.44 x 2,113.02 um from (362.88, 362.88)
Utilization                     53% at the start, 54.3% after repair
Keep-out, cells and macros      (362.88, 362.88) to (662.88, 662.88)
Macro halo                      20 um on each side
Gap between banks               40 um
Hop buffer channel              200 um
Signal routing                  Metal2 to Metal5
==============================  ==========================================


4.2 Macros
----------

The position of each macro is the lower-left corner of its placed outline in
die coordinates. Banks are 416.64 x 191.34 um and hop buffers 685.49 x 219.77
um, and each has its signal pins on Metal2 along one long edge. The banks are
the instances ``u_core.u_fft.bank_*.u_macro`` and the hop buffers
``u_core.u_frm.hop_*.u_macro``. Their placement is given below.

============  ==========  ==========  ===========  ==========  ============
Macro         x (um)      y (um)      Orientation  Pin edge    Edge y (um)
============  ==========  ==========  ===========  ==========  ============
``bank_a0``   458.58      2,284.56    R0           South       2,284.56
``bank_a1``   915.54      2,284.56    R0           South       2,284.56
``bank_a2``   1,372.08    2,284.56    R0           South       2,284.56
``bank_a3``   1,828.62    2,284.56    R0           South       2,284.56
``bank_b0``   458.58      662.88      MX           North       854.22
``bank_b1``   915.54      362.88      MX           North       554.22
``bank_b2``   1,372.08    362.88      MX           North       554.22
``bank_b3``   1,828.62    362.88      MX           North       554.22
``hop_in0``   363.08      1,519.39    R0           South       1,519.39
``hop_in1``   363.08      1,099.61    MX           North       1,319.38
``hop_out0``  1,790.66    1,519.39    R0           South       1,519.39
``hop_out1``  1,790.66    1,099.61    MX           North       1,319.38
============  ==========  ==========  ===========  ==========  ============

``bank_b0`` stands on the keep-out, in the column of ``bank_a0``. The rows are
placed so that the gap between ``bank_a1`` and ``bank_a2`` (x = 1,332.18 to
1,372.08 um) lies under the clock pad (centre at x = 1,352 um), which lets the
clock net and the north pads' signals cross set A there.


4.3 Bank read path
------------------

Every bank has the same read pipeline of five cycles, from the address
generator's lane register to the butterfly input register. Its stages are
listed below with their registers in the RTL. Bank port ``g_port[i]`` serves
``bank_a0`` to ``bank_a3`` for i = 0 to 3 and ``bank_b0`` to ``bank_b3`` for
i = 4 to 7.

====  ==========================  ===================================  ==============================
Edge  Stage                       Register                             Intended place
====  ==========================  ===================================  ==============================
0     Address generated           ``u_address_generator.lane_point``   Core centre
1     Address at the bank         ``g_port[i].u_port.input_word``      Within 100 um of the pins
2     Bank captures the address   Macro                                Macro
3     Data captured               ``g_port[i].u_port.output_data``     Within 100 um of the pins
4     Transport                   ``g_port[i].u_port.transport_data``  Half-way to the core centre
5     Read crossbar, butterfly    ``u_fft.input_data``                 Core centre
      input
====  ==========================  ===================================  ==============================

The table below gives, for each bank, the mean distance of its read registers
from the bank's signal pin edge in the placed database, and the setup slack of
the capture stage (edge 2 to edge 3). Distances are Manhattan, from each flop
to the nearest point of the pin edge. All figures are placement estimates with
ideal clocks. The slacks are from the timing report of the placement run, which
lists only the five worst registers of the transform engine, so the banks that
it does not list have more than +0.698 ns.

=========  ============  ===============  ===============  ==================
Bank       Input (um)    Output (um)      Transport (um)   Capture slack (ns)
=========  ============  ===============  ===============  ==================
bank_a0    940           90               500              > +0.698
bank_a1    1,000         140              490              > +0.698
bank_a2    970           90               510              > +0.698
bank_a3    1,140         30               320              > +0.698
bank_b0    410           70               600              > +0.698
bank_b1    580           440              1,030            +0.593
bank_b2    610           490              950              +0.692
bank_b3    760           400              1,080            +0.544
=========  ============  ===============  ===============  ==================

The address generator's lane register lies about 170 um south of the core
centre, and the butterfly input register about 320 um north and 170 um east of
it. Placement kept only the output registers of ``bank_a0``, ``bank_a2``,
``bank_a3`` and ``bank_b0`` within 100 um of their pins on average. The flow
sets no region or bound for the bank port registers, so timing-driven placement
puts them by slack alone. The address input registers stand near the centre,
and the transport registers of set B lie north of it. The capture stage still
has the least slack of the transform engine, as planned. The plan's balanced
clock branch for each row assumes registers beside their banks, so the clock
tree run must show whether these positions hold.


4.4 Bank write path
-------------------

A write takes four cycles from the write lane register to the edge at which
the bank captures it. The write lane register takes its data from the
butterfly's output register, from a clip lane or from the framer's load. The
stages follow.

====  ==========================  ===================================  ==============================
Edge  Stage                       Register                             Intended place
====  ==========================  ===================================  ==============================
0     Write lane                  ``u_fft.write_lane_data``            Core centre
1     Write crossbar              ``g_port[i].u_port.crossbar_data``   Core centre
2     Transport                   ``g_port[i].u_port.carry_data``      Half-way to the bank
3     Data at the bank            ``g_port[i].u_port.input_data``      Within 100 um of the pins
4     Bank captures the data      Macro                                Macro
====  ==========================  ===================================  ==============================

The input register carries the read address and the write address and data,
because a pass never reads and writes one set. The placed distances of the
write registers from each bank's pin edge are given below, measured as in
section 4.3.

=========  ===============  ===============  ===============
Bank       Crossbar (um)    Transport (um)   Input (um)
=========  ===============  ===============  ===============
bank_a0    910              870              830
bank_a1    910              870              840
bank_a2    890              830              750
bank_a3    1,030            970              900
bank_b0    220              160              100
bank_b1    720              480              460
bank_b2    750              590              470
bank_b3    810              540              440
=========  ===============  ===============  ===============

The write lane register lies about 240 um west of the core centre. For set A
the last stage (edge 3 to edge 4) drives the macro's pins across 750 to 900 um.


5. Clock, reset and test
========================

5.1 Clocks
----------

``clk_core`` is the only clock of the core and must be locked to the I2S word
rate, because the core takes one sample in 2,400 cycles. A rate that differs
makes the input FIFOs slip whole samples. The bit clocks and ``spi_sclk`` are
asynchronous to it. ``out_clk`` stays low during a datapath reset and first
rises two core cycles after the release (the interface specification, section
7).


5.2 Resets
----------

The resets and their minimum lengths are listed below (the interface
specification, section 9).

==============  ==================  ======================  ==============
Reset           Source              Reaches                 Minimum
==============  ==================  ======================  ==============
``rst_n``       Pin, low            All domains             1.0 us
Soft reset      ``CONTROL`` bit 0   Core datapath           16 core cycles
Frame reset     ``spi_cs_n`` high   SPI frame logic         100 ns
==============  ==================  ======================  ==============

``rst_n`` asserts asynchronously everywhere. The core leaves reset two
``clk_core`` edges after ``rst_n`` rises, each I2S receiver two edges of its
own bit clock after it, and a stopped bit clock keeps its receiver in reset.
The first SPI frame must have its first rising edge 50 ns after both ``rst_n``
has risen and ``spi_cs_n`` has fallen.


5.3 Test
--------

All flops are scanned, 8,435 in the placement run, and they are stitched into
four chains after global placement. The chains are listed below.

=====  ==========================  ===========================  =======
Chain  Input                       Output                       Flops
=====  ==========================  ===========================  =======
0      ``scan_in[0]``, pin 25      ``scan_out[0]``, pin 29      2,108
1      ``scan_in[1]``, pin 26      ``scan_out[1]``, pin 30      2,109
2      ``scan_in[2]``, pin 27      ``scan_out[2]``, pin 31      2,109
3      ``scan_in[3]``, pin 28      ``scan_out[3]``, pin 32      2,109
=====  ==========================  ===========================  =======

The flops are dealt into four bands of equal count from west to east, chain 0
the westernmost, and each chain runs south to north through its band. No chain
ends on the first stage of a synchronizer. The counts follow the netlist and
change with it.

``test_mode`` at 1 selects ``clk_core`` at every clock mux, bypasses the reset
synchronizers and holds the soft reset off, so the chip is one scan clock
domain without lockup latches. ``scan_en`` at 1 shifts every flop, and the
clock gates (``sg13g2_slgcp_1``) take it as their test enable. The tester holds
``rst_n`` high and ``spi_cs_n`` low during test, because ``spi_cs_n`` high
resets the SPI frame logic. The SRAMs are not scanned, and their BIST ports are
tied off.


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
