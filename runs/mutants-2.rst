======================================================
mutants-2: the conflict counter and a forced collision
======================================================

The survivor of mutants-1 in ``fft_probe.v`` line 137, bit 15 of
``conflicts + 16'd1`` stuck at 1, changes ``BANK_CONFLICTS`` only after a
conflict, and no legal input makes one. A directed run was written against
the RTL of commit c892254 (release 1.0) that forces collisions on the bank
selection of the transform engine. It sets ``address_bank`` to 0 for 101
cycles in the issue phase of FFT pass 2 and ``lane_bank`` to 0 for 56 cycles in
FFT pass 3, both in the first iteration of hop 1, where all four lanes are
valid. It checks ``BANK_CONFLICTS`` for exactly 101 and then 157, holds the
read banks at 0 for 110,000 cycles and checks 65,535 with the force on, after
four more passes and after the release, and checks 0 after a soft reset. The
counts are odd, so that a high bit set on every increment cannot cancel out.
The run took 0.6 s.

In the main testbench the run passed, but the design check refused it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 6 places where the bench reaches inside the design:
           tb/rochefort_tb.sv:1714 dut.u_core, tb/rochefort_tb.sv:1717 dut.u_core, ...

The run was then moved into a testbench of its own, entered as an extra bench
in the sign-off configuration. The design and bench checks do not read an extra
bench, so both passed. The mutant check builds every bench against the
flattened netlist that Yosys makes of the RTL, in which only pads, macros and
clock gates keep their instance names, and it stopped at once:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 190 s
           error run: the bench does not build: %Error: tb/rochefort_conflicts_tb.sv:180:15:
           Can't find definition of 'u_core' in dotted scope/variable: 'dut.u_core'

The engine's bank selection has no name in that netlist, so no force on it can
reach a mutant, and the gate-level runs would fail the same way. The directed
bench and its entry were withdrawn, and the check was run again on the same draw
without them. The conflict-counter mutant survives because only a forced
collision reaches it, and the mutant check accepts no reach inside the design.
The other three survivors of mutants-1 are unchanged.

The directed bench was shown to fail on bad input in a copy outside the
repository. With the first expected count raised by one it failed with
``register 0x17 reads 0x0065, expected 0x0066``. With the mutant written into
the probe by hand it failed with ``reads 0x8065, expected 0x0065`` and ``reads
0x809d, expected 0x009d``. With the saturation test removed from the probe it
failed three times, reading 0x390a where 0xffff was expected.

The results before and after are compared in the table below.

==================================  ================  ====================  ====================
Item                                mutants-1         With the directed     Without it
                                                      bench
==================================  ================  ====================  ====================
All modules (bar 26 of 30)          26 of 30          check error           26 of 30
Control logic (bar 14 of 20)        20 of 20          not run               20 of 20
``fft_probe.v`` line 137            survived          not run               survived
Time                                293 s             190 s to the error    348 s
==================================  ================  ====================  ====================

The following were run from the project's root:

* ``signoff run signoff/rochefort.toml --only design,bench`` with the run in the
  main testbench: design failed, bench passed (18 of 18 items).
* The same with the run in its own bench: design and bench passed (14 and 17
  items), with the extra bench neither checked nor run.
* ``signoff run signoff/rochefort.toml --only mutants`` with the extra bench:
  error, and again without it: 26 of 30 and 20 of 20 caught.

The counting and saturation of ``BANK_CONFLICTS`` therefore remain unchecked by
sign-off. The workload run only reads it as 0.
