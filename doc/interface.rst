.. ======================================================================
.. interface.rst    Rochefort-CFR ports, registers and protocols
.. ======================================================================

=====================================
Rochefort-CFR interface specification
=====================================


1. Design
=========

Rochefort-CFR receives an AM program and a DRM baseband on two I2S inputs,
combines them and reduces their crest factor, and sends envelope and phase words
on a 14-bit output bus with a forwarded clock. It is configured and read over an
SPI slave with 16-bit registers. The chip runs from a 115.2 MHz core clock,
which must be locked to the I2S word rate (2,400 core cycles a frame). The SPI
and I2S clocks are asynchronous to it. The datapath is described in the
specification, sections 1 to 7.


2. Pins
=======

The package is a 64-pin QFP with 16 pads on each side, 42 for signals and 22 for
supplies. The signal pins are listed below. Inputs use the pad cell
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, the forwarded clock
included, which makes the pad delays of the clock and its data track.

====================  =====  =======  ==========  ==============================================
Port                  Dir    Side     Clock       Function
====================  =====  =======  ==========  ==============================================
``clk_core``          in     north    core_clk    Core clock, 115.2 MHz
``rst_n``             in     west     async       Chip reset, active low
``i2s_am_bclk``       in     west     am_bclk     AM bit clock, 3.072 MHz
``i2s_am_lrclk``      in     west     am_bclk     AM word clock, low for the left slot
``i2s_am_sdata``      in     west     am_bclk     AM serial data
``i2s_drm_bclk``      in     west     drm_bclk    DRM bit clock, 3.072 MHz
``i2s_drm_lrclk``     in     west     drm_bclk    DRM word clock, low for the left slot (I)
``i2s_drm_sdata``     in     west     drm_bclk    DRM serial data
``mute``              in     west     async       Replaces both programs by 0 at the takes while
                                                  high
``spi_sclk``          in     south    spi_clk     SPI clock, up to 10 MHz, low between frames
``spi_cs_n``          in     south    spi_clk     SPI frame select, active low, resets the frame
                                                  logic while high
``spi_mosi``          in     south    spi_clk     SPI data to the chip
``spi_miso``          out    south    spi_clk     SPI read data, 0 outside the read data bits
``out_data[13:0]``    out    east     out_clk     Envelope or phase word
``out_clk``           out    north    core_clk    Forwarded clock, 38.4 MHz
``out_strobe``        out    north    out_clk     High for the two words of a pair
``out_sel``           out    north    out_clk     0 for the envelope word, 1 for the phase word
``flag_overload``     out    north    async       ``STATUS.OVERLOAD``
``flag_irq``          out    north    async       Interrupt, any enabled ``STATUS`` bit
``test_mode``         in     south    static      0 in use, 1 for scan test
``scan_en``           in     south    core_clk    Scan shift enable, 0 in use
``scan_in[3:0]``      in     south    core_clk    Scan chain inputs
``scan_out[3:0]``     out    south    core_clk    Scan chain outputs
====================  =====  =======  ==========  ==============================================

On the north side ``clk_core`` is at the middle, and ``out_clk``, ``out_strobe``
and ``out_sel`` are at the east end, next to the output bus. On the west side
the six I2S pins are at the middle. The supply pads are spread over the sides as
the next table shows.

========  ============  ============
Side      Core pairs    I/O pairs
========  ============  ============
North     3             2
East      0             1
West      2             2
South     1             0
========  ============  ============

The I/O pair of the east side sits at the middle of the output bus.

In use ``test_mode`` and ``scan_en`` are held at 0 and the scan outputs are left
open. The specification, section 9, describes scan.


3. Pad timing
=============

The budgets are given at the pad pins. The board's input edges are taken as 1
ns, and each output drives 10 pF. The budgets are listed below.

==========  ========================  ==============  ========================================
Group       Ports                     Reference       Budget
==========  ========================  ==============  ========================================
SPI in      ``spi_mosi``,             ``spi_sclk``    Board delay 0 to 40 ns, so valid 60 ns
            ``spi_cs_n``              rising          before the sampling edge at 10 MHz
SPI out     ``spi_miso``              ``spi_sclk``    Changes after edge e and is valid 45 ns
                                      rising          before edge e + 1, so at most 55 ns
                                                      after edge e at 10 MHz
I2S         ``i2s_*_lrclk``,          bit clock       Board delay 0 to 40% of the bit period
            ``i2s_*_sdata``           rising          (130.2 ns)
Output      ``out_data``,             ``out_clk``     Valid 15 ns before and held 3 ns after
            ``out_strobe``,           rising          the edge, at the board
            ``out_sel``
Flags       ``flag_overload``,        ``clk_core``    At most 20 ns after the launching edge
            ``flag_irq``              rising
Async       ``rst_n``, ``mute``       none            Each passes a synchronizer
==========  ========================  ==============  ========================================


4. I2S inputs
=============

Both inputs use the Philips I2S format with 64 bit clocks a frame, at 48 kHz and
a bit clock of 3.072 MHz. The receiver samples ``lrclk`` and ``sdata`` on the
rising edge of its bit clock. The format is given in the table below.

======================  ========================================================
Item                    Format
======================  ========================================================
Frame                   Left slot (``lrclk`` low) then right slot (``lrclk``
                        high), 32 bit clocks each
Data                    24 bits, MSB first, starting one bit clock after the
                        ``lrclk`` edge, further bits ignored
Sample used             The top 16 bits (bits 23 to 8) of each 24-bit word
AM input                Left slot carries the program, right slot is ignored
DRM input               Left slot carries I and right slot carries Q of one
                        sample
======================  ========================================================

A receiver hands a frame to the core once it has sampled the 24th data bit of
the right slot. The AM receiver does the same, and both inputs thus reach the
core at the same point of their frames. The frame is held stable for at least 32
bit periods after the hand-over, far longer than the core's synchronizer needs.
One frame becomes one FIFO entry, which keeps the I and Q of a DRM sample
together. A receiver starts a frame only at a falling edge of ``lrclk`` of which
both samples were taken after its reset was released. The first frame after a
reset is thus always complete.

The core takes one sample from each FIFO once in 2,400 core cycles. A frame rate
that differs from this makes the FIFO run empty or full, which repeats or drops
a whole sample and sets ``SLIP_AM`` or ``SLIP_DRM``. The specification, section
4.2, gives the FIFO rules.


5. SPI
======

5.1 Frame
---------

The SPI slave uses mode 0, in which ``spi_sclk`` is low between frames. A frame
starts when ``spi_cs_n`` falls and has 32 rising edges of ``spi_sclk``, numbered
1 to 32. The chip samples ``spi_mosi`` on each rising edge and changes
``spi_miso`` after a rising edge, for the master to sample at the next rising
edge. The fields of a frame are listed below.

==========  ==============================  ========================================
Edges       ``spi_mosi``                    ``spi_miso``
==========  ==============================  ========================================
1           R/W, 1 for a read               0
2 to 8      Address bits 6 to 0             0
9 to 16     Ignored                         0
17 to 32    Write data bits 15 to 0,        Read data bit 32 − e, driven after edge
            ignored for a read              e − 1 and sampled at edge e
==========  ==============================  ========================================

``spi_miso`` is 0 at all other times, also after edge 32, while ``spi_cs_n`` is
high and throughout a write frame. A frame in which ``spi_cs_n`` rises before
edge 32 is discarded and writes nothing.


5.2 Timing
----------

The frame timing is given in the table below.

================================================================  ========  ========
Parameter                                                         Min       Max
================================================================  ========  ========
``spi_sclk`` period                                               100 ns
``spi_cs_n`` low, and ``rst_n`` high, to the first rising edge    50 ns
``spi_cs_n`` high between frames                                  100 ns
``spi_cs_n`` rising after edge 32                                 0 ns
================================================================  ========  ========

The SPI frame logic is reset while ``spi_cs_n`` is high and released by its fall
without a synchronizer. The 50 ns before the first edge cover the board's 40 ns
input budget and the recovery time of the frame logic. The 100 ns high time lets
the asynchronous clear of the frame logic complete and ``spi_miso`` return to 0
between frames.


5.3 Write and read handshake
----------------------------

At edge 32 of a write frame the SPI side stores the address and data in held
registers and toggles a write flag. The core synchronizes the flag and writes
the register. A write takes effect in the core a few core cycles (under 100 ns)
after edge 32. The held registers and the flag are reset only by ``rst_n``.
Raising ``spi_cs_n`` therefore cannot make a second write.

After edge 8 of a read frame the SPI side toggles a read request. The core
synchronizes it, copies the addressed register into a holding register in one
cycle and toggles an acknowledge back, which the SPI side synchronizes with two
``spi_sclk`` flops. At edge 16 the SPI side loads the held value into its output
shift register. At 10 MHz or slower the acknowledge has always arrived by then,
because the core needs well under the 600 ns between edges 8 and 14. No register
changes when it is read, and an aborted read frame has no effect.


6. Registers
============

The registers are 16 bits wide at 7-bit addresses. Unlisted addresses read 0 and
ignore writes, and writes to read-only registers are ignored. The register map
is given in the table below, where NMAX is the built maximum of the
specification, section 7 (9 for one clip lane, 10 for two and 11 for four).

======  ======================  =======  ========  ==============================================
Addr    Name                    Access   Reset     Function
======  ======================  =======  ========  ==============================================
0x00    ``ID``                  R        0x5243    Chip identifier
0x01    ``CONTROL``             W        0         Bit 0 ``SOFT_RESET``, writing 1 starts a
                                                   16-cycle datapath reset, reads 0
0x02    ``STATUS``              R/W1C    0         Bit 0 ``OVERLOAD``, bit 1 ``SLIP_AM``, bit 2
                                                   ``SLIP_DRM``, bit 3 ``HOP``, bit 4
                                                   ``ITERATIONS_LOW`` (release 2.1)
0x03    ``IRQ_ENABLE``          RW       0         Bits 3 to 0 enable the ``STATUS`` bits onto
                                                   ``flag_irq``, bit 4 ``ITERATIONS_LOW``
                                                   (release 2.1)
0x04    ``ITERATIONS``          RW       NMAX      Iterations a block, clamped to NMAX on write
0x05    ``CARRIER_LEVEL``       RW       12000     Carrier level, unsigned
0x06    ``AM_DEPTH``            RW       52429     AM modulation depth, unsigned Q0.16 (0.8)
0x07    ``DRM_LEVEL``           RW       16384     DRM level, unsigned Q0.16 (0.25)
0x08    ``CLIP_PEAK``           RW       20000     Peak limit, bits 14 to 0
0x09    ``CLIP_FLOOR``          RW       1200      Floor limit, bits 14 to 0
0x0A    ``MASK_LOW``            RW       0xFFF6    Lowest kept bin, signed (−10)
0x0B    ``MASK_HIGH``           RW       24        Highest kept bin, signed
0x0C    ``DELAY``               RW       0         Envelope delay over phase in 1/64 sample,
                                                   signed, clamped to −512 to 512 on write
0x10    ``ITERATION_CYCLES``    R        0         Longest iteration since the datapath reset,
                                                   core cycles
0x11    ``ITERATIONS_DONE``     R        0         Iterations completed in the last complete hop
0x12    ``ITERATIONS_MAX``      R        NMAX      Built maximum of ``ITERATIONS``
0x13    ``BANK_READ_CYCLES``    R        0         Largest measured bank read latency, core
                                                   cycles
0x14    ``BANK_READ_SPREAD``    R        0         Largest minus smallest read latency over the 8
                                                   banks
0x15    ``BANK_WRITE_CYCLES``   R        0         Largest measured bank write latency, core
                                                   cycles
0x16    ``BANK_WRITE_SPREAD``   R        0         Largest minus smallest write latency over the
                                                   8 banks
0x17    ``BANK_CONFLICTS``      R        0         Cycles in which two lanes addressed one bank,
                                                   saturating at 65,535
0x18    ``HOP_COUNT``           R        0         Hops since the datapath reset, low 16 bits
0x19    ``CLIP_PEAK_POINTS``    R        0         Points brought down to ``CLIP_PEAK`` in the
                                                   last complete hop (release 1.1)
0x1A    ``CLIP_FLOOR_POINTS``   R        0         Points raised to ``CLIP_FLOOR`` in the last
                                                   complete hop (release 1.1)
======  ======================  =======  ========  ==============================================

The writable registers store and read back values as follows:

* ``ITERATIONS`` takes the written value as unsigned and stores NMAX for any
  value above it. A read returns the stored value.
* ``CLIP_PEAK`` and ``CLIP_FLOOR`` store bits 14 to 0. Bit 15 is ignored and
  reads 0.
* ``MASK_LOW`` and ``MASK_HIGH`` store bits 11 to 0 and read back sign-extended
  from bit 11.
* ``DELAY`` takes the written value as signed, stores it clamped to −512 to 512
  and reads back sign-extended. A positive value delays the envelope, and a
  negative one the phase.
* ``STATUS`` bits are set by events and cleared by writing 1. Writing 0 has no
  effect. ``OVERLOAD`` is set by a saturated composite or envelope (the
  specification, sections 4.2 and 4.8), ``SLIP_AM`` and ``SLIP_DRM`` by an
  underrun or a dropped frame, and ``HOP`` at each hop start, hop 0 included.
  ``ITERATIONS_LOW`` (release 2.1) is described in section 6.2.
* ``IRQ_ENABLE`` stores bits 3 to 0, and bit 4 in release 2.1. The other bits
  are ignored and read 0.

The read-only counters behave as follows:

* ``ITERATION_CYCLES`` counts from the cycle in which a clip pass starts to the
  cycle in which inverse pass 5 of the same iteration reports done, both
  included, and keeps the largest count.
* ``ITERATIONS_DONE`` is loaded at each hop start with the number of iterations
  completed in the hop that has just ended.
* ``BANK_*`` keep the largest figures of the bank latency probe (the
  specification, section 3) since the datapath reset.
* ``HOP_COUNT`` reads n during hop n.

Release 1.0 has no registers at 0x19 and 0x1A, which read 0 there. Releases
1.0 to 2.0 have no bit 4 in ``STATUS`` and ``IRQ_ENABLE``, which reads 0 there.

``flag_overload`` is the output of the ``STATUS.OVERLOAD`` register, and
``flag_irq`` a register that follows ``STATUS`` and ``IRQ_ENABLE`` one cycle
later, high while any bit is set in both. Both are in the core clock domain.


6.1 Clip activity (release 1.1)
-------------------------------

``CLIP_PEAK_POINTS`` and ``CLIP_FLOOR_POINTS`` show how hard the crest-factor
reduction works on each hop. They count the decisions of one clip pass, the
clip pass of the first iteration of a hop, which follows the load pass. The
clip passes of later iterations are not counted. A point is counted when it
lies in the clip region (points 512 to 1,567 of the block) and the clip rule of
the specification, section 4.4, changes it, as follows:

* ``CLIP_PEAK_POINTS`` counts points whose squared magnitude is above the square
  of the peak limit. Such a point is scaled down to the peak.
* ``CLIP_FLOOR_POINTS`` counts points whose squared magnitude is below the
  square of the floor limit and that are not counted as peak points. Such a
  point is scaled up to the floor, and a point of magnitude 0 is written as
  (floor, 0) and counted as well.

Each register therefore reads 1,056 at most. The limits are those that the clip
unit holds for the pass. Both compares are strict, and the peak compare comes
first. A point exactly at the peak is therefore not a peak point, but it is a
floor point if ``CLIP_FLOOR`` is set above ``CLIP_PEAK``, and a point above
the peak is then a peak point only. With ``CLIP_FLOOR`` at 0 no point is a
floor point, zero points included.

Both registers are loaded at each hop start, in the same cycle as
``ITERATIONS_DONE``, with the counts of the hop that has just ended. The count
of the new hop starts from 0 in that cycle. The following cases are defined:

* A hop in which no clip iteration ran loads 0. This is the case when the load
  pass of the hop took an ``ITERATIONS`` value of 0, and for hop 0 after a
  datapath reset, in which no block is loaded. The block of hop 1 after a reset
  takes zeros as its previous raw hop (the specification, section 6), and its
  zero points in the clip region count as floor points.
* After a datapath reset (pin reset or soft reset) both registers read 0 until
  the first hop start that follows a hop with a clip iteration. The running
  counts are cleared by the reset, so the decisions of a pass that the reset
  interrupts are lost.
* The lane registers the result of each compare as a flag one cycle later, and
  the count takes the flag. A flag registered in the last cycle of a hop is
  included in the value loaded at the following hop start, and a flag one
  cycle later counts towards the new hop. A point compared in the last cycle
  of a hop therefore counts towards the next hop. In operation the first
  iteration's clip pass ends within about 2,600 cycles of the hop start, so
  no flag of it meets a hop start.
* A read whose request reaches the core in the cycle of the load returns the
  value from before the load, because the read holding register samples the
  registers' outputs in that cycle. A request one cycle later returns the new
  value.


6.2 Short hops (release 2.1)
----------------------------

``STATUS`` bit 4, ``ITERATIONS_LOW``, tells the host that a hop completed fewer
than the eight iterations of the specification, section 4, which otherwise
shows only as a count in ``ITERATIONS_DONE``. It is set as follows:

* The bit is set at a hop start at which ``ITERATIONS_DONE`` loads a count
  below 8, if the hop that has just ended loaded a block. It is set in the same
  cycle as ``HOP``, one cycle after ``ITERATIONS_DONE`` takes the new count.
* Hop 0 after a datapath reset (pin reset or soft reset) loads no block. The
  hop start that ends it therefore never sets the bit, whatever it loads, and
  neither does the hop start of the reset state itself. The state that marks a
  loaded block is the hop index of the hop timer, which every datapath reset
  clears and which stops at 3, so it does not wrap with ``HOP_COUNT``.
* With ``ITERATIONS`` set to 0 to 7 the bit is therefore set at every hop start
  from the end of hop 1 on. With ``ITERATIONS`` at NMAX it is never set in
  steady operation, since every hop then completes at least eight
  iterations, except in the cycle in which a soft reset asserts (below). The
  value that counts is the one that the hop's load pass took (section 10), so
  a write of ``ITERATIONS`` shows in the bit at the second hop start after it.
* A write of 1 to bit 4 clears it. A set in the cycle of a clearing write wins,
  as for the other bits, so no short hop is lost. Writing 0 has no effect.
* The cycle in which a soft reset asserts can also set the bit without a short
  hop (section 9.3).

``IRQ_ENABLE`` bit 4 enables ``ITERATIONS_LOW`` onto ``flag_irq``, which is
then high one cycle after both bits are set. ``flag_overload`` is unchanged.
Both new bits are cleared by the pin reset alone and kept by the soft reset, as
the other bits of the two registers are. Bits 15 to 5 of both registers read 0.
A read whose request reaches the core in the cycle of the set returns the value
from before it, as for the other registers. Every other register, output and
figure is as in release 2.0.

Both bits are held by spare scan flops of release 2.0 on the free-running core
clock, with the write enable as a feedback multiplexer, so that release 2.1
changes only the metal layers. Their behaviour at the pins is that of the other
bits of the two registers.

7. Output bus
=============

The output bus carries one envelope word and one phase word for each slot of 75
core cycles, with the forwarded clock ``out_clk`` at a third of the core clock.
``out_clk`` is a register that is high in the core cycle with phase mod 3 = 2
and low in the other two. Its high time is one core cycle (8.68 ns). The data
registers (``out_data``, ``out_sel``, ``out_strobe``) change only at the start
of a core cycle with phase mod 3 = 0. At the chip the data therefore changes two
core cycles (17.36 ns) before the rising edge of ``out_clk`` and one core cycle
(8.68 ns) after it, as ``out_clk`` falls. This leaves 2.36 ns beyond the 15 ns
setup and 5.68 ns beyond the 3 ns hold for the skew between the output pads. The
receiver captures the bus on the rising edge of ``out_clk``.

A slot holds 25 cycles of ``out_clk``, numbered u = 0 to 24 (u is the phase
divided by 3). The words are sent in the order of the table below.

========  ==========  ============  ========================================
u         out_sel     out_strobe    out_data
========  ==========  ============  ========================================
0         0           1             Envelope word
1         1           1             Phase word
2 to 24   0           0             Phase word, held
========  ==========  ============  ========================================

The envelope word is unsigned, from 0 to 16,383, and is about half the magnitude
of the I/Q sample. The phase word is unsigned, with 16,384 a full turn,
counter-clockwise from the positive I axis. The pair sent in a slot belongs to
the sample played two slots earlier (the specification, section 4.9).

During a datapath reset ``out_clk`` is low and the bus is 0. After the reset the
hop timer starts at slot 0, and ``out_clk`` first rises two core cycles later.
No pair is sent in slots 0 and 1, where ``out_data``, ``out_sel`` and
``out_strobe`` stay 0, and the first pair follows in slot 2.


8. Mute
=======

``mute`` is an asynchronous level, synchronized by two core flops. It acts on a
take when it has changed at least 3 core cycles before the take, and a change
closer to a take acts at that take or the next one. The specification, section
4.2, gives its effect on a take.


9. Resets
=========

9.1 Reset sources
-----------------

The chip has one reset pin and two resets that reach a part of the chip alone.
They are listed in the table below.

==============  ==================  ======================  ==============
Reset           Source              Reaches                 Minimum
==============  ==================  ======================  ==============
``rst_n``       Pin, low            All domains             1.0 us
Soft reset      ``CONTROL`` bit 0   Core datapath           16 cycles,
                                                            fixed
Frame reset     ``spi_cs_n`` high   SPI frame logic         100 ns
==============  ==================  ======================  ==============

The I2S domains have no separate reset, and only ``rst_n`` resets them. An I2S
domain whose bit clock stops sends no frames, and the core treats its input as
missing frames by the FIFO rules of the specification, section 4.2.


9.2 Pin reset
-------------

``rst_n`` low asynchronously resets all flops of the chip. It clears the
register file to its reset values (in release 2.1 bit 4 of ``STATUS`` and
``IRQ_ENABLE`` included), the datapath, the SPI frame logic with its
held registers and toggles, and both I2S receivers. Each domain leaves reset on
its clock, as follows:

* The core leaves reset through a reset synchronizer, two ``clk_core`` edges
  after ``rst_n`` rises, and the datapath one edge later, so that the cycle
  after the third edge is phase 0 of slot 0.
* Each I2S receiver leaves reset through a reset synchronizer two edges of its
  bit clock after ``rst_n`` rises. A stopped bit clock keeps its receiver in
  reset.
* The SPI frame logic is released directly, while ``spi_sclk`` is idle.

All flops are reset asynchronously. A pulse takes hold as soon as it has spread
through the reset network, and no pipeline or handshake needs clock edges to
clear. The minimum low time of 1.0 us covers three periods of the slowest clock
(three I2S bit periods are 977 ns) and 115 core cycles, and each domain is held
in reset over whole periods of its clock. The resets are verified at this
length.


9.3 Soft reset
--------------

Writing 1 to ``CONTROL`` bit 0 starts a pulse of 16 core cycles (139 ns) a few
cycles after edge 32 of the frame. The pulse comes from a counter that only
``rst_n`` resets, and it drives the datapath reset from a flop, which keeps it
free of glitches and releases all datapath flops in the same cycle. The soft
reset is held off in test mode. Its length is not critical, because the flops it
reaches are reset asynchronously, and 16 cycles cover the spread of the reset
across the core with margin.

The soft reset clears the hop timer, the sequencer, all datapath units with
their FIFOs, histories, cross-fade store and delay lines, the output bus and
``out_clk``, and the read-only counters 0x10, 0x11 and 0x13 to 0x18 (0x13 to
0x1A in release 1.1). The
datapath then restarts from the first-block state of the specification, section
6.

The soft reset keeps the following:

* the registers 0x00 to 0x0C, ``STATUS`` included (in release 2.1 also bit 4
  of ``STATUS`` and of ``IRQ_ENABLE``); ``HOP`` is set again by the hop start
  of the datapath's reset state
* the SPI side and the core's SPI synchronizers, edge detect and read holding
  register (a frame in progress completes)
* the soft reset counter
* both I2S receivers, which run on their bit clocks
* the core's synchronizers and edge-detect flops for the two I2S frame toggles

In releases 2.0 and 2.1 two of the kept bits can take a wrong value in the
cycle in which the pulse starts. The datapath reset reaches them through the
registers that it clears, and at the slow corner that path is longer than one
core cycle (the specification, section 8.1). A DRM slip registered in the
cycle before can then be lost from ``STATUS`` bit 2, and in release 2.1
``STATUS`` bit 4 can be set although no hop was short. Either can raise
``flag_irq`` where the bit is enabled. Software that issues a soft reset can
clear both bits by writing 0x14 to ``STATUS`` within 20 us of edge 32 of the
``CONTROL`` write, and ignore an interrupt from them before that write. No
real event is lost by it, because a DRM slip needs at least two frames after
the reset (a frame takes 20.8 us) and a short hop is first reported at the end
of hop 1.

The I2S frame synchronizers keep following the toggles while the soft reset is
asserted. A frame whose toggle edge is detected during the pulse is discarded,
and the first frame accepted is one whose edge is detected after the release.
That frame was held for its full time, whatever the number of frames received
before the reset. No torn frame is accepted.


9.4 SPI frame reset
-------------------

While ``spi_cs_n`` is high the bit counter and the shift register of the SPI
side are held in reset and ``spi_miso`` is 0. A frame in progress is abandoned
and writes nothing. The held write registers, the write flag, the read request
and its acknowledge synchronizer are kept, because only ``rst_n`` resets them.


9.5 Transfers around a reset
----------------------------

No port accepts a transfer while the logic behind it is in reset. The table
below gives, for each port, when transfers are refused and the first transfer
that is accepted after the reset.

==========  ==============================  ========================================
Port        Refused while                   First accepted transfer
==========  ==============================  ========================================
SPI         ``rst_n`` low, ``spi_cs_n``     A frame whose first rising edge comes 50
            high                            ns after both ``rst_n`` has risen and
                                            ``spi_cs_n`` has fallen
I2S         ``rst_n`` low or the receiver   The first frame that starts with a
            not yet released                falling ``lrclk`` edge after the release
I2S         Soft reset pulse                A frame whose toggle edge is detected in
                                            the first cycle after the pulse or later
Output      Any datapath reset              The first pair, in slot 2
==========  ==============================  ========================================

The soft reset does not block the SPI port. A frame may start at any time during
or after the pulse, and its write takes effect normally. The core is out of
reset long before edge 8 of a frame that starts right after ``rst_n`` rises.


10. Concurrent requests
=======================

Where two requests can meet on one address or resource, the outcome is fixed or
the order is free, as the table below gives. A register written in the same
cycle in which a unit samples it gives the unit its old value.

======================  ==========================================================
Place                   Outcome
======================  ==========================================================
Hop buffer word         Fixed order in each hop. The load reads the raw sample,
                        the load writes the output sample, play reads it at phase
                        40 and capture writes the next raw sample at phase 70 (the
                        specification, section 5). No address is read and written
                        in one cycle.
``hop_in`` word         The load reads the previous raw sample before it writes
                        the copy of the newest, in a later cycle.
Bank sets               A pass reads one set and writes the other, and the next
                        pass starts after the last write. The order of groups
                        within a pass is free.
Level registers         ``CARRIER_LEVEL``, ``AM_DEPTH`` and ``DRM_LEVEL`` are
                        sampled at each take. A write applies from the next take.
Clip limits             ``CLIP_PEAK`` and ``CLIP_FLOOR`` are sampled at the start
                        of each clip pass and held for the pass. A write applies
                        from the next clip pass.
Mask limits             ``MASK_LOW`` and ``MASK_HIGH`` are sampled at the start of
                        forward pass 5 and held for the pass. A write applies from
                        the next forward pass 5.
``DELAY``               Sampled once a slot, and each output pair uses one value.
                        A write applies from one of the next two pairs.
``ITERATIONS``          Sampled in the last cycle of each hop, for the load pass
                        that starts in the next cycle (the specification, section
                        1.2). A write during a block, or in that cycle, reads
                        back at once and applies from the next load. The running
                        block ends on its own copy.
``STATUS`` bit          A write of 1 in the cycle in which the event sets the bit
                        leaves it set. The new event wins.
Counter read            The value is captured in the core at the read request, all
                        16 bits in one cycle. A counter that changes in the same
                        cycle gives its old value.
Soft reset and SPI      A frame during a soft reset completes, and the register
                        file is unaffected. No read can meet the pulse. The
                        pulse ends within 175 ns of edge 32 of the ``CONTROL``
                        write, and at 10 MHz the next frame's read request
                        comes at least 850 ns after that edge.
Soft reset twice        A second ``SOFT_RESET`` cannot arrive during a pulse,
                        because a frame lasts at least 3.2 us.
FIFO                    A frame and a take in one cycle are decided on the count
                        at the start of the cycle (the specification, section
                        4.2).
I2S and soft reset      A frame whose toggle edge is detected during the pulse is
                        discarded.
``mute`` near a take    The take uses the synchronized level. A change within 3
                        core cycles of a take acts at that take or the next.
======================  ==========================================================
