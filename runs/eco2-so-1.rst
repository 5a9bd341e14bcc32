===============================================
eco2-so-1: sign-off of ECO 2 (release 2.1)
===============================================

``signoff run signoff/rochefort-eco2.toml --record -j 10`` ran on the layout
of run eco2-layout-1 (stage of commit 692bb8b, final DEF ee3136eeb5b2) with
the sources, bench and configuration of commit 3cb466d, from 06:08, with
nothing else of weight beside it but a bench run of the same configuration
until 07:07. The machine's used memory was sampled every 20 s.

1. Checks
=========

The run ended after 12,298 s (3 h 25 min)::

    SIGNOFF PASS rochefort-eco2: 31 passed; not applicable: rebuilt, levels, record
    PASS  frozen       11 of 11 items passed, 600 s
    PASS  equiv        6 of 6 items passed, 1620 s
    PASS  slack        63 of 63 items passed, 317 s
    PASS  electrical   28 of 28 items passed, 309 s
    PASS  drc          3 of 3 items passed, 8614 s
    PASS  faults       2 of 2 items passed, 3663 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared

Every check passed. The figures of the target table come from it: setup
+0.649 ns and hold +0.069 ns (release 2.0 +0.650 and +0.069 ns), IR drop
0.81% on VDD and 0.69% on VSS, electrical 28 of 28, LVS 21 of 21, DRC 3 of 3
with the kit's extra rules on the GDS with the derivative's fill after the
change (8,614 s), and the bench figures of release 2.0 (8,427 cycles an
iteration, 9 iterations a hop, bank latencies 5 and 4 with no spread or
conflict). The frozen check passed 11 of 11 items against release 2.0's
routed database, with 0 cells added, moved or resized and 46 nets rerouted,
and the equivalence check paired both spare flops with the RTL's new
registers by itself. Mutants left the four survivors of release 2.0 (in
``pol_output``, ``frm_crossfade``, ``fft_probe`` and ``src_i2s_receiver``),
none on ECO 2's lines, which ``make eco2-mutants`` covers (27 of 27
caught). The bench's runs took 72 s in all, over the 40 s that the command
advises, so gatesim (24 of 24, 5,448 s) and mutants (5,817 s) took long.

The check times were: slack 317 s, frozen 600 s, equiv 1,620 s, LVS
2,874 s, bench 3,884 s, gatesim 5,448 s, mutants 5,817 s, DRC 8,614 s and
the two faults 3,663 s after the DRC, since the command runs them last.

2. Memory
=========

Used memory peaked at 28.1 GB, 77 minutes after the start, and stood above
20 GB for 59 minutes in all between 21 and 96 minutes, while the bench, gate
simulation and mutant builds overlapped with the DRC's start. The DRC tail
held 11 to 19 GB. From 08:36 a release run went beside it, so later samples
are not this run's alone. This run's high phase lasted longer than the 35
minutes that make-signoff-2 measured for the other three, because its bench
takes 72 s. In the two lanes of ``make signoff`` a run therefore waits beyond
the 50 minutes of offset until 30 GB are free, which the first run's DRC tail
allows, and the two together may then reach about 28 + 15 = 43 GB, above the
40 GB aimed at. Only the whole ``make signoff`` can measure it.

3. Own scripts on the same layout
=================================

* four-state on the routed netlist and its fault run, scan shift through
  the routed netlist's chains and its fault run: pass, faults fail;
* views (``make eco2-views``): LEF identical to release 2.0's, the view
  checks pass;
* current density (``make eco2-em``): 0.51 of the limit, as release 2.0;
* equivalence of the routed netlist with the patched RTL: proved in 10 min
  53 s; its fault run (interrupt term's AOI as OAI): a difference (exit 1);
* floorplan check told the 19 used spares: pass; its fault run fails;
* ``make eco2-mutants``: 27 of 27 caught.
