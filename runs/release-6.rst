=================================================
release-6: release bars of ECO 2 (release 2.1)
=================================================

``signoff run signoff/rochefort-eco2.toml --release -j 10 --out
build/signoff/rochefort-eco2-release`` ran from 23:49 on the tree of commit
4697b04, which adds the soft reset's paths to the specification, section 8.1,
and rewords a comment of the SPI frame end's constraints. The later commits
up to 20c89fa, made while it ran, change no input of the run. Its layout is
that of run eco2-layout-1 at its released checksum (final DEF ee3136eeb5b2),
with the sources and bench of run eco2-so-1. A CI run and run soft-reset-1
ran beside it in its first 35 minutes, and the lock, design and timing checks
of the other three configurations after that.


1. Result
=========

The run ended after 2 h 07 min (7,620 s) with SIGNOFF PASS, 32 checks passed
and 2 not applicable::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  grid         11 of 11 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 157 s
    PASS  electrical   28 of 28 items passed, 161 s
    PASS  corners      15 of 15 items passed, 165 s
    PASS  slack        63 of 63 items passed, 168 s
    PASS  crossings    12 of 12 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 209 s
    PASS  sdc          32 of 32 items passed, 274 s
    PASS  constrained  26 of 26 items passed, 274 s
    PASS  clocks       24 of 24 items passed, 274 s
    PASS  exceptions   3 of 3 items passed, 275 s
    PASS  frozen       11 of 11 items passed, 361 s
    PASS  macros       11 of 11 items passed, 2569 s
    PASS  coverage     3 of 3 items passed, 2595 s
    PASS  bench        18 of 18 items passed, 2657 s
    PASS  routing      6 of 6 items passed, 2760 s
    PASS  power        6 of 6 items passed, 2876 s
    PASS  drc          3 of 3 items passed, 3090 s
    PASS  ir           2 of 2 items passed, 3116 s
    PASS  gatesim      24 of 24 items passed, 3168 s
    PASS  mutants      2 of 2 items passed, 3478 s
    PASS  rtl          7 of 7 items passed, 3647 s
    PASS  lvs          21 of 21 items passed, 4173 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       3 of 3 items passed, 3439 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS rochefort-eco2: 32 passed; not applicable: rebuilt, levels

The record check found all 25 figures within their bars of
``runs/signoff.csv``, and they are those of release-5: setup +0.649 ns, hold
+0.069 ns, 66,182 synthesized cells. The fault check caught all three planted
faults, as in release-5 (``spi_cs_n_early`` by
``slack:hold/func/fast_1p32V_m40C`` at −0.261 ns, ``eco1_later_iterations``
by ``bench:run/test=workload``, ``eco2_eight_iterations`` by
``bench:run/test=iterations``).

The lock, design and timing checks of the other configurations
(``signoff run CONFIG --only lock,design,timing -j 4``, each with its own
``--out``) passed on the same inputs with 10 checks each and unchanged
figures.

=====================  ===========  ===========  ==========  ========
Configuration          Setup (ns)   Hold (ns)    Exceptions  Time
=====================  ===========  ===========  ==========  ========
rochefort (1.0)        +0.763       +0.058       21          387 s
rochefort-eco1 (1.1)   +0.755       +0.057       21          428 s
rochefort-compact      +0.650       +0.069       21          485 s
=====================  ===========  ===========  ==========  ========


2. Memory and time
==================

Used memory, sampled every 30 s for the machine as a whole, peaked at
25.8 GB, with the timing checks of release 1.0 beside it, and stood above
20 GB in 14 samples, about 7 minutes. The bench's twelve runs took 44 s in all, over the 40 s that the
command advises. The fault check took 3,439 s after the other checks.


3. Not checked
==============

The release bars leave out the kit's extra DRC rules, which eco2-so-1 ran on
the same GDS. Releases 1.0, 1.1 and 2.0 had only the checks in the table
above on this tree. The soft reset's paths through the clear arcs stay
outside sign-off (run soft-reset-1).
