================================================================================
route-18    Release 1.2 with the absent-tile repairs: placement divergence
================================================================================

1. Runs
=======

Commit 03312e2 changes the RTL of release 1.2 in three places: every
header of an enabled tile restarts the tile's count of misses at its C1
check, a tile that becomes expected makes the merge's start decisions in
flight stale as a grant does, and a header that joins an OPEN slot writes
the tile's fill count to zero (specification, sections 6.3 and 8.5). Commit
eb1e3cc makes the hand-off timing models read the final layout's
extraction. The layout of route-16 was made from the RTL before these
changes, so release 1.2 needs a new layout.

route-18 is ``make signoff`` in a clean clone of eb1e3cc (/work/rel28) with
an empty build folder, on cores 0 to 9, started at 09:45:40. It was
stopped at 10:41 in global routing (section 2). route-19 is ``make
signoff`` in a clean clone of f93a590 (/work/rel29), started at 14:37 on
cores 0 to 9, with route-18's synthesis, floorplan, scan and grid folders
copied into its empty build folder. Their content stamps matched, so
route-19 started at global placement.

The following table gives the stage times of route-18 (file times in the
build folder).

==============================  ==========  ==========
Stage                           Ended       Wall time
==============================  ==========  ==========
synthesis                       09:46:12    32 s
floorplan, scan, grid           09:46:21    9 s
global placement (fallback)     09:54:18    7 min 57 s
placement repair                10:02:30    8 min 12 s
clock trees and repair          10:15:26    12 min 56 s
global route                    stopped     25 min at 10:41
==============================  ==========  ==========


2. Placement divergence
=======================

The timing-driven global placement stopped with an error, and make fell
back to a routability-driven placement, as the stage is written to do::

    [INFO GPL-0106] Timing-driven: worst slack -2.6059084e-08
    [INFO GPL-0107] Timing-driven: repair_design delta area: 195182.812 um^2 (+16.93%)
    [INFO GPL-0110] Timing-driven: new target density: 0.5764212
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).
    WARNING: timing-driven global placement aborted, placing routability-driven only

The one reweight of the pass, at 24% overflow, kept the buffers of its
repair: 11,080 more placement cells (+24%), which raised the target density
from 0.50 to 0.58 on a nearly settled placement, and the gradient step
diverged about 3,600 iterations later, at +12.5% of area. The diverged
attempt took 6 min 50 s and the fallback 1 min 7 s. The netlist before the
repairs had passed the same reweight in route-16.

The fallback placement left the design far from closure. Placement repair
took 8 min (1 min 26 s in route-16), the tree stage ended at -1.896 ns of
func setup at slow with 217.9 ns of TNS (route-16: +0.374 ns), with chains
of up to 22 single-drive rebuffers on the lane lookup paths, and the core
clock skew read 0.636 ns at slow against the limit of 0.6 ns. Global
routing was still in its repair after 25 minutes (6 min 48 s in route-16),
so the run was stopped.

Fix. Commit f93a590 gives the timing-driven pass
``-keep_resize_below_overflow 0``: the reweight still sets the net weights
from its timing, but its buffers are not kept, so the cell area and the
target density do not jump. A trial with this setting on route-18's grid
database (same thread count, cores 0 to 9) converged, and route-19's
global and placement databases are byte for byte the trial's.

The following table compares the placed databases (func at slow on the
placement estimate, ideal clocks; the output link reads about 4 ns short
before the forwarded clock has a tree, as in route-16).

==================================  ===========  ===============  ==============
Figure                              route-16     route-18         route-19
==================================  ===========  ===============  ==============
Global placement                    converged    diverged,        converged
                                                 fallback
Area added by global placement      not read     +1.81%           +1.81%
Placement repair wall time          1 min 26 s   8 min 12 s       10 min 12 s
Worst func setup (all groups)       -3.838 ns    -4.838 ns        -4.601 ns
Func TNS (all groups)               -57.3 ns     -3,258.0 ns      -288.5 ns
Worst clk_core setup                not read     -4.84 ns         -2.39 ns
Worst shift setup                   +2.633 ns    not read         +1.590 ns
==================================  ===========  ===============  ==============

route-19's placed clk_core paths are the lane's header lookup (the word
register through the 24-way timestamp compare into the fill, slot and
hit-count registers of lanes 5 and 3). route-16's clk_core figure alone
was not recorded, so how much of the 2.39 ns comes from the repaired
lookup logic and how much from the placement was not measured. The tree
stage's repair has to close it.


3. Bench runs of the repairs
============================

Three bench runs check the repaired rules: absent_return (every tile
absent, then one tile returns alone), lagging_tile (a tile 153 core cycles
behind the others after being absent) and restart_empty (a fragment cut by
a header of the same timestamp and restarted with 0 to 3 hits). Sign-off
allows at most twelve bench runs, so they run as parts of the timeout and
malformed runs (``+test=timeout,absent_return,lagging_tile`` and
``+test=malformed,restart_empty``), each part from a chip reset.

On the RTL before 03312e2 (``signoff run --only lock,design,bench``) the
bench failed these two runs and passed the other ten::

    event 646 (ts 214): timeout bit 1, expected 0
    event 646 (ts 214): mask 00, expected 20
    event 646 (ts 214): tile 5 shows 0 hits, expected 2
    DROPPED reads 00000002, expected 00000000
    STATUS expected tiles after tile 1 returned reads 0000fd00, expected 0000ff00
    LATE reads 0000000c, expected 00000001
    event 84 (ts 2853): tile 6 shows 4 hits, expected 0

With 03312e2 the bench passed 18 of 18 items. The variants of
restart_empty with 1 to 3 new hits pass on both RTLs. The reference model
follows both rules too (commit dfa9bd6), and its two new tests fail on the
model before it. The mutant check of ``make ci`` kept the survivors of
route-14 (0, 16, 95, 98 and 102) and passed.


4. Status at handover
=====================

route-19's tree stage ended at -2.401 ns of func setup at slow (41.1 ns
of TNS), every hold at +0.050 ns or better, and 0.663 ns of core clock
skew at slow against the limit of 0.6 ns; its worst paths were not read.
When the work was handed in, route-19 was in global routing. Its later
stages, its sign-off and every project check on its layout had not run.
Commit 338ba35 later moved four declarations in the merge ahead of their
first use, which the formal front end requires; synthesis of it gave a
netlist byte for byte route-19's. The interface's
case R19 (the header of an absent tile meeting the start of an emission)
has no bench run or proof of its own.
