====
Runs
====

Each run that decided something is listed below, with a record of its own
where it changed the design or the flow. Slacks are at the slow corner
(1.08 V, 125 C) with 5% OCV and 250 ps setup uncertainty. Before the clock
tree the clocks are ideal, so the output bus, which is timed against the
forwarded clock, reads the forwarded clock's own delay as a miss.

=========  ==========================  ==========  =========  ========  =======  =========  =====  ==============================
Run        Stage reached               WNS (ns)    TNS (ns)   Hold      Overflow DRC        Cells  Record
=========  ==========================  ==========  =========  ========  =======  =========  =====  ==============================
synth-1    synthesis, 1/2/4 lanes      n/a         n/a        n/a       n/a      n/a        65,807 ``sizing.rst``
place-1    global placement, repair,   -3.313      -50.4      not run   0.0986   not run    74,359 ``place-1.rst``
           legalization                (+0.507
                                       inside)
=========  ==========================  ==========  =========  ========  =======  =========  =====  ==============================
