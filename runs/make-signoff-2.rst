=====================================================
make-signoff-2: make signoff of all three releases
=====================================================

``make signoff`` ran from a clean checkout of commit 23ecf2e on a machine of
the same kind as in make-signoff-1 (15 cores, 47 GB). At that commit it signs
off release 1.0 and then ECO 1, lays out the derivative beside them, and then
signs off the derivative, one sign-off run after the other (commit 96f71a1).
The derivative's layout is that of run compact-3 with the denser GatPoly fill
of commit d0709f0. The machine's used memory was sampled every 20 s.

The logs of this run were not kept. This record therefore gives its figures
only, without lines from its reports.


1. Result
=========

The run ended with exit status 0 after 6 h 06 min 39 s. Its parts took the
times below.

=========================  =======  ==========================================
Part                       Time     Result
=========================  =======  ==========================================
Layouts                    24 min   final DEFs c69075f3ec20 (1.0),
                                    771d6ba483bc (ECO 1) and e2e82e7d2d3b
                                    (derivative), as released
Release 1.0 sign-off       85 min   SIGNOFF PASS ``rochefort``, 31 passed
                                    (DRC 4,642 s)
ECO 1 sign-off             114 min  SIGNOFF PASS ``rochefort-eco1``, 33
                                    passed (DRC 5,075 s, faults 1,791 s)
Own scripts of the         31 min   every script passes, each fault run
release and ECO 1                   failing
Derivative sign-off        98 min   SIGNOFF PASS ``rochefort-compact``, 31
                                    passed (DRC 4,193 s)
Own scripts of the         13 min   every script passes, each fault run
derivative                          failing
=========================  =======  ==========================================

The three layouts were rebuilt exactly from the committed files. The run gave
every figure of the target table in section 1 of the README again, among them
the setup slacks of +0.763, +0.755 and +0.650 ns and the hold slacks of
+0.058, +0.057 and +0.069 ns of releases 1.0, 1.1 and 2.0. The derivative's
DRC ran the kit's extra rules on the GDS of the denser fill and found no
marker. The release bars leave those rules out, so release-3 had not run
them, and compact-so-4 had run them only on the GDS with the release's fill.

Against make-signoff-1, the figures compare as follows.

=========================  ======================  ======================
Figure                     make-signoff-1          make-signoff-2
=========================  ======================  ======================
Commit                     acef948                 23ecf2e
Derivative's sign-off      beside the release's    after ECO 1's
Exit status                2                       0
Wall time                  4 h 50 min              6 h 06 min 39 s
Release 1.0 DRC            5,712 s                 4,642 s
ECO 1 DRC                  5,721 s                 5,075 s
Derivative                 killed for memory       SIGNOFF PASS, 31 passed
Peak memory                48.0 GB, sum of         29.4 GB, machine's
                           resident sizes          used memory
=========================  ======================  ======================

The two memory figures are measured differently and can't be compared
directly. The wall time is below the 6.5 hours that make-signoff-1 expected
for this schedule.


2. Memory and load
==================

The machine's used memory in each sign-off run is given below.

===================  =========  ====================  ============
Sign-off             Peak       Above 20 GB           DRC tail
===================  =========  ====================  ============
Release 1.0          27.0 GB    about 35 min          10 to 15 GB
ECO 1                29.4 GB    about 35 min          10 to 15 GB
Derivative           28.3 GB    about 35 min          10 to 15 GB
===================  =========  ====================  ============

Each run rose above 20 GB about 13 minutes after its start. In the long DRC
tail one deck runs in one process beside the sign-off command's own 10.5 GB.
The make process used 394% CPU on average.


3. Schedule
===========

With a fourth sign-off run one after the other, the whole ``make signoff``
would take about eight hours, longer than a working session. It follows that
``make signoff`` is being changed to run the sign-offs in two lanes kept
apart in memory. That schedule is not measured in this record.


4. Not checked
==============

The logs were not kept, so no report line of this run can be quoted or
checked again. The memory was sampled for the machine as a whole, not for
the run's processes, and the CPU load is known only as the make process's
average. The release bars are not part of ``make signoff`` and did not run
again, so release-1, release-2 and release-3 stand.
