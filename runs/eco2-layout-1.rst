=====================================================
eco2-layout-1: ECO 2 on the routed release 2.0 layout
=====================================================

``make eco2-layout`` ran the ECO 2 stage (specification, section 15) on the
routed release 2.0 database of run compact-3, rebuilt first from the
committed files (final DEF e2e82e7d2d3b, as released), at four threads. The
final DEF's MD5 sum begins ee3136eeb5b2.

1. Edit
=======

The queries found every release net, each decode as a single net:

======================  ==============  ======================================
Signal                  Net             Found as
======================  ==============  ======================================
Write to ``STATUS``,    ``_016395_``    shared by the clear terms of
inverted                                ``status[3:0]``
Hold of ``IRQ_ENABLE``  ``_017432_``    shared by the hold terms of
                                        ``irq_enable[3:0]``
Read of 0x02            ``_016694_``    beside ``status[3]`` in
                                        ``read_hold[3]``'s mux
Read of 0x03            ``_016705_``    beside ``irq_enable[3]`` in
                                        ``read_hold[3]``'s mux
Enabled status OR       ``_007248_``    ``flag_irq``'s data input
Read value of bit 4     ``_038436_``    ``read_hold[4]``'s select gate
Hop start, inverted     ``_000068_``    output of the hop start flop, which
                                        resets to 1
======================  ==============  ======================================

The change took 19 spares in clusters 37, 42 and 48 (specification, section
15.3), the farthest pin 319.6 um from its spare. ``status_low`` took
``spare_42_flop``, whose reset was already the register file reset net
``net54624``, and ``irq_enable_low`` took ``spare_37_flop``, whose reset
moved from ``net59942`` to the register file reset net ``net54623``. The
edit changed the connections of 44 nets, and no cell's master, place,
orientation or status.

2. Routing and timing
=====================

The detailed router ended its first pass with 3 violations and its second
with none. The antenna check found no violation, so no diode was needed. The
stage's own extraction at the slow corner gave the new paths these slacks:

==========================  =========  ========
Endpoint                    Setup      Hold
==========================  =========  ========
``status_low``              +5.018 ns  +1.015 ns
``irq_enable_low``          +4.610 ns  +1.061 ns
``flag_irq``                +5.213 ns  +1.390 ns
``read_hold[4]``            +3.590 ns  +0.713 ns
==========================  =========  ========

The stage took about one minute, the flow's final report and GDS merge 49 s,
and the derivative's fill 12 minutes, 857 s in all.

3. Checks
=========

* Sign-off equivalence of the edited, unrouted netlist (run eco2-edit-equiv,
  ``signoff run signoff/rochefort-eco2.toml --only equiv -D
  layout=build/eco2/edit/final``): the first attempt failed, with
  ``status_low`` without a partner and ``flag_irq`` and ``read_hold[4]``
  differing, because the set term read the hop start flop's output as the
  hop start, where the flop holds its complement (design review, row E6).
  With the term on the complement the check passed, 6 of 6 items in 46 s,
  and paired ``spare_42_flop`` with ``status_low`` and ``spare_37_flop`` with
  ``irq_enable_low`` by itself. No ``tool:`` item is needed.
* A partial sign-off run (eco2-early) passed size, placement, structure,
  crossings, antenna, equivalence, electrical (28 of 28), slack (63 of 63,
  setup +0.649 ns, hold +0.069 ns), clocks, SDC, constraints and exceptions.
  Its frozen check failed, because the configuration listed Metal1 to Metal5
  as the held layers; the command's ``layers`` are the layers that must not
  change. With TopVia1 to TopMetal2 listed, frozen passed 11 of 11 items
  (run eco2-frozen), with 0 cells added, moved or resized and 46 nets
  rerouted.
* The derivative's floorplan check on the ECO layout, told the 19 spares,
  passed (chains 2,135 to 2,136, 649 spares in 59 clusters); told all but the
  first gate, it failed on that gate's load and inputs
  (``make eco2-floorplan-fault``).
* The list of changed GDS layers (``make eco2-views``) gives 13 of 58
  layers: Metal1 to Metal5 with their fill datatypes and Via1 to Via4. Activ,
  GatPoly, Cont, their fill and the top metals are unchanged. Metal1 changes
  only by the placement of via cells.
