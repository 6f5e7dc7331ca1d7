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
