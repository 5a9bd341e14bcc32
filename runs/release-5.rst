===============================================
release-5: release bars of ECO 2 (release 2.1)
===============================================

``signoff run signoff/rochefort-eco2.toml --release -j 10 --out
build/signoff/rochefort-eco2-release`` ran from 19:59 on the tree of commit
79352c3, alone on the machine but for the timing checks of run frame-end-1
and a CI run. Its layout is that of run eco2-layout-1, rebuilt exactly from
the committed files on a machine with an empty build folder (final DEF
ee3136eeb5b2), with the sources and bench of run eco2-so-1. Against eco2-so-1
the tree adds the SPI frame end's constraints and the fault
``spi_cs_n_early`` (run frame-end-1) and corrects the documents.


1. Result
=========

The run ended after 2 h 08 min (7,675 s) with SIGNOFF PASS, 32 checks passed
and 2 not applicable::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  grid         11 of 11 items passed, 76 s
    PASS  antenna      1 of 1 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 207 s
    PASS  electrical   28 of 28 items passed, 214 s
    PASS  corners      15 of 15 items passed, 218 s
    PASS  slack        63 of 63 items passed, 230 s
    PASS  macros       11 of 11 items passed, 266 s
    PASS  crossings    12 of 12 items passed, 272 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  sdc          32 of 32 items passed, 324 s
    PASS  constrained  26 of 26 items passed, 324 s
    PASS  clocks       24 of 24 items passed, 324 s
    PASS  exceptions   3 of 3 items passed, 326 s
    PASS  frozen       11 of 11 items passed, 422 s
    PASS  bench        18 of 18 items passed, 2629 s
    PASS  routing      6 of 6 items passed, 2831 s
    PASS  coverage     3 of 3 items passed, 2834 s
    PASS  lvs          21 of 21 items passed, 3405 s
    PASS  gatesim      24 of 24 items passed, 3620 s
    PASS  drc          3 of 3 items passed, 3654 s
    PASS  rtl          7 of 7 items passed, 3835 s
    PASS  mutants      2 of 2 items passed, 3949 s
    PASS  power        6 of 6 items passed, 4337 s
    PASS  ir           2 of 2 items passed, 4489 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       3 of 3 items passed, 3173 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS rochefort-eco2: 32 passed; not applicable: rebuilt, levels

The record check found all 25 figures within their bars of
``runs/signoff.csv``, whose timing figures run frame-end-1 had renewed for the
new constraints. The figures are those of eco2-so-1: setup +0.649 ns, hold
+0.069 ns, 64.4 mW, 66,182 synthesized cells. The fault check caught all
three planted faults, as follows.

===========================  ===================================  ======================================
Fault                        Caught by                            Report
===========================  ===================================  ======================================
``eco1_later_iterations``    ``bench:run/test=workload``          ``CLIP_PEAK_POINTS`` reads 191,
                                                                  expected 48
``eco2_eight_iterations``    ``bench:run/test=iterations``        Mismatches (2 errors)
``spi_cs_n_early``           ``slack:hold/func/fast_1p32V_m40C``  −0.261 ns, ``spi_cs_n`` to
                                                                  ``spi_miso``'s register, 71 of 9,070
                                                                  endpoints miss
===========================  ===================================  ======================================

The release bars leave the kit's extra DRC rules out for a design of over
10,000 cells. They ran in eco2-so-1 on the same GDS and passed.


2. Memory and time
==================

Used memory, sampled every 20 s for the machine as a whole, peaked at
24.9 GB and stood above 20 GB for about 8 minutes. The bench's twelve runs
took 42 s in all (the command notes that over 40 s slows its gate
simulation and mutant checks). The fault check took 3,173 s after the other
checks.


3. Not checked
==============

The run is no whole sign-off with the kit's extra DRC rules, which eco2-so-1
covers on the same layout. The memory figure includes the timing checks and
the CI run that ran beside it in its first 35 minutes.
