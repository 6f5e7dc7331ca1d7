================================================================================
route-11    ECO trial on route-10: the clock muxes' branches aligned
================================================================================

1. Cause of route-10's skew
===========================

route-10 routed with a core clock skew of 1.093 ns at the slow corner
(0.487 ns after the tree). Its register clock arrivals were read at the
tree (placement parasitics) and on the routed extraction, register by
register, and grouped by the clock mux above each register (OpenSTA, one
session each, slow corner, func mode). The spread is not in the leaves but
between the four lanes' branches below the core clock muxes:

=========  =========  ============================  ============================
Branch     Registers  Tree, first to last (ns)      Routed, first to last (ns)
=========  =========  ============================  ============================
core_0     1,587      4.761 to 5.038                4.326 to 4.722
core_1     1,594      4.917 to 5.246                4.557 to 5.033
core_2     1,580      4.905 to 5.182                4.442 to 4.840
core_3     1,530      4.979 to 5.248                4.888 to 5.419
=========  =========  ============================  ============================

Each lane is 0.35 to 0.53 ns wide, but their means are 4.54, 4.77, 4.65
and 5.07 ns. The offsets arise at the mux outputs, whose routed arrivals
were 1.252, 1.453, 1.367 and 1.695 ns (1.289 to 1.397 ns in route-09). The
lane 3 mux (sg13g2_mux2_2) drives a net that the router took to 1,702 um
for a pin box of 827 um, and its input-to-output delay rose from 0.524 ns
at the tree to 0.730 ns routed. A leaf net of the same lane was routed at
1,846 um for 950 um, and the put engine's gated SRAM output registers
behind it ended last (5.419 ns). Twelve clock nets were routed longer than
1.3 times their pin box plus 100 um. The leaf trim could not close this,
since it moves single leaves and 4,688 of 6,291 registers were outside its
window.

In shift mode groups 0 to 2 were 0.48 to 0.49 ns wide, and group 3 was
0.758 ns, with the lane 3 core branch (36.420 to 36.951 ns) late against the
link FIFO branch (36.193 to 36.498 ns) and the register file
(36.216 to 36.229 ns).


2. Changes
==========

route-11 is ``make signoff`` in a clean clone of commit 1c7a18c, next to the
project folder, with route-10's build folder copied in. The content stamps
kept every stage up to the route, since no input of them changed between
b9cfbca and 1c7a18c, so the ECO is the first stage that ran. The skew
trim first aligns the branches below the clock muxes: a branch whose
latest register ends more than 0.04 ns before its group's latest gets
delay cells (sg13g2_dlygate4sd1_1, the tree's own delay cell, with a
buffer to finish) in front of the mux input that the mode selects, A0 for
func and A1 for shift. The other mode keeps its timing.

The trim's figures (slow corner, route-10's extraction)::

    trim: func clk_core 6291 register clock pins, skew 1.093 ns, window 4.899 to 5.419 ns, 4688 outside
    trim: func clk_core after branch alignment, skew 0.554 ns, window 4.921 to 5.441 ns, 224 outside
    trim: func 30 leaf buffers resized, 0 delay cells
    trim: func clk_core skew 1.093 ns before, 0.531 ns estimated after
    trim: shift shift_clk3 after branch alignment, skew 0.536 ns, window 36.460 to 36.980 ns, 70 outside
    trim: shift shift_clk3 skew 0.758 ns before, 0.526 ns estimated after

Lanes 0, 1 and 2 took 4, 2 and 3 cells at A0, and in shift the link FIFO
and register-file muxes of group 3 took 3 and 4 at A1.


3. Result
=========

The ECO's first round repaired every mode and corner (func slow setup
+0.391 ns and hold +0.060 ns before routing) and routed with 0 router
violations. Its extraction gave func setup +0.039 ns at slow. The skew
after the first round (``scripts/clock_skew.py`` on round1.odb with its
extraction, all three corners):

========  ==============  ================  ==========  =======
Corner    clk_core (ns)   worst group (ns)  Group       Verdict
========  ==============  ================  ==========  =======
slow      0.741           0.676             shift_clk3  FAIL
typical   0.550           0.456             shift_clk1  PASS
fast      0.428           0.342             shift_clk3  PASS
========  ==============  ================  ==========  =======

shift_clk1 was 0.657 ns at slow. Against the trim's estimate, register by
register, lane 0 came out 0.117 ns later (its four delay cells and the
rerouted root net), lanes 1 and 2 about 0.02 ns later and lane 3 0.03 ns
earlier, and 12 registers of the slot array behind two leaves 0.20 ns
later. The domain's latest register (5.640 ns) is one of those, and the
put engine's SRAM output registers behind the detoured leaf net stayed at
5.670 ns.

The run was stopped in the second round, since that round repaired func
only and did not trim again, so it could not close the skew. Nothing of it
was signed off.


4. What followed
================

Commit 84320a0 trims the tree again in every later ECO round on the
previous round's extraction and repairs all six steps there, ends the
trim window at the arrival that all but the latest 0.5% of a clock's
registers meet, and has the router route the clock nets with detours
again (scripts/clock_detours.py). route-12 runs it.
