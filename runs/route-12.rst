================================================================================
route-12    ECO trial on route-10: the tree trimmed in both rounds
================================================================================

1. Changes
==========

route-12 is ``make signoff`` in a clean clone of commit 84320a0, next to the
project folder, with route-10's build folder copied in, so that the ECO was
again the first stage that ran (route-11, section 2). Against route-11:

* The second ECO round trims func and shift again on the first round's
  extraction and then repairs all six steps.
* The trim window ends at the arrival that all but the latest 0.5% of a
  clock's registers meet, and the branches align on the same figure.
* The clock nets that ``scripts/clock_detours.py`` listed (8 on route-10's
  routed database) lost their wires and had one pin taken off and put back,
  so that the incremental global route would route them again.


2. First round
==============

The trim aligned lanes 0, 1 and 2 with 3, 2 and 3 cells at A0 and, in
shift, the link FIFO and register-file muxes of group 3 with 2 and 3
cells at A1::

    trim: func clk_core 6291 register clock pins, skew 1.093 ns, window 4.739 to 5.259 ns, 3676 outside
    trim: func clk_core after branch alignment, skew 0.566 ns, window 4.763 to 5.283 ns, 32 outside
    trim: func 8 clock nets with detours routed again
    trim: shift shift_clk3 after branch alignment, skew 0.531 ns, window 36.295 to 36.815 ns, 11 outside

The round repaired every mode and corner and routed with 0 router
violations. On its extraction, after the second round's trim and before
that round's repair, func setup was +0.385 ns at slow, and the worst hold
-0.096 ns (func, fast) and -0.099 ns (shift, slow), which the second
round's repair sessions mended.
The skew (``scripts/clock_skew.py`` on round1.odb, all three corners):

========  ==============  ================  ==========  =======
Corner    clk_core (ns)   worst group (ns)  Group       Verdict
========  ==============  ================  ==========  =======
slow      0.755           0.707             shift_clk1  FAIL
typical   0.563           0.498             shift_clk1  PASS
fast      0.430           0.366             shift_clk1  PASS
========  ==============  ================  ==========  =======

The router routed the listed clock nets the same way (the lane 3 mux
output 1,702.5 um before, 1,704.2 um after; 9 nets over the bound after
the round), so taking a pin off and putting it back does not move a
route, and those pin moves spoiled the trim's closing estimate. The
domain's latest registers were again two of the slot array
(slot_ts[253] and [255] of lane 0, 5.624 ns), 0.2 ns after the rest. They
hang on a leaf below a clone of the slot's clock gate, with a tree delay
cell (sg13g2_dlygate4sd1_1, 0.265 ns) in front of the clone that the
other clone does not have. Neither a larger leaf nor a buffer in place of
that cell brought them into the window (5.687 and 5.512 ns). The same two
registers held shift_clk1 at 0.707 ns.

The run was stopped in the second round's detailed route. Nothing of it was
signed off.


3. What followed
================

Commit 91ddde1 lets a late leaf's nearest delay cell above it, where it
serves 64 registers or fewer, take a buffer or go, with its loads moved
to its input net, and only lists the detoured clock nets. On route-12's
round-1 extraction the second trim then estimated 0.534 ns for the core
domain, with the two registers at 5.386 ns, and at most 0.481 ns for the
shift groups.

That second round was then run by hand on route-12's first round, in a
scratch copy: the trim of commit 91ddde1 in func and shift on round1.odb
with its extraction, the six repair sessions and the ECO's detailed route
(``flow/eco_repair.tcl`` and ``flow/eco_route.tcl`` as ``make eco`` calls
them, at 4 threads). It routed with 0 router violations, and
``scripts/clock_skew.py`` on its result passed at all three corners:

========  ==============  ================  ==========  =======
Corner    clk_core (ns)   worst group (ns)  Group       Verdict
========  ==============  ================  ==========  =======
slow      0.575           0.493             shift_clk1  PASS
typical   0.417           0.359             shift_clk3  PASS
fast      0.339           0.287             shift_clk3  PASS
========  ==============  ================  ==========  =======

route-13 runs the same commit through ``make signoff`` from route-10's
routed database.
