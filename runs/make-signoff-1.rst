=====================================================
make-signoff-1: make signoff from a clean checkout
=====================================================

``make signoff`` ran from a clean clone of commit acef948 with an empty build
folder from 16:38, at the thread count that the stages pin. At that commit
it signed off release 1.0 and then ECO 1, and laid out and signed off the
compact derivative beside them, with the derivative's settings of run
compact-2. The memory of the run was sampled every 20 s as the sum of the
resident sizes of all processes in its session, which counts shared pages
once for each process and so reads high.

1. Result
=========

==========================  ===========  ===================================
Part                        Ended        Result
==========================  ===========  ===================================
Release 1.0 layout and GDS  16:47        final DEF c69075f3ec20, as released
ECO 1 layout and GDS        16:59        final DEF 771d6ba483bc, as released
Release 1.0 sign-off        18:46        SIGNOFF PASS, 31 passed (DRC
                                         5,712 s, faults 4 of 4)
ECO 1 sign-off              20:53        SIGNOFF PASS, 33 passed (DRC
                                         5,721 s, faults 1 of 1)
Derivative sign-off         17:27        killed for memory
Own scripts                 21:28        release 1.0 and ECO 1 pass, each
                                         fault run failing; the
                                         derivative's fail at EM
==========================  ===========  ===================================

Both released layouts were rebuilt exactly from the committed files. The
derivative's sign-off ran beside the release's, and at 17:27 the kernel
stopped its main process (9.8 GB) because the machine's 47 GB were used up.
Beside the two sign-off runs the machine then also held the global-route
trials and the GDS fill of run compact-3. The run's own memory had reached
48.0 GB by the sum above, at 17:27, and stayed under 16 GB once a single
sign-off run was left. The derivative's result would not have counted
anyway, since its layout of compact-2 failed the capacitance limits.

The whole run took 17,410 s (4 h 50 min) and ended with make's exit status
2, because of the derivative's killed run and its current density check,
which had no currents without that run. The derivative's other own scripts
passed on its layout of compact-2.

2. Schedule
===========

Two sign-off runs side by side leave too small a margin below the machine's
memory, so ``make signoff`` now signs off release 1.0, ECO 1 and the
derivative one after the other, and lays out the derivative beside the
release runs (commit 96f71a1). The release runs took 4 h 15 min from the
start of this run to the end of ECO 1's sign-off, and the derivative's
sign-off took 127 minutes in run compact-so-4, so the new schedule is
expected to take about 6.5 hours. It has not run as a whole yet, so neither
its wall time nor its peak memory is measured.
