====
Runs
====

Each run that decided something is listed below, with a record of its own
where it changed the design or the flow. Slacks are at the slow corner
(1.08 V, 125 C) with 5% OCV and 250 ps setup uncertainty. Before the clock
tree the clocks are ideal, so the output bus, which is timed against the
forwarded clock, reads the forwarded clock's own delay as a miss.

============  ==============================  ===========  ==========  ==========  =========  ===========  =======  =================
Run           Stage reached                   WNS (ns)     TNS (ns)    Hold (ns)   Overflow   DRC          Cells    Record
============  ==============================  ===========  ==========  ==========  =========  ===========  =======  =================
synth-1       synthesis, 1, 2 and 4 lanes     n/a          n/a         n/a         n/a        n/a          65,807   ``sizing.rst``
place-1       placement, repair, legal        -3.313 (1)   -50.4       not run     0.0986     not run      74,359   ``place-1.rst``
signoff-1     routed, sealed, kit fill        +0.435       0.0         +0.063      0          density      84,700   ``signoff-1.rst``
signoff-2     routed, sealed, own fill        see record   0.0         see record  0          see record   84,700   ``signoff-2.rst``
signoff-3     reset cells, moved checks       +0.583       0.0         +0.048      0          not run      n/a      ``signoff-3.rst``
signoff-4     whole run, SIGNOFF PASS         +0.763       0.0         +0.058      0          0            84,232   ``signoff-4.rst``
resets-2      bench, two reset sweep runs     n/a          n/a         n/a         n/a        n/a          n/a      ``resets-2.rst``
faults-1      bench and four planted faults   n/a          n/a         n/a         n/a        n/a          n/a      ``faults-1.rst``
signoff-5     make signoff, clean checkout    +0.763       0.0         +0.058      0          0            84,232   ``signoff-5.rst``
release-1     release bars on 85e418c         +0.763       0.0         +0.058      0          0            84,232   ``release-1.rst``
mutants-2     forced collision, mutants       n/a          n/a         n/a         n/a        n/a          n/a      ``mutants-2.rst``
eco1-lay      ECO 1 layout, five attempts     +0.755       0.0         +0.057      0          not run      84,454   ``eco1-layout.rst``
eco1-chk1     ECO 1 layout checks, c11f7c3    +0.760       0.0         +0.057      0          not run      84,452   ``eco1-layout.rst``
eco1-so-1     make signoff, both, e1235d7     see record   see record  see record  0          see record   84,452   ``eco1-signoff-1.rst``
eco1-so-2     make signoff, both, 5277042     +0.755       0.0         +0.057      0          0            84,454   ``eco1-signoff-2.rst``
eco1-so-3     make signoff, pass, a508b8f     +0.755       0.0         +0.057      0          0            84,454   ``eco1-signoff-3.rst``
release-2     release bars of ECO 1, 5beebaf  +0.755       0.0         +0.057      0          0            84,454   ``release-2.rst``
compact-1     compact layout, routed, GDS     +0.63 (2)    0.0         +0.06 (2)   0          0 (router)   85,522   ``compact-1.rst``
compact-so-1  sign-off of compact-1, stopped  see record   see record  see record  0          not run      85,522   ``compact-so-1.rst``
compact-2     compact layout, both fixes      +0.29 (2)    0.0         +0.06 (2)   0          0 (router)   85,058   ``compact-2.rst``
compact-so-2  sign-off of compact-2, cut off  +0.099       0.0         +0.058      0          cut off      85,058   ``compact-so-2.rst``
compact-3     third compact layout, 38189ca   +0.54 (2)    0.0         +0.08 (2)   0          0 (router)   84,144   ``compact-3.rst``
compact-so-3  first compact-3, stopped        see record   see record  see record  0          not run      84,702   ``compact-so-4.rst``
compact-so-4  sign-off of compact-3           +0.650       0.0         +0.069      0          GFil.g       84,144   ``compact-so-4.rst``
make-sign-1   make signoff, acef948, OOM      see record   see record  see record  0          see record   n/a      ``make-signoff-1.rst``
release-3     release bars of 2.0, d0709f0    +0.650       0.0         +0.069      0          0            84,144   ``release-3.rst``
make-sign-2   make signoff, 23ecf2e, pass     see record   0.0         see record  0          0            n/a      ``make-signoff-2.rst``
eco2-lay-1    ECO 2 on 2.0, spares, 692bb8b   +0.54 (2)    0.0         +0.23 (2)   0          0 (router)   84,144   ``eco2-layout-1.rst``
eco2-so-1     sign-off of eco2-layout-1       +0.649       0.0         +0.069      0          0            84,144   ``eco2-so-1.rst``
release-4     release bars of 2.1, stopped    see record   0.0         see record  0          not run      84,144   ``release-4.rst``
frame-end-1   SPI frame end, 79352c3          +0.649       0.0         +0.069      n/a        n/a          84,144   ``frame-end-1.rst``
release-5     release bars of 2.1, 79352c3    +0.649       0.0         +0.069      0          0            84,144   ``release-5.rst``
soft-reset-1  soft reset paths, 9ae3d7d       see record   n/a         see record  n/a        n/a          n/a      ``soft-reset-1.rst``
release-6     release bars of 2.1, 4697b04    +0.649       0.0         +0.069      0          0            84,144   ``release-6.rst``
soft-reset-2  soft reset paths, c25375f       see record   n/a         see record  n/a        n/a          n/a      ``soft-reset-2.rst``
============  ==============================  ===========  ==========  ==========  =========  ===========  =======  =================

(1) Only the output bus, timed against the ideal forwarded clock; every
register-to-register path had at least +0.507 ns.

(2) The flow's own timing of the routed layout, before sign-off.
