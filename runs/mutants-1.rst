===========================================
mutants-1: mutant check and its survivors
===========================================

The sign-off mutant check ran on the RTL of commit 6203ec3 with the eight
runs of that commit. It caught 24 of 30 mutants over all modules (the bar is
26) and 20 of 20 in control logic.

The six survivors were read one by one. Two could change an output and got a
better test in commit 6565a83:

* ``clip_lane.v`` line 163, a bit of the constant in the normalization
  ``zero_pairs = 15 - pair`` for one leading-zero pair (k = 9). The workload
  clips near the carrier level, so small magnitudes never reached the floor
  scaling. The new ``clip_limits`` run sweeps the magnitude from 1 LSB to full
  scale between a floor of 6000 and a peak of 9000, and every shift k from 0
  to 15 is scaled in the compared block (the model counts them in the case's
  ``info.txt``).
* ``ctl_control.v`` line 106, the soft-reset counter without its reset. From
  a zero start it looked like the reset value. The ``resets`` run now stops
  the core clock in mid soft reset, applies the pin reset for 1.0 us and
  checks that the hop timer restarts as many cycles after the release as with
  the clock running.

The four others cannot change any output while ``scan_en`` is low:

* ``pol_output.v`` line 69, interpolation at phase 26 instead of 10. The
  delay unit's output registers read only the tap registers, which load at
  phase 9, and they are read at phase 74 and at phase 2 of the next slot, so
  either phase gives the same value.
* ``frm_crossfade.v`` line 119, bit 2 of the unrounded cross-fade sum stuck
  at 0. The result is bits 21 to 6 of the sum plus 32, and with bit 2 set the
  sum modulo 8 lies in 4 to 7, so clearing it never crosses a multiple of 64.
* ``fft_probe.v`` line 137, bit 15 of the conflict count's increment stuck
  at 1. The increment is loaded only on a conflict, and every group of every
  pass lands in distinct banks (the model's exhaustive bank map check), so
  the count stays 0, which the workload run reads.
* ``src_i2s_receiver.v`` line 34, bit 0 of the bit counter's hold path stuck
  at 0. The hold path is taken only at a count of 31, so the idle count
  alternates between 30 and 31; both give no data bit and no slot end, and
  the next word clock edge sends either to 0.

After the new tests the check caught 26 of 30 and 20 of 20 (393 s). The four
above remain survivors because the check's own proof does not finish on
them.

The reset selection fix of commit b56f022 moved the draw, and a CI run of
commit 6ab81af caught 25 of 30: the new survivor was ``test_mode``
stuck at 0 at its pad, which no run could see. The ``resets`` run now
releases the pin reset in test mode and checks that the hop timer starts
sooner than in the functional mode (0 cycles against 2). The check then
passed its bar again (293 s, commit f692654).
