================================================================================
route-13    Release run of 1.1 from route-10's routed database
================================================================================

1. Changes
==========

route-13 is ``make signoff``, with nothing on its command line, in a clean
clone of commit 91ddde1 next to the project folder, with route-10's build
folder copied in. No input of the stages up to the route changed between
b9cfbca (route-10) and 91ddde1, so the content stamps kept them, and the
ECO was the first stage that ran. Against route-10 the ECO differs
(commits 1c7a18c, 84320a0 and 91ddde1, runs/route-11.rst and
runs/route-12.rst):

* The skew trim aligns the branches below the clock muxes before the
  leaves, in func at the core muxes' A0 inputs and in shift at each
  group's muxes' A1 inputs.
* The trim window ends where all but the latest 0.5% of a clock's
  registers arrive, and a late leaf's nearest tree delay cell that serves
  64 registers or fewer may take a buffer or go.
* The second ECO round trims again on the first round's extraction and
  repairs all six steps.


2. ECO
======

First round, on route-10's extraction (slow corner)::

    trim: func clk_core 6291 register clock pins, skew 1.093 ns, window 4.739 to 5.259 ns, 3676 outside
    trim: func clk_core after branch alignment, skew 0.566 ns, window 4.763 to 5.283 ns, 32 outside
    trim: func 6 leaf buffers resized, 0 delay cells
    trim: func clk_core skew 1.093 ns before, 0.483 ns estimated after
    trim: shift shift_clk3 2080 register clock pins, skew 0.623 ns, window 36.281 to 36.801 ns, 299 outside
    trim: shift shift_clk3 skew 0.623 ns before, 0.477 ns estimated after

Of the six late leaves in func, five had their delay cell above them take
sg13g2_buf_1 and one (13 registers of the put engine's bank 3 behind the
detoured leaf net) had it removed. The round repaired every mode and
corner and routed with 0 router violations.

Second round, on the first round's extraction (slow corner)::

    trim: func clk_core 6291 register clock pins, skew 0.540 ns, window 4.859 to 5.379 ns, 32 outside
    trim: func clk_core after branch alignment, skew 0.478 ns, window 4.886 to 5.406 ns, 32 outside
    trim: func clk_core skew 0.540 ns before, 0.453 ns estimated after
    trim: shift shift_clk3 skew 0.511 ns before, 0.511 ns estimated after

Lanes 1, 2 and 3 took one buffer each at A0 (sg13g2_buf_1, buf_2, buf_1).
Before the round's repair, after its trim, func setup was +0.373 ns at
slow and the worst hold -0.108 ns (shift, slow) and -0.003 ns (func, fast);
after the repair sessions the worst hold was +0.050 ns.

The round routed with 0 router violations; antenna repair then put in 2
diodes, and the detailed route after it ended with 0 violations again.
The ECO's own report, one session for each mode and corner on the second
round's extraction:

========  ===========  ===========
Step      Setup (ns)   Hold (ns)
========  ===========  ===========
func      +0.373 slow  +0.027 fast
shift     +2.080 slow  +0.027 fast
capture   +1.879 slow  +0.027 fast
========  ===========  ===========

The clock skew (``scripts/clock_skew.py`` on round2.odb, the ECO's final
database, with its extraction):

========  ==============  ================  ==========  =======
Corner    clk_core (ns)   worst group (ns)  Group       Verdict
========  ==============  ================  ==========  =======
slow      0.507           0.507             shift_clk3  PASS
typical   0.380           0.380             shift_clk3  PASS
fast      0.314           0.314             shift_clk3  PASS
========  ==============  ================  ==========  =======

The core domain went from 1.093 ns (route-10, routed) to 0.540 ns after the
first round and 0.507 ns after the second, against 0.6 ns.


3. Sign-off
===========

``make signoff`` in a clean clone of commit 3326c0a, whose stamped inputs
are those of 91ddde1, with route-13's build folder copied in, resumed at
the GDS as expected and started sign-off. Every check that ended passed
except one::

    FAIL  electrical   19 of 28 items passed, 461 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core.spi_clk/X 16 (at most 8)

The same pin failed in each of the three modes at each corner. The root
buffer of the SPI clock tree (sg13g2_buf_16) drove all 16 buffers of the
tree's leaf level. The tree builder made it so in route-10's tree (the
tree of route-09 had two loads there), the route and the ECO keep clock
nets as they are, and the flow had no check of its own for fanout. Slack
(63 of 63 items), clocks, routing, antenna, power, IR drop, gatesim,
mutants, rtl and LVS (25 of 25 items) passed. The run was stopped in its
DRC deck once route-14, which splits that buffer, had reached sign-off,
so route-13 has no DRC figure and no verdict.
