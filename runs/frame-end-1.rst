============================================
frame-end-1: SPI frame end through the reset
============================================

Run frame-end-1 timed the end of an SPI frame through the asynchronous clear
of the SPI frame registers, on release 2.1's layout (eco2-layout-1, final DEF
ee3136eeb5b2, rebuilt exactly from the committed files) with the constraints
of commit 79352c3.


1. Cause
========

``spi_cs_n`` high clears the SPI frame registers (edge counter, command and
data shift register) through their asynchronous resets. At edges 8 and 32 the
write and read handshake registers, which only ``rst_n`` resets, take the
outputs of those registers. The interface specification, section 5.2, lets
``spi_cs_n`` rise 0 ns after edge 32, and the functional constraints give it
a minimum input delay of 0 ns. The timer follows a clear arc only when
``sta_preset_clear_arcs_enabled`` is set, and no constraint set it, so no run
had timed ``spi_cs_n`` through the frame registers into the handshake
registers. The recovery and removal checks cover only the fall of
``spi_cs_n``.


2. Change
=========

``constraints/spi_frame_end.sdc`` is read after the functional constraints
in the functional mode of all four sign-off configurations. It sets the
variable and times the clear arcs of the 45 frame registers alone. The
layout flow does not read it, so no layout changed.

====================================================  ==============================================
Constraint                                            Reason
====================================================  ==============================================
Clear arc disabled on the 8,497 other registers       Keeps the change to the frame registers
Bound of one SPI period from ``rst_n`` through the    ``rst_n`` resets every register these paths
frame registers                                       reach, and a crossing keeps a bound
False path from ``spi_cs_n`` through them to          MISO is not sampled once ``spi_cs_n`` has
``spi_miso``                                          risen
False path from ``spi_cs_n`` through them to the      Scan inputs are selected only in test mode
scan data pins
====================================================  ==============================================

Without the disabled arcs and the three path exceptions, timing every clear
arc of release 2.0's layout gave setup misses of up to −51.98 ns at the slow
corner, on ``spi_miso`` from ``rst_n`` and from ``spi_cs_n`` at its maximum
input delay of 40 ns, on scan data pins, and on core paths that start at the
core reset synchronizer (section 4).

The sign-off configuration of release 2.1 gains the fault ``spi_cs_n_early``,
which sets the minimum input delay of ``spi_cs_n`` to −1.2 ns. The own report
``make spi-frame-end`` lists the slack of every handshake register at the slow
and fast corners, and ``make spi-frame-end-fault`` runs it on the fault's
constraints.


3. Results
==========

The least slacks from ``spi_cs_n`` into each group of handshake registers, in
ns, from ``make spi-frame-end`` (the views' parasitics) are given below.

=================  ==========  ===========  ===========  ===========  ===========
Registers          Count       Hold, slow   Hold, fast   Setup, slow  Setup, fast
=================  ==========  ===========  ===========  ===========  ===========
``write_toggle``   1           +3.053       +1.207       +55.076      +57.871
``write_address``  7           +2.386       +0.972       +54.776      +57.754
``write_data``     16          +2.280       +0.935       +54.759      +57.746
``read_request``   1           +3.482       +1.413       +54.163      +57.459
``read_address``   7           +2.402       +0.976       +54.083      +57.438
=================  ==========  ===========  ===========  ===========  ===========

The same report on the sign-off run's own extraction (run below) gives a
least hold of +2.286 ns slow and +0.933 ns fast. The documented 0 ns is met,
so the interface specification and the integration notes keep it. The paths
end at the handshake registers through the edge counter (``frame_done``,
``address_done``), the command register and the data shift register, and
the fast corner's least hold (``write_data[11]``) runs through
``data_shift[10]``'s clear.

The sign-off command's timing checks (``--only timing --record``, each on its
configuration's layout rebuilt exactly) passed with the new file, all 8 of
them on each configuration, and renewed the timing figures of
``runs/signoff.csv``. Only these checks ran on releases 1.0, 1.1 and 2.0.

==================  ===========  ===========  ==========  ===================
Configuration       Setup (ns)   Hold (ns)    Exceptions  Excepted endpoints
==================  ===========  ===========  ==========  ===================
rochefort (1.0)     +0.763       +0.058       17 → 21     18,270 → 18,840
rochefort-eco1      +0.755       +0.057       17 → 21     18,366 → 18,936
rochefort-compact   +0.650       +0.069       17 → 21     18,668 → 19,228
rochefort-eco2      +0.649       +0.069       17 → 21     18,672 → 19,232
==================  ===========  ===========  ==========  ===================

Release 2.1's release run release-5 then ran every check on the tree of
commit 79352c3 and gave SIGNOFF PASS, its fault check catching
``spi_cs_n_early`` as below.

The worst slacks are unchanged, because the frame end's least hold lies well
above the chip's least hold of +0.069 ns. The longest bound grows from
28.68 ns to 128.68 ns in sum, with the new bound of one SPI period.

The fault ``spi_cs_n_early`` was first run through the sign-off fault check
on a scratch copy of the ECO 2 configuration holding only this fault, not
committed, and then in release-5, with the same result: ``caught by slack:hold/func/fast_1p32V_m40C: -0.26053 ns (at least
0), spi_cs_n to u_core.u_ctl.u_spi_slave.spi_miso$_DFFE_PN0P_/D; 71 of 9070
endpoints miss``. The removal check of the frame registers still passed
(+0.297 ns). ``make spi-frame-end-fault`` failed with a least hold of
−0.265 ns on the handshake registers, and the report without the new file
found no path into them and failed.


4. The other clear arcs
=======================

The clear arcs of the other 8,497 registers stay untimed, as before. A timing
session of this layout with every clear arc enabled (the sign-off run's
database and parasitics, not a committed script) found the following.

* The worst core paths start at the core reset synchronizer, whose output
  falls only through its own clear and never at a clock edge.
* The soft reset's launch (``dp_released`` falling) reaches ``STATUS`` bit 2
  (``SLIP_DRM``) and the read holding register through the datapath registers'
  clear arcs in up to 12.24 ns at the slow corner, over one core period
  (−1.028 ns on ``read_hold[4]``, −0.632 ns on ``status[2]``), and meets it at
  the fast corner. Both registers keep their state over a soft reset, so the
  cycle after the soft reset's assertion may capture a value that is neither
  the old nor the reset one. This is open.


5. Not checked
==============

The typical corner was not reported by ``make spi-frame-end``. No simulation
with cell delays shows the frame end. The scan modes take the frame reset
from ``rst_n`` alone and need no change.
