==============================================
faults-1: the bench's bank and iteration goals
==============================================

The bench's own figures (bank conflicts, read and write latency and their
spread over the banks, iteration length) had never been seen to fail, and a
surviving mutant in the conflict counter's increment showed that no run
counts a conflict. Four deliberate faults were therefore added as sign-off
fault entries, each a patch in ``tests/faults/`` whose first lines say it is
a deliberate test bug. The sign-off command plants each in a copy of the
project and runs the whole bench, which must then fail.

The first attempt (commit 1cc009f) caught only two of three for the right
reason. A bank map with two points of one group in one bank corrupts the
data, because the crossbars OR two accesses to one bank, so the workload
stopped at its error limit in hop 2 before the conflict figure was read. An
extra read register on one bank failed the same way. The testbench now reads
the bank and iteration figures after the first iteration of hop 1, before any
output word depends on the banks, and ends the run at once on a miss (commit
11b8f0c).

The run was ``signoff run signoff/rochefort.toml -j 4 --only bench,faults``
on commit 11b8f0c. Its report lines follow::

    PASS  bench        17 of 17 items passed, 204 s
    PASS  faults       4 of 4 items passed, 255 s
      bank_map_bit10: caught by bench:run/test=workload: BENCH FAIL workload:
        hop 1, bank conflicts 2608, expected 0
      read_stage_b0: caught by bench:run/test=workload: BENCH FAIL workload:
        hop 1, bank read latency 6, expected 1 to 5; bank read spread 1, expected 0
      write_stage_b0: caught by bench:run/test=workload: BENCH FAIL workload:
        hop 1, bank write latency 5, expected 1 to 4; bank write spread 1, expected 0
      pass_gap: caught by bench:run/test=workload: BENCH FAIL workload:
        hop 1, 9 iterations of 8453 cycles and the load overrun the hop

The faults and what caught them are listed below.

==============  =========================================  ==========================
Fault           Change                                     Caught by
==============  =========================================  ==========================
bank_map_bit10  Bank map without address bit 10            Conflicts 2,608 in hop 1
read_stage_b0   Extra transport register on ``bank_b0``'s  Read latency 6, spread 1
                read path
write_stage_b0  Second write register for ``bank_b0``      Write latency 5, spread 1
pass_gap        Two idle cycles after each pass            8,453-cycle iterations
                                                           overrun the hop
==============  =========================================  ==========================

An iteration over the 9,000-cycle goal cannot be what catches a fault here,
because nine iterations of more than about 8,444 cycles no longer fit in the
hop, which the bench checks first. The clean bench runs took 27.4 s in all.
The conflict counter's mutant still survives, because the mutant runs use
the correct RTL, which has no conflict; its argument stays in
runs/mutants-1.rst. The fault check is part of every whole sign-off run, and
not of CI.
