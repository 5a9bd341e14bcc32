=====================================================
signoff-2: second whole sign-off run, after the fixes
=====================================================

The sign-off command ran every check, with ``--record``, on the layout of
commit e7f5424 (signal terminals on Metal5, scan chain ends on their leaves)
with the fill of commit 9306610, and the crossing entries of commit 8cf63eb.
The layout took 14 minutes to rebuild from synthesis, the fill 2.6 minutes.

Against signoff-1, the port skew and top routing layer failures are gone:
clocks passed 24 of 24 items and the crossings passed 10 of 11. Slack passed
63 of 63 items, gatesim 18 of 18, bench 15 of 15 and coverage 3 of 3. Two
items failed.

* crossings, reset/rst_n: ``rst_n reaches u_core.u_src.u_am_fifo.
  u_storage_gate.u_cell.GATE, which is no flip-flop`` and ``rst_n to
  u_core.clip_active: stage 1 of 2 ... and 5096 more``. A trace of the routed
  database from the reset pin of ``u_core.clip_active`` back through its
  buffer tree ends at ``_058658_`` (sg13g2_a21oi_1) with inputs
  ``A1 <- u_pad_w_rst_n``, ``A2 <- u_core.u_ctl.dp_released`` and ``B1 <-``
  a mux. Synthesis had merged the test-mode reset selection with the pin
  reset, because the datapath release flop is itself cleared by the pin
  reset, so the logic is equal but the raw reset now reaches the datapath's
  reset pins without passing the synchronizer. The fix is an RTL change
  after the freeze, with this report as its reason: the test-mode selections
  of ``core_rst_n`` and ``dp_rst_n`` become instantiated cells behind a
  wrapper, which synthesis keeps. It was not made in this run.
* electrical, capacitance at the slow corner: ``hold72198/X 316.9 fF (at most
  300), load_slew54634/X 302.2 fF (at most 300)`` in all three modes. Two
  repair buffers are one size too small; a resize by ECO on the routed
  database is the fix, not yet made.

Both stood in ``signoff/pending``. LVS (22 of 22), IR drop (2 of 2), power
(6 of 6), routing (6 of 6), rtl (7 of 7) and mutants (2 of 2) passed before the
session ended. The run was stopped with the session while its DRC was
running, so it wrote no ``report.json``, no DRC verdict and no record.

What was seen of that DRC afterwards comes from the kit deck's own result
files (``drc/*.lyrdb``), which had all been written: the density deck and the
front-end, well and four of the extra-rule decks held no marker. One
extra-rule deck held 245 fill spacing markers, all between shapes of the
project's own fill, and the back-end deck held 859 Pad.fR markers at the
bond pads, which the sign-off command notes and does not count.

=========  =======  =========================================
Rule       Markers  Where
=========  =======  =========================================
M1Fil.b    1        own fill, 0.35 um between two shapes
M2Fil.b    95       own fill, 0.18 to 0.36 um
M3Fil.b    127      own fill
M4Fil.b    10       own fill
M5Fil.b    12       own fill
Pad.fR     859      bond pad against its I/O cell (not counted)
=========  =======  =========================================

The fill spacing markers are fixed in the fill script (each pass drops a
shape closer than the rule to one already placed, and the script checks the
spacing of every fill layer before it writes). The DRC verdict of that run is
unknown: these counts are read from the deck's files, not from the sign-off
command's report.
