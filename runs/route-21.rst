================================================================================
route-21    Release 1.2: hold cells on failing setup paths, clock rule reroute
================================================================================

1. Runs
=======

route-21 is the first run of release 1.2's RTL with the update-register
placement of runs/place-11.rst. Its build folder
(/var/cache/brecon/trial32) started with route-20's synthesis, floorplan,
scan, grid and global placement folders, whose content stamps matched, and
its placement and tree came from ``make cts`` in a clean clone of e1da325
(the place-11 figures again). Its tree stage's repair was stopped at the
end of the previous session.

This session ran ``make gds`` in a clean clone of f97a918 (the same flow
as e1da325) on the same folder, on cores 0 to 9, from 00:30. It went on
at the tree stage's repair, read the tree database (section 2) and was
stopped by hand in global routing at 02:38 (section 3). Commit 964bed9
then changed the tree stage's last step (section 4), and ``make gds`` in
the same clone, pulled to 964bed9, ran again from 02:53, starting at the
tree stage's repair.

Figures are func setup at the slow corner on the placement estimate, or on
global-route parasitics where a stage says so, from the stage logs
(``slack`` lines) or from one session for each mode and corner with the
script of ``flow/stage_timing.tcl``.


2. Tree stage at f97a918
========================

The tree repair and its chain step closed almost everything that route-20
had left, but the hold steps took much of it back.

=====================================  ===========  ==========
Step                                   func setup   TNS
=====================================  ===========  ==========
tree, before repair                    -0.977 ns    -39.9 ns
tree repair                            -0.212 ns    -0.2 ns
chains removed (102 cells)             -0.282 ns    -4.0 ns
second repair                          -0.027 ns    -0.0 ns
after func hold at slow                -0.047 ns    -0.0 ns
tree database, every hold step         -0.362 ns    -35.7 ns
=====================================  ===========  ==========

The tree stage's six hold steps added 1,056 hold cells (func slow 305,
func fast 210, shift slow 122, shift fast 159, capture slow 63, capture
fast 197). Timed in func at slow on the tree database, the output of 3 of
them lay on a failing setup path, all 3 from the func step at the fast
corner:

=========  ============================================  ==================  ===========
Cell       Where                                         Hold it was for     Slow delay
=========  ============================================  ==================  ===========
hold33292  on ``state[1]`` of lane 4, ahead of a branch  slot allocator's    0.69 ns
           into the slot array's fill writes             ``settled[4]``
hold33293  behind the first gate of the same branch      the same            0.62 ns
hold33262  on ``word[0]`` of lane 4, ahead of its wire   scan input of       0.73 ns
           buffer into the lookup and update logic       ``received[2]``
=========  ============================================  ==================  ===========

Before the func hold step at fast, the path from ``state[1]`` to
``settled[4]`` had +0.029 ns of hold (0.37 ns of clock skew between the
lane and the allocator at fast) and the scan input +0.020 ns, against the
margin of 0.050 ns. Each hold step loads one corner, so the repair could
not see that its delay cells, which it put at the driver, sat on paths
that fail setup at slow. The two cells on ``state[1]`` set the worst path
(``fill[395]`` of the slot array, -0.362 ns) and with the third made 33 ns
of the 35.7 ns of TNS.


3. Global route at f97a918
==========================

Global routing of that tree database read -0.652 ns (TNS -122.6 ns)
before its repair and -0.410 ns on the first route after it, with lane 5's
``lookup`` register worst. Its worst path before the repair ran from
``word[0]`` of lane 4 through hold33262 and then six ``rebuffer*`` cells
in series that the second tree repair had built, into ``update_trunc``.
The full reroute with the clock rule had run 41 overflow iterations in
about an hour when the run was stopped; the gate's floor is -0.2 ns, and
the figure before the reroute was already past it.


4. Hold cells on failing setup paths
====================================

Commit 964bed9 adds a last step to the tree stage (flow/hold_setup.tcl).
With the slow and fast corners loaded in func, it removes every hold cell
whose output lies on a path that fails setup, and repairs hold again
without allowing setup violations, so that the delay goes where setup has
room. The forwarded clock's latency mixes the corners in such a session,
so the output link's hold is set false there and left to the
single-corner steps. On the tree database of section 2 the step removed
the 3 cells, and the repair put new ones elsewhere:

==========  ===========  ==========  ===========
Session     setup        TNS         hold
==========  ===========  ==========  ===========
func slow   -0.047 ns    -0.0 ns     +0.070 ns
func fast   +1.145 ns    0.0 ns      +0.050 ns
shift slow  +1.826 ns    0.0 ns      +0.066 ns
shift fast  +6.132 ns    0.0 ns      +0.050 ns
capt. slow  +1.506 ns    0.0 ns      +0.065 ns
capt. fast  +6.078 ns    0.0 ns      -0.003 ns
==========  ===========  ==========  ===========

These are the figures of route-21's tree database at 964bed9 (the step's
trial at 5 threads gave the same lines). The capture-mode hold at fast
misses the flow's margin by 53 ps but is met; the route stage and the ECO
repair hold again on the extraction. The stage's clock skew report reads
0.534 ns of core clock skew at slow on the placement estimate (limit
0.6 ns).

The run table's tree row for route-21 is taken from the per-session
figures above. ``scripts/flow_report.py row`` reads the single-corner
hold logs only, which end before the new step, and gives +0.050 ns of hold
for it.


5. Global route at 964bed9
==========================

=========================================  ===========  ==========  ===========
Step                                       func setup   TNS         hold
=========================================  ===========  ==========  ===========
first route, before repair                 -0.852 ns    -23.5 ns    -0.124 ns
after repair, on the first route           -0.422 ns    -0.8 ns
=========================================  ===========  ==========  ===========

The repair's first figure (-0.682 ns) is on the same route after the
electrical repair of 51 slew and 20 capacitance violations. Its worst path
before the repair, into lane 5's ``lookup``, starts at bank 6's
``bank_grant[5]`` of the put arbiter, whose clock arrives 0.94 ns after
the lookup register's, less 0.15 ns of reconvergence; a sg13g2_nor2_1 on
it drives 136 fF (1.40 ns). On the tree database at slow the core clock
reaches its registers 5.1 to 5.7 ns after the port (the SRAMs, clocked
early on purpose, from 4.37 ns) and the outputs of the four clock-control
muxes at 1.50 to 1.71 ns. Trees of different muxes share only that part,
and the SDC's derate of 5% on each side of the unshared 3.5 to 4 ns makes
about 0.35 ns of the skew of a path between them. Net of reconvergence,
the clock cost the worst path 0.79 ns here and lane 5's worst path on the
tree database 0.45 ns. After the repair the lane 5 path is still the
worst.

The full reroute with the clock rule then ran its overflow iterations.
After 75 to 82 of them the router disabled the rule on one clock net
(GRT-0273: lane 2's clock root, then a level-3 and a leaf net of lane 3's
clock) and began its iterations again; at 05:12 it had run 438 overflow
iterations and disabled the rule on five nets. Two trials on the same tree database, with 2 threads each, routed
once with the rule on Metal5 only and once on the clock nets without
sequential loads only (2,693 of 5,343 nets). Neither converged: the
first sat at its 22nd iteration for 17 minutes and the second had run 110
when both were stopped, so the rule's Metal3 spacing alone
and the leaf nets alone do not explain it. The first route without the
rule takes 13 iterations.

After the repair, 7 clk_core endpoints still failed on the first route
(TNS -0.8 ns), read in a session of its own that repeated the stage's
first route and repair and gave the same figures:

==========================  ==========================  ===========
Start                       End                         Slack
==========================  ==========================  ===========
lane 5 ``word[2]``          lane 5 ``lookup``           -0.422 ns
lane 4 ``word[11]``         lane 4 ``update_trunc``     -0.115 ns
lane 4 ``word[11]``         lane 4 ``lookup``           -0.085 ns
lane 4 ``word[11]``         lane 4 ``received[4]``      -0.064 ns
lane 4 ``word[11]``         lane 4 ``update_mask``      -0.047 ns
lane 4 ``word[11]``         lane 4 ``received[5]``      -0.032 ns
lane 4 ``word[11]``         lane 4 ``received[6]``      -0.016 ns
==========================  ==========================  ===========

Both ends of the worst path hang on the same clock-control mux. Its launch
comes through the lanes' gated tree, which starts with six padding delay
cells (1.65 ns) behind the mux, and arrives at 5.75 ns, and its capture
through the ungated tree at 5.05 ns, 0.48 ns of skew net of reconvergence;
its data path of 7.2 ns holds a sg13g2_nand4_1 that takes 0.94 ns.


6. Useful-skew trial
====================

A trial on the same tree database removed the last padding cell ahead of
the gated lane trees of muxes 1 to 3 (0.23 to 0.28 ns each; mux 0's gated
tree has none) and repeated the first route and repair (cores 10 to 14, 5
threads). Setup after the repair went from -0.422 to -0.254 ns with 5
failing endpoints (TNS -0.4 ns), but func hold at slow on the first route
went from -0.124 to -0.653 ns before any hold repair, which the trial did
not run. It is not in the flow.


7. Global-route floor
=====================

flow/groute.tcl checked the floor before writing its database, so route-21
loses its route if it misses the floor, after about two hours of reroute
rounds. Commit 7fbe30f moves the check into make (``route/gate.done``,
scripts/groute_gate.py), after the database is written. On hand-made logs
the check passed at -0.150 ns, failed at -0.422 ns, failed on a log
without a figure and on one with two, and passed at -0.422 ns with
``GROUTE_GATE=report``. route-21's own run still has the old script.
route-22, ``make gds`` in a clean clone of 7fbe30f on
/var/cache/brecon/trial33 (route-21's folders up to the tree stage,
copied, whose stamps matched), started at global routing at 04:48 and
gave the same first-route figure (-0.852 ns).


8. Status
=========

Neither run ended. route-21's reroute and route-22's were both in their
overflow iterations when the session stopped, which ended them, and their
build folders did not survive into the next session: route-21 has no
global-route database, no routed layout and no run-table row after its
tree stage. The causes it leaves open are the full reroute with the clock
rule, which does not converge on this tree database, and the seven
endpoints of section 5, all behind one clock-control mux where the gated
and ungated lane trees arrive 0.48 ns apart.
