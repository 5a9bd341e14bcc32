=========================================================
resets-2: reset sweeps across the clock-domain transfers
=========================================================

Two bench runs were added, ``reset_spi`` and ``reset_i2s``. They place the pin
reset (1.0 us) and the soft reset (16 cycles) in each core cycle of the SPI
read handshake and of the AM and DRM frame hand-over. The first access after
each reset is checked against the interface specification, sections 5.3, 9.3
and 9.5. Both runs ran on the RTL of commit 7fa3b71, which is unchanged since
b56f022, in Verilator 5.046, once in the sign-off bench check and once alone.
No position found a fault in the RTL.


1. Positions
============

The reset positions of the two runs are listed below. A read step counts core
cycles from the first core edge after edge 8, so steps −2 and −1 fall before
edge 8 and steps 93 and 94 after edge 16. A frame position counts cycles from
T0, the first cycle after the soft reset pulse, to the cycle in which the
frame's toggle edge is detected.

==========  ======================  =================================  =========
Run         Reset                   Placed                             Positions
==========  ======================  =================================  =========
reset_spi   ``rst_n``               read steps −2 to 94                97
reset_spi   soft reset              next frame starting 0 to 15        16
                                    cycles after the earliest start
reset_i2s   ``rst_n``               −1 to 4 cycles from the core edge  6
                                    before frame 32 completes
reset_i2s   ``rst_n`` in a soft     0 to 2 cycles, as above            3
            reset pulse
reset_i2s   soft reset, start       frame positions −18 to −13         6
reset_i2s   soft reset, end         frame positions −2 to 3            6
==========  ======================  =================================  =========

Each ``rst_n`` in the read is followed by a frame whose first edge comes 50
ns after the release with ``spi_cs_n`` held low. It is a read of
``CARRIER_LEVEL`` once and a write with read-back once. The cut read holds a
value with bit 15 set, so a stuck ``spi_miso`` shows after edge 16. A local
probe of the core showed the acknowledge toggling at the third core edge after
edge 8 and reaching the SPI side at edge 10, so steps 2 to 22 cut it in
flight. After each soft reset the next frame reads ``STATUS`` (``HOP`` set by
the new hop 0) and a kept register, or writes one and reads it back. Eight of
the 16 frame starts lie inside the pulse. The soft reset cannot reach the read
handshake itself, as section 4 explains.

At the frame hand-over, the sources run on through ``rst_n``, and frame 33
completes 2,278 to 2,283 cycles after T0. For the soft reset one frame is
sent alone, timed to a chosen detection cycle, and the sources restart 3,600
cycles after T0. A frame detected in the first cycle after the pulse or later
must be taken, and an earlier one lost. Takes before the FIFO is primed return
0, so each case matches an existing expected output: frame 33 taken before
take 1 gives ``odd_frames``, and frame 0 first at 3,600 gives ``workload``.
The output is compared from slot 2 to slot 2,065. The model shows one frame
more or less changing the output from slot 2,051 on.


2. Results
==========

The summary lines of the sign-off bench check follow.

::

    SWEEP reset_spi: 113 reset positions, 226 resets: rst_n in 97 core cycles of a read's handshake, soft reset at 16 frame starts (8 inside the pulse)
    test reset_spi: 48194 checks, 0 errors, 2869.3 us simulated
    SWEEP reset_i2s: 21 reset positions in the AM and DRM frame hand-over: 6 rst_n, 3 rst_n in a soft reset pulse, 12 soft reset
    test reset_i2s: 1084952 checks, 0 errors, 29080.9 us simulated
    PASS  bench        17 of 17 items passed, 219 s

The run times in that check are given below, with the earlier nine runs for
comparison. The 219 s include the build.

=====================  ==========
Runs                   Wall time
=====================  ==========
Nine earlier runs      18.2 s
``reset_spi``          1.8 s
``reset_i2s``          14.1 s
All eleven             34.1 s
=====================  ==========

Alone, both runs also passed from two random start states
(``+verilator+rand+reset+2``, seeds 11 and 23).


3. Faults injected
==================

Each check was seen to fail on a local copy of the RTL with one fault, as the
table shows. The copies were not committed.

=================================  ===========  ==========================================
Fault                              Run          First failing case
=================================  ===========  ==========================================
``read_ack`` kept through          reset_spi    Step −2, then a read: ``CARRIER_LEVEL``
``rst_n``                                       reads 0x0000, expected 0x2EE0
``spi_miso`` and read shift        reset_spi    Step 92: ``spi_miso`` high while
cleared by ``spi_cs_n`` alone                   ``rst_n`` is low
SPI frame logic held in reset by   reset_spi    Read starting 7.3 cycles before the
the soft reset pulse                            pulse ends: ``STATUS`` 0x0000, expected
                                                0x0008. Only starts inside the pulse fail
Register file cleared by the soft  reset_spi    First soft reset: the write is replayed,
reset                                           and ``out_clk`` stops at T0 + 5
Receiver toggle and held frame     reset_i2s    Step −1: ``odd_frames`` slot 2,050 phase
kept through ``rst_n``                          0x3A39, expected 0x3B7F
Core edge-detect flop cleared by   reset_i2s    Position −17: the last frame is taken
the soft reset                                  twice, ``workload`` slot 2,052 envelope
                                                0x002E, expected 0x002D
Frames taken only from the second  reset_i2s    Position 0: ``odd_frames`` slot 2,052
cycle after the pulse                           envelope 0x002B, expected 0x002E
=================================  ===========  ==========================================

Keeping only the receiver's toggle through ``rst_n``, with its held frame
cleared, passed. The false frame then holds zeros and arrives before the FIFO
is primed. It is popped at take 1, which returns 0 in any case, and the FIFO
count is the same as without it from then on, so no pin shows it.


4. Not checked
==============

The soft reset cannot meet the SPI read handshake. The pulse ends 19 to 20
core cycles (under 175 ns) after edge 32 of the ``CONTROL`` write, and edge 8
of the next frame comes at least 850 ns after edge 32 at 10 MHz. For the same reason
no frame can read a counter during the pulse, which the interface
specification, section 10, describes.

The AM and DRM frames complete in the same core cycle (0.13 and 0.29 of a
period past its edge), so each position is the same cycle of both hand-overs,
and an offset between them was not swept. The release of ``rst_n`` cannot
fall in a hand-over, because each receiver stays in reset for two bit clocks
after it. Resets longer than the minimum were not swept. The gate-level
check, coverage and the mutant check were not rerun. The new runs add about
16 s to every pass of the bench, and the mutant check repeats such passes.
