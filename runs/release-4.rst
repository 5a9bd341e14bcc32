========================================================
release-4: release bars of ECO 2 (release 2.1), stopped
========================================================

``signoff run signoff/rochefort-eco2.toml --release -j 6 --out
build/signoff/rochefort-eco2-release`` started at 08:36 on commit 86b63a7
(the sources, bench, configuration and layout of run eco2-so-1), beside the
last hour of that run's faults check. It was stopped after 58 minutes,
because the rest of it, its bench, gate simulation, mutant, DRC and fault
checks, would have ended after the working session, and a stop ends every
run. The 15 checks that had ended all passed::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  structure    6 of 6 items passed, 88 s
    PASS  antenna      1 of 1 items passed, 158 s
    PASS  grid         11 of 11 items passed, 213 s
    PASS  crossings    12 of 12 items passed, 350 s
    PASS  frozen       11 of 11 items passed, 696 s
    PASS  equiv        6 of 6 items passed, 1742 s
    PASS  parasitics   3 of 3 items passed, 1859 s
    PASS  electrical   28 of 28 items passed, 1860 s
    PASS  corners      15 of 15 items passed, 1863 s
    PASS  slack        63 of 63 items passed, 1863 s
    PASS  lvs          21 of 21 items passed, 3422 s

No verdict was reached, so release 2.1 is not released by this run. The
release run has to run again as a whole, on its own. Used memory with both
runs beside each other peaked at 30.6 GB.
