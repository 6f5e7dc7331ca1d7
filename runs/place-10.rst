================================================================================
place-10    Timing-driven placement of the 1.1 netlist
================================================================================

1. Cause
========

The link FIFO's clear handshake (commit d790ff5) changed the synthesized
netlist (43,890 cells and 8,307 flops, against 43,951 and 8,251 for 1.0).
The first release run of that commit, with the flow stages at 10 threads,
aborted in the second timing-driven reweight of global placement, as in
place-01 and place-09::

    [INFO GPL-0101]    Iter: 1494, overflow: 0.194, keep resizer changes at: 1
    Assertion '__n < this->size()' failed.
     6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
    12# gpl::TimingBase::executeTimingDriven(bool)

make then placed without timing, and the repair of ``flow/place.tcl`` ended
at -3.478 ns. That run was stopped at the clock tree. A copy of the same
stage at one thread aborted at the same iteration, so the abort follows
the netlist and not the thread count.

2. Trials
=========

Each trial ran global placement and the placement stage on the grid
database of the first run. The figures are the last row of the placement
repair (worst func setup at the slow corner, with its 0.5 ns margin, and
the setup TNS).

===================================  =======  ==============  ==================  ========================
Timing-driven reweights (overflow)   Threads  Global place    Placement repair    State
===================================  =======  ==============  ==================  ========================
default, 63% and 19%                 10       aborted at 19%  -3.478, -490.9      routability fallback
default, 63% and 19%                 1        aborted at 19%  not run
64%, 30%                             4        aborted at 30%  not run
64%, 20%, resizer changes reverted   5        completed       -4.995 after 160    stopped
64% only                             10       completed       -1.941, -148.7      release run, stopped
64% only, 30% of nets weighted       5        completed       -1.941, -148.7      same as above
25% only                             5        completed       -0.747, 0.0         taken
45% only                             5        no reweight     not run             stopped
===================================  =======  ==============  ==================  ========================

With one reweight at 64% the placement repair and the tree's repair left
the lane paths from the word register to the hit counter (for example
``gen_link[0].u_lane.word[5]`` to ``received[6]``) 2.3 ns short after the
tree, with weak gates driving 70 to 130 fF of wire. The same paths take
5.5 ns without wires in both the 1.0 and the 1.1 netlists, so the loss is
in placement. A single reweight at 25% overflow keeps its buffers on a
nearly settled placement and gave -0.747 ns, about where 1.0 stood
(-0.714 ns in route-07). A second reweight, which aborts, is no longer
asked for. At 45% the placer reported no timing-driven change at all, and
that trial was stopped.

3. Result
=========

``flow/global_place.tcl`` reweights once, at 25% overflow (commit 6790a3a).
The release run of 1.1 starts from that commit. The trials at 5 threads
are not what the release run places at 10 threads, and only its own
figures count.
