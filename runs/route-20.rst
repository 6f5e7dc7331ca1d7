================================================================================
route-20    Release 1.2: series buffer chains and scan hold buffers
================================================================================

1. Runs
=======

route-19 (``make signoff`` at f93a590, runs/route-18.rst) was stopped in
global routing when the previous session ended. Its build folder
(/var/cache/brecon/rel29) survived with every stage up to the clock trees.
Its tree database was read first (section 2), and the flow was changed on
what it showed (commit eb6b366).

route-20 is the layout of release 1.2 with those changes. Its build folder
(/var/cache/brecon/rel30) started with route-19's synthesis, floorplan,
scan, grid and global placement folders; their content stamps matched, and
synthesis, which ran again because the merge's declarations had moved
(338ba35), gave a netlist byte for byte route-19's. Placement repair, the
trees and their alignment ran with ``make cts`` in a work tree whose place
and tree scripts were those of eb6b366 (16:37 to 17:09, cores 0 to 9).
The release run is ``make signoff`` in a clean clone of eb6b366
(/work/rel30c) on the same build folder, started at 18:03 on cores 0 to 9;
its stamps matched up to the tree alignment, so it started at the tree
stage's repair, whose hold steps had changed.

Figures in this record are func setup at the slow corner on the placement
estimate unless a stage says otherwise, from the stage logs (``slack``
lines) or from ``flow/stage_timing.tcl``.


2. route-19's tree database
===========================

The tree stage had ended at -2.401 ns (TNS -41.1 ns). Its worst path, into
``update_slot[0]`` of lane 0, ran from the lane's word register through
the lookup key, the 24-way timestamp compare and the slot encoder, and
then through 15 sg13g2_buf_8 and 21 sg13g2_buf_1 cells in series, each
driving only the next (``rebuffer*``, the names of the resizer's setup
buffers): about 4 ns of the path's 9.5. The placed database held 86 such
chain cells, the tree database 190.

On that database, with nothing else changed:

=============================================  ===========  ==========
Step                                           func setup   TNS
=============================================  ===========  ==========
tree stage as written                          -2.401 ns    -41.1 ns
every chain removed (190 cells)                -0.697 ns    -11.5 ns
then setup repair without buffering            -0.595 ns    -6.2 ns
every chain removed, then setup repair         -0.449 ns    -8.9 ns
=============================================  ===========  ==========

Hold at the fast corner stayed +0.050 ns after the removal. The repair
after the removal built 192 chain cells again; removing those too read
-0.559 ns, so a chain is not always a loss once its neighbours have been
resized around it.

Commit eb6b366 (flow/rebuffer_chains.tcl) removes every chain of two or
more ``rebuffer*`` buffers after the setup repair of placement and of the
tree stage, and runs the repair once more. remove_buffers strips every
buffer of the design when it is given no name, so an empty list is never
passed on.


3. Placement and trees
======================

=====================================  ===========  ==========  ==========
Step (route-20)                        func setup   TNS         chain cells
=====================================  ===========  ==========  ==========
placement repair                       -1.865 ns    -230.0 ns
chains removed                         -1.865 ns    -218.3 ns   86
second repair                          -0.248 ns    -5.0 ns
tree, before repair                    -1.157 ns    -78.4 ns
tree repair                            -0.405 ns    -9.9 ns
chains removed                         -0.605 ns    -10.3 ns    207
second repair                          -0.285 ns    -4.1 ns
after func hold at slow                -0.345 ns    -5.7 ns
=====================================  ===========  ==========  ==========

The placement figures include the output link, which reads about 4 ns
short before the forwarded clock has a tree (route-16: -3.838 ns placed,
route-19: -4.601 ns).

The tree database, after the hold steps of every mode, read -0.857 ns at
slow with ``flow/stage_timing.tcl``, 0.5 ns below the func hold step's own
figure. Its worst path, into ``update_mask`` of lane 2, started at word
register bit 9 through hold34907, a 0.70 ns sg13g2_dlygate4sd3_1 that the
shift-mode hold repair at the fast corner had put on the register's output,
ahead of the branch to the next register's scan input and to the lookup
logic. A count over the tree database's 991 hold buffers: 502 delay only
functional loads, 360 only scan inputs and 129 both.

Commit eb6b366 (flow/scan_hold.tcl) therefore takes every new hold buffer
of the shift-mode steps whose loads, through buffers and delay cells, are
scan inputs and others, removes it, puts its delay cells in front of each
of those scan inputs alone, and runs hold repair again. In func and
capture the scan inputs are held off by scan_en, so the loads that need
the delay there are functional and the buffers stay. A trial of the hold
steps on route-20's setup database (cores 10 to 14, 5 threads) moved 16
buffers at slow and 15 at fast onto 12 and 15 scan inputs, every hold
ended at +0.050 ns or better, and the tree database read -0.566 ns. The
first version of the step, which also ran in func and capture, moved 92
stacked func-slow buffers onto 17 scan inputs whose hold did not need them
(hold then read -3.647 ns until the second repair), and was dropped.

The worst path of the trial's tree database, into ``counter[68]`` of the
register file, runs through 30 sg13g2_buf_1 in series that the second tree
repair built. Removing only the cells behind each chain's first buffer
read -0.696 ns, because the first buffer, a sg13g2_buf_1, was then left
driving seven loads; that variant was not adopted.


4. Global routing
=================

The first global route of route-20 (before eb6b366's hold change, with the
chain step also after the global-route repair) read -1.059 ns before
repair and -0.662 ns after it. Removing the 168 chain cells then read
-1.275 ns, with EST-0026 warnings (removed buffers leave nets without a
global route), and after the second repair and the full reroute the stage
read -1.066 ns and stopped at the gate (-0.2 ns). route-16 read -0.415 ns
before its repair and -0.082 ns after. The chain step is not used after
global routing.

The release run's global route, with eb6b366, read -0.957 ns before repair
(TNS -45.3 ns) and -1.014 ns (TNS -59.3 ns) after the repair and the full
reroute, without overflow. eb6b366 had set the gate's floor to -0.7 ns
(route-16's extraction had read 0.26 ns better than its global route, and
the scripted ECO had taken route-06 from -0.679 to +0.086 ns), so the
stage stopped. route-20's extraction then read 0.21 ns worse than its
global route (section 5), and the floor is back at -0.2 ns after this run. The first route took 14 overflow
iterations and the full reroute, with the clock rule assigned, took 120
more (route-16: 20); the wires that the reroute lengthened are on the worst
paths, where weak cells drive long nets, for example a sg13g2_nand3_1 at
86 fF (1.02 ns) and a sg13g2_o21ai_1 at 92 fF (1.10 ns) on the path into
``update_valid`` of lane 4, and a lane's ``slot_ts`` register at 231 fF
(1.30 ns). The repair ran on the first route, whose wires were shorter.

A trial on the tree database that assigned the clock rule before the first
global route took 68 overflow iterations and began another round of them;
it was stopped after 40 minutes, without a figure.

The release run then ran again with ``GROUTE_GATE=report`` set, which
reads the same figure and goes on into detailed routing for measurement:
that is, route-20's detailed routing starts 1.014 ns short of func setup
at slow on global-route parasitics, past the flow's own floor, and the
ECO on the extraction has to close it. It started its second attempt at
19:03 and passed global routing at 19:40.


5. Detailed routing
===================

Detailed routing ran from 19:36 to 20:41 (1 h 5 min, with antenna repair,
extraction and the per-corner reports) and ended with no router
violations. Its per-corner sessions on the extraction read::

    stage route  func    slow setup   -1.227  tns      -68.4  hold   -0.054
    stage route  func    fast setup    1.164  tns        0.0  hold   -0.032
    stage route  shift   slow setup    1.495  tns        0.0  hold   -0.150
    stage route  shift   fast setup    6.584  tns        0.0  hold   -0.086
    stage route  capture slow setup    0.888  tns        0.0  hold   -0.180
    stage route  capture fast setup    6.467  tns        0.0  hold   -0.086

The routed core clock skew at slow was 0.696 ns (typical 0.395, fast
0.251). The 25 worst func paths at slow all end at the lanes' table update
registers (``update_valid``, ``update_trunc``, ``update_mask``,
``update_slot``, ``update_fill``; lanes 0, 1, 2, 4 and 5), from the lookup
and word registers through the key select, the timestamp compare and the
fragment decode. The worst, into ``update_valid`` of lane 1 (-1.227 ns),
spends 1.27 ns in a sg13g2_nand4_1 at 80 fF and ends with a
sg13g2_o21ai_1 (0.50 ns) and five wire buffers (1.01 ns) on the way to the
register, which the placer put beside the slot array that its output
feeds; its capture clock arrives 0.49 ns before its launch clock after
reconvergence.

The ECO's first round (trims, then repair in each mode and corner on the
routed extraction) took func setup at slow from -1.227 to -1.085 ns (TNS
-63.3 to -15.6 ns), with every hold at +0.050 ns or better. The second
round was stopped by hand at 21:28, in its rerouting, to free the cores
for the placement change of runs/place-11.rst; the GDS and the sign-off
did not run. A route this far from closure is not the layout of
release 1.2.


6. Post-reroute repair trial
============================

A trial on the global-route database (after antenna repair) routed it
again in full (-2.738 ns, TNS -126.4 ns, in this session at 5 threads),
repaired setup on that route (-0.786 ns on the stale routes), and routed
the changed nets incrementally with the clock rule off. The incremental
route ended with congestion (GRT-0116), as route-09's had, so a repair
after the full reroute is not a fix as it stands. The two full routes of
the same netlist read -1.014 and -2.738 ns, so the global-route figure of
this design moves by more than a nanosecond with the route.


7. Status and next step
=======================

The placement and tree changes of eb6b366 removed the series-buffer damage
that had dominated route-19, and the remaining miss is the lanes' C1
decision paths into the table update registers, 0.7 to 1.2 ns short at
slow after routing. The register sits by the slot array that its output
feeds, so the long wire is on the decision path, inside the C1 cycle,
rather than on the register's output, which has the whole C2 cycle. The
next step is to keep those registers beside the lane logic, for example
with a placement region for them, or to move part of the decode behind
them in the RTL, which then needs the bench, the model and the proofs
again; either is to be judged at placement and global route before another
full run.
