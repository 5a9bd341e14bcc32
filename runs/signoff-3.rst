====================================================
signoff-3: the reset selection fix on a new layout
====================================================

Run signoff-2 found the pin reset reaching the datapath past the reset
synchronizers, because synthesis had merged the test-mode reset selection
with the pin reset (runs/signoff-2.rst). Commit b56f022 made the selections
cells of their own behind ``lib_reset_mux``, and synthesis keeps them. All
nine bench runs passed on the changed RTL (bench 15 of 15, 141 s).

The layout was rebuilt from synthesis into a separate build folder. The
router's limit repair after detailed routing then stopped twice, at four and
at eight threads, on an internal error (``panicked at ... index out of
bounds: the len is 559 but the index is 559``). The routed repair now mends
setup and hold only (commit 190ea16). The layout reached setup +0.37 ns and
hold +0.07 ns by the router's own extraction.

The sign-off command then ran the checks that the change could move, with a
copy of the configuration pointed at that build. Its figures follow.

===========  ==============================================================
Check        Result
===========  ==============================================================
structure    pass, 6 of 6
equiv        pass, 6 of 6
crossings    10 of 11; only scan capture failed, where the synchronizers
             are bypassed by design. With that mode's own entry (commit
             76dfba6) it passed 12 of 12
electrical   pass; the two over-capacitance buffers of signoff-2 are gone
slack        pass, 63 of 63; setup +0.583 ns, hold +0.048 ns
clocks       pass, 24 of 24
routing      pass, 6 of 6
===========  ==============================================================

Not run on this layout: drc, lvs, ir, power, gatesim, rtl and the
project's own scripts. They passed on the layout of signoff-2 (drc is in
that record) and need a whole run on this one.
