==========================================================
soft-reset-2: soft reset through clear arcs, repeated
==========================================================

``make soft-reset-paths THREADS=4`` ran again on the tree of commit c25375f,
whose report script and make include are those of run soft-reset-1. The four
layouts were at their released checksums (final DEFs c69075f3ec20,
771d6ba483bc, e2e82e7d2d3b and ee3136eeb5b2). The hand-off views of all four
were first rewritten from these databases, which took 45 minutes; the report
itself took about 5 minutes.


1. Results
==========

Every figure of run soft-reset-1 came out again. The summary lines were::

    1.0 slow_1p08V_125C: soft_reset_paths: 214 pins reached, worst setup 0.220 ns, worst hold 3.216 ns
    1.0 fast_1p32V_m40C: soft_reset_paths: 214 pins reached, worst setup 5.139 ns, worst hold 1.258 ns
    1.1 slow_1p08V_125C: soft_reset_paths: 214 pins reached, worst setup 0.219 ns, worst hold 3.217 ns
    1.1 fast_1p32V_m40C: soft_reset_paths: 214 pins reached, worst setup 5.139 ns, worst hold 1.258 ns
    2.0 slow_1p08V_125C: soft_reset_paths: FAIL, 214 pins reached, worst setup -0.824 ns, worst hold 4.535 ns
    2.0 fast_1p32V_m40C: soft_reset_paths: 214 pins reached, worst setup 4.816 ns, worst hold 1.758 ns
    2.1 slow_1p08V_125C: soft_reset_paths: FAIL, 215 pins reached, worst setup -1.459 ns, worst hold 4.535 ns
    2.1 fast_1p32V_m40C: soft_reset_paths: 215 pins reached, worst setup 4.607 ns, worst hold 1.758 ns

make ended with an error on the target, so the step that ``make signoff``
now runs after the other own scripts fails, and ``make signoff`` with it.
The miss stands in ``signoff/pending`` under ``soft-reset-paths``.


2. Not run
==========

The whole ``make signoff`` with this step was not run (about seven hours).
The typical corner, sign-off's own extraction and a simulation with cell
delays of the soft reset's assertion remain unchecked, as in run
soft-reset-1.
