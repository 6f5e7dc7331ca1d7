================================================================================
route-23    Release 1.2: incremental global route and weak-gate buffers
================================================================================

1. Runs
=======

The machine that held route-21's and route-22's build folders was
replaced, so route-23 starts from an empty build folder
(/var/cache/brecon/rel24). It is ``make gds`` in a clean clone of 7fbe30f
on cores 0 to 9, started at 14:40.

=======================  ===========  ========================================
Stage                    Ended        Figures
=======================  ===========  ========================================
synthesis, floorplan     14:40:53
global placement         14:44:15
placement                14:57:23     -0.248 ns func setup at slow, TNS -4.9
tree stage               15:07:33     -0.047 ns, TNS -0.0; core skew 0.534 ns
=======================  ===========  ========================================

Every figure of the tree stage equals route-21's at 964bed9 (runs/route-21.rst,
sections 2 and 4): the same repair steps (-0.977, -0.212, -0.282, -0.027 ns),
the same three hold cells taken off failing setup paths, and the same skew
report. The global route then repeated route-21's first route (-0.852 ns,
TNS -23.5 ns) and repair (-0.422 ns, TNS -0.8 ns) and began the full reroute
with the clock rule. It was stopped at 16:01, when commit 12141fe changed
the stage (section 3), and ``make gds`` went on from the tree database in
the same clone, pulled to 12141fe.

The run table's rows for route-23 come from ``scripts/flow_report.py row``,
except the placement row, which is the placement log's last ``slack``
line. Its tree row gives +0.050 ns of hold from the single-corner hold
logs, which end before the tree stage's last step; route-21 measured
-0.003 ns (capture at fast) on the same tree database.

Figures are func setup at the slow corner on global-route parasitics, from
the stage's ``slack`` lines or from trial sessions that repeat the stage's
first route and repair on the same tree database and give the same figures.


2. Global-route trials
======================

Each trial is one OpenROAD session at 10 threads on the tree database of
section 1.

======================================================  ===========  =========  ============
Trial                                                   setup        TNS        route
======================================================  ===========  =========  ============
first route and repair (the stage before 12141fe)       -0.422 ns    -0.8 ns    13 iterations
then full reroute without the clock rule                -1.234 ns    -17.9 ns   75 s, no overflow
rule on 133 clock nets over 500 um, from the first      not reached             stopped at its
route                                                                           26th iteration
repair, then incremental route of the changed nets      -0.424 ns    -0.7 ns    no overflow
the same, then a buffer at 4 weak gates                 -0.092 ns    -0.2 ns
and a second repair                                     -0.013 ns    -0.0 ns
======================================================  ===========  =========  ============

The full reroute without the rule converged at once, but it did not keep
the wires that the repair had been timed on. Its worst path, into
``level_0[56]`` of the merge, had a sg13g2_inv_1 driving 0.366 pF
(1.632 ns), a net that the first route had kept short. With the rule on
the 133 clock nets whose pins span more than 500 um (the core and bunch
clock roots, and lanes 0 to 3's trees, whose upper and some leaf nets
span up to 1.4 mm), the first route sat in its 26th overflow iteration
for more than ten minutes and was stopped. With the rule on every clock
net, route-21's reroute had run 438 iterations in five rounds.

After the repair and the incremental route, the seven failing paths of
route-21 (runs/route-21.rst, section 5) were still there. Each ran through
a gate of the smallest drive that drove one long wire: lane 5's path into
``lookup`` through a sg13g2_nand4_1 at 57 fF (0.942 ns) and a
sg13g2_nand3b_1 at 63 fF (0.760 ns), lane 4's through a sg13g2_nand3_1 and
a sg13g2_o21ai_1 (1.05 and 1.10 ns). The repair had put wire buffers
further along these nets, not at the gates. A sg13g2_buf_4 at each such
output, then a second repair, took the trial to -0.013 ns.

A further trial listed, for each failing endpoint after the incremental
route, the worst slack of the paths that the register launches. Lane 5's
``lookup`` launched paths at -0.127 ns, so a later clock on it could not
have closed its -0.424 ns. That trial's session then ended without a
message while it inserted its first clock delay cell, and it was not
repeated.


3. Global-route stage at 12141fe
================================

Commit 12141fe drops the full reroute and the clock rule from
flow/groute.tcl. After the repair, the nets that it and the placement
legalisation changed are routed incrementally, and the stage stops if the
router's congestion report of that route holds a violation. Then
flow/weak_drivers.tcl, in up to three rounds, puts a sg13g2_buf_4 at the
output of every single-drive combinational gate whose stage takes more than
0.45 ns on a path with less than the repair's 0.15 ns margin, routes
incrementally and repairs again.

=========================================  ===========  ==========  ===========
Step                                       func setup   TNS         hold
=========================================  ===========  ==========  ===========
first route                                -0.852 ns    -23.5 ns    -0.124 ns
repair, incremental route                  -0.424 ns    -0.7 ns     -0.124 ns
round 1: 6 weak-gate buffers               -0.092 ns    -0.2 ns
repair after round 1                       +0.060 ns    0.0 ns
round 2: 1 buffer, repair                  +0.130 ns    0.0 ns
round 3: 1 buffer, repair                  +0.138 ns    0.0 ns      -0.124 ns
=========================================  ===========  ==========  ===========

The stage ended at 16:09 with +0.138 ns and TNS 0.0 ns, the first global
route of release 1.2 to meet func setup at slow, and the floor check passed
(``gate: global route setup 0.138 ns, floor -0.200 ns``). The hold figure
is func at slow; the ECO repairs hold in every mode and corner on the
extraction, as before. Detailed routing started at 16:11.

Without the clock rule the detailed router routes clock nets at the default
spacing. route-10 was routed so, and its core clock skew after detailed
routing was 1.02 ns at slow; route-16, with the rule, read 1.094 ns, and
its ECO's skew trims took that to 0.538 ns.


4. Detailed routing
===================

The route stage ran from 16:11 to 16:35: detailed routing reached 0
violations in its optimisation iterations, antenna repair left 2 net
violations for the ECO's antenna passes, and the database was written at
16:33 and extracted. route-16's stage, with the clock rule, had taken
1 hour 45 minutes on the same cores. Each mode and corner on the
extraction:

=======  ======  ===========  ==========  ===========
Mode     Corner  setup        TNS         hold
=======  ======  ===========  ==========  ===========
func     slow    +0.029 ns    0.0 ns      -0.041 ns
func     fast    +1.182 ns    0.0 ns      -0.055 ns
shift    slow    +1.943 ns    0.0 ns      -0.351 ns
shift    fast    +6.677 ns    0.0 ns      -0.137 ns
capture  slow    +1.708 ns    0.0 ns      -0.351 ns
capture  fast    +6.638 ns    0.0 ns      -0.137 ns
=======  ======  ===========  ==========  ===========

The routed clock skew at slow failed the limit of 0.6 ns in every domain,
as route-16's had: 0.931 ns for clk_core (route-16, with the clock rule,
1.094 ns) and 0.674 to 0.940 ns for the shift groups; at the typical and
fast corners every domain passed (0.309 to 0.563 ns). The ECO's trims
estimated 0.537 ns for clk_core after them.


5. First ECO
============

The ECO at 12141fe ran from 16:35 to about 17:10. Its first round left
-0.012 ns of func setup at slow (TNS -0.0 ns), and its second round's func
step repaired -0.035 ns to +0.107 ns, but the ECO's final report read:

=======  ======  ===========  ==========  ===========
Mode     Corner  setup        TNS         hold
=======  ======  ===========  ==========  ===========
func     slow    -0.789 ns    -11.0 ns    +0.117 ns
func     fast    +1.283 ns    0.0 ns      +0.044 ns
shift    slow    +1.702 ns    0.0 ns      +0.117 ns
shift    fast    +6.595 ns    0.0 ns      +0.043 ns
capture  slow    +1.578 ns    0.0 ns      +0.117 ns
capture  fast    +6.563 ns    0.0 ns      -0.023 ns
=======  ======  ===========  ==========  ===========

Every failing endpoint was in lane 5. The worst path, from ``word[11]``
into ``lookup``, began with hold34697, a sg13g2_dlygate4sd3_1 (0.719 ns at
slow) on the register's output ahead of all its loads; the register's
output also feeds the next scan input. The cell first appears in the
second round's shift step at fast, after that round's func setup repair,
and no later step timed func at slow. The tree stage already moves such
shift hold cells in front of the scan inputs alone (flow/scan_hold.tcl);
the ECO's hold repair did not. Commit 9eabadc makes it do so, and the ECO
ran again from the routed database at 17:21. The constant-net stage that
had begun on the first ECO's database was stopped.


6. Second ECO
=============

The ECO at 9eabadc ran from 17:21 to 17:54. Its shift steps moved 1 hold
cell in the first round and 5 in the second in front of scan inputs alone.
Its final report:

=======  ======  ===========  ==========  ===========
Mode     Corner  setup        TNS         hold
=======  ======  ===========  ==========  ===========
func     slow    -0.071 ns    -0.1 ns     +0.110 ns
func     fast    +1.283 ns    0.0 ns      +0.042 ns
shift    slow    +1.756 ns    0.0 ns      +0.110 ns
shift    fast    +6.619 ns    0.0 ns      +0.042 ns
capture  slow    +1.610 ns    0.0 ns      +0.110 ns
capture  fast    +6.571 ns    0.0 ns      +0.027 ns
=======  ======  ===========  ==========  ===========

The one failing endpoint was lane 5's ``lookup`` again, from ``word[11]``,
now without a hold cell. Its path ran through a sg13g2_nand4_1 (``_42459_``)
driving 63 fF of wire to a wire buffer, 1.051 ns at slow, the pattern that
the global-route stage buffers; it had not been on a path within the
margin there. Commit 2b2009c applies the same rule in the ECO's func step
at slow, before its setup repair, and the ECO ran again from the routed
database at 17:56. The constant-net stage that had begun on this ECO's
database was stopped.


7. Third ECO
============

The ECO at 2b2009c ran from 17:56 to 18:34. Its func steps at slow
buffered 3 weak gates in the first round (``_42459_``, a sg13g2_inv_1 and
another sg13g2_nand4_1) and 2 in the second; each time the setup repair
that follows took the step to positive slack (+0.051 and +0.089 ns on the
previous extraction). Its final report:

=======  ======  ===========  ==========  ===========
Mode     Corner  setup        TNS         hold
=======  ======  ===========  ==========  ===========
func     slow    +0.027 ns    0.0 ns      +0.117 ns
func     fast    +1.281 ns    0.0 ns      +0.049 ns
shift    slow    +1.698 ns    0.0 ns      +0.117 ns
shift    fast    +6.581 ns    0.0 ns      +0.033 ns
capture  slow    +1.563 ns    0.0 ns      +0.117 ns
capture  fast    +6.557 ns    0.0 ns      -0.012 ns
=======  ======  ===========  ==========  ===========

Setup was met in every mode and corner. Hold in capture mode at fast
missed by 12 ps at one endpoint, ``u_spi.command[1]/D`` in the shift_clk3
group, which the second round's capture step had repaired to +0.050 ns on
the first round's extraction before its own routing. Commit 14d9808 adds a
last round that repairs hold alone in each mode and corner on the second
round's extraction and routes what it changes, and the ECO ran again from
the routed database at 18:35.


8. Fourth ECO and the final layout
==================================

The ECO at 14d9808 ran from 18:35 to 19:25. Its two trimming rounds
gave the same figures as the third ECO's. The hold round changed nets
only where hold was under the margin: 24 nets in capture at fast
(-0.012 ns before it), 4 in func at fast and 4 in shift at fast. The
constant-net stage then added 6 cells on the test_mode and scan_en trees
(worst slew 1.842 ns before, 1.500 ns after the repair and before its
routing, at a clock mux's select pin) and routed 11 nets, and the fanout
check found no net over 8 loads. The GDS was written at 19:39.

==================  ======  =========  ==========  ===========  ==========
Mode                Corner  ECO setup  ECO hold    final setup  final hold
==================  ======  =========  ==========  ===========  ==========
func                slow    +0.027 ns  +0.117 ns   +0.029 ns    +0.117 ns
func                fast    +1.281 ns  +0.050 ns   +1.281 ns    +0.050 ns
shift               slow    +1.698 ns  +0.117 ns   +1.699 ns    +0.117 ns
shift               fast    +6.581 ns  +0.050 ns   +6.581 ns    +0.050 ns
capture             slow    +1.563 ns  +0.117 ns   +1.564 ns    +0.117 ns
capture             fast    +6.558 ns  +0.050 ns   +6.558 ns    +0.050 ns
==================  ======  =========  ==========  ===========  ==========

TNS is 0.0 ns everywhere. The final columns are the fanout stage's
reports on the final extraction. ``make check-clock_skew`` on the final
database read 0.514 ns for clk_core at slow and 0.441 to 0.531 ns for the
shift groups (worst shift_clk3), against the limit of 0.6 ns, and passed in
all 15 domains at three corners. The picture is runs/route-23.png.


9. Status
=========

``make signoff`` in a clean clone of bfaac17, with the build folder linked
to route-23's, started at 19:44; the content stamps matched every stage,
so it began at the stage digests and ``signoff run``. By 20:20 it had
passed 27 checks: lock, design, size, structure, placement, antenna,
crossings, grid, equiv, coverage, bench (18 of 18), parasitics,
electrical (28 of 28), slack (63 of 63), corners, macros, routing, clocks
(39 of 39), constrained, sdc, exceptions, power, ir, gatesim (24 of 24),
lvs (25 of 25), mutants and rtl (runs/route-23-signoff.txt). The DRC deck
was still running when the session stopped, which ended it, so route-23
has no verdict and the project's own checks after ``signoff run`` did not
run from it; ``make check-clock_skew`` passed (section 8).
