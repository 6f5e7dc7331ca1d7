================================================================================
route-15    Release command from an empty build folder
================================================================================

1. Runs
=======

route-15 is ``make signoff``, with nothing on its command line, in a clean
clone of commit 591061f with an empty build folder. The flow of that
commit is the flow of release 1.1 (commit a64e50c); only the hand-off's
SPEF date differs, which no flow stage reads. Three runs before it were
stopped once their placement was known, as given in the following table.

========  =======  =======  ==============  ======================================
Run       Commit   Started  Cells mirrored  End
========  =======  =======  ==============  ======================================
rel19     f77f8d0  11:30    24,886          stopped in the route stage
rel20     dea64bd  12:11    24,886          stopped in the clock tree stage
rel21     66ab352  12:26    24,886          stopped in the clock tree stage
route-15  591061f  12:41    24,886          in sign-off when the work landed
========  =======  =======  ==============  ======================================

rel21 ran the mirroring in an OpenROAD session of its own, which commit
591061f took back (section 2).


2. Placement mirroring
======================

Synthesis, floorplan, scan insertion, grid and global placement repeated
route-10's results byte for byte in every run (synthesized netlist sha256
776c448f..., global placement a46ae324...). The placement stage did not.
route-10 mirrored 24,885 cells at its end (``optimize_mirroring``), and
route-15 and the three runs before it mirrored 24,886. The two placements
differ in the orientation of one flop, which written out as DEF is the
only changed line::

    u_core.gen_link\[3\].u_link_fifo.gen_word\[3\].word\[15\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1292640 1054620 ) FS ;
    u_core.gen_link\[3\].u_link_fifo.gen_word\[3\].word\[15\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1292640 1054620 ) S ;

The stage was run again by hand in a scratch folder on the same global
placement, at the same 10 threads, with the database written just ahead of
the mirroring. That database was byte for byte the same in each run
(sha256 4c02b8f7...), and the mirroring chose differently between
sessions, as given in the following table.

==========================================  ========  ======  ======
Session                                     Runs      24,885  24,886
==========================================  ========  ======  ======
place stage under make, route-10            1         1       0
place stage by hand                         6         4       2
mirroring alone on the saved database       7         7       0
place stage under make, clean clone         3         0       3
mirroring alone under make (rel21)          1         0       1
==========================================  ========  ======  ======

The choice depends on something in the session that is not in the
database, so neither the thread count nor the flow's settings decide it,
and splitting the mirroring off (66ab352) only moved the dependence. With mirroring left out, the
stage would repeat but the layout would change, so that change needs a
release run of its own.


3. Stages
=========

Other runs (proofs, simulations and a sign-off run) took two to five of
the 15 cores beside route-15 for most of its time. Its stages took the
wall times in the following table.

====================================  ===========  ==========
Stage                                 Ended        Wall time
====================================  ===========  ==========
synthesis                             12:42:21     1 min 23 s
floorplan, scan, grid                 12:42:43     22 s
global placement                      12:51:34     8 min 51 s
placement repair and legalization     12:52:45     1 min 11 s
clock trees and their repair          13:02:27     9 min 42 s
global route, repair, full reroute    13:10:11     6 min 33 s
detailed route, antennas, extraction  14:42:30     1 h 32 min
====================================  ===========  ==========

The tree stage's figures equal route-10's to the picosecond (func at slow
+0.479 ns after hold repair, every hold at +0.050 ns or better). Global
routing without overflow read -0.199 ns before its repair, as in route-10,
and +0.009 ns after it, where route-10 read -0.087 ns. The detailed route
ended with no router violations.

The routed clock skew (``scripts/clock_skew.py`` ahead of the ECO) is
given in the following table with route-10's, which the ECO of route-13
closed by its trims.

=============  ============  ============
Clock, slow    route-10      route-15
=============  ============  ============
clk_core       1.093 ns      0.649 ns
shift_clk0     0.487 ns      0.438 ns
shift_clk1     0.477 ns      0.453 ns
shift_clk2     0.490 ns      0.531 ns
shift_clk3     0.758 ns      0.491 ns
=============  ============  ============

The ECO (two rounds, 14:45 to 15:58, 1 hour 14 minutes) closed every mode
and corner. Its figures are given in the following table with route-13's,
the ECO that route-14 took over.

===============  ==================  ==================
After the ECO    route-13            route-15
===============  ==================  ==================
func slow        +0.373 / +0.094 ns  +0.311 / +0.090 ns
func fast        +1.352 / +0.027 ns  +1.460 / +0.050 ns
shift slow       +2.080 / +0.108 ns  +2.269 / +0.034 ns
shift fast       +6.779 / +0.027 ns  +6.923 / +0.050 ns
capture slow     +1.879 / +0.090 ns  +2.137 / +0.034 ns
capture fast     +6.731 / +0.027 ns  +6.799 / +0.050 ns
===============  ==================  ==================

Each cell gives setup and hold slack from the flow's own session for that
mode and corner. On the ECO's database and extraction,
``scripts/clock_skew.py`` read 0.459 ns for clk_core and 0.468 ns for the
worst shift group (shift_clk2) at slow, against 0.507 ns for both in
route-13, and ``scripts/hold_area.py`` counted 960 hold buffers, 1.39% of
the standard-cell area. The fanout stage then found the same SPI clock
root with 16 loads as in route-14 and cloned it once.


4. Sign-off, as far as it ran
=============================

The GDS was written at 16:26 and ``make signoff`` went on into ``signoff
run signoff/brecon.toml -j 10 --record``. When the work was handed in,
every check had passed except the DRC deck, which was still running, and
the goals and record checks, which come after it. The
lines of the checks that had ended are these::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 63 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 140 s
    PASS  crossings    12 of 12 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  grid         11 of 11 items passed, 260 s
    PASS  bench        18 of 18 items passed, 270 s
    PASS  parasitics   3 of 3 items passed, 320 s
    PASS  electrical   28 of 28 items passed, 322 s
    PASS  slack        63 of 63 items passed, 328 s
    PASS  corners      15 of 15 items passed, 328 s
    PASS  macros       11 of 11 items passed, 333 s
    PASS  coverage     3 of 3 items passed, 467 s
    PASS  clocks       39 of 39 items passed, 846 s
    PASS  exceptions   3 of 3 items passed, 848 s
    PASS  constrained  26 of 26 items passed, 852 s
    PASS  sdc          32 of 32 items passed, 853 s
    PASS  routing      6 of 6 items passed, 952 s
    PASS  power        5 of 5 items passed, 961 s
    PASS  gatesim      24 of 24 items passed, 984 s
    PASS  ir           2 of 2 items passed, 1143 s
    PASS  mutants      2 of 2 items passed, 1372 s
    PASS  rtl          6 of 6 items passed, 1372 s
    PASS  lvs          25 of 25 items passed, 1784 s

Sign-off's worst slack in each mode and corner, read from its timing
tables, is given in the following table as setup and hold.

========  ===================  ===================  ===================
Mode      slow                 typical              fast
========  ===================  ===================  ===================
func      +0.311 / +0.090 ns   +1.472 / +0.077 ns   +1.460 / +0.050 ns
shift     +2.269 / +0.034 ns   +5.298 / +0.051 ns   +6.923 / +0.022 ns
capture   +2.137 / +0.034 ns   +5.246 / +0.051 ns   +6.799 / +0.022 ns
========  ===================  ===================  ===================


5. Not done
===========

route-15 has no verdict, since the DRC deck, the goals and the record had
not ended, and the project's own checks, which ``make signoff`` runs
after sign-off, had not started. Its layout is therefore not signed off.
Its build folder holds every finished stage, so ``make signoff`` in a clone
of the same commit with that folder as build/ starts again at sign-off.
