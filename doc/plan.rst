.. ======================================================================
.. plan.rst    Rochefort-CFR specification
.. ======================================================================

===========================
Rochefort-CFR specification
===========================


1. Design
=========

Rochefort-CFR combines the AM program of a medium-wave transmitter with a DRM
multiplex in the upper adjacent 10 kHz channel, reduces the crest factor of the
composite by repeated clipping and filtering, and drives the transmitter's
envelope DAC and phase synthesizer. It is a full chip in IHP SG13G2, packaged in
a 64-pin QFP. One core clock of 115.2 MHz (8.6806 ns), which is 2,400 times the
48 kHz audio rate, runs the whole datapath. A composite sample takes 75 core
cycles (1.536 MS/s), and 1,024 samples form a hop of 76,800 cycles (666.7 us,
1,500 hops a second).

The chip is one flat level with its pad ring. The units are listed in the table
below, with the prefix of their modules.

==================  ==========  ==================================================
Unit                Prefix      Function
==================  ==========  ==================================================
Source paths        ``src_``    Two I2S receivers with input FIFOs, AM carrier
                                level and modulation depth, DRM level,
                                interpolation by 32, +10 kHz DRM shift, composite
                                sum
Block framer        ``frm_``    Load and unload pass, 32-word cross-fade store,
                                hop buffer addressing, playout and capture
Transform engine    ``fft_``    Address generation, 4x4 read and write crossbars,
                                radix-4/2 butterfly, twiddle ROM and three complex
                                multipliers, block floating point, bank latency
                                probe
Clip and mask       ``clip_``   ``CLIP_LANES`` clip lanes (taper, floor and peak)
                                and the bin mask
Polar output        ``pol_``    CORDIC to envelope and phase, delay matching,
                                output serializer, forwarded clock
Control             ``ctl_``    SPI slave, register file, hop timer, block
                                sequencer, iteration counters, soft reset
Library wrappers    ``lib_``    SRAMs, clock gates, clock muxes, synchronizers and
                                reset synchronizers
==================  ==========  ==================================================

The top module ``rochefort_chip`` holds the pads and the core
``rochefort_core``. The parameter ``CLIP_LANES`` of the core sets the number of
clip lanes, and the iteration budget of section 7 follows from it.


1.1 Data flow
-------------

Each I2S receiver hands complete frames to the core, where they enter a
four-entry FIFO. Once in 2,400 cycles the source path takes one AM sample and
one DRM I/Q sample, scales them by the level registers, interpolates both by 32,
shifts the DRM by +10 kHz and adds the carrier. The result is one 16-bit I/Q
composite in each slot of 75 cycles.

The framer writes each composite into the outgoing hop buffer, in the word whose
sample has just been played. At each hop start the load pass builds a
2,048-point block in one bank set from two raw hops. The previous raw hop forms
points 0 to 1,023 and the newest raw hop forms points 1,024 to 2,047. In the
same pass the framer unloads points 512 to 1,535 of the previous block into the
outgoing hop buffer, cross-fading the first 32 of them.

The sequencer then runs N iterations on the block. An iteration is one clip
pass, a forward FFT of six passes with the bin mask on its last pass, and an
inverse FFT of six passes. The clip pass tapers the outer 512 points of the
block on the first iteration and clips only points 512 to 1,567. A correction
that the mask spreads around the block therefore lands on points that are never
output, and no processed point is carried into the next block.

The polar output converts each played sample to envelope and phase, matches
their delays and sends them as 14-bit words with a forwarded clock of 38.4 MHz.
A composite made in slot n is played in slot n + 2,560 (192,000 cycles later),
and its output pair is sent in slot n + 2,562. Slots are counted from the
datapath reset without wrapping at hop ends.


1.2 Hop timer and slot schedule
-------------------------------

The hop timer in the control unit starts at 0 when the datapath reset is
released and counts ``hop_cycle`` from 0 to 76,799. The slot is ``hop_cycle``
divided by 75 (0 to 1,023) and the phase is the remainder (0 to 74).
``hop_index`` counts hops from 0 and saturates at 3. A take happens at phase 0
of each slot whose five low bits are 0, which is once in 2,400 cycles and 32
times a hop. Each slot follows the phase schedule below.

==========  ==============================================================
Phase       Event
==========  ==============================================================
0           Source path starts the composite of the slot (after the take,
            in a take slot)
40          Framer reads the sample of the slot from the outgoing hop
            buffer (play)
42          Played sample reaches the polar output
66          Latest phase at which the source path delivers the composite
70          Framer writes the composite into the word played at phase 40
            (capture)
==========  ==============================================================

While ``hop_index`` is below 2 the played sample is forced to 0.

The sequencer runs the same passes in each hop from hop 1 on, in the order of
the following table. A load pass starts at the first cycle of the hop (slot 0,
phase 0). The other passes start in the cycle after the previous pass reports
done, which is the cycle after its last bank write has been captured. After the
last pass of the N-th iteration the sequencer waits for the next hop start. N is
the ``ITERATIONS`` register as it stands in the last cycle before the load pass
starts.

====================  ==========================  ============================  ==============
Pass                  Reads                       Writes                        Budget
====================  ==========================  ============================  ==============
LOAD                  result set, both hop        other set, both hop buffers,  800
                      buffers                     cross-fade store
CLIP                  one set, ``CLIP_LANES``     other set                     2,048/L + 24
                      points a cycle
FFT 0 to 4            one set, radix-4 groups     other set                     536 each
FFT 5 and mask        one set, radix-2 groups     other set                     536
IFFT 0                one set, radix-2 groups     other set                     536
IFFT 1 to 5           one set, radix-4 groups     other set                     536 each
====================  ==========================  ============================  ==============

The budgets are in core cycles, and section 7 derives them.


2. Bank map and pass groupings
==============================

2.1 Memories
------------

The twelve memories are SRAM macros of the kit, each behind a wrapper, with
``A_DLY`` tied to 1 and the BIST ports tied off. Their instances are listed
below.

============================  ==================================  ==============================
Instances                     Macro                               Holds
============================  ==================================  ==============================
``bank_a0`` to ``bank_a3``    RM_IHPSG13_1P_512x32_c2_bm_bist     Bank set A, one block point a
                                                                  word
``bank_b0`` to ``bank_b3``    RM_IHPSG13_1P_512x32_c2_bm_bist     Bank set B, one block point a
                                                                  word
``hop_in0``, ``hop_in1``      RM_IHPSG13_2P_512x32_c2_bm_bist     Copy of the previous raw hop
``hop_out0``, ``hop_out1``    RM_IHPSG13_2P_512x32_c2_bm_bist     Outgoing hop and incoming
                                                                  samples
============================  ==================================  ==============================

A memory word holds one complex value as ``{I[15:0], Q[15:0]}``, with I in bits
31 to 16. In the hop buffers, sample index i is held in macro 0 for even i and
in macro 1 for odd i, at word i >> 1.


2.2 Bank map
------------

A block point has an 11-bit index p. Its bank within a set and its word are::

    bank(p) = (p[0] + p[2:1] + p[4:3] + p[6:5] + p[8:7] + p[10:9]) mod 4
    word(p) = p[8:0]

The map is a one-to-one mapping of the 2,048 points onto the 4 x 512 words,
because the four points that share ``p[8:0]`` differ only in ``p[10:9]`` and so
fall in four different banks. Each pass reads the set ``cur`` and writes the
other set, after which ``cur`` changes over. The load pass does the same,
reading the result from ``cur`` and writing the new block into the other set.
``cur`` is set A after a datapath reset.

2.3 Pass groupings
------------------

In each cycle a pass reads or writes one group of points, and the points of a
group always lie in different banks. The radix-4 groups differ only in one
two-bit digit, which adds 0, 1, 2 and 3 to the bank. The radix-2 groups differ
in bit 0, which adds 0 or 1, and in bit 10, which adds 0 or 2. The groups of
each pass are given in the table below.

==========  ==============================  ========================================
Grouping    Used by                         Points of a group
==========  ==============================  ========================================
Radix-4     FFT pass s = 0 to 4, IFFT pass  b + j·span for j = 0 to 3, with span =
            5 − s                           512 >> 2s (512, 128, 32, 8, 2) and a
                                            base b for which (b div span) mod 4 = 0
Radix-2     FFT pass 5, IFFT pass 0, LOAD   {2c, 2c+1, 2c+1024, 2c+1025}, c = 0 to
            writes, 4-lane CLIP             511
Pair        2-lane CLIP                     {2c, 2c+1}, c = 0 to 1,023
Single      1-lane CLIP                     p, p = 0 to 2,047
Unload      LOAD reads in cycle c           {512+2c, 513+2c}, and for c < 16 also
                                            {1536+2c, 1537+2c}
==========  ==============================  ========================================

The unload reads of LOAD cycle c are the radix-2 group 256 + c, or its first
half. The order of the groups within a pass is free, because no result depends
on it. A lane of the clip pass carries the point index along with its data. The
groupings are defined for one, two and four clip lanes only. ``CLIP_LANES`` must
therefore be 1, 2 or 4.


3. Bank access pipelines
========================

All eight banks have the same pipeline. The read and write latencies are
therefore constants of the design, and the sequencer does not arbitrate. A pass
reads only one set and writes only the other, and a single-port bank thus sees
no read and write in one cycle. A read takes 5 cycles from the address register
to the butterfly input register, with the stages listed below.

======  ==============================  ============================================
Edge    Stage                           Register and placement
======  ==============================  ============================================
0       Address generated               Address generator, core centre
1       Address at the bank             Input register, placed by timing
                                        (section 10.3)
2       Bank captures the address       Macro
3       Data captured                   Output register, placed by timing
                                        (section 10.3)
4       Transport                       Register half-way to the core centre
5       Crossbar to butterfly           Butterfly input register
======  ==============================  ============================================

A write takes 4 cycles from the butterfly output register to the edge at which
the bank captures it, as the next table shows.

======  ==============================  ============================================
Edge    Stage                           Register and placement
======  ==============================  ============================================
0       Butterfly result                Butterfly output register
1       Write crossbar                  Crossbar register, core centre
2       Transport                       Register half-way to the bank
3       Data at the bank                Input register, placed by timing
                                        (section 10.3)
4       Bank captures the data          Macro
======  ==============================  ============================================

The clip lanes and the framer's load path use the same read and write pipelines.
The bank's clock-to-output delay at the slow corner is 6.4 ns in the kit's
Liberty view of the macro, so the capture stage from edge 2 to edge 3 keeps
about 1.3 ns after 5% derate, 250 ps uncertainty and setup. It is the bank
stage with the least slack, but in the routed layout a butterfly path has less
(section 10.3).

The bank latency probe in the transform engine measures, for each of the eight
banks, the read latency between edges 0 and 5 and the write latency between
edges 0 and 4 in core cycles, and counts the cycles in which two lanes address
one bank. It follows one read and one write at a time, of any pass, through the
banks in turn from ``bank_a0`` to ``bank_b3``, so each latency figure reads 0
until an access of its kind to ``bank_a0`` has completed. The registers of the
interface specification, section 6, report the results.


4. Arithmetic
=============

4.1 Notation and formats
------------------------

Samples and block points are 16-bit two's complement values. The operator ``>>``
is an arithmetic shift right, which rounds towards minus infinity. Two functions
are used throughout::

    rnd(x, r) = x                          for r = 0
    rnd(x, r) = (x + 2^(r-1)) >> r         for r > 0
    sat16(x)  = x clamped to -32768 .. 32767

All sums and products are exact, without wrapping, unless this section gives a
width. Each table is generated from its definition below by the reference model,
and the ROMs of the RTL are generated from the same definitions.


4.2 Source path
---------------

The source path receives the 16-bit samples of the interface specification,
section 4. One FIFO entry holds one frame, which is a 16-bit AM sample or a
32-bit ``{I, Q}`` DRM sample. Each FIFO holds 4 entries and follows these rules:

* A FIFO is primed from the cycle after the first cycle since the datapath
  reset that starts with 2 entries in it. Until then a take returns 0, pops
  nothing and flags nothing.
* After priming, a take pops one entry. A take from an empty FIFO is an
  underrun. It repeats the entry that was popped last (0 if none was) and sets
  ``SLIP_AM`` or ``SLIP_DRM``. The repeated entry is scaled and muted like any
  other.
* A frame that arrives while the FIFO holds 4 entries is dropped and sets the
  same bit.
* Both decisions use the FIFO count at the start of the cycle. A frame that
  arrives in the cycle of a take is therefore dropped if the count is 4, and a
  take in that cycle underruns if the count is 0.
* When ``mute`` is 1 at a take, both taken samples are replaced by 0. The FIFOs
  still pop.

At each take the taken samples (a for AM, I and Q for DRM) are scaled by the
level registers, which are unsigned::

    g_am = (CARRIER_LEVEL * AM_DEPTH) >> 16
    am   = (a * g_am) >> 15
    di   = (I * DRM_LEVEL) >> 16
    dq   = (Q * DRM_LEVEL) >> 16

The value am needs 18 bits (−65,533 to 65,531), while di and dq fit in 16 bits.
Each of am, di and dq is pushed into an 8-deep history, with x[0] the newest.
The histories are 0 after a datapath reset.

Slot n is counted from the datapath reset, and its interpolation phase is f = n
mod 32. In a take slot the take happens before the sum. Each of the three
streams is interpolated as::

    y = sat16(rnd(sum over t = 0..7 of H[32t + f] * x[t], 15))

The sum needs 33 bits for am. The filter table has 256 entries::

    H[k]    = floor(32768 * 0.75 * sinc(0.75 * (k - 127.5) / 32) * hann(k) + 0.5)
    hann(k) = 0.5 - 0.5 * cos(2 * pi * (k + 0.5) / 256)
    sinc(x) = sin(pi * x) / (pi * x),  sinc(0) = 1

The DRM is shifted by +10 kHz with an oscillator at m = (5n) mod 768. Its table
holds a quarter wave::

    Qn[k] = floor(32767 * sin(2 * pi * k / 768) + 0.5),  k = 0 .. 192

With q = m div 192 and r = m mod 192, the sine and cosine are taken from the
quarter wave as follows.

======  ================  ================
q       sinN(m)           cosN(m)
======  ================  ================
0       Qn[r]             Qn[192 − r]
1       Qn[192 − r]       −Qn[r]
2       −Qn[r]            −Qn[192 − r]
3       −Qn[192 − r]      Qn[r]
======  ================  ================

With yi and yq the interpolated di and dq, and ya the interpolated am, the
composite is::

    re = sat16(rnd(yi * cosN(m) - yq * sinN(m), 15))
    im = sat16(rnd(yi * sinN(m) + yq * cosN(m), 15))
    I  = sat16(CARRIER_LEVEL + ya + re)
    Q  = im

``OVERLOAD`` is set in a slot where the saturation that forms re, I or Q changes
its value.


4.3 Block framing and cross-fade
--------------------------------

The load pass builds the block without arithmetic. Point p < 1,024 is sample p
of the previous raw hop, which is 0 in the first block after a datapath reset.
Point p ≥ 1,024 is sample p − 1,024 of the newest raw hop.

The unload sends output word i (0 to 1,023) of the next outgoing hop from result
point 512 + i. The first 32 words are cross-faded with points 1,536 to 1,567 of
the block before, which hold the same input samples and are kept in the 32-word
cross-fade store. For i < 32, separately for I and Q::

    out      = (new * (2i + 1) + old * (63 - 2i) + 32) >> 6
    new      = result point 512 + i
    old      = store[i]            (0 after a datapath reset)
    store[i] = result point 1536 + i   (after its use)

With no iteration (``ITERATIONS`` = 0) new and old are equal, and the output is
the input delayed without change.


4.4 Clip
--------

A clip lane takes a point p with value (I, Q) and the registers ``CLIP_PEAK``
and ``CLIP_FLOOR`` (PEAK and FLOOR, 0 to 32,767). The region of the point
decides what the lane does, as the table shows.

==============================  ======================  ======================
Points                          First iteration         Later iterations
==============================  ======================  ======================
0 to 255, 1,792 to 2,047        Taper                   Pass
256 to 511, 1,568 to 1,791      Pass                    Pass
512 to 1,567                    Clip                    Clip
==============================  ======================  ======================

A passed point is written unchanged. The taper is::

    t     = p            for p < 256
    t     = 2047 - p     for p >= 1792
    Wt[t] = floor(32767 * sin(pi * (t + 0.5) / 512)^2 + 0.5),  t = 0 .. 255
    out   = (rnd(I * Wt[t], 15), rnd(Q * Wt[t], 15))

The clip compares the squared magnitude s = I² + Q², an unsigned 32-bit value,
with the squared limits. The peak test comes first::

    L = PEAK     if s > PEAK^2
    L = FLOOR    else if s < FLOOR^2
    otherwise the point is passed

A point of zero magnitude below a floor above 0 is written as (FLOOR, 0). Any
other limited point is scaled by L / sqrt(s)::

    n     = number of leading zeros of s in 32 bits
    k     = n >> 1
    sn    = s << 2k
    idx   = sn[31:24]                                  (64 .. 255)
    R[i]  = floor(2^19 / sqrt(i + 0.5) + 0.5),  i = 64 .. 255
    mh    = rnd(L * R[idx], 15)
    out_c = sat16(rnd(c * mh, 16 - k))                 for c = I and c = Q

The latency of a lane is fixed, and it is a parameter of the clip unit that the
transform engine reads to time the clip pass.


4.5 Transform passes
--------------------

The twiddle table holds a quarter wave::

    Qt[k] = floor(16384 * cos(2 * pi * k / 2048) + 0.5),  k = 0 .. 512

For an exponent e of 0 to 2,047, with q = e >> 9 and r = e & 511, the cosine and
sine are taken as follows.

======  ================  ================
q       cosT(e)           sinT(e)
======  ================  ================
0       Qt[r]             Qt[512 − r]
1       −Qt[512 − r]      Qt[r]
2       −Qt[r]            −Qt[512 − r]
3       Qt[512 − r]       −Qt[r]
======  ================  ================

A complex value (a, b) is multiplied by a twiddle (wr, wi) as::

    re = rnd(a * wr - b * wi, 14)
    im = rnd(a * wi + b * wr, 14)

Multiplication by j is exact, with j·(a + jb) = −b + ja and −j·(a + jb) = b −
ja. Each transform pass first shifts its inputs by the r of section 4.7, as x' =
rnd(x, r) for each component, and the butterflies use the shifted inputs x'.

Forward passes s = 0 to 4 are radix-4. A group has base b and inputs x_j at
point b + j·span, and x'j is its shifted value::

    y0 = x'0 + x'1 + x'2 + x'3
    y1 = x'0 - j x'1 - x'2 + j x'3
    y2 = x'0 - x'1 + x'2 - x'3
    y3 = x'0 + j x'1 - x'2 - j x'3
    z0 = y0
    zj = yj * (cosT(ej), -sinT(ej)),  ej = (b mod span) * j * 4^s,  j = 1 .. 3
    point b + j*span  <-  sat16(zj),  j = 0 .. 3

Forward pass 5 is radix-2. For each pair of points (a, a + 1) of a group::

    point a      <-  sat16(x'a + x'(a+1))
    point a + 1  <-  sat16(x'a - x'(a+1))

and the bin mask of section 4.6 is then applied. Inverse pass 0 is the same
radix-2 pass without the mask. Inverse passes t = 1 to 5 are radix-4 and use the
groups and exponents of forward pass s = 5 − t::

    v0 = x'0
    vj = x'j * (cosT(ej), +sinT(ej)),  j = 1 .. 3   (not saturated)
    y0 = v0 + v1 + v2 + v3
    y1 = v0 + j v1 - v2 - j v3
    y2 = v0 - v1 + v2 - v3
    y3 = v0 - j v1 - v2 + j v3

Passes t = 1 to 4 write sat16(yj). The last pass (t = 5) normalizes the block
with a = E − 11, where E is the exponent of section 4.7 including the r of this
pass. It writes sat16(yj << a) for a ≥ 0 and sat16(rnd(yj, −a)) for a < 0, with
the shift formed before saturation. The block therefore leaves the inverse FFT
at exponent 0, and neither the clip lanes nor the unload shift.


4.6 Bin mask
------------

The forward FFT leaves bin k of the block in point p, with the digits of k
reversed::

    k[1:0] = p[10:9]    k[3:2] = p[8:7]    k[5:4] = p[6:5]
    k[7:6] = p[4:3]     k[9:8] = p[2:1]    k[10]  = p[0]

The signed bin is kk = k − 2,048 for k ≥ 1,024 and kk = k otherwise. Bins are
750 Hz apart. A point with kk < ``MASK_LOW`` or kk > ``MASK_HIGH`` is written as
0 by forward pass 5. The AM sidebands and the shifted DRM occupy bins −6 to
20 (−4.5 kHz to +15 kHz). The reset values (−10 and 24) add four guard bins on
each side, because the taper spreads every tone over about four bins. In the
model check of the block framing, the carrier with a DRM tone at +10 kHz of
amplitude 4,080, which clips nowhere, leaves a largest error of about 57 LSB on
the played samples against the in-band part of the input at NMAX iterations.
Other steady tones that clip nowhere leave more, and the error grows with the
number of iterations, because every FFT and IFFT round trip adds its rounding.


4.7 Block floating point
------------------------

Each pass (LOAD, CLIP, FFT and IFFT) forms u = v XOR (v >> 15) for each 16-bit
component v that it writes, a masked point counting as 0, and ORs the low 15
bits of u into U. The headroom h of the pass is the number of leading zeros of U
in 15 bits (15 if U = 0).

Each FFT and IFFT pass takes h from the pass before it and shifts its inputs by
r = max(0, G − h), with G = 3 for a radix-4 pass and G = 1 for a radix-2 pass.
FFT pass 0 takes h from the clip pass. The exponent E is the sum of r over the
12 transform passes of one iteration, and it is cleared at each clip pass. The h
of the load pass is not used.


4.8 Polar conversion
--------------------

Each played sample (I, Q) is converted to an envelope and a phase. If I = 0 and
Q = 0 both are 0. Otherwise a CORDIC in vectoring mode uses 18-bit signed x and
y and a 16-bit phase accumulator ph, in which 2^16 is a full turn::

    if I < 0:  x = -I,  y = -Q,  ph = 32768
    else:      x = I,   y = Q,   ph = 0
    for i = 0 .. 15 (both updates use the old x and y):
        if y >= 0:  x, y, ph = x + (y >> i), y - (x >> i), ph + A[i]
        else:       x, y, ph = x - (y >> i), y + (x >> i), ph - A[i]
    A[i]  = floor(atan(2^-i) / (2 * pi) * 65536 + 0.5)
    env   = min(16383, rnd(x * KS, 16))
    phase = rnd(ph mod 65536, 2) mod 16384
    KS    = floor(65536 * 0.5 / K + 0.5)  (19,898),  K = product over i = 0..15 of sqrt(1 + 2^(-2i))

The envelope is about half the magnitude. ``OVERLOAD`` is set when the minimum
limits the envelope.


4.9 Delay matching
------------------

The ``DELAY`` register d counts 1/64 sample, from −512 to 512 (plus or minus 8
samples). The envelope stream is delayed by D = max(d, 0) and the phase stream
by D = max(−d, 0). For a stream x[n] of one value a slot and D = 64a + f with 0
≤ f < 64::

    y[n] = x[n-a] + rnd((x[n-a-1] - x[n-a]) * f, 6)

For the phase the difference is taken modulo 2^14 into −8,192 to 8,191 and y is
taken modulo 2^14. The envelope y is clamped to 0 to 16,383. Both streams hold 0
before their first sample after a datapath reset.

The pair of the sample played in slot n is sent in slot n + 2. The interface
specification, section 7, gives the word schedule on the output bus.


5. Hop buffers
==============

The incoming samples and the outgoing hop share the east pair ``hop_out0`` and
``hop_out1``. In each slot the framer plays the word of the slot at phase 40 and
writes the new composite into the same word at phase 70. At a hop start the pair
therefore holds the complete newest raw hop. The west pair ``hop_in0`` and
``hop_in1`` holds a copy of the previous raw hop.

Load cycle c deals with word c of all four macros. It reads the previous raw
samples 2c and 2c + 1 from ``hop_in`` and the newest raw samples 2c and 2c + 1
from ``hop_out``, writes them as block points {2c, 2c+1, 2c+1024, 2c+1025}, and
copies the newest raw samples into word c of ``hop_in``. It then writes output
samples 2c and 2c + 1 of the unload into word c of ``hop_out``. The load thus
reads each buffer word before it writes it, and does not read and write one
address in the same cycle. The framer holds the load for a cycle when play or
capture needs a buffer port.

The load moves two words a cycle, while the playout moves one word in 75 cycles.
Output word 0 must be written before phase 40 of slot 0, and each later word is
written long before its slot. The order of the accesses to one word in a hop is
therefore fixed: the load reads the raw sample, the load writes the output
sample, play reads it, and capture writes the next raw sample.


6. First-block state
====================

After each datapath reset the chip starts from a defined state, and no unwritten
memory word reaches the datapath. The hops are handled as follows:

* Hop 0 runs no pass. Played samples are forced to 0, and captures fill
  ``hop_out``.
* Hop 1 loads the first block with zeros as its previous raw hop (``hop_in`` is
  not read) and the newest raw hop from ``hop_out``, copying it into ``hop_in``.
  There is no unload, and played samples are still forced to 0. The iterations
  run on the first block as usual.
* From hop 2 on, the load reads the previous raw hop from ``hop_in`` and the
  unload is valid. The cross-fade store starts at 0.

The FIFOs start empty and unprimed, the source histories and the delay lines
hold 0, and ``cur`` is set A. The clip defines its output for a point of zero
magnitude (section 4.4), and a block of zeros needs no special case. The pairs
of the samples played in hops 0 and 1 carry envelope 0 and phase 0, and the
interface specification, section 7, gives the bus before the first pair.


7. Iteration budget
===================

A transform pass issues 512 groups, one a cycle, and then drains its pipeline.
The drain covers the 5-cycle read, the 6-cycle butterfly, the write-lane
register and the 4-cycle write, so a transform pass takes 530 cycles from its
start to its done pulse, and the next pass starts in the following cycle. The
clip pass issues 2,048 / L groups for L lanes and drains through the 7-cycle
clip lane. The load pass issues 512 groups, skips the cycles held for play and
capture, and takes about 530 cycles, against a budget of 800. The iteration
length per lane count follows in the table below. The lengths are those of the
transform engine's unit bench, and the testbench reads the built chip's figure
back as ``ITERATION_CYCLES``.

========  ============  ==============  ================  ========
Lanes     Clip pass     12 transforms   Iteration         NMAX
========  ============  ==============  ================  ========
1         2,067         6,360           8,427             9
2         1,043         6,360           7,403             10
4         531           6,360           6,891             11
========  ============  ==============  ================  ========

NMAX is the largest N with 800 + N × iteration ≤ 76,800, and it is at least 8.
The control unit computes it from ``CLIP_LANES`` with a constant function. An
iteration stays below the limit of 9,000 cycles at each lane count. Three lanes
use the two-lane grouping and the two-lane length.

The chip is built with one lane. At the first synthesis the core held 59,700
logic cells with one lane, 66,500 with two and 79,900 with four (buffers and
ties apart), and one lane comes nearest the planned 32,000. Nine iterations and
the load then need 76,643 cycles of the 76,800 in a hop.

``ITERATIONS`` resets to NMAX and is clamped to it on write (the interface
specification, section 6). The sequencer ends the block when its iteration count
is greater than or equal to the copy taken at the load. The last pass of a block
therefore always ends before the next hop start, and a single-port bank does not
see the load and a running pass at once.


8. Clocking, resets and modes
=============================

The chip has the clocks listed below. The SPI and I2S clocks are asynchronous to
the core clock.

============  ================  ==============  ========================================
Clock         Port              Frequency       Clocks
============  ================  ==============  ========================================
``core_clk``  ``clk_core``      115.2 MHz       Whole core, SRAMs, output registers
``out_clk``   ``out_clk``       38.4 MHz        Generated from ``core_clk`` by a
                                                register, forwarded with the output bus
``spi_clk``   ``spi_sclk``      up to 10 MHz    SPI shift register, bit counter, write
                                                and read handshake
``am_bclk``   ``i2s_am_bclk``   3.072 MHz       AM receiver
``drm_bclk``  ``i2s_drm_bclk``  3.072 MHz       DRM receiver
============  ================  ==============  ========================================

Each crossing synchronizes a single toggle and passes a held value with it. Each
I2S receiver holds a complete frame and toggles a flag, which the core
synchronizes with two flops and an edge detect before it takes the held frame.
The SPI side holds the address and data of a write and toggles a write flag. A
read request is a toggle towards the core, which captures the register into a
holding register and toggles an acknowledge back. The ``mute`` input passes a
two-flop synchronizer. The output bus and ``out_clk`` are registers in the core
domain, and the interface specification, section 7, gives their phase.

The reset pin ``rst_n`` is asserted asynchronously everywhere. It is released
through a reset synchronizer in the core domain and in each I2S domain, and
directly in the SPI domain, whose frame logic is also reset while ``spi_cs_n``
is high. The soft reset, started from ``CONTROL``, resets the core datapath for
16 cycles. All flops have an asynchronous active-low reset, except the
memory-like arrays. The interface specification, section 9, gives what each
reset clears and keeps and its minimum length.

The chip has three timing modes, as the table shows.

================  ============  ==========  ========================================
Mode              test_mode     scan_en     Conditions
================  ============  ==========  ========================================
``func``          0             0           ``core_clk`` at 8.6806 ns, all port
                                            budgets apply
``scan_shift``    1             1           ``core_clk`` at 40 ns (25 MHz), chains
                                            shift
``scan_capture``  1             timed       ``core_clk`` at 40 ns, ``scan_en`` timed
                                            as an input
================  ============  ==========  ========================================

When ``test_mode`` is 1, the SPI, AM and DRM domains are clocked from
``clk_core`` through a clock mux, the reset synchronizers are bypassed and the
soft reset is held off. All flops then form one scan clock domain without lockup
latches.


8.1 Timing exceptions
---------------------

The functional constraints hold the exceptions below. Each has its reason in
the constraints and a proof or a testbench assertion that the hardware behaves
as the exception assumes.

=================================  =====================================  =====================================
Exception                          Reason                                 Proof or assertion
=================================  =====================================  =====================================
Multicycle 2 (setup and hold),     The bus is launched two core cycles    The chip testbench fails any run in
``core_clk`` to ``out_clk``        before the rising edge of ``out_clk``  which the output word changes in a
                                   and held one core cycle after it       cycle other than the one after
                                                                          ``out_clk`` rises (every run, on the
                                                                          RTL and on both netlists)
Hold false path to every scan      ``scan_en`` is 0 in this mode, so no   The equivalence proof of the placed
data pin (SCD), and false path     flop takes its scan input; the scan    netlist against the RTL, with
to them from ``spi_cs_n``          modes time these pins in full          ``scan_en`` and ``test_mode`` at 0,
through the SPI frame                                                     which has no scan path
registers' clear
False path from ``spi_cs_n``       The master does not sample             The interface specification,
through the SPI frame registers'   ``spi_miso`` once ``spi_cs_n`` has     section 5.1. The master samples
clear to ``spi_miso``              risen                                  ``spi_miso`` at edges 17 to 32
                                                                          only, and the shift at edge 32
                                                                          leaves it at 0
=================================  =====================================  =====================================

The SPI frame registers' clear arcs are timed in the functional mode, so that
``spi_cs_n`` rising at its minimum input delay after edge 32 (or edge 8) is
checked against the hold and setup of the handshake registers that take the
frame registers' outputs. The clear arcs of every other register are not
timed.

These untimed arcs include the soft reset's paths into the registers that it
keeps. The datapath reset is launched by the flop ``dp_released`` at a core
clock edge, and in that cycle the datapath registers clear or preset while
registers outside the datapath reset take some of their outputs. No proof
covers these paths, and in the cycle in which the soft reset asserts they
stand as follows.

=================================  ======================================  ========================================
Register                           Reached through                         Effect of a late change
=================================  ======================================  ========================================
``STATUS`` bit 2 (``SLIP_DRM``)    The DRM FIFO's slip flag                A slip registered in the cycle before
                                                                           can be lost, or leave the bit
                                                                           metastable for part of a cycle, which
                                                                           ``flag_irq`` samples in the next
``STATUS`` bit 4                   ``hop_start``, ``hop_index[1]`` and     ``low_set`` can pulse and set the bit
(``ITERATIONS_LOW``, release       ``ITERATIONS_DONE``                     in steady operation with
2.1)                                                                       ``ITERATIONS`` at 8 or more, which
                                                                           reports a short block that did not
                                                                           happen
Read holding register              The counters through the read           None. Its clock gate opens only at a
                                   multiplexer                             read request, and no read can meet
                                                                           the pulse (the interface
                                                                           specification, section 10)
DRM FIFO storage (no reset)        The FIFO's write pointer                None. The datapath reset holds the
                                                                           storage clock gate's enable off in
                                                                           the same cycle, and the FIFO restarts
                                                                           empty, so every word is written
                                                                           before it is read
=================================  ======================================  ========================================

Timed with every clear arc, the paths into the other kept registers (``STATUS``
bits 0, 1 and 3 and the AM FIFO's storage) and into both storage clock gates
meet setup and hold. ``make soft-reset-paths`` times them all on each release
and fails where one misses. Releases 1.0 and 1.1 meet every path, and releases
2.0 and 2.1 miss setup at the slow corner on the four registers above, which
the project's open items list with their slacks.


9. Scan
=======

All flops are scanned, and they form four chains of equal length, within one
flop, from ``scan_in[3:0]`` to ``scan_out[3:0]``. The chains are ordered by
placement, and no chain ends on the first stage of a synchronizer. The clock
gates are ``sg13g2_slgcp_1`` cells with their test enable on ``scan_en``, which
lets the gated register banks shift. ``scan_en`` is buffered as a tree. The
SRAMs are not scanned and their BIST ports are tied off. During test the tester
holds ``rst_n`` high and ``spi_cs_n`` low.


10. Floorplan
=============

10.1 Core and die size
----------------------

The core is square, and its side follows from a starting utilization of 53%. The
utilization is the cell area of the netlist entering the floorplan, with scan
flops, plus the macro area, divided by the core area less the keep-out. The
derivation uses the figures of the table below. They are derived again from the
synthesized netlist by the floorplan script, and the outline is fixed at RTL
freeze.

==========================  ==============  ========================================
Item                        Value           Source
==========================  ==============  ========================================
Bank macros                 0.638 mm²       8 of 416.64 x 191.34 um, macro LEF
Hop buffer macros           0.603 mm²       4 of 685.49 x 219.77 um, macro LEF
Standard cells              1.08 mm²        Synthesized netlist with one clip
                                            lane, flops at scan-flop area
Keep-out                    0.09 mm²        300 x 300 um at the south-west corner
Starting utilization        53%             Requirement
Core side                   2,113.44 um     Derived below
Pad ring inset              140 um          Seal ring offset 70 um and bond pad 70
                                            um
Pad depth                   180 um          Pad LEF
Core ring and clearance     40 um           Each side
Die side                    2,839.20 um     Derived below
==========================  ==============  ========================================

The core side S solves (1.08 + 1.24) mm² / (S² − 0.09 mm²) = 0.53, which gives
S = 2,112 um, rounded up to the row and site grid as 2,113.44 um (run place-1).
The plan's estimate of 0.75 mm² of cells gave 1,960 um. The pad ring places the
pad cells 140 um inside the die edge and is 180 um deep, and the core ring and
clearance take 40 um more on each side. The die is therefore S + 2 × 360 um,
rounded to the 30.24 um grid as S + 2 × 362.88 um = 2,839.20 um. Each side holds
its 16 pads of 80 um between two 180 um corner cells.

The south-west 300 x 300 um of the core is a hard keep-out for cells and macros.

RTL freeze is declared at commit 18fed9a, once coverage and mutants passed at
sign-off (run signoff-1). The outline of the frozen netlist is a core of
2,113.44 um and a die of 2,839.20 um, and it stays fixed from then on. An RTL
change after the freeze needs a reason from a report, a review or a failing
test, named in its commit.

The core box ends on its last whole row: 2,113.44 um wide and 559 rows of
3.78 um, 2,113.02 um, high (4.466 mm² of core). Before, the box was square and
its top 0.42 um held no row. The die stays 2,839.20 um square.


10.2 Macro placement
--------------------

The banks keep their unrotated orientation, in which the signal pins lie on
Metal2 along one long edge and the supply pins on Metal4 run upright. Set A is a
row along the north edge (R0, pins facing south). Set B is a row along the south
edge (MX, pins facing north), except ``bank_b0``, which the keep-out displaces
to sit above it at the west end. Four banks and three 40 um gaps need 1,787 um,
which leaves about 160 um at each end of the 2,113 um side.

The hop buffers form two facing pairs in the middle band, with the upper macro
in R0 and the lower in MX. The ``hop_in`` pair is at the west end and the
``hop_out`` pair at the east end. The channel of each pair opens towards its
pads and towards the centre, and it holds the source path (west) or the polar
output (east). The composite crosses the core to the ``hop_out`` pair once a
slot, through registers. The transform engine, crossbars, clip lanes and
sequencer fill the centre between the two rows. The clock pad's net and the
signals of the north pads cross set A in the gap between ``bank_a1`` and
``bank_a2``. The pads are placed as the interface specification, section 2,
lists them.


10.3 Bank read and write paths
------------------------------

The figures of this section are those of the routed layout that run
signoff-4 signed off (commit 3446f49), written by the layout figure scripts
(``make layout-figures``) and timed in the functional mode with the wires
extracted by the platform's rules.
Setup counts at the slow corner (1.08 V, 125 C) and hold at the fast corner
(1.32 V, −40 C). The kit's SRAM views stop at −55 C, so the fast-corner figures
of the stages that start or end at a macro (R2, R3 and W4) come from the macros
at −55 C with the standard cells at −40 C. They are marked with a dagger.
``make layout-figures`` writes the figures again into ``bank_paths.txt`` among
the layout's reports, and the tables of places, distances and slacks below
copy its blocks.

The twelve macros stand as the next table gives. The place is the lower-left
corner in die coordinates, the pin edge is the edge that holds the macro's
signal pins, and the port is the bank port of the transform engine
(``u_core.u_fft.g_port[p]``) whose input register drives the bank's address.

============  ====================  ===========  ========  ====
Macro         Place (um)            Orientation  Pin edge  Port
============  ====================  ===========  ========  ====
``bank_a0``   458.82, 2,284.56      R0           South     0
``bank_a1``   915.78, 2,284.56      R0           South     1
``bank_a2``   1,372.26, 2,284.56    R0           South     2
``bank_a3``   1,828.74, 2,284.56    R0           South     3
``bank_b0``   458.82, 662.88        MX           North     4
``bank_b1``   915.78, 362.88        MX           North     5
``bank_b2``   1,372.26, 362.88      MX           North     6
``bank_b3``   1,828.74, 362.88      MX           North     7
``hop_in0``   362.96, 1,519.39      R0           South     −
``hop_in1``   362.96, 1,099.61      MX           North     −
``hop_out0``  1,790.48, 1,519.39    R0           South     −
``hop_out1``  1,790.48, 1,099.61    MX           North     −
============  ====================  ===========  ========  ====

The stages of section 3 are timed between the registers of the table below.
Names stand below ``u_core.u_fft``, and ``p`` is the bank's port. Edge 0 of a
write is the engine's write lane register, which takes the butterfly's output,
the clip lanes' results or the framer's words.

=====  =====  =====================  ================================  =================================
Stage  Edges  Name                   Launch                            Capture
=====  =====  =====================  ================================  =================================
R1     0, 1   Address to bank        ``u_address_generator.lane_*``    ``g_port[p].u_port.input_*``
R2     1, 2   Bank takes address     ``g_port[p].u_port.input_*``      Macro pins ``A_ADDR``, ``A_MEN``,
                                                                       ``A_REN``
R3     2, 3   Data captured          Macro, ``A_CLK`` to ``A_DOUT``    ``g_port[p].u_port.output_*``
R4     3, 4   Read transport         ``g_port[p].u_port.output_*``     ``g_port[p].u_port.transport_*``
R5     4, 5   Crossbar to butterfly  ``g_port[p].u_port.transport_*``  ``input_data``, ``input_valid``,
                                                                       ``input_tag``, ``rd_valid``
W1     0, 1   Write crossbar         ``write_lane_*``                  ``g_port[p].u_port.crossbar_*``
W2     1, 2   Write transport        ``g_port[p].u_port.crossbar_*``   ``g_port[p].u_port.carry_*``
W3     2, 3   Data at bank           ``g_port[p].u_port.carry_*``      ``g_port[p].u_port.input_*``
W4     3, 4   Bank takes data        ``g_port[p].u_port.input_*``      Macro pins ``A_DIN``, ``A_WEN``,
                                                                       ``A_ADDR``, ``A_MEN``
=====  =====  =====================  ================================  =================================

The registers of each group lie at the median distances of the next table, in
um. A distance is the Manhattan distance from the register's cell centre to the
nearest pin of the bank's port (clock, controls, address and data).

=======  =======  ========  ======  =========  =========  =======  ========  =====
Bank     Address  Input     Output  Transport  Butterfly  Lane     Crossbar  Carry
         (R0)     (R1, W3)  (R3)    (R4)       (R5)       (W0)     (W1)      (W2)
=======  =======  ========  ======  =========  =========  =======  ========  =====
bank_a0  1,732.3  840.5     41.5    983.3      1,350.8    1,291.6  905.8     876.6
bank_a1  1,275.3  891.3     136.2   548.9      893.9      915.2    968.2     955.1
bank_a2  1,054.5  758.0     36.2    319.2      534.6      1,133.3  898.1     809.8
bank_a3  1,368.0  898.5     34.1    330.0      669.4      1,589.8  1,040.1   952.9
bank_b0  1,025.7  93.4      49.4    1,310.3    1,726.5    804.4    216.1     169.0
bank_b1  868.8    466.9     314.4   944.5      1,569.6    833.0    723.7     569.1
bank_b2  680.2    449.6     487.8   1,013.0    1,202.4    948.0    764.2     508.6
bank_b3  962.0    441.2     385.4   1,221.1    1,341.9    1,404.5  823.2     613.1
=======  =======  ========  ======  =========  =========  =======  ========  =====

The plan first placed the input and output registers within 100 um of the
bank's pins. No rule holds them there, as the decision below explains, and
the input registers of seven banks lie at
a median of 441 to 899 um, and only those of ``bank_b0`` within 100 um. The
output registers lie within 50 um at ``bank_a0``, ``bank_a2``, ``bank_a3``
and ``bank_b0``, and at 136 to 488 um at the other four.

Each stage has the setup slack of the next table at the slow corner, in ns.

=====  =======  =======  =======  =======  =======  =======  =======  =======
Stage  bank_a0  bank_a1  bank_a2  bank_a3  bank_b0  bank_b1  bank_b2  bank_b3
=====  =======  =======  =======  =======  =======  =======  =======  =======
R1     +2.557   +3.492   +3.865   +3.670   +3.033   +3.301   +3.814   +3.608
R2     +5.505   +5.043   +5.773   +5.753   +5.925   +6.322   +6.055   +6.084
R3     +0.810   +0.972   +0.901   +0.850   +1.046   +0.874   +0.797   +0.816
R4     +5.946   +6.053   +5.260   +5.701   +5.295   +5.499   +6.317   +4.672
R5     +5.518   +5.749   +5.881   +5.398   +5.423   +5.359   +5.860   +5.274
W1     +1.864   +2.081   +2.499   +1.849   +1.147   +2.063   +2.466   +1.729
W2     +5.402   +5.160   +5.457   +5.600   +5.708   +5.435   +5.899   +5.355
W3     +4.532   +5.607   +5.787   +5.781   +4.100   +5.090   +5.581   +5.454
W4     +5.973   +5.857   +6.218   +5.753   +6.306   +6.557   +6.581   +6.084
=====  =======  =======  =======  =======  =======  =======  =======  =======

The hold slack at the fast corner is given below, in ns.

=====  =======  =======  =======  =======  =======  =======  =======  =======
Stage  bank_a0  bank_a1  bank_a2  bank_a3  bank_b0  bank_b1  bank_b2  bank_b3
=====  =======  =======  =======  =======  =======  =======  =======  =======
R1     +0.561   +0.545   +0.438   +0.324   +0.552   +0.538   +0.374   +0.354
R2†    +0.226   +0.169   +0.129   +0.150   +0.169   +0.152   +0.123   +0.147
R3†    +2.284   +2.222   +2.138   +2.269   +2.160   +2.210   +2.148   +2.231
R4     +0.281   +0.216   +0.181   +0.234   +0.176   +0.194   +0.143   +0.169
R5     +0.296   +0.317   +0.264   +0.321   +0.277   +0.332   +0.277   +0.388
W1     +0.355   +0.325   +0.350   +0.371   +0.295   +0.312   +0.365   +0.388
W2     +0.180   +0.194   +0.235   +0.144   +0.180   +0.186   +0.166   +0.170
W3     +0.246   +0.187   +0.200   +0.183   +0.235   +0.240   +0.210   +0.193
W4†    +0.134   +0.158   +0.122   +0.122   +0.094   +0.120   +0.099   +0.116
=====  =======  =======  =======  =======  =======  =======  =======  =======

``bank_b0``, which sits above the keep-out at the west end, is the farthest
bank. The median distance of its address and butterfly input registers from its
pins is 1,680.8 um, and its write crossbar stage W1 has the least setup slack of
any write stage, +1.147 ns. The bank stage with the least setup slack is the
macro's access R3 of ``bank_b2``, +0.797 ns, which allows a period of 7.884 ns
(126.8 MHz). On this layout the butterfly path from ``u_core.u_fft.radix2`` to
``u_core.u_fft.u_butterfly.y1s[17]`` fails first when the clock is raised,
because it has +0.516 ns and allows 8.165 ns.

No region or placement rule is set for the bank port registers. The read and
write latencies are the counts of registers between the edges of section 3,
fixed in the RTL, and a placement change can alter a read only by failing the
setup or hold of one of its stages. Every stage is a path between registers or
between a register and a macro, which the sign-off timing covers in every mode
and at every corner, so an ECO that broke one would fail sign-off. The figures
show no stage that a region would make safer. The distance of the output
registers hardly moves R3, whose delay is mostly the macro's derated access of
6.8 ns. The three banks whose output registers lie at 314 to 488 um keep +0.797
to +0.874 ns, against +0.810 to +1.046 ns at the four banks within 50 um. The
input registers keep at least +5.043 ns of setup in R2 and W4 at their present
distances, while their hold into the macro's pins falls as they come closer. At
the slow corner ``bank_b0``, whose input registers are the nearest, has
+0.235 ns in W4 against +0.278 to +0.471 ns at the other banks, and at the fast
corner it has the least hold of all bank stages, +0.094 ns (W4†). A region of
100 um around the pins would therefore take hold margin at the macro inputs from
every bank and gain little in R3. That hold at the macro inputs is the margin to
watch after an ECO.


11. Power grid and clock tree
=============================

The grid uses Metal1 rails along the standard-cell rows, Metal5 stripes over the
standard-cell area and across the Metal4 supply pins of each macro, and
TopMetal1 and TopMetal2 straps with a core ring on the top metals. The six core
supply pad pairs feed the ring, with at least one pair on each side but the
east. Signals route on Metal1 to Metal5. The static IR drop must stay within
2.5% (30 mV of 1.2 V) on each rail at the activity of the sustained workload,
and the DC current densities within the kit's EM limits. The chip is one level
and takes the whole budget.

The clock tree is rooted at the core centre. The clock pins of the banks and
their input and output registers sit on one balanced branch for each row, which
gives all banks the same latency. Each gated branch gets a tree.


12. Verification
================

The reference model implements sections 4 to 6 bit for bit and generates the
stimulus and the expected output words of the testbench. The bank map and the
pass groupings of section 2 are verified by the model's exhaustive check over
all passes, and by the testbench, which counts bank conflicts on each pass of
the workload. The latencies of section 3, the iteration length and the
iterations per hop of section 7 are read back by the testbench from the
registers after the first iteration of hop 1, before any output word depends
on the banks, and again at the end of the workload. The checks and what they cover are listed below.

==================  ============================================================
Check               Covers
==================  ============================================================
Model check         Bank map and groupings, bypass identity, a steady tone with
                    no clipping, an isolated peak near a block start
workload            Output against the model over 6 hops at NMAX, throughput and
                    bank figures, activity for power
delay               Delay matching at +512 and −512
mute                ``mute`` during takes
iterations          ``ITERATIONS`` at 0, NMAX + 1 and 255, a change in mid-block
drm_slip            DRM underrun and repeat after two missing frames
soft_reset          Soft reset in mid-hop and mid-pass, with an odd frame count
spi                 Frames right after resets, back-to-back frames, early
                    ``spi_cs_n``, read-back
resets              Each reset alone at its minimum length, all together from a
                    random state
clip_limits         DRM sweep alone, so the clip floor and peak scaling meet
                    every leading-zero pair of the squared magnitude
reset_spi           Pin reset in each core cycle of an SPI read handshake, soft
                    reset against the start of the next frame, first access
                    after each
reset_i2s           Pin reset and soft reset in each core cycle of the AM and
                    DRM frame hand-over, output against the model after each
Sign-off check      Timing in all modes, pads, IR drop, DRC and LVS, four-state
                    reset simulation, scan shift, floorplan figures
==================  ============================================================

In the testbench runs frame i of each I2S input completes 3,600 + 2,400 i core
cycles after the hop timer starts, so takes 0 to 2 find the FIFOs unprimed. The
last soft reset of the soft_reset run is issued after 33 frames with the inputs
running, and there frame 33 completes after 1,200 cycles as the first frame of
the new run.


13. ECO 1: clip activity registers (release 1.1)
================================================

Release 1.1 adds the read-only registers ``CLIP_PEAK_POINTS`` and
``CLIP_FLOOR_POINTS`` of the interface specification, section 6.1. The change
is made as a functional ECO on the routed release 1.0 database. The released
RTL, constraints, flow scripts and sign-off configuration stay as they are, so
that the release database is rebuilt unchanged, and the RTL change is a patch
that is applied to a copy. Release 1.0 has no spare cells, so the change can't
be made in the metal layers alone.

13.1 Logic
----------

The change touches three places. The registers are listed in the table below.

================  ====================================  =====  ======================  ===================
Module            Registers                             Flops  Clock                   Loaded
================  ====================================  =====  ======================  ===================
``clip_lane``     ``first_1``, ``first_2``              2      Lane pipeline gate      Each pipeline cycle
``clip_lane``     ``peak_hit``, ``floor_hit``           2      Lane pipeline gate      Each pipeline cycle
``ctl_counters``  ``peak_running``, ``floor_running``   22     Core clock, ungated     Each cycle
``ctl_counters``  ``peak_points``, ``floor_points``     22     Event counter gate      Hop start
================  ====================================  =====  ======================  ===================

The lane carries the first-iteration flag of each point down to the limit
compare and registers one flag for a point brought down to the peak and one
for a point raised to the floor, with the priority of the clip rule of section
4.4. The running counts add the flags of all lanes in every cycle and restart
at the hop start, where the two registers load them beside ``ITERATIONS_DONE``.
The running counts are not gated, because they count in cycles that neither
the timer gate nor the event gate of the counters enables, and a new gate
would need a branch of the routed clock tree of its own. The read mux gains
the two addresses, which changes the next state of ``read_hold[10:0]``. No
other register's next state changes.

13.2 Cones
----------

The patched RTL is synthesized with the release's script and constraints. The
two synthesized netlists are compared by random simulation of every net, with
each register, macro and pad output driven by the same random words in both.
A register input whose function differs, and every input of a new register,
is rewired. Its new cone reuses each net that has the same function in the
release netlist, found in the routed database by the name of its driving cell
and pin, and copies only the gates that have none. Released gates left
without a load are removed. A net that takes either value in fewer than 64
of the 16,384 patterns is never matched, because two rare functions, such as
two carries of a counter, can agree on every pattern and still differ. Such a
function is copied rather than reused. Equivalence
of the final netlist with the patched synthesis proves the result.

13.3 Placement, clock and scan
------------------------------

The new cells are placed by the legalizer with every released cell held in
place. A new register starts at the centre of the released registers of its
module and a gate at the mean of the cells that it connects to. Fill cells
are taken out for the legalizer and put back wherever no new cell lies.

A new input joins the nearest net of the released buffer tree of its source
that has fewer than 8 loads, and where a full net is far nearer, the nearest
load and the new pin move to a new buffer. A clock pin joins a leaf of its
tree that clocks only flops and has room within 150 um; the leaves of macros
and of clock gates are balanced ahead of the flops and take no new flop.
Otherwise a new leaf cell, of the master of the nearest such leaf's driver,
is placed at the new flop and hangs at that leaf's depth: on the leaf's parent
net if it has room, or else below a copy of each tree cell between that
parent and the nearest net above it with room, placed beside the cell it
copies. The new flops therefore pass as many tree cells as their neighbours
and keep the tree's polarity. The running counts take leaves of the core clock
tree, the loaded registers leaves below the event gate and the lane flags
leaves below the lane's pipeline gate.

The four chains keep the lengths that section 9 deals them, equal within one
flop. The new flops, in nearest-neighbour order, are shared out to reach
those lengths, and each share joins its chain behind the chain's released flop
nearest to the share, handing the chain on to that flop's old successor. Their
scan enable joins the ``scan_en`` tree in the same way as a data input.

13.4 Routing and repair
-----------------------

The nets whose pins changed lose their wires and are routed incrementally with
the release's layers and capacity, after which the antenna check and repair
run until clean and fill cells close the gaps. Hold is then checked at the
fast corner in each mode, one mode at a time, and a path that starts or ends
at a new cell and has less than the release's margin of 0.05 ns gets delay
cells before its endpoint. Released paths are not repaired. The seal ring and
the fill of the GDS are made as for the release.

13.5 Verification
-----------------

The ECO's testbench is the release's testbench with a patch. It checks both
registers at every hop of every run that has expected data against the
reference model, which counts as section 6.1 of the interface specification
states. The runs that differ from the release are listed below. Every other
run is the release's and passes unchanged on the patched RTL.

===========  ==================================================================
Run          Covers
===========  ==================================================================
clip_peak    A peak limit of 12,000, with 294 to 816 peak points in a hop.
             Reads whose request meets the load and one cycle later, a soft
             reset and a pin reset in the first clip pass
clip_floor   A floor limit of 9,000, with ``ITERATIONS`` at 0 in one hop
mute_slip    The release's mute and drm_slip runs in one run, so that the
             testbench stays at twelve runs
resets       The release's checks, and the pin and soft resets in each cycle
             from two before to two after the hop start that loads the
             registers, at their minimum lengths, each followed by a read
===========  ==================================================================

Sign-off runs the testbench on the patched RTL, the ECO's synthesized netlist
and its routed netlist, and proves the routed netlist equal to the patched
synthesis. The release's own scripts run on the ECO as on the release, and
the routed netlist is also proved equal to the patched RTL
(``make eco-equivalence``).

Cases that the chip-level runs cannot reach within their time are covered by
a unit testbench of the patched clip unit and counters (``make
eco-clip-counts``). It runs once with one lane, as the chip is built, and once
with two lanes, the modules' default, where the counter adds two flags a
cycle. Both runs take the same cases from the reference model and check each
flag and count in every cycle. With one lane every point takes a cycle of its
own, so points that share a cycle on two lanes follow in consecutive cycles.
The cases are listed below.

==================  ==========================================================
Case                Points and limits
==================  ==========================================================
Square edges        Squared magnitude exactly at each limit's square and one
                    step either side, zero points, full-scale points
Floor above peak    Peak 1,000 and floor 2,000: points above the peak count
                    as peak points only, points at or below it as floor
                    points
Floor 0 and 1       No floor point at 0, zero points at 1
Region edges        Points 255, 256, 511, 512, 1,567, 1,568 and the taper
Later passes        The same points with the first-pass flag low, and a later
                    pass right after a first one
Held limits         Limit registers written inside a pass, which the clip
                    unit holds until the pass ends
Hop end             Flags in the hop end cycle (loaded) and the cycle after
                    it (new hop), a hop whose only flags are in its hop end
                    cycle (one hop a point with one lane), hop ends in two
                    cycles in a row
Bubbles             Reads with the valid bit low inside a pass and reads with
                    it high outside one
Block               2,048 random points with 256 on a limit, against the
                    model's count of the whole block
Reset               A datapath reset with flags in flight
==================  ==========================================================

Each run checks four values a cycle, as the following table gives.

=====  ======  ======
Lanes  Cycles  Checks
=====  ======  ======
1      2,522   10,088
2      1,406   5,624
=====  ======  ======

Five mutated copies of the RTL are run at both lane counts. Four lie in logic
that the one-lane chip contains and must fail the one-lane run: either compare
made non-strict, the load taking the running count without the last cycle's
flags, and later passes counted. The fifth adds the first lane's floor flag in
place of the second lane's, which only a build of two or more lanes contains,
and must fail at least one run. It passes the one-lane run and fails the
two-lane run.


14. Compact derivative (release 2.0)
====================================

Release 2.0 is a cost-down derivative of release 1.1. It carries release 1.1's
function bit for bit (the RTL with ECO 1's patch), its pinout, package, clocks,
modes and constraints, and every target of the specification, on a die 15%
smaller than release 1.0's. It is laid out anew from ECO 1's synthesized
netlist, and it carries spare cells, so that its later fixes can be made in the
metal layers alone. Releases 1.0 and 1.1 keep their own scripts and settings
unchanged. The derivative's settings (``flow/compact``) include the release's
and change only the outline, the placement density and the spare cells.

14.1 Outline
------------

The die may take at most 85% of release 1.0's 8,061,057 um², which is
6,851,000 um². The outline script takes the largest square die within that
area whose core keeps the release's ring margin of 362.88 um a side and a width
of whole 0.48 um sites. The core box ends on its last whole row, as in
release 1.0. The table below compares the two outlines.

==========================  ==============  ==============
Item                        Release 1.0     Release 2.0
==========================  ==============  ==============
Die side                    2,839.20 um     2,617.44 um
Die area                    8,061,057 um²   6,850,992 um²
Core                        2,113.44 x      1,891.68 x
                            2,113.02 um     1,890.00 um
Rows                        559             500
Starting utilization        52.78%          66.46%
==========================  ==============  ==============

The same 1.076 mm² of cells (flops at their scan twins' area) and 1.240 mm² of
macros over 3.485 mm² of core less the keep-out give a starting utilization of
66.46%. The specification's 53% can't hold on this die, because 53% needs a
2,112 um core and an 8.05 mm² die, so the derivative's own figure of 66.6%
replaces it, with the usual 2 points of tolerance. The floorplan check holds
the placed layout to it. Every other target of the specification holds as for
release 1.0.

14.2 Macro placement
--------------------

The bank rows keep release 1.0's arrangement, and the release's macro script
places them from the core's size without a change. The hop buffer pairs
stand at the west and east edges as in release 1.0, but each pair turns its
pins away from the other macro (``HOP_FACING``). Facing each other, both
incoming buffers opened into one channel that the core's west edge closes,
and every net to the logic inside it left by its east mouth, which stayed
above the global router's share with the channel at 200 um and at 240 um
(runs compact-2 and compact-3, section 2). Facing outward, each buffer opens
into a gap of 364 um towards a bank row, and the two buffers of a pair stand
40 um apart, which their halos fill. Unset, the script keeps release 1.0's
places. The places of the final layout (run compact-3) are listed in the
next table, in die coordinates.

============  ====================  ===========  ========
Macro         Place (um)            Orientation  Pin edge
============  ====================  ===========  ========
``bank_a0``   363.30, 2,061.54      R0           South
``bank_a1``   819.78, 2,061.54      R0           South
``bank_a2``   1,276.26, 2,061.54    R0           South
``bank_a3``   1,733.22, 2,061.54    R0           South
``bank_b0``   363.30, 662.88        MX           North
``bank_b1``   819.78, 362.88        MX           North
``bank_b2``   1,276.26, 362.88      MX           North
``bank_b3``   1,733.22, 362.88      MX           North
``hop_in0``   362.96, 1,477.88      MX           North
``hop_in1``   362.96, 1,218.11      R0           South
``hop_out0``  1,568.72, 1,477.88    MX           North
``hop_out1``  1,568.72, 1,218.11    R0           South
============  ====================  ===========  ========

The bank rows need 1,786.56 um and leave 104.7 um of the core's width, which
the script gives to the east end, since the clock pad lies west of the middle
of the north side. The channels compare with release 1.0 as the following
table gives.

=====================================  =========  ============  ============
Channel                                Release    Release 2.0,  Release 2.0,
                                       1.0 (um)   compact-2     compact-3
                                                  (um)          (um)
=====================================  =========  ============  ============
``bank_b0`` to ``hop_in1``             245        134           364
Inside the ``hop_in`` pair             200        200           40 (halos)
``hop_in0`` to ``bank_a0``             545        434           364
Between the hop buffer pairs           742        520           520
North row, east of ``bank_a3``         160        105           105
=====================================  =========  ============  ============

The global route of run compact-3 places 739 tracks on 671 gcell edges above
the global router's share, 208 of these edges near the ``hop_in`` pair, and
no edge is short of tracks. Its tightest area, at the core's west edge
beside ``hop_in1``'s pins, takes 110% of what detailed routing can fill. In
run compact-2 the figures were 4,268 tracks on 2,056 edges, 827 of them at
the channel's mouth, and 133%. Both layouts route without a violation.

14.3 Bank read and write paths
------------------------------

Every bank keeps the pipeline of section 3, so the read takes five cycles and
the write four, and the routed layout times each stage. The capture stage R3
runs from the bank's clock through its 6.4 ns clock-to-output at the slow
corner into the bank port's output registers, and leaves about 2 ns for
wire. Each bank's output registers are therefore held in a region 60 um deep
in front of the bank's pins, just outside its halo, and the transport stage
R4 takes the distance to the middle of the core. The regions are found by
query, from the registers that each bank's data outputs feed. The input
registers (R1, W3) are left where the placer puts them, because their
address stage R1 has less slack than the bank stage R2 behind them.

The layout figure scripts write the figures of section 10.3 for the
derivative into its layout reports (``bank_paths.txt``, ``make
compact-checks``), timed in the functional mode with the wires extracted by
the platform's rules. The registers lie at the median distances of the next
table, in um, from the nearest pin of the bank's port, for the routed layout
of run compact-3.

=======  =======  ========  ======  =========  =========  =======  ========  =====
Bank     Address  Input     Output  Transport  Butterfly  Lane     Crossbar  Carry
         (R0)     (R1, W3)  (R3)    (R4)       (R5)       (W0)     (W1)      (W2)
=======  =======  ========  ======  =========  =========  =======  ========  =====
bank_a0  1,156.5  318.6     75.4    902.7      1,858.5    1,102.1  995.6     877.5
bank_a1  700.1    312.1     76.0    114.7      1,402.0    824.6    721.4     522.2
bank_a2  586.5    631.0     76.5    99.6       1,017.6    862.2    756.1     715.2
bank_a3  972.4    797.3     75.6    911.3      1,147.3    1,312.4  989.7     896.1
bank_b0  1,203.8  281.2     75.3    117.0      1,020.9    863.1    323.6     296.9
bank_b1  1,047.3  638.2     75.8    99.2       864.5      741.9    724.4     696.2
bank_b2  923.9    586.6     75.5    118.2      492.9      911.1    690.2     613.7
bank_b3  1,316.3  454.1     75.4    378.1      612.7      1,368.1  957.3     733.9
=======  =======  ========  ======  =========  =========  =======  ========  =====

The setup slack of each stage at the slow corner follows, in ns.

=====  =======  =======  =======  =======  =======  =======  =======  =======
Stage  bank_a0  bank_a1  bank_a2  bank_a3  bank_b0  bank_b1  bank_b2  bank_b3
=====  =======  =======  =======  =======  =======  =======  =======  =======
R1     +2.244   +2.810   +2.993   +2.551   +2.350   +2.792   +2.822   +2.881
R2     +6.092   +6.249   +6.419   +6.433   +5.861   +5.605   +6.287   +6.118
R3     +1.197   +1.190   +1.075   +0.942   +1.297   +1.275   +1.095   +1.104
R4     +2.852   +4.415   +3.206   +4.170   +4.687   +5.852   +5.834   +5.228
R5     +3.459   +3.759   +5.024   +4.339   +4.086   +4.740   +5.314   +4.509
W1     +1.456   +2.954   +2.423   +2.511   +1.717   +2.604   +2.296   +1.951
W2     +3.250   +5.381   +5.661   +5.422   +3.238   +4.505   +3.657   +4.971
W3     +3.179   +5.088   +4.801   +5.347   +2.367   +3.709   +4.633   +5.021
W4     +6.092   +6.249   +6.487   +6.308   +5.861   +5.605   +6.334   +6.351
=====  =======  =======  =======  =======  =======  =======  =======  =======

Every output register lies within 83.5 um of its bank's pins. The least
stage is R3 of ``bank_a3`` at +0.942 ns, and ``bank_a0``'s R3 keeps
+1.197 ns, against +0.121 ns with its output registers a median 703 um away
in run compact-2. Where the transport registers followed the output
registers towards the bank, the crossbar stage R5 to the butterfly takes the
distance and keeps at least +3.459 ns. The least hold slack of a stage is
+0.110 ns at the slow corner and +0.015 ns at the fast corner, both into a
bank's data pins (W4). The sign-off run times every stage again at each
corner.

14.4 Standard-cell density
--------------------------

The cells fill about 54% of the area that macros, halos and the keep-out leave
at global placement, against 37% in release 1.0, so the placement density is
raised from 0.55 to 0.64. After placement repair the floorplan check reads
68.2% utilization on the placed layout of run compact-1. With the clock tree
and the routed layout's repair cells the utilization is 70.8% (run
compact-3).

14.5 Power grid
---------------

The grid of section 11 is kept at the same pitches. The core draws the same
current over a smaller area, and the farthest point from the six core supply
pad pairs lies closer to them. The review's mesh estimate puts the worst
static drop at the workload's power at 0.6%, mid-way up the east edge, which
has no core pad. The sign-off run's drop figures of each rail are in the
README.

14.6 Spare cells
----------------

Spare cells are created after global placement, where the density of the
placed logic is known, and are fixed once legalized. Each cluster holds the
cells of the next table, with every unused input tied low through three tie
cells of at most eight loads each.

======================  =====  ===========================================
Cell                    Count  Use
======================  =====  ===========================================
``sg13g2_inv_2``        2      Inversion, buffering of one load
``sg13g2_nand2_1``      2      Gating, AND with an inverter
``sg13g2_nor2_1``       2      Gating, OR with an inverter
``sg13g2_a21oi_1``      1      AND-OR
``sg13g2_mux2_1``       1      Selection, a held register
``sg13g2_xor2_1``       1      Inversion under control, parity
``sg13g2_buf_2``        1      Buffering
``sg13g2_sdfrbpq_1``    1      A new register bit
======================  =====  ===========================================

The core is divided into bins of 150 um. Each bin gets its share of the
clusters in proportion to the logic cells placed in it, and each cluster takes
one run of sites at the centre of its part of the bin's cells, clear of the
halos, the macros and the keep-out. In run compact-1, 59 clusters hold 649
spare cells, 1.00% of the 64,884 logic cells at global placement, and 177 tie
cells. The largest distance from a logic cell to the nearest cluster is
691 um, in the sparse logic east of ``bank_b3``, and the mean 104 um (design
review, section 2).

Every flop is scanned, the spare ones too. A spare flop is clocked from the
core clock that its neighbours take, so the clock tree gives it the nearest
leaf, takes the reset of the nearest core flop and ``scan_en``, and only its
data input is tied. The stitching then deals all 8,542 flops into four chains
of 2,135, 2,136, 2,135 and 2,136.

A metal-only change uses a spare gate by cutting the tie connection of the
inputs it needs and the net it drives, and wiring the spare's inputs and
output instead. A spare flop takes a new data input from its D pin and gives
its output from Q, which also feeds the next flop's scan input, and keeps its
clock, reset and scan connections.

The floorplan check holds each cluster to its full set of kinds, each spare to
a fixed place outside every halo and the keep-out, each gate input and each
flop's data input to a spare tie cell, and each gate output to no load. A copy
of the routed layout in which one spare gate drives a flop's data input must
fail it (``make compact-check-floorplan-fault``).


15. ECO 2: short-hop status bit (release 2.1)
=============================================

Release 2.1 adds ``STATUS`` bit 4, ``ITERATIONS_LOW``, and its enable in
``IRQ_ENABLE`` bit 4 (the interface specification, section 6.2). The change is
made in the metal layers alone on the routed release 2.0 database: the new
logic takes release 2.0's spare cells, and every cell keeps its master, place
and orientation. Release 2.0's RTL, scripts and settings stay as they are, and
the RTL change is a patch applied to a copy of ECO 1's patched RTL.

15.1 Logic
----------

Two registers are added, both on the free-running core clock with the pin-only
register reset, so that each fits a spare scan flop. ``status_low`` takes
``(status_low & ~clear) | set``, where the clear is a write of 1 to bit 4 of
``STATUS`` and the set is a hop start of a hop after hop 0 at which
``ITERATIONS_DONE`` holds a count below 8. ``irq_enable_low`` holds its value
through a feedback multiplexer and takes ``write_data[4]`` on a write to
``IRQ_ENABLE``. The settings registers' clock gate is not used, since its
enable can't be reached without a new cell. ``flag_irq`` and ``read_hold[4]``
change their next state, and no other register does.

The state that marks a loaded block is the upper bit of the hop timer's hop
index, which is 0 in hop 0, counts to 3 and stops, and which every datapath
reset clears. In the hop start cycle that ends hop n it reads the index of
hop n + 1, so it is high from the end of hop 1 on and low at the end of hop 0
and in the reset state. No flop is added for it, so no third spare flop and
no reset of the datapath kind is needed.

The gates are mapped by hand onto the spare kinds (``eco/eco2/cone.tcl``):

==============  =====  ===================================================
Function        Gates  Cells
==============  =====  ===================================================
Set term        6      4 NOR, 2 NAND: iterations_done[7:3] clear, hop start
                       of a loaded hop
Clear and hold  4      2 inverters, 1 NAND, 1 AOI into ``status_low``
Enable          1      1 MUX into ``irq_enable_low``
Interrupt       2      1 AOI, 1 inverter into ``flag_irq``
Read mux        4      3 NAND, 1 MUX before ``read_hold[4]``'s select
==============  =====  ===================================================

The hop start register resets to 1, so its flop, which resets to 0, holds the
complement, and the set term reads that complement directly. The decodes of a
write to ``STATUS`` or ``IRQ_ENABLE`` and of a read of 0x02 or 0x03 exist in
the release netlist, where the bits 3 to 0 use them, and are taken from there.

15.2 Stage
----------

``make eco2-layout`` runs the stage on release 2.0's routed database with its
own build folder and four threads:

1. The release nets are found by query: the register outputs by the
   registers' names, and each decode as the net that the four lower bits of
   its register share in their AND-OR gates. A query that finds no net or
   more than one stops the stage.
2. Each register takes the free spare flop nearest to the register bit it
   extends, and each gate the nearest free spare of its kind to the mean of
   the cells it connects to. A flop's reset pin moves to the nearest register
   file reset net with fewer than 8 loads, and the stage prints each flop's
   reset net before and after.
3. Inputs move from the tie nets to their nets, outputs drive new nets, and
   the sinks that change (``flag_irq``'s data input and the select gate of
   ``read_hold[4]``) move to them. The spare flops keep their clock, scan
   enable and chain.
4. The touched nets lose their wires and are routed by the incremental
   global router and the detailed router. An antenna violation would need a
   new diode and stops the stage, as does any cell whose master, place,
   orientation or status differs from the release's.
5. The new paths are timed on the stage's own extraction, and the database
   goes to the flow's final report and GDS merge. The seal ring and the
   derivative's fill are generated after the change.

``make eco2-edit`` stops after step 3 and writes the edited, unrouted
database, whose netlist the sign-off equivalence check compared before any
routing (run eco2-edit-equiv).

15.3 Spares used
----------------

Run eco2-layout-1 used 19 of the 649 spares, in clusters 37, 42 and 48 near
the register file. The table below gives each with the largest distance from
it to a pin it connects to (scan links and reset left out).

====================  ====================  ======  =========
Gate                  Spare                 Kind    Reach
====================  ====================  ======  =========
``status_low``        ``spare_42_flop``     flop     182.8 um
``irq_enable_low``    ``spare_37_flop``     flop     115.9 um
``done_hi``           ``spare_42_nor_0``    nor      166.7 um
``done_mid``          ``spare_42_nor_1``    nor      174.1 um
``done_high``         ``spare_42_nand_1``   nand     179.2 um
``hop_low``           ``spare_48_nor_0``    nor      319.6 um
``loaded_n``          ``spare_42_nand_0``   nand     230.3 um
``low_set``           ``spare_48_nor_1``    nor      183.5 um
``write_st``          ``spare_42_inv_1``    inv      173.4 um
``keep``              ``spare_48_nand_0``   nand     173.4 um
``low_next_n``        ``spare_42_aoi``      aoi      173.7 um
``low_next``          ``spare_42_inv_0``    inv       37.2 um
``enable_next``       ``spare_42_mux``      mux      244.9 um
``irq_n``             ``spare_37_aoi``      aoi      302.4 um
``irq``               ``spare_48_inv_1``    inv      302.4 um
``read_st``           ``spare_37_nand_0``   nand     314.6 um
``read_en``           ``spare_37_nand_1``   nand     318.4 um
``read_bit``          ``spare_48_nand_1``   nand     318.4 um
``read_value``        ``spare_37_mux``      mux      308.8 um
====================  ====================  ======  =========

The largest reach, 319.6 um, is within the spare reach of section 14.6. After
the change 630 spares remain: 115 inverters, 112 NAND, 114 NOR, 57 AOI, 57
MUX, 59 XOR, 59 buffers and 57 flops (integration notes, section 10).

15.4 Verification
-----------------

The ECO's testbench is ECO 1's with a patch, and keeps the twelve runs. The
new cases run inside them:

* ``iterations``: from a soft reset with both bit 4s set, ``ITERATIONS`` at
  7 for the loads of hops 1 and 2 and 8 for hop 3. The end of hop 0 sets
  ``HOP`` alone, the end of hop 1 sets bit 4 in the cycle of ``HOP`` with
  ``flag_irq`` one cycle later, the enable is set and cleared against
  ``HOP``, writes of 0 and of the other bits keep bit 4, a clearing write
  taken in the cycle of the set leaves it set, a write of bit 4 alone clears
  it, and eight iterations leave it clear. The bypass and ``ITERATIONS``
  change segments check the bit at every hop.
* ``workload``: ``ITERATIONS`` at NMAX never sets the bit.
* ``spi``: bits 15 to 5 of both registers read 0 after writes of all ones.
* ``resets``: both bit 4s are set before a pin reset alone in mid-traffic,
  a soft reset alone, and the soft reset, ``spi_cs_n`` and the pin reset
  together at the minimum lengths. The first access after each reads both
  bits clear after the pin reset and kept after the soft reset alone.

Each run passes on the patched RTL, and the sign-off command's gate
simulation runs them on the resynthesized netlist and on the routed netlist.
``make eco2-mutants`` edits each term of the new lines in a copy (the set's
three terms and its compare, the clear's pulse, address and data bit, the
priority of set over clear, the enable's pulse, address and data bit, each
term of the interrupt, each read mux bit, each reset value and the hop index
bit) and requires the named runs to fail on each. The sign-off fault
``eco2_eight_iterations`` sets the bit at eight iterations too and must fail
the ``iterations`` run.

Equivalence is proved three times: by the sign-off command on the edited,
unrouted netlist before any routing (run eco2-edit-equiv), by the equivalence checker on the
routed netlist against the patched RTL (``make eco2-equivalence``), and by
the sign-off run against the resynthesized netlist. A copy of the routed
netlist with the interrupt term's AOI gate replaced by an OAI gate of the
same pins must fail the equivalence checker with a difference (``make
eco2-equivalence-fault``).
