.. ======================================================================
.. design_review.rst    Rochefort-CFR review findings and their fixes
.. ======================================================================

===========================
Rochefort-CFR design review
===========================


1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second review of the plan later found two more
cases (R10 and R11), and their fixes changed the block framing and the soft
reset. Ten faults found during design, verification and layout follow them (R12
to R21). Rows R22 to R26 cover ECO 1 of release 1.1. Each finding is a row of
the table below, with its fix and the run or check that covers it, named as in
the specification, section 12, or by its run record.

====  ====================================  ========  ====================================  ================
ID    Failing case                          Severity  Fix                                   Covered by
====  ====================================  ========  ====================================  ================
R1    The SPI reset was released by a       high      Frame logic reset by ``rst_n`` low    spi, resets
      synchronizer on ``spi_sclk``, which             or ``spi_cs_n`` high without a
      runs only within a frame, so the                synchronizer. Write toggle and held
      first bits of a frame were lost.                data reset by ``rst_n`` only.
      Raising ``spi_cs_n`` also reset the
      write toggle, which wrote 0 to
      address 0 after every write.
R2    With 2,048 = 4^5 x 2 a digit sum      high      Bank from bit 0 and the five radix-4  model check,
      leaves one bit out, so points 5 and             digits, radix-2 pass last in the FFT  workload
      1,029 shared a bank and a word, or              and first in the IFFT, grouping of
      every radix-2 pair fell in one bank.            every pass specified.
R3    The first load after a reset read     high      First-block state with a zero         resets, sign-off
      result and buffer words that were               previous hop, no unload in hop 1,     check
      never written, and the unknowns                 zero played samples, cleared
      spread to every later block.                    cross-fade store and a defined
                                                      zero-magnitude clip.
R4    A soft reset restarted the buffer     high      Soft reset covers the whole datapath  soft_reset
      address but not the hop timer, and              with the hop timer and sequencer, is
      each later block was rotated by the             released synchronously and is held
      offset.                                         off in test mode.
R5    The output pads' Liberty capacitance  high      Output pads listed as board-loaded    sign-off check
      limit (2.1 pF) is far below the 10              pad pins, held to their delay tables
      pF board load.                                  (up to 15 pF) and timed at 10 pF.
R6    The mask spread a correction near     medium    Blocks are built from raw hops and    model check,
      the start of a block to its end,                only points 512 to 1,535 are output,  workload
      which the next block carried forward            so a wrapped correction is never
      and played as an echo.                          played or carried. This replaces the
                                                      first fix, which left points 0 to
                                                      511 unclipped.
R7    Eleven iterations with two lanes      medium    Count clamped to NMAX and read back   iterations
      need 83,080 cycles, more than a hop,            clamped, copied at each load, block
      and lowering the count in mid-block             ended on greater or equal.
      past an equality test ran the
      sequencer on.
R8    A dropped FIFO word paired the Q of   medium    One FIFO entry holds the I and Q of   drm_slip
      one frame with the I of the next,               one frame.
      which inverts the DRM spectrum.
R9    The pad ring sits 320 um inside the   medium    Die side is the core side plus 720    sign-off check
      die edge, so a 2,500 um die left                um (2,680 um), derived again after
      1,860 um for a 1,960 um core.                   synthesis.
R10   With nothing clipped, a steady tone   high      Each block is built from the          model check,
      at +10 kHz jumps in phase at the                previous and newest raw hops, its     workload,
      block edge. The mask smeared the                outer 512 points are tapered, only    iterations
      jump, point 2,047 came out wrong by             points 512 to 1,567 are clipped and
      0.9 of the tone, and the next block             points 512 to 1,535 are output with
      played it, once every hop.                      a 32-sample cross-fade.
R11   A soft reset cleared the core's copy  medium    The core's toggle synchronizers and   soft_reset
      of an I2S frame toggle. After an odd            edge-detect flops are kept out of
      number of frames the core then saw a            the soft reset, and frames reported
      false frame and took torn data.                 during it are discarded.
R12   With the mask at the occupied bins    high      Four guard bins on each side, with    model check
      alone (−6 to 20), a steady tone that            reset values of −10 and 24 for        (block framing)
      clips nowhere left the chip with                ``MASK_LOW`` and ``MASK_HIGH``. The
      about 160 LSB of in-band error,                 tone of the model check then leaves
      because the block taper spreads                 about 57 LSB (the specification,
      every tone over about four bins.                section 4.6).
R13   The plan's estimate of 32,000 cells   medium    One clip lane (59,700 logic cells)    workload
      was missed by a factor of two. The              and nine iterations of 8,427 cycles.  (iteration
      transform engine alone took 37,900              The outline grows with the area.      figures), sizing
      cells and two clip lanes 15,100.                                                      run
R14   ``bank_of`` in the transform engine   medium    Functions declared automatic, so      sign-off mutant
      was a static function called from               that each call has its own            check (build)
      two processes. One RTL reader made              arguments.
      its argument a single net, which
      joined two lanes and stopped the
      mutant build.
R15   The testbench completed frame 0 of    low       The testbench completes frame i at    workload
      each I2S input 1,200 cycles after               3,600 + 2,400 i cycles after the hop
      the hop timer started. The frame had            timer starts (the specification,
      begun while the receivers were still            section 12).
      in reset, and they dropped it.
R16   Synthesis merged the test-mode        medium    The reset selections are cells of     sign-off
      selection of the datapath reset                 their own behind ``lib_reset_mux``,   crossings
      with the pin reset, so ``rst_n``                kept through synthesis.               (signoff-3)
      reached 5,000 datapath reset pins
      without a synchronizer.
R17   No run counted a bank conflict, so a  low       The workload reads the bank and       sign-off fault
      mutant of the conflict counter                  iteration figures after the first     check, workload,
      survived. A bank fault that corrupts            iteration of hop 1 and stops at once  unit testbench
      the block also stopped the workload             on a miss, naming the figure.         of the probe
      at its error limit in hop 2, before             Deliberate faults fail it there: a
      the bank figures were read.                     bank map without bit 10 on the
                                                      conflict count (2,608), a second
                                                      read register for ``bank_b0`` on the
                                                      read latency (6) and spread (1), a
                                                      second write register for
                                                      ``bank_b0`` on the write latency (5)
                                                      and spread (1), and two idle cycles
                                                      after each pass on the hop budget
                                                      (8,453-cycle iterations). The
                                                      conflict mutant survives, because a
                                                      correct design has no conflict.
R18   The project's fill put two shapes of  medium    Each fill pass drops a shape closer   sign-off drc
      one pass 0.18 to 0.36 um apart where            than the kit's fill spacing to one    (signoff-4), fill
      two pieces of free area met: 245                already placed, and the fill script   script's own
      fill spacing markers on Metal1 to               checks every fill layer's spacing     spacing check
      Metal5 (signoff-2).                             before it writes.
R19   Supply pads were taken in name        low       Each side takes the supply pads       floorplan check
      order, so ``u_pad_e_iovdd_0`` and               named for it, and the floorplan
      ``u_pad_e_iovss_0`` stood on the                check fails a name whose side letter
      north side and two north pads on                disagrees with its placed side.
      the east.
R20   The bank port registers were          low       No placement rule. The latencies are  sign-off slack,
      planned within 100 um of the pins,              register counts, every stage is a     bank path
      and the layout does not hold them               timed path, and a 100 um region       figures
      there (441 to 899 um at seven                   would take hold margin at the macro   (specification,
      banks).                                         inputs (specification, section        section 10.3)
                                                      10.3).
R21   Limit repair on the routed design     low       Limit repair stays out of the routed  sign-off
      stops the route stage with an                   repair; the limits are repaired       electrical
      index-out-of-bounds fault of the                before routing and judged by the      (signoff-4)
      place-and-route tool, whatever the              sign-off electrical check on every
      core box or pad nets.                           final layout.
R22   In the ECO netlist the running        high      Fixed. A register output is taken     sign-off equiv
      counts clear at slot 767, phase 74,             from its own register, and every      (eco1-so-1 run
      where the event gate is closed, and             other reused net is first proved      record)
      not in the last cycle of the hop, so            equal to the patched net by a SAT
      both registers stay 0. Points of                check, else its gates are copied
      magnitude 0 are never floor points,             (92 of 92 proved).
      and a ``HOP_COUNT`` read in the last
      cycle of hop 5 returns 7. The random
      patterns never hold ``hop_end`` or a
      zero magnitude, so the cone matching
      took released next-state nets for
      ``slot[9:8]``, ``hop_count``,
      ``iterations_done`` and ``taper_2``.
R23   The new clock leaves load the event   low       Partly fixed. New leaves hang at      layout record
      gate's tree (its first inverter                 their neighbours' depth, never on a   eco1-layout,
      drives 0.051 pF, was 0.011 pF, and              clock gate's or macro's leaf, so the  attempt 5;
      one leaf hangs a level above the                register skew of ``core_clk`` stays   sign-off slack
      others), so every released register             near release 1.0's. The gate's tree   (eco1-so-2 run
      behind the gate is clocked 86 ps                still carries the new leaves, and     record)
      later at the fast corner. The                   released paths are not repaired, so
      released scan link into                         that no released cell moves.
      ``hop_count[4]`` falls from +0.128              Sign-off times them, and the 0.05 ns
      to +0.042 ns in the hold repair's               margin is a repair target, not a
      own timing (sign-off: +0.147 to                 limit.
      +0.071 ns).
R24   The 48 new flops join two chains,     low       Fixed. The new flops are shared out   floorplan check,
      which then hold 2,112, 2,153, 2,109             so that the shortest chains take the  routed (chains
      and 2,109 flops (2,108 to 2,109 in              most, each share behind its chain's   2,121, 2,121,
      release 1.0), while the                         nearest flop.                         2,121, 2,120)
      specification, section 9, asks for
      four chains of equal length within
      one flop.
R25   With ``CLIP_PEAK`` at 1,000 and       low       Fixed in the interface                clip count unit
      ``CLIP_FLOOR`` at 2,000 the point               specification, section 6.1, which     testbench (floor
      (1,000, 0) lies exactly at the peak,            now states the strict compares, the   above peak, floor
      yet it is raised to the floor and               peak compare first, and both cases.   0 and 1)
      counted as a floor point, against
      the interface specification, section
      6.1. With ``CLIP_FLOOR`` at 0 the
      zero points of hop 1 are not
      counted.
R26   The hop boundary of the counts is     low       Fixed in the interface                clip count unit
      given for the cycle of a decision,              specification, section 6.1, which     testbench (hop
      but the lane compares in one cycle              places the boundary on the flag, one  end cases); no
      and the counters add its registered             cycle after the compare.              chip-level run
      flag in the next. A point compared
      in the last cycle of a hop counts
      towards the next hop.
====  ====================================  ========  ====================================  ================


2. Compact derivative
=====================

The plan of the compact derivative (specification, section 14) was reviewed
twice. A review of the plan before the work found the cases D1 to D5, which
were fixed in the plan. A second reviewer, who saw neither that plan's text nor
release 1.0's floorplan, then worked concrete cases through the derivative's
first routed layout (run compact-1) with timing and wire counts of its own, and
found the cases F1 to F5. The cases S1 and S2 came from the sign-off runs of
the second and third layouts (runs compact-so-2 and compact-so-4). The cases
that hold are listed after the table.

====  ====================================  ========  ====================================  ================
ID    Failing case                          Severity  Fix                                   Covered by
====  ====================================  ========  ====================================  ================
D1    The specification's 53% starting      high      The derivative's own starting         floorplan check
      utilization needs a 2,112 um core               utilization of 66.6% replaces it,     of the placed
      and an 8.05 mm² die, larger than                stated in the specification, section  derivative
      release 1.0's, while the derivative             14.1, and the README, and held by     (68.2%)
      may take at most 6,851,000 um².                 the floorplan check within 2 points.
      At a 1,891.68 um core the start is
      66.5%.
D2    Spare flops left out of the chains    high      Spare flops are clocked from the      floorplan check,
      would break the rule that every                 core clock tree and stitched into     routed (chains
      flop is scanned, about 60 flops.                the four chains, with only their      2,135 to 2,136);
                                                      data input tied.                      scan shift of
                                                                                            the derivative
D3    No check compares the spares with     medium    The floorplan check holds every       routed floorplan
      the synthesized netlist or the RTL,             spare input on a spare tie cell and   check and its
      so a spare wired into the logic                 every spare gate output free of       fault copy (a
      could pass unseen.                              loads.                                spare NAND on a
                                                                                            flop's D)
D4    A mutant in logic that only a         low       Every mutant fails at least one run,  clip count unit
      two-lane build contains can't fail              and each one in one-lane logic        testbench, fault
      the chip's one-lane run.                        fails the one-lane run.               runs (4 + 1)
D5    The channel between ``bank_b0`` and   low       Its demand is recorded: 197 nets      run compact-1,
      the west hop buffers, into which                against 434 tracks of the global      global route
      ``bank_b0``'s pins open, narrows                router's share, no overflow there.
      from 245 um to 134 um.
F1    The channel inside the ``hop_in``     medium    The hop buffer pairs face outward,    run compact-3,
      pair (200 um, 160 um for cells) is              so the closed channel is gone         global route (208
      the tightest place. 763 nets cross              (specification, section 14.2). A      edges above share
      it against 645 tracks of the global             240 um channel was tried first and    near the pair,
      router's share, and it holds 2,872              left its mouth as crowded.            against 827)
      of the 4,790 tracks placed above
      that share (tightest cell 135%).
F2    The bank port registers do not lie    medium    Each bank's output registers are      run compact-3
      within 100 um of their bank's pins.             held in a region in front of its      (R3 of
      Those of ``bank_a0`` lie 344 um                 pins, within 77.5 um of the pin       ``bank_a0``
      (input) and about 700 um (output)               edge. The input registers stay        +1.328 ns at
      from its pins, which costs 0.45 ns              where the placer puts them, since     global route);
      of the capture stage's margin.                  their address stage R1 has less       bank_paths
                                                      slack than the bank stage R2.         report
F3    The flow's own drop analysis, at a    low       None. The sign-off run takes the      sign-off ir of
      power above the workload's, read                workload's power as the full load     the derivative
      1.49%, and a mesh estimate at that              and reads the drop of each rail.
      power reaches the 2.5% limit.
F4    The largest distance from a logic     low       None. The clusters follow the logic   specification,
      cell to the nearest spare cluster is            by density, so sparse regions get     section 14.6
      691 um (mean 104 um), in the sparse             few.
      logic east of ``bank_b3``.
F5    Signals route on Metal2 to Metal5,    low       None. Metal1 carries the rails and    floorplan check
      where the specification allows                  the cells' pins, as in release 1.0,   (routing layers)
      Metal1 to Metal5.                               and the specification's range is a
                                                      limit, not a demand.
S1    Seven driver pins of compact-2 end    high      Limits are repaired once more on      run compact-3 (no
      over their capacitance limit after              the final global routes with a 15%    limit over on
      routing (worst 353.7 fF of 300 fF),             margin, and a stage on the routed     global routes,
      on nets that global routing led                 database sizes up every driver        eight drivers
      round the crowded channel (2 to 5.5             still within 15% of a limit.          sized); sign-off
      times their half-perimeter). The                                                      electrical of
      stage's limit repair ran before                                                       compact-so-4
      timing repair and hold buffers.                                                       (28 of 28)
S2    The derivative's global GatPoly       high      The fill script's denser GatPoly      fill report
      density is 14.8%, under the kit's               mode, for the derivative alone,       (20.0%); the
      15% minimum (DRC rule GFil.g in                 gives 20.0% with 38.4% Activ.         kit's density
      compact-so-4).                                                                        deck; sign-off
                                                                                            DRC
====  ====================================  ========  ====================================  ================

The second review found these cases holding. The farthest bank, ``bank_a0``,
keeps +0.625 ns in its capture stage after the 6.4 ns clock-to-output at the
slow corner (``bank_a3`` +0.752 ns, ``bank_b0`` +1.113 ns), and its input
stage +6.36 ns. The keep-out holds no instance. The north row's 105 um east of
``bank_a3`` carries 19 nets. Every bank faces its pins to the logic, with the
``hop_in`` pair facing each other as F1 gives. No spare lies in a halo or the
keep-out. Its mesh estimate of the drop at the workload's power is 0.6% at the
middle of the east edge, which has no core pad. Hold at the fast corner was
not part of that review.


3. ECO 2
========

The plan of ECO 2 (specification, section 15) was reviewed before the work,
and the cases E1 to E5 were fixed in it. The case E6 came from the first
sign-off equivalence run on the edited netlist (run eco2-edit-equiv).

====  ====================================  ========  ====================================  ================
ID    Failing case                          Severity  Fix                                   Covered by
====  ====================================  ========  ====================================  ================
E1    A loaded-block mark held on the       high      The mark is the hop index's upper     bench: the hop 0
      register reset survives a soft                  bit, which every datapath reset       case after a
      reset, so the end of hop 0 after a              clears and which stops at 3, so no    soft reset at
      soft reset sets the bit at the                  wrap can mark hop 0 (interface        the built
      built maximum; a mark taken from                specification, section 6.2).          maximum
      the hop counter wraps at 65,536
      hops (43.7 s).
E2    A spare flop keeps the reset of its   high      Each new flop takes its register's    bench: pin, soft
      neighbours, which may be the                    reset, the pin-only register reset,   and overlapping
      datapath reset, and a soft reset                and the stage prints each flop's      resets, each
      run that starts with the bits clear             reset net; the reset runs start with  starting with
      can't see it.                                   both bit 4s set.                      both bits set
E3    New bits behind the settings          medium    The patch writes both bits on the     sign-off
      registers' clock gate can't map                 free-running clock with a feedback    equivalence of
      onto a spare flop on the                        multiplexer, and the first ECO        the edited
      free-running clock, and the spares              netlist goes through the sign-off     netlist (run
      keep their names.                               equivalence before routing.           eco2-edit-equiv)
E4    Four sign-offs two at a time take     medium    The layouts come first, and the       the whole make
      about 40 minutes of layout and two              sign-off runs go in two lanes whose   signoff, not yet
      rounds of about 127 minutes, with               starts are kept apart in memory       run; one run
      little margin for the shared cores,             (integration notes, section 9.4).     alone measured
      and make's order would start ECO                                                      (eco2-so-1)
      1's layout beside two sign-offs.
E5    A GDS comparison that fails a build   low       The list of changed layers is a       the ECO's views
      would be an own sign-off checker                hand-off view, and the documents say  (make
      beside the frozen check.                        that the frozen check holds the base  eco2-views)
                                                      layers in the database and that no
                                                      check compares the GDS front-end
                                                      layers.
E6    The hop start register resets to 1,   high      The stage takes the flop's output as  sign-off
      so its flop, which resets to 0,                 the complement and checks that the    equivalence of
      holds the complement. A set term                register is one that resets to 1.     the edited
      that reads the flop's output as the                                                   netlist (run
      hop start sets the bit in every                                                       eco2-edit-equiv,
      cycle of a short hop but its start,                                                   first attempt
      and sign-off equivalence found no                                                     failed, second
      partner for the new flop.                                                             passed)
====  ====================================  ========  ====================================  ================
