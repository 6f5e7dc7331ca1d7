================================================================================
route-16    Release 1.2 run: a flow that repeats, from an empty build folder
================================================================================

1. Runs
=======

route-16 is ``make signoff``, with nothing on its command line, in a clean
clone of commit 194bf8f (/work/rel23) with an empty build folder, started
at 17:49:50. route-17 is the same commit in a second clean clone at
another path (/work/repeat/second-clone/brecon), started by hand at 17:50
with ``make route`` under ``env -i`` with another environment: HOME in
/tmp, LANG and LC_ALL set to C, Debian's Python 3.13 first on the path
instead of the 3.11 that route-16 used, and a 3,000-byte variable added.
route-16 ran on cores 0 to 9 and route-17 on cores 10 to 14 (``taskset``),
so route-17 ran its 10 flow threads on five cores; the thread count is
pinned by the flow, not the core count.

The flow of 194bf8f differs from release 1.1's in four ways, each in a
section below: the placement's mirroring (section 2), the clock tree's
fanout (section 3), the slack lines of the route and tree stages and the
SPEF dates (section 4), and the stage digests (section 5).


2. Placement mirroring
======================

Cause
-----

The placement stage of release 1.1 ended with OpenROAD's
``optimize_mirroring``. In the OpenROAD source read for this run (the
detailed placer's OptimizeMirroring class, at two commits of the public
repository; the installed build's own source was not read), the pass
collects its nets by walking a hash table keyed by the nets' memory
addresses (``std::unordered_map<odb::dbNet*, NetBox>``) and then sorts them
by half-perimeter wirelength with an unstable sort. Nets of equal
wirelength, of which a placement has thousands, therefore come in an order
that the session's memory layout sets. Each flip changes the boxes on
which the later candidates are judged, so the order decides the set of
flipped cells.

The dependence was shown on one saved database: route-15's legalized
placement written just ahead of the mirroring (sha256 4c02b8f7...), read in
eight OpenROAD sessions that differ only in the size of their environment
and the length of their working directory's path (a link to the same
folder). The native pass and the project's own pass (below) ran in the
same sessions, with the following results.

=======  ==============  ===========  ==================  ================
Session  Extra variable  Path length  optimize_mirroring  Own pass
=======  ==============  ===========  ==================  ================
0        1 byte          12           24,886, 4e3d0883    24,886, 4e3d0883
1        998 bytes       19           24,886, 4e3d0883    24,886, 4e3d0883
2        1,995 bytes     26           24,886, 4e3d0883    24,886, 4e3d0883
3        2,992 bytes     33           24,885, 447fcaf4    24,886, 4e3d0883
=======  ==============  ===========  ==================  ================

Each cell gives the cells mirrored and the first eight hex digits of the
written database's sha256; the path length is that of the working
directory in characters. Session 3's native result is route-10's
placement (447fcaf4), and the others are route-15's (4e3d0883): the two
placements of the two earlier runs come from the same database and
commands, and only the session differs.

Fix
---

flow/mirror.tcl makes the same greedy pass in an order that only the
database gives: nets by half-perimeter wirelength, longest first, ties by
name (Tcl's ``lsort`` is a merge sort, so the name order stands among
equal lengths). Candidates are the core cells with a pin on the edge of a
net's box, in the order of their first such net, and each is mirrored
about its vertical axis where the wirelength of its nets does not grow.
Supply, special and nets of over 100 pins are left out, as in the native
pass. It takes 16 s. In every session above it mirrored the same 24,886
cells and wrote the same database.

Gain
----

Both placements below start from the same legalized database (route-15's
global placement and repair, the same as route-16's) and were timed with
the flow's placement estimate at the slow corner in a session of their own.

=======================================  ==============  ==============
Slow corner, placement estimate          No mirroring    Own pass
=======================================  ==============  ==============
Half-perimeter wirelength, nets to 100   4,894,966 um    4,845,516 um
pins
func setup, output link left out         +0.281 ns       +0.286 ns
func setup, output link included         -3.854 ns       -3.838 ns
shift setup                              +2.584 ns       +2.633 ns
capture setup                            +2.584 ns       +2.633 ns
=======================================  ==============  ==============

The pass shortens the wirelength by 1.01% and leaves every mode's placed
setup better (5 ps in func, 49 ps in shift and capture), so it stays, in
the form that repeats. The output link reads about 4 ns short before the
forwarded clock has a tree, as at every placement.


3. Clock tree fanout
====================

In route-10 and route-15 the tree builder clustered the SPI clock's 62
registers into 16 leaf clusters (the 60 um diameter limit leaves about four
registers each), and the H-tree's upper levels over so small a region were
shorter than the 100 um between buffers, so they got no buffers: the root
buffer (sg13g2_buf_16) drove all 16 leaf buffers, twice the fanout limit of
8 that Liberty sets and sign-off's electrical check holds clocks to. The
ECO keeps clock nets as the tree stage leaves them, so release 1.1 split
the root in a stage after the ECO, which made shift_clk3 later after the
last skew trim (0.588 ns of skew at slow in route-14).

The tree stage now splits every clock buffer over the limit as soon as the
tree is built (flow/clock_fanout.tcl), before the gate trees are replaced,
the branches balanced and anything timed: the buffer is cloned beside
itself on the same input net and its loads are shared out by position,
so no level is added. The balance, the alignment of the shift clocks, the
setup and hold repair, the skew trims and the ECO all see the final tree.
On route-15's placement (which route-16's equals) the stage cloned the SPI
root once, and no net of the tree stage's database or of the repaired tree
stage's database was over the limit::

    fanout: clknet_0_u_core.spi_clk (sg13g2_buf_16) 16 loads, tree_clone_0_clkbuf_0_u_core.spi_clk drives 8 of them
    fanout: 1 tree buffers cloned, 0 nets over 8 loads

The fanout stage after the ECO no longer edits the database: it lists
every net over the limit and fails if there is one, and the ECO's files
pass through it unchanged. On route-15's ECO database, which still has the
16-load root, it fails as it should::

    fanout: clknet_0_u_core.spi_clk (sg13g2_buf_16) drives 16 loads
    fanout: 1 nets over 8 loads in eco/brecon.odb


4. Reports
==========

The route stage's two-corner slack line (``slack routed``, about -4.3 ns in
route-10 and route-15) is gone, and so is the tree stage's (``slack tree
built``, -4.6 ns). With the slow and the fast corner in one session, the
forwarded output clock takes the fast corner's latency against the slow
data, which no sign-off session does. The route stage now ends, as the
fanout stage does, with one session for each mode and corner
(flow/stage_timing.tcl), whose lines give setup, total negative slack and
hold; the tree stage's hold steps already report each mode and corner in a
session of its own.

``scripts/flow_report.py row RUN STAGE`` (``make record``) now writes the
run-table row of any stage from placement to the final layout from the
stage's own reports: func setup at slow, the worst hold of the stage's
sessions, the global route's overflow and the router's last violation
count. On route-15's build folder its ECO row equals the row written by
hand before (0.311, 0.0, 0.034, 0, 0), and its route row stops with
``report_func_slow.log is missing``, as it must on a run older than the
per-corner sessions.

The flow's SPEF views (route, ECO and fanout stages) are written with an
empty ``*DATE`` line, as the hand-off's already were, so that two runs'
extractions compare byte for byte.


5. Stage digests
================

``scripts/stage_digests.py`` (``make stage-digests``) writes the sha256 of
what each stage hands on (netlist, databases, DEF, the four SPEF views,
GDS) to build/flow/stage_digests.txt, and ``make stage-digests-compare
OTHER=FILE THROUGH=STAGE`` compares two such files stage by stage and fails
at the first that differs. ``make signoff`` writes the file before it
calls sign-off. On route-10's build folder (the one route-14 used) against
route-15's it fails at the placement, as it must::

    synth      same (1 files)
    floorplan  same (1 files)
    scan       same (1 files)
    pdn        same (1 files)
    global     same (1 files)
    place      DIFFERENT: place/brecon.odb differs (447fcaf4 against 4e3d0883)
    tree       DIFFERENT: cts/tree.odb differs (1d202bdd against aed4ee05)
    ...
    stage digests: FAIL, first difference at place, 6 of 11 stages differ

Since each SPEF view is now written without a date, the digests of two
runs compare file for file. route-16's digests, from synthesis to the GDS,
are in runs/route-16-digests.txt (written by ``make stage-digests``).


6. Stages
=========

route-16 ran on cores 0 to 9 with route-17 on cores 10 to 14 beside it;
nothing else ran on the machine but short checks by hand. Its stages took
the wall times in the following table (file times in the build folder).

=========================================  ===========  ==========
Stage                                      Ended        Wall time
=========================================  ===========  ==========
synthesis                                  17:50:54     1 min 4 s
floorplan, scan, grid                      17:51:16     22 s
global placement                           17:57:40     6 min 24 s
placement repair, legalization, mirroring  17:59:06     1 min 26 s
clock trees, fanout split, repair          18:10:32     11 min 26 s
global route, repair, full reroute         18:17:20     6 min 48 s
detailed route, antennas, extraction,      20:02:45     1 h 45 min
per-corner reports, routed skew
ECO, first attempt (stopped, section 7)    20:13        11 min
ECO at 516ca49, two rounds and reports     22:15:01     1 h 58 min
fanout check and its reports               22:15:53     52 s
final database                             22:16:03     10 s
GDS with seal ring and fill                22:20:13     4 min 10 s
=========================================  ===========  ==========

So the GDS stood 4 hours 30 minutes after the start, 4 hours 19 minutes
of it in flow stages (the ECO's first attempt and the restart aside).
Each ECO round ran its antenna repair and so a second pass of the router.

The tree stage cloned the SPI clock root once and left no net over the
fanout limit; its hold steps ended with func at slow +0.374 ns and every
hold at +0.050 ns or better. Global routing read -0.415 ns before its
repair and -0.082 ns after it, without overflow. The route ended with no
router violations, and its per-corner sessions read::

    stage route  func    slow setup    0.180  tns        0.0  hold   -0.239
    stage route  func    fast setup    1.179  tns        0.0  hold   -0.116
    stage route  shift   slow setup    1.955  tns        0.0  hold   -0.522
    stage route  shift   fast setup    6.785  tns        0.0  hold   -0.186
    stage route  capture slow setup    1.851  tns        0.0  hold   -0.522
    stage route  capture fast setup    6.785  tns        0.0  hold   -0.186

The routed clock skew at slow was 1.094 ns for clk_core (route-10 1.093,
route-15 0.649) and 0.916 ns for shift_clk1, the other shift groups 0.380
to 0.501 ns.


7. The first ECO attempt and the trim fix
=========================================

The ECO's first step trims the branches below the clock muxes. In shift
mode, the bx_1 branch of shift_clk1 ended 0.55 ns before the group's
latest register (15.998 to 16.356 ns against 16.909 ns), so the trim had
to put delay cells in front of the bx_1 mux's A1 pin. That pin is driven
by the group-1 shift clock buffer 1.5 mm away (0.228 ns of wire at slow),
and a delay cell that takes the pin's place on a routed net is timed
without that wire, since the extraction has no node for its input. The
trim's own guard stopped the run there (``trim: u_core.u_clkctl.u_mux_bx_1.u_mux/A1
is 0.228 ns of wire from its driver, too far for a delay cell timed
without it``).

Commit 516ca49 gives the first cell's input the measured wire delay as an
assigned net delay for the trim's session (``sta::set_assigned_delay``),
so that the cell and the registers below it are timed with the wire; the
later rounds time the cell on their own extraction. On the same database
the trim then put three sg13g2_dlygate4sd1_1 cells in front of A1 and
estimated shift_clk1 at 0.502 ns. route-16's ``make signoff`` was started
again at 516ca49 at 20:17:32, in its own build folder, and went on from
the ECO: no input of an earlier stage had changed.

The second round measured shift_clk1 at 0.613 ns on the first round's
extraction, not the 0.502 ns estimated, because the core_1 branch had
moved 0.12 ns earlier once the shared net to both muxes was routed again.
It put one sg13g2_buf_2 in front of core_1's A1 pin (0.106 ns of wire,
with the same annotation) and estimated 0.528 ns.


8. ECO
======

The ECO closed every mode and corner. Its figures are given in the
following table with route-15's.

===============  ==================  ==================
After the ECO    route-15            route-16
===============  ==================  ==================
func slow        +0.311 / +0.090 ns  +0.275 / +0.122 ns
func fast        +1.460 / +0.050 ns  +1.324 / +0.048 ns
shift slow       +2.269 / +0.034 ns  +1.885 / +0.123 ns
shift fast       +6.923 / +0.050 ns  +6.762 / +0.027 ns
capture slow     +2.137 / +0.034 ns  +1.842 / +0.096 ns
capture fast     +6.799 / +0.050 ns  +6.762 / +0.027 ns
===============  ==================  ==================

Each cell gives setup and hold slack from the flow's own session for that
mode and corner. The fanout check found no net over the limit::

    fanout: 0 nets over 8 loads in eco/brecon.odb

On the ECO's database and extraction, ``scripts/clock_skew.py`` read the
skew in the following table, against route-14's on its final layout
(its final clock_skew.rpt).

=============  ==================  ==================
Clock, slow    route-14 (1.1)      route-16
=============  ==================  ==================
clk_core       0.505 ns            0.548 ns
shift_clk0     0.434 ns            0.344 ns
shift_clk1     0.399 ns            0.562 ns
shift_clk2     0.444 ns            0.420 ns
shift_clk3     0.588 ns            0.503 ns
=============  ==================  ==================

The worst group is now shift_clk1, 38 ps inside the 0.6 ns limit, where
route-14's shift_clk3 was 12 ps inside it; the SPI branch of shift_clk3
keeps 97 ps. The typical and fast corners read 0.448 ns and 0.378 ns at
most.


9. The repeat run, route-17
===========================

route-17 ran the same commit in a second clean clone at another path,
started by hand with another environment (section 1), on five cores. Its
``make route`` ended at 21:37:53, after 3 hours 20 minutes of detailed
routing on five cores, and gave the same files as route-16 at every
stage::

    synth      same (1 files)
    floorplan  same (1 files)
    scan       same (1 files)
    pdn        same (1 files)
    global     same (1 files)
    place      same (1 files)
    tree       same (1 files)
    align      same (1 files)
    cts        same (1 files)
    groute     same (1 files)
    route      same (6 files)
    stage digests: PASS, 11 stages through route the same

The route's six files are the database, the DEF and the four SPEF views.
The tree stage ran a third time, in a scratch clone at a third path from
the same placement, and gave the same three databases. route-17 then went
on with ``make gds`` at 516ca49 in the same environment, on its five
cores. By 23:58 it had written, each byte for byte the same as
route-16's: the clock detour lists of both rounds, the four trim
databases, the six repair databases of the first round, and the first
round's routed database, DEF and SPEF views (round1.odb, round1.def,
round1.spef, round1.slow.spef). Its second round was still running when
the work was handed in, so the ECO's final files, the later stages and
the GDS were not compared. Its ``make gds`` at 516ca49 has no
constant-net stage, so its final files will differ from route-16's until
``make gds`` is run again in it at 7592b16.


10. First sign-off and the constant-net repair
==============================================

The GDS of the ECO's layout was written at 22:20:13 and ``make signoff``
went on into ``signoff run signoff/brecon.toml -j 10 --record``. Of the
checks that had ended by 22:41, all passed but one::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  placement    3 of 3 items passed, 156 s
    PASS  antenna      1 of 1 items passed, 163 s
    PASS  crossings    12 of 12 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  macros       11 of 11 items passed, 371 s
    PASS  grid         11 of 11 items passed, 374 s
    PASS  bench        18 of 18 items passed, 473 s
    PASS  parasitics   3 of 3 items passed, 474 s
    FAIL  electrical   25 of 28 items passed, 475 s
    PASS  slack        63 of 63 items passed, 480 s
    PASS  corners      15 of 15 items passed, 480 s
    PASS  coverage     3 of 3 items passed, 562 s
    PASS  exceptions   3 of 3 items passed, 862 s
    PASS  routing      6 of 6 items passed, 885 s
    PASS  clocks       39 of 39 items passed, 1035 s
    PASS  sdc          32 of 32 items passed, 1107 s
    PASS  constrained  26 of 26 items passed, 1107 s
    PASS  gatesim      24 of 24 items passed, 1183 s
    PASS  power        5 of 5 items passed, 1223 s

The electrical check failed on the slew of six clock mux select pins at
the slow corner in every mode, 2.537 to 2.583 ns against the cells'
2.507 ns (``u_core.u_clkctl.u_mux_bx_1.u_mux/S 2.583 ns``). All six hang
on one sg13g2_buf_2 of the test_mode tree, which drives eight select pins
spread over 2 mm from x = 1,028 um to 2,925 um. test_mode and scan_en are
held by case analysis in every mode, so the ECO's ``repair_design``, which
leaves constant nets alone, never saw their trees; the placement stage
builds them with the case analysis lifted, on estimated wires. route-15's
layout had passed the same check with the same placement.

The run was stopped at 22:44 with LVS, IR drop, the mutants, the RTL
equivalence and the DRC deck still running, since the layout had to
change. Commit 7592b16 adds a stage after the ECO
(flow/constant_repair.tcl and flow/constant_route.tcl, ``make
constants``): on the ECO's routed database and extraction it lifts the
case analysis on test_mode and scan_en, holds every net outside their two
trees, repairs the trees to the flow's slew limit of 1.5 ns with
``repair_design``, legalizes only the new and resized cells, and routes
the changed nets. No path that a mode times runs through the trees. On
route-16's ECO database it found the 2.583 ns pin, inserted 4 buffers in
3 nets and resized 1 cell (7 nets to reroute), and the fanout check now
reads its database. ``make signoff`` at 7592b16 went
on from that stage in route-16's build folder at 22:44:24.


11. The constant-net repair and the second sign-off
===================================================

The stage ran from 22:44:24 to 23:16:24: the repair session 1 minute, the
detailed route of the seven nets with its antenna check and the
extraction 31 minutes, nearly all of it in the router's passes over the
whole design. The route ended with no violations and no antenna
violations. The fanout check found no net over the limit, and its
per-corner sessions read::

    stage fanout func    slow setup    0.286  tns        0.0  hold    0.122
    stage fanout func    fast setup    1.324  tns        0.0  hold    0.048
    stage fanout shift   slow setup    1.888  tns        0.0  hold    0.124
    stage fanout shift   fast setup    6.762  tns        0.0  hold    0.034
    stage fanout capture slow setup    1.849  tns        0.0  hold    0.107
    stage fanout capture fast setup    6.762  tns        0.0  hold    0.034

against +0.275 ns func setup at slow and +0.027 ns worst hold on the
ECO's database, so the reroute and the new extraction moved the figures
by up to 11 ps, each for the better. On the final database and the
fanout stage's extraction, ``scripts/clock_skew.py`` read 0.538 ns for
clk_core and 0.546 ns for the worst shift group (shift_clk1) at slow,
every domain passing at every corner, and ``scripts/hold_area.py``
counted 1,266 hold buffers, 1.82% of the standard-cell area. The final
database was written at 23:16 and the GDS at 23:21:50, and ``make
signoff`` wrote the stage digests (runs/route-16-digests.txt, now with
the constants stage) and went on into ``signoff run``. The layout
picture runs/route-16.png is of this final database.


12. Second sign-off, as far as it ran
=====================================

``signoff run signoff/brecon.toml -j 10 --record`` began at 23:22 on the
final layout. When the work was handed in, every check had passed except
the DRC deck, whose extra-rule parts were still running (the first of
them for 25 minutes at 00:05), and the goals and record checks, which
come after it. The lines of the checks that had ended are these::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 72 s
    PASS  placement    3 of 3 items passed, 72 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  bench        18 of 18 items passed, 195 s
    PASS  grid         11 of 11 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  crossings    12 of 12 items passed, 237 s
    PASS  parasitics   3 of 3 items passed, 290 s
    PASS  electrical   28 of 28 items passed, 313 s
    PASS  slack        63 of 63 items passed, 333 s
    PASS  corners      15 of 15 items passed, 334 s
    PASS  macros       11 of 11 items passed, 364 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  clocks       39 of 39 items passed, 596 s
    PASS  constrained  26 of 26 items passed, 597 s
    PASS  exceptions   3 of 3 items passed, 597 s
    PASS  sdc          32 of 32 items passed, 617 s
    PASS  routing      6 of 6 items passed, 813 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  power        5 of 5 items passed, 1098 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  mutants      2 of 2 items passed, 1356 s
    PASS  rtl          6 of 6 items passed, 1416 s
    PASS  lvs          25 of 25 items passed, 1896 s

The worst slack of sign-off's own timing tables (its ``worst`` lines, in
ns) is given in the following table.

=======  ================  ================  ================
Mode     slow              typical           fast
=======  ================  ================  ================
func     +0.286 / +0.122   +1.266 / +0.092   +1.324 / +0.048
shift    +1.888 / +0.124   +5.014 / +0.068   +6.762 / +0.034
capture  +1.849 / +0.107   +5.014 / +0.068   +6.762 / +0.034
=======  ================  ================  ================

Each cell gives setup and hold. The project's own checks were run one by
one with ``make check-NAME`` in route-16's clone while the deck ran, and
each passed: clock_skew (0.538 ns core, 0.546 ns worst group, slow),
hold_area (1.82%), chains (16 chains of 517 to 521 flops), tm2_spacing (0
violations), floorplan, scan_enable, reset_x, scan_shift (16 chains, 649
edges of each shift clock, on the final netlist), ir_drop (func 7.3 and
7.2 mV, shift 9.6 and 12.4 mV on VDD and VSS, against 24 mV) and out_link
(setup +1.080 ns at slow, +1.266 typical, +1.324 fast; hold +6.358 ns or
more). ``make signoff`` runs them again after sign-off.

Since the DRC deck had not ended, route-16's layout has no verdict and
release 1.2 is not signed off. Its build folder holds every stage to the
GDS.


13. Stage table and hand-off views
==================================

``make stage-timing`` in route-16's clone, run while the DRC deck ran,
timed each stage's database in every mode at the slow and fast corners,
one session each (setup / hold in ns; placement and the tree stage on
the placement estimate, global route on its own estimate, the later
stages on their extraction).

=======  ===================  ===================  ===================  ===================  ===================  ===================
Stage    func slow            func fast            shift slow           shift fast           capture slow         capture fast
=======  ===================  ===================  ===================  ===================  ===================  ===================
place    -3.838 / -0.545      -0.781 / -0.233      +2.633 / +0.231      +6.545 / +0.068      +2.633 / -0.545      +6.545 / -0.233
cts      +0.374 / +0.065      +1.222 / +0.050      +2.004 / +0.059      +6.505 / +0.050      +2.004 / +0.055      +6.505 / +0.049
groute   -0.018 / +0.005      +1.191 / -0.037      +1.701 / -0.165      +6.465 / -0.179      +1.687 / -0.166      +6.090 / -0.105
route    +0.180 / -0.239      +1.179 / -0.116      +1.955 / -0.522      +6.785 / -0.186      +1.851 / -0.522      +6.785 / -0.186
eco      +0.275 / +0.122      +1.324 / +0.048      +1.885 / +0.123      +6.762 / +0.027      +1.842 / +0.096      +6.762 / +0.027
fanout   +0.286 / +0.122      +1.324 / +0.048      +1.888 / +0.124      +6.762 / +0.034      +1.849 / +0.107      +6.762 / +0.034
=======  ===================  ===================  ===================  ===================  ===================  ===================

The placement's func figures include the output link, which reads about
4 ns short before the forwarded clock has a tree. ``make handoff`` wrote
and checked the hand-off views of the final layout (``handoff-check: 7 of
7 views pass``); their manifest is runs/route-16-manifest.txt. The SPEF
views of the hand-off have the same sha256 as the flow's own, since both
are now written without a date.
