================================================================================
route-08    First release run of 1.1: stopped in global routing
================================================================================

1. Changes
==========

route-08 is ``make signoff``, with nothing on its command line, from an
empty build folder in a clean clone of commit 6790a3a next to the project
folder. Against route-07 (release 1.0) it has the link FIFO's clear
handshake, the flow stages pinned at 10 threads, global placement with one
timing-driven reweight at 25% overflow (place-10), and the GDS written
without time stamps.


2. Stages
=========

Func setup at the slow corner through the stages is given below, with
route-07's figures beside it.

=====================  ===============================  ====================  ====================
Stage                  Parasitics                       route-08 WNS, TNS     route-07 WNS, TNS
=====================  ===============================  ====================  ====================
Placement repair       calibrated placement estimate    -0.747, 0.0           -0.714, 0.0
Tree, before repair    placement estimate, propagated   +0.087, 0.0           -0.285, -1.6
Tree and repair        placement estimate, propagated   +0.087, 0.0           +0.195, 0.0
Global route           global-route estimate            -0.884, -11.1         -0.250, -4.9
Global route repair    global-route estimate            -1.112, -1.2          +0.102, 0.0
=====================  ===============================  ====================  ====================

The placement figure holds the repair's 0.5 ns margin. Hold was met in
every mode and corner after the tree (+0.050 ns or more), and the clock
skew after the tree was 0.457 ns in the core domain at the slow corner and
at most 0.6 ns in every shift group (CLOCK SKEW PASS, 15 domains at 3
corners).


3. Global routing
=================

The first global route converged without overflow after 19 extra
iterations (17.5 minutes). The repair on its parasitics inserted 50
buffers and resized 75 cells, and it reached -0.144 ns on the estimate.
The whole design was then routed again, and that route ended with 18
gcells one or two tracks over, in the channel between the two rows of
SRAMs, where the lanes and the link FIFOs lie::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_u_core.gen_link\[0\].u_lane.clk_regs
    [WARNING GRT-0115] Global routing finished with congestion.
    slack global route after repair setup   -1.112  tns       -1.2  hold   -0.048
    gate: global route setup -1.112 ns, floor -0.2 ns

The gate should have stopped the run here, but it compared the floor in
nanoseconds with the slack in seconds (fixed in commit 2863fc8). Antenna
repair then rerouted, and the router stopped on a clock net whose
non-default rule it had dropped::

    [ERROR GRT-0183] Net clknet_leaf_10_u_core.gen_link\[3\].u_lane.clk_regs: heap underflow during 3D maze routing.

4. Cause
========

The placer's routability passes ran from its snapshot at about 60%
overflow down to 30%, and the one timing-driven reweight came after them,
at 24.5%. Its repair kept 178,961 um2 of buffers and upsized cells (+15.9%
of the cell area) on a placement whose congestion had already been
settled, so they were never spread for routing. In route-07 the first of
two reweights came before the routability passes. The trials of the next
run place the reweight before the snapshot, or give the placer more room.

5. Trials after route-08
========================

Two trials ran the flow from global placement to global routing in copies
of the project at 7 threads each, on route-08's grid database, and were
stopped before their global routing ended.

===========================================  ==================  ============  =====================
Trial                                        Placement repair    Tree, repair  Global route
===========================================  ==================  ============  =====================
reweight at 40%, routability snapshot at     -0.727, -0.3        -0.358        -1.163 before repair
35% and check at 20%, so before the passes
place_density 0.46, reweight at 25%          -0.611, -11.2       -1.288        overflow after 43
                                                                               extra iterations
===========================================  ==================  ============  =====================

With the reweight ahead of the routability passes the first global route
converged in fewer iterations than route-08's, but setup was 0.28 ns worse
before the repair, and the lower density cost 1.4 ns after the tree.
Neither was taken.

6. Not run
==========

Detailed routing, the ECO, the GDS and sign-off were not reached.
