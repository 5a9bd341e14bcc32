.. ======================================================================
.. pads_compact.rst    Release 2.0 pad list, package and board timing
.. ======================================================================

=====================================================
Rochefort-CFR release 2.0 pad list and package timing
=====================================================


1. Design
=========

Release 2.0 of Rochefort-CFR, the compact derivative, is packaged in the same
64-pin QFP as release 1.0, with one pad cell behind each lead, 16 on each side.
Of the 64 pins, 42 carry signals and 22 carry supplies, which are six core
pairs (VDD, VSS) and five I/O pairs (IOVDD, IOVSS). The ring keeps the pinout
of the previous board, as the interface specification, section 2, gives it.
Inputs use the pad cell ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``,
the forwarded clock included. Every pad cell stands 140 um inside the edge of
the 2,617.44 um die at a pitch of about 124 um, with its bond pad in the band
outside it.

.. begin pad_table stamp

The tables of this document were written by ``scripts/docs/pad_table.py`` from
the routed layout of commit ``38189ca``.

.. end pad_table stamp

The pin list is read from the pad placement of the layout's DEF, so it gives
the order that was built. The script stops without writing when a pad of the
chip top is missing from the layout, or when the side letter of an instance
name (``u_pad_n_*`` for the north) disagrees with the side on which the pad is
placed. It takes the slacks from a timing run of its own on the same layout
(section 3.1) and must be run again on every new layout, with a folder of its
own for the runs::

    python3 scripts/docs/pad_table.py --def build/compact/layout/final.def \
        --doc doc/pads_compact.rst --work /var/cache/rochefort/pads_compact


2. Pins
=======

2.1 Numbering
-------------

The package is seen from the top, with the die's north edge at the top. Pin 1
is the northernmost pad of the west side, at the top-left corner, and the pins
are numbered anticlockwise. Pins 1 to 16 run down the west side, 17 to 32 along
the south side from west to east, 33 to 48 up the east side and 49 to 64 along
the north side from east to west. The integration notes use the same numbering.
It must be checked against the footprint of the previous board before the
package drawing is released.


2.2 Pin list
------------

The 64 pins are listed below in package order. The core domain is VDD and
VSS at 1.2 V, and the I/O domain is IOVDD and IOVSS at 3.3 V. A signal pin
switches in the I/O domain at its lead, and its pad cell shifts the level to
the core.

.. begin pad_table pins

===  =====  =========================  ===================  =================  =========  ======
Pin  Side   Pad instance               Pad cell             Signal             Direction  Domain
===  =====  =========================  ===================  =================  =========  ======
1    west   ``u_pad_w_iovss_1``        sg13g2_IOPadIOVss    IOVSS              ground     I/O
2    west   ``u_pad_w_iovdd_1``        sg13g2_IOPadIOVdd    IOVDD              power      I/O
3    west   ``u_pad_w_vss_1``          sg13g2_IOPadVss      VSS                ground     core
4    west   ``u_pad_w_vdd_1``          sg13g2_IOPadVdd      VDD                power      core
5    west   ``u_pad_w_mute``           sg13g2_IOPadIn       ``mute``           in         I/O
6    west   ``u_pad_w_i2s_drm_sdata``  sg13g2_IOPadIn       ``i2s_drm_sdata``  in         I/O
7    west   ``u_pad_w_i2s_drm_lrclk``  sg13g2_IOPadIn       ``i2s_drm_lrclk``  in         I/O
8    west   ``u_pad_w_i2s_drm_bclk``   sg13g2_IOPadIn       ``i2s_drm_bclk``   in         I/O
9    west   ``u_pad_w_i2s_am_sdata``   sg13g2_IOPadIn       ``i2s_am_sdata``   in         I/O
10   west   ``u_pad_w_i2s_am_lrclk``   sg13g2_IOPadIn       ``i2s_am_lrclk``   in         I/O
11   west   ``u_pad_w_i2s_am_bclk``    sg13g2_IOPadIn       ``i2s_am_bclk``    in         I/O
12   west   ``u_pad_w_rst_n``          sg13g2_IOPadIn       ``rst_n``          in         I/O
13   west   ``u_pad_w_vss_0``          sg13g2_IOPadVss      VSS                ground     core
14   west   ``u_pad_w_vdd_0``          sg13g2_IOPadVdd      VDD                power      core
15   west   ``u_pad_w_iovss_0``        sg13g2_IOPadIOVss    IOVSS              ground     I/O
16   west   ``u_pad_w_iovdd_0``        sg13g2_IOPadIOVdd    IOVDD              power      I/O
17   south  ``u_pad_s_spi_sclk``       sg13g2_IOPadIn       ``spi_sclk``       in         I/O
18   south  ``u_pad_s_spi_cs_n``       sg13g2_IOPadIn       ``spi_cs_n``       in         I/O
19   south  ``u_pad_s_spi_mosi``       sg13g2_IOPadIn       ``spi_mosi``       in         I/O
20   south  ``u_pad_s_spi_miso``       sg13g2_IOPadOut16mA  ``spi_miso``       out        I/O
21   south  ``u_pad_s_test_mode``      sg13g2_IOPadIn       ``test_mode``      in         I/O
22   south  ``u_pad_s_scan_en``        sg13g2_IOPadIn       ``scan_en``        in         I/O
23   south  ``u_pad_s_vdd_0``          sg13g2_IOPadVdd      VDD                power      core
24   south  ``u_pad_s_vss_0``          sg13g2_IOPadVss      VSS                ground     core
25   south  ``u_pad_s_scan_in_0``      sg13g2_IOPadIn       ``scan_in[0]``     in         I/O
26   south  ``u_pad_s_scan_in_1``      sg13g2_IOPadIn       ``scan_in[1]``     in         I/O
27   south  ``u_pad_s_scan_in_2``      sg13g2_IOPadIn       ``scan_in[2]``     in         I/O
28   south  ``u_pad_s_scan_in_3``      sg13g2_IOPadIn       ``scan_in[3]``     in         I/O
29   south  ``u_pad_s_scan_out_0``     sg13g2_IOPadOut16mA  ``scan_out[0]``    out        I/O
30   south  ``u_pad_s_scan_out_1``     sg13g2_IOPadOut16mA  ``scan_out[1]``    out        I/O
31   south  ``u_pad_s_scan_out_2``     sg13g2_IOPadOut16mA  ``scan_out[2]``    out        I/O
32   south  ``u_pad_s_scan_out_3``     sg13g2_IOPadOut16mA  ``scan_out[3]``    out        I/O
33   east   ``u_pad_e_out_data_0``     sg13g2_IOPadOut16mA  ``out_data[0]``    out        I/O
34   east   ``u_pad_e_out_data_1``     sg13g2_IOPadOut16mA  ``out_data[1]``    out        I/O
35   east   ``u_pad_e_out_data_2``     sg13g2_IOPadOut16mA  ``out_data[2]``    out        I/O
36   east   ``u_pad_e_out_data_3``     sg13g2_IOPadOut16mA  ``out_data[3]``    out        I/O
37   east   ``u_pad_e_out_data_4``     sg13g2_IOPadOut16mA  ``out_data[4]``    out        I/O
38   east   ``u_pad_e_out_data_5``     sg13g2_IOPadOut16mA  ``out_data[5]``    out        I/O
39   east   ``u_pad_e_out_data_6``     sg13g2_IOPadOut16mA  ``out_data[6]``    out        I/O
40   east   ``u_pad_e_iovdd_0``        sg13g2_IOPadIOVdd    IOVDD              power      I/O
41   east   ``u_pad_e_iovss_0``        sg13g2_IOPadIOVss    IOVSS              ground     I/O
42   east   ``u_pad_e_out_data_7``     sg13g2_IOPadOut16mA  ``out_data[7]``    out        I/O
43   east   ``u_pad_e_out_data_8``     sg13g2_IOPadOut16mA  ``out_data[8]``    out        I/O
44   east   ``u_pad_e_out_data_9``     sg13g2_IOPadOut16mA  ``out_data[9]``    out        I/O
45   east   ``u_pad_e_out_data_10``    sg13g2_IOPadOut16mA  ``out_data[10]``   out        I/O
46   east   ``u_pad_e_out_data_11``    sg13g2_IOPadOut16mA  ``out_data[11]``   out        I/O
47   east   ``u_pad_e_out_data_12``    sg13g2_IOPadOut16mA  ``out_data[12]``   out        I/O
48   east   ``u_pad_e_out_data_13``    sg13g2_IOPadOut16mA  ``out_data[13]``   out        I/O
49   north  ``u_pad_n_out_sel``        sg13g2_IOPadOut16mA  ``out_sel``        out        I/O
50   north  ``u_pad_n_out_strobe``     sg13g2_IOPadOut16mA  ``out_strobe``     out        I/O
51   north  ``u_pad_n_out_clk``        sg13g2_IOPadOut16mA  ``out_clk``        out        I/O
52   north  ``u_pad_n_iovss_1``        sg13g2_IOPadIOVss    IOVSS              ground     I/O
53   north  ``u_pad_n_iovdd_1``        sg13g2_IOPadIOVdd    IOVDD              power      I/O
54   north  ``u_pad_n_flag_irq``       sg13g2_IOPadOut16mA  ``flag_irq``       out        I/O
55   north  ``u_pad_n_flag_overload``  sg13g2_IOPadOut16mA  ``flag_overload``  out        I/O
56   north  ``u_pad_n_vdd_2``          sg13g2_IOPadVdd      VDD                power      core
57   north  ``u_pad_n_clk_core``       sg13g2_IOPadIn       ``clk_core``       in         I/O
58   north  ``u_pad_n_vss_2``          sg13g2_IOPadVss      VSS                ground     core
59   north  ``u_pad_n_vss_1``          sg13g2_IOPadVss      VSS                ground     core
60   north  ``u_pad_n_vdd_1``          sg13g2_IOPadVdd      VDD                power      core
61   north  ``u_pad_n_vss_0``          sg13g2_IOPadVss      VSS                ground     core
62   north  ``u_pad_n_vdd_0``          sg13g2_IOPadVdd      VDD                power      core
63   north  ``u_pad_n_iovss_0``        sg13g2_IOPadIOVss    IOVSS              ground     I/O
64   north  ``u_pad_n_iovdd_0``        sg13g2_IOPadIOVdd    IOVDD              power      I/O
===  =====  =========================  ===================  =================  =========  ======

.. end pad_table pins


3. Timing at the pins
=====================

3.1 Conditions
--------------

The timing run reads the routed DEF with the standard-cell, I/O and SRAM
Liberty of one corner, the functional constraints (``constraints/func.sdc``)
and parasitics extracted with the platform's ``rcx_patterns.rules``, with
propagated clocks. The slow corner is 1.08 V, 3.0 V and 125 C, and the fast
corner is 1.32 V, 3.6 V and −40 C (−55 C for the SRAM models). The run is made
by ``scripts/docs/pad_timing.tcl``, which reads the views as the flow's own
routed timing does. The sign-off timing reads the same layout with the kit's
own extraction rules and via resistances, and with the flow platform's copy of
the standard-cell Liberty, which is an older revision than the kit's. Its pin
slacks therefore differ slightly from these, and where they disagree the
sign-off figures hold.

The budgets at the pins are those of the interface specification, section 3,
and the constraints set them without any package. Every clock has 250 ps of
setup and 50 ps of hold uncertainty, and every delay is derated by 5% early and
late.

The pad delay is the Liberty arc of the placed pad cell as the timer computes
it, without the derate, given as rise / fall. An input arc (``pad`` to ``p2c``)
is taken at the 1 ns board edge of the constraints into the load of the routed
net. The timer reads that edge in the 20 to 80% thresholds of the standard
cells and passes it to the I/O library as 1.33 ns in its 10 to 90% thresholds.
An output arc (``c2p`` to ``pad``) is taken into the 10 pF board load, at the
input slew of the routed layout.

A slack is that of the worst path that starts at an input pin or ends at an
output pin. The clock pins have no slack of their own, because their pad delay
is part of their clock's latency, and ``out_clk`` is the reference of the
output bus. ``test_mode`` and ``scan_en`` are tied low in this mode. A hold
slack reads "none" where the constraints set no hold check.


3.2 Slack at each pin
---------------------

The budget, pad delay and slacks of every signal pin are given below in
package order, in ns.

.. begin pad_table timing

===  =================  ============================================  ===========  ===========  ==========  =========  ==========  =========
Pin  Signal             Budget at the pin                             Pad slow     Pad fast     Setup slow  Hold slow  Setup fast  Hold fast
===  =================  ============================================  ===========  ===========  ==========  =========  ==========  =========
5    ``mute``           Asynchronous, one core period                 0.28 / 1.43  0.09 / 0.98  1.96        none       5.40        none
6    ``i2s_drm_sdata``  In, 130.21 ns after bit clock                 0.24 / 1.39  0.09 / 0.98  187.62      4.89       191.47      2.08
7    ``i2s_drm_lrclk``  In, 130.21 ns after bit clock                 0.29 / 1.44  0.10 / 0.99  184.89      2.83       190.40      1.13
8    ``i2s_drm_bclk``   Clock, 325.52 ns                              0.13 / 1.26  0.05 / 0.93  clock       clock      clock       clock
9    ``i2s_am_sdata``   In, 130.21 ns after bit clock                 0.19 / 1.33  0.07 / 0.95  190.33      2.68       192.72      1.06
10   ``i2s_am_lrclk``   In, 130.21 ns after bit clock                 0.22 / 1.37  0.09 / 0.97  187.67      2.89       191.58      1.14
11   ``i2s_am_bclk``    Clock, 325.52 ns                              0.12 / 1.23  0.05 / 0.92  clock       clock      clock       clock
12   ``rst_n``          Asynchronous, one core period                 0.11 / 1.23  0.05 / 0.92  0.85        none       5.25        none
17   ``spi_sclk``       Clock, 100 ns                                 0.15 / 1.28  0.06 / 0.94  clock       clock      clock       clock
18   ``spi_cs_n``       In, 40 ns after ``spi_sclk``                  0.13 / 1.25  0.05 / 0.93  56.17       2.60       57.80       1.44
19   ``spi_mosi``       In, 40 ns after ``spi_sclk``                  0.19 / 1.33  0.07 / 0.95  54.40       3.19       57.12       1.30
20   ``spi_miso``       Out, 45 ns before ``spi_sclk``                4.63 / 4.11  1.97 / 1.52  46.15       7.24       51.03       2.87
21   ``test_mode``      Tied low                                      0.12 / 1.24  0.05 / 0.92  tied        tied       tied        tied
22   ``scan_en``        Tied low                                      0.19 / 1.33  0.07 / 0.95  tied        tied       tied        tied
25   ``scan_in[0]``     Idle, 0 ns to ``core_clk``                    0.25 / 1.40  0.09 / 0.97  2.63        none       5.58        none
26   ``scan_in[1]``     Idle, 0 ns to ``core_clk``                    0.22 / 1.37  0.08 / 0.96  2.73        none       5.71        none
27   ``scan_in[2]``     Idle, 0 ns to ``core_clk``                    0.19 / 1.33  0.07 / 0.95  1.77        none       5.33        none
28   ``scan_in[3]``     Idle, 0 ns to ``core_clk``                    0.23 / 1.38  0.09 / 0.97  1.96        none       5.47        none
29   ``scan_out[0]``    Idle, 20 ns from the register                 4.67 / 4.10  1.97 / 1.52  13.66       7.76       17.33       3.09
30   ``scan_out[1]``    Idle, 20 ns from the register                 4.54 / 4.08  1.93 / 1.51  13.99       7.65       17.46       3.04
31   ``scan_out[2]``    Idle, 20 ns from the register                 4.45 / 4.07  1.90 / 1.51  14.61       7.17       17.70       2.86
32   ``scan_out[3]``    Idle, 20 ns from the register                 4.50 / 4.08  1.91 / 1.51  14.29       7.40       17.56       2.95
33   ``out_data[0]``    Out, 15 ns before and 3 ns after ``out_clk``  4.27 / 4.05  1.82 / 1.49  1.66        4.01       1.87        4.73
34   ``out_data[1]``    Out, 15 ns before and 3 ns after ``out_clk``  4.26 / 4.05  1.82 / 1.49  1.67        4.01       1.87        4.73
35   ``out_data[2]``    Out, 15 ns before and 3 ns after ``out_clk``  4.26 / 4.05  1.82 / 1.49  1.65        4.03       1.85        4.75
36   ``out_data[3]``    Out, 15 ns before and 3 ns after ``out_clk``  4.26 / 4.05  1.82 / 1.49  1.65        4.03       1.85        4.75
37   ``out_data[4]``    Out, 15 ns before and 3 ns after ``out_clk``  4.26 / 4.05  1.82 / 1.49  1.65        4.03       1.85        4.75
38   ``out_data[5]``    Out, 15 ns before and 3 ns after ``out_clk``  4.26 / 4.05  1.82 / 1.49  1.66        4.05       1.88        4.75
39   ``out_data[6]``    Out, 15 ns before and 3 ns after ``out_clk``  4.26 / 4.05  1.82 / 1.49  1.64        4.07       1.87        4.75
42   ``out_data[7]``    Out, 15 ns before and 3 ns after ``out_clk``  4.72 / 4.11  1.98 / 1.52  0.92        4.65       1.61        5.00
43   ``out_data[8]``    Out, 15 ns before and 3 ns after ``out_clk``  4.27 / 4.05  1.82 / 1.49  1.83        4.26       1.95        4.84
44   ``out_data[9]``    Out, 15 ns before and 3 ns after ``out_clk``  4.26 / 4.05  1.82 / 1.49  1.84        4.25       1.96        4.84
45   ``out_data[10]``   Out, 15 ns before and 3 ns after ``out_clk``  4.26 / 4.05  1.82 / 1.49  1.78        4.30       1.95        4.85
46   ``out_data[11]``   Out, 15 ns before and 3 ns after ``out_clk``  4.27 / 4.05  1.82 / 1.49  2.07        4.38       2.07        4.89
47   ``out_data[12]``   Out, 15 ns before and 3 ns after ``out_clk``  4.27 / 4.05  1.82 / 1.49  2.08        4.38       2.08        4.88
48   ``out_data[13]``   Out, 15 ns before and 3 ns after ``out_clk``  4.27 / 4.05  1.82 / 1.49  2.08        4.38       2.08        4.88
49   ``out_sel``        Out, 15 ns before and 3 ns after ``out_clk``  4.27 / 4.05  1.83 / 1.49  2.07        4.38       2.08        4.88
50   ``out_strobe``     Out, 15 ns before and 3 ns after ``out_clk``  4.26 / 4.05  1.82 / 1.49  2.07        4.39       2.07        4.89
51   ``out_clk``        Forwarded clock                               4.57 / 4.09  1.93 / 1.51  clock       clock      clock       clock
54   ``flag_irq``       Out, 20 ns from the register                  4.50 / 4.08  1.92 / 1.51  14.53       none       17.67       none
55   ``flag_overload``  Out, 20 ns from the register                  4.68 / 4.10  1.97 / 1.52  13.46       none       17.26       none
57   ``clk_core``       Clock, 8.6806 ns                              0.13 / 1.25  0.05 / 0.93  clock       clock      clock       clock
===  =================  ============================================  ===========  ===========  ==========  =========  ==========  =========

.. end pad_table timing

The worst pin of each check at each corner is listed below.

.. begin pad_table worst

======  ===============  ==========  ================  =========
Corner  Worst setup pin  Setup (ns)  Worst hold pin    Hold (ns)
======  ===============  ==========  ================  =========
slow    ``rst_n``        0.85        ``spi_cs_n``      2.60
fast    ``out_data[7]``  1.61        ``i2s_am_sdata``  1.06
======  ===============  ==========  ================  =========

.. end pad_table worst

.. begin pad_table misses

No pin misses at either corner.

.. end pad_table misses

The least setup slacks belong to ``rst_n`` and ``mute``, whose bound of one
core period runs from the pin to every synchronizer, and to the output bus.
The bus pads and the pad of ``out_clk`` drive the same 10 pF, so their pad
delays cancel. The bus slack is what the skew between the bus registers and the
``out_clk`` register leaves of the 2.36 ns margin that the interface
specification, section 7, derives. The input hold slacks rest on the minimum
input delay of 0 ns. The scan pins are idle in this mode. Their scan-mode budgets (the
integration notes, section 3.3) are not part of this table.


4. Package
==========

4.1 Lead figures
----------------

The constraints hold no package and neither do the board budgets, so the
package's share is estimated here. The figures below are for a typical 64-pin
QFP with a 10 x 10 mm body and a lead pitch of 0.5 mm, which takes this 2.84 mm
die with bond wires of about 1 to 1.5 mm. They are estimates from general
engineering knowledge, not from a package drawing. They take about 0.8 nH and
0.1 pF per mm of bond wire and lead frame, and a path from the bond pad to the
board joint of 4.5 mm at the centre of a side and 6 mm at a corner, where the
leads fan out furthest. Each figure can be off by half in either direction,
and the package vendor's model must replace them once the package is chosen.

.. begin pad_table leads

=======================  ===========  ===========
Quantity                 Centre lead  Corner lead
=======================  ===========  ===========
Path length              4.5 mm       6.0 mm
Inductance               3.6 nH       4.8 nH
Capacitance              0.45 pF      0.60 pF
Flight time              0.040 ns     0.054 ns
Output lead delay, slow  0.116 ns     0.154 ns
Output lead delay, fast  0.075 ns     0.100 ns
=======================  ===========  ===========

.. end pad_table leads

The path length grows linearly with the pad's distance from the centre of its
side, counted in pad slots (0.5 for the two middle pads, 7.5 for the two end
pads). An input lead delays its signal by the flight time alone. An output
lead adds to its flight time the extra delay of the pad cell into the lead's
own capacitance, which the pad drives together with the 10 pF of the board.
The script takes that extra delay from the Liberty arc at 1 pF more, at each
corner, so the output lead delays in the table are those of the slowest output
pad.


4.2 Budgets after the package
-----------------------------

For an input interface, the package moves the data lead against the clock
lead, so the board's budget loses the delay of the data lead less that of the
clock lead. The SPI read data is launched by a clock that enters through one
lead and leaves through another, so both leads count against the board's
45 ns. The output bus is specified at the board, so the skew between its leads
and the lead of ``out_clk`` comes out of the chip's slack at its pins. A share
in which the package would help is taken as zero, because the estimate cannot
be trusted to its sign. Hold is taken at the worse corner, and the output bus
at its worst pin. What is left of each budget is given below.

.. begin pad_table budgets

=============  ============  =================  ================  ============  =========
Interface      Check         Worst pin          At the pins (ns)  Package (ns)  Left (ns)
=============  ============  =================  ================  ============  =========
SPI input      Board budget  ``spi_cs_n``       40.000            0.000         40.000
               Hold slack    ``spi_mosi``       1.302             0.004         1.298
SPI output     Board budget  ``spi_miso``       45.000            0.191         44.809
               Hold slack    ``spi_miso``       2.868             0.000         2.868
I2S AM input   Board budget  ``i2s_am_lrclk``   130.208           0.000         130.208
               Hold slack    ``i2s_am_sdata``   1.062             0.004         1.059
I2S DRM input  Board budget  ``i2s_drm_sdata``  130.208           0.004         130.204
               Hold slack    ``i2s_drm_lrclk``  1.135             0.000         1.135
Output bus     Setup slack   ``out_data[7]``    0.921             0.000         0.921
               Hold slack    ``out_data[0]``    4.005             0.000         4.005
=============  ============  =================  ================  ============  =========

.. end pad_table budgets

The flags, ``rst_n`` and ``mute`` are static or pass synchronizers, so the
package does not change their timing.


4.3 Output bus skew
-------------------

The lead of every output bus pin and its skew to the lead of ``out_clk`` are
given below at the slow corner. A positive skew means that the data lead is
longer than the clock lead, which costs setup at the board, and a negative one
costs hold. The last two columns are the slacks at the board, worst over both
corners, in ns.

.. begin pad_table skew

===  ================  =====  =================  ===========  =========  ====================  ==============  =============
Pin  Signal            Side   Slots from centre  Length (mm)  Lead (ns)  Skew to out_clk (ns)  Setup at board  Hold at board
===  ================  =====  =================  ===========  =========  ====================  ==============  =============
33   ``out_data[0]``   east   7.5                6.00         0.154      0.011                 1.65            4.02
34   ``out_data[1]``   east   6.5                5.79         0.149      0.006                 1.66            4.02
35   ``out_data[2]``   east   5.5                5.57         0.143      0.000                 1.65            4.03
36   ``out_data[3]``   east   4.5                5.36         0.138      −0.005                1.66            4.03
37   ``out_data[4]``   east   3.5                5.14         0.132      −0.011                1.66            4.02
38   ``out_data[5]``   east   2.5                4.93         0.127      −0.016                1.68            4.04
39   ``out_data[6]``   east   1.5                4.71         0.121      −0.022                1.66            4.05
42   ``out_data[7]``   east   1.5                4.71         0.121      −0.022                0.94            4.62
43   ``out_data[8]``   east   2.5                4.93         0.127      −0.016                1.84            4.24
44   ``out_data[9]``   east   3.5                5.14         0.132      −0.011                1.85            4.24
45   ``out_data[10]``  east   4.5                5.36         0.138      −0.005                1.79            4.30
46   ``out_data[11]``  east   5.5                5.57         0.143      0.000                 2.07            4.38
47   ``out_data[12]``  east   6.5                5.79         0.149      0.006                 2.07            4.38
48   ``out_data[13]``  east   7.5                6.00         0.154      0.011                 2.07            4.39
49   ``out_sel``       north  7.5                6.00         0.154      0.011                 2.06            4.39
50   ``out_strobe``    north  6.5                5.79         0.149      0.006                 2.06            4.40
51   ``out_clk``       north  5.5                5.57         0.143      reference
===  ================  =====  =================  ===========  =========  ====================  ==============  =============

.. end pad_table skew

``out_clk`` stands near the east end of the north side, so the bus bits at
the ends of the east side have slightly longer leads than the clock, and those
at its middle shorter ones. The skew is small against the slack at the board,
so the matching of the board's traces between ``out_clk`` and the bus matters
more than the package. If the 10 pF of the specification already includes the
package, the output leads lose their capacitance term and every share above
becomes smaller.

Switching noise is not estimated here. The 16 outputs of the bus switch
together at 16 mA through the lead inductance, and the east side has a single
I/O supply pair.
