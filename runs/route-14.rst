================================================================================
route-14    Release run of 1.1
================================================================================

1. Changes
==========

route-14 is ``make signoff``, with nothing on its command line, in a clean
clone of commit a64e50c next to the project folder, with route-13's build
folder copied in. Its layout is route-10's up to the route and route-13's
ECO, whose inputs did not change, and the content stamps kept them. The
new stage after the ECO (commit a64e50c) was the first that ran:

* ``make fanout`` clones each buffer that drives more than the fanout limit
  of 8 beside itself on the same input net, splits its loads between the
  copies by position, routes the changed nets on the routed database and
  extracts the layout again. route-13's sign-off had failed on one pin in
  every mode and corner: the root buffer of the SPI clock tree drove all 16
  buffers of the tree's leaf level (runs/route-13.rst).
* The final database, the clock-skew check, the hand-off SPEF, the IR
  drop and the stage and group-hold tables read the fanout stage's
  database and extraction.

The flow stages (fanout, final database, GDS) ran from 06:17 to 06:50.
The first sign-off run was stopped 13 minutes in, when the command that
stopped route-13's sign-off also ended this run's make, and its orphaned
sign-off process was stopped too. ``make signoff`` was started again in the
same clone at 07:04; with every stamp unchanged it went straight to
``signoff run``, which empties its folder, so every sign-off figure below
is from that second run.


2. Fanout stage
===============

The stage found one net over the limit and split it::

    fanout: 1 nets over 8 loads
    fanout: clknet_0_u_core.spi_clk (sg13g2_buf_16) 16 loads, fanout_clone_0 drives 8 of them
    fanout: 1 copies, 3 nets to reroute, 0 nets still over

The root buffer kept the eight western leaf buffers, and the copy,
legalized 11.3 um below it, took the eight eastern ones. Both hang on
the net of the delay cell that the clock mux drives. The detailed route of
the three nets ended with 0 router violations after its second iteration,
antenna repair found nothing to do, and the stage took 27 minutes (25 of
them in the detailed route, at 10 threads). Its own report, one session
for each mode and corner on its extraction:

========  ===========  ===========
Step      Setup (ns)   Hold (ns)
========  ===========  ===========
func      +0.373 slow  +0.028 fast
shift     +2.082 slow  +0.028 fast
capture   +1.882 slow  +0.028 fast
========  ===========  ===========

Against the ECO's report (runs/route-13.rst) func setup is unchanged and
the worst hold rose by 1 ps.


3. Stages
=========

Setup and hold (ns) of every stage in each mode and corner (``make
stage-timing`` in route-14's clone, one session each) are given below.
Placement times with ideal clocks. The stages up to the route are
route-10's (runs/route-10.rst), the ECO is route-13's, and the fanout
stage is this run's.

================  =================  =================  =================  =================  =================  =================
Stage             func slow          func fast          shift slow         shift fast         capture slow       capture fast
================  =================  =================  =================  =================  =================  =================
Placement         -3.838 / -0.545    -0.781 / -0.233    2.633 / 0.231      6.545 / 0.068      2.633 / -0.545     6.545 / -0.233
Tree and repair   0.479 / 0.054      1.456 / 0.050      2.081 / 0.057      6.531 / 0.051      2.044 / 0.054      6.531 / 0.020
Global route      -0.330 / 0.045     1.400 / -0.058     1.549 / -0.148     6.356 / -0.124     1.584 / -0.163     6.266 / -0.148
Route             0.225 / -0.102     1.288 / -0.048     2.211 / -0.148     6.881 / -0.099     1.993 / -0.149     6.836 / -0.099
ECO               0.373 / 0.094      1.352 / 0.027      2.080 / 0.108      6.779 / 0.027      1.879 / 0.090      6.731 / 0.027
Fanout            0.373 / 0.094      1.353 / 0.028      2.082 / 0.108      6.780 / 0.028      1.882 / 0.090      6.732 / 0.028
================  =================  =================  =================  =================  =================  =================

The tree's hold figures are those before the route; the ECO repairs what
the route's extraction shows (-0.149 ns at worst), and the fanout stage
moves no figure by more than 3 ps.


4. Sign-off
===========

The results of sign-off (this run's ``--record``) and of the project's
checks are given below.

=====================  ======================================================================  =======
Check                  Figure                                                                  Verdict
=====================  ======================================================================  =======
lock                   2 of 2 items, the locked limits unchanged                               PASS
design, size           14 of 14 and 2 of 2 items                                               PASS
structure, crossings   6 of 6 and 12 of 12 items                                               PASS
equiv, rtl             6 of 6 items each, compared with scan_en = 0                            PASS
bench, gatesim         18 and 24 items, RTL, synthesized and final netlist                     PASS
coverage, mutants      3 of 3 and 2 of 2 items; survivors 0, 16, 95, 98 and 102                PASS
placement, grid        3 of 3 and 11 of 11 items                                               PASS
routing, antenna       6 of 6 and 1 of 1 items                                                 PASS
power, ir              5 of 5 items; drop 2.36 mV VDD, 2.28 mV VSS at the workload             PASS
macros, corners        11 of 11 and 15 of 15 items                                             PASS
parasitics, sdc        3 of 3 and 32 of 32 items                                               PASS
constrained            26 of 26 items                                                          PASS
exceptions             3 of 3 items                                                            PASS
clocks                 39 of 39 items                                                          PASS
lvs                    25 of 25 items                                                          PASS
drc                    every part clean, 3 of 3 items with density, 11,642 s                   PASS
goals                  die area 7,939,500 um2 (5,293 x 1,500 um), bench goals, 5 of 5 items    PASS
slack                  63 of 63 items; func setup +0.373 ns at slow, worst hold +0.028 ns      PASS
electrical             28 of 28 items, no pin over slew, capacitance or fanout                 PASS
frozen, rebuilt        nothing listed                                                          N/A
levels, faults         no hardened block, no fault listed                                      N/A
record                 17 figures written to runs/signoff.csv                                  N/A
Clock skew (own)       0.505 ns core, 0.588 ns worst group (shift_clk3), slow                  PASS
Hold buffers (own)     1,012 cells, 1.46% of cell area                                         PASS
Chains (own)           16 chains of 517 to 521 flops                                           PASS
Scan shift (own)       every chain on the final netlist, 649 edges of each shift clock         PASS
Reset X (own)          no unknown control output after reset                                   PASS
Scan enable (own)      every scan flop's SCE on scan_en                                        PASS
TopMetal2 (own)        0 violations                                                            PASS
Floorplan (own)        channel bins at 57.5% at most, scan utilization 45.89%                  PASS
IR drop (own)          func 7.3 / 7.0 mV, shift 12.0 / 11.1 mV at 1.25 x power                 PASS
Output link (own)      setup +1.226 ns at slow, in the 1.817 ns window                         PASS
=====================  ======================================================================  =======

The verdict line is::

    SIGNOFF PASS brecon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off run took about 3 hours 27 minutes (07:04 to 10:31), 11,642 s
of it in the DRC deck, whose first extra-rule part ran on one thread for
most of that time. As in route-07, 1,184 markers inside the kit's black
boxes, where a bond pad meets its I/O cell, are not counted. The project's
checks in the table were run once by ``make check-NAME`` on route-14's
final layout while sign-off ran (07:35 to 08:05, at 4 threads), and
``make signoff`` ran them again after sign-off (10:31 to 10:46) with the
same figures; it then ended without an error. The hold buffers, the
cells named hold<N> by hold repair, are 1,011 sg13g2_dlygate4sd3_1 and
one sg13g2_buf_16.

The worst setup path in func at slow ends at the lookup register of lane 4
(+0.373 ns); the worst hold (+0.028 ns, at fast in all three modes) ends at
the SCD pin of slot_ts[204] in lane 0. Sign-off's slack at typical is
+1.331 ns and at fast +1.353 ns in func, both at out_d[4]. The worst hold
between registers of different shift groups (``make group-hold``, on the
fanout stage's extraction) is +9.923 ns in capture at fast, +9.960 ns in
capture at slow, +10.434 ns in shift at fast and +11.191 ns in shift at
slow.

The clock skew (``scripts/clock_skew.py``) on the final layout:

========  ==============  ================  ==========  =======
Corner    clk_core (ns)   worst group (ns)  Group       Verdict
========  ==============  ================  ==========  =======
slow      0.505           0.588             shift_clk3  PASS
typical   0.379           0.417             shift_clk3  PASS
fast      0.313           0.320             shift_clk3  PASS
========  ==============  ================  ==========  =======

shift_clk3 at slow went from 0.507 ns after the ECO (runs/route-13.rst) to
0.588 ns: its latest register arrives at 36.976 ns, against 36.895 ns on
the ECO's database, and its earliest at 36.388 ns in both (the same
script on the ECO's database and extraction). The copy's input pin hangs on
the net of the tree delay cell ahead of the root, a weak driver, which
now drives two sg13g2_buf_16 inputs. The figure stays 12 ps inside the 0.6
ns limit, and the fanout stage does not trim the tree again.

``make unit-report RUN_NAME=route-14`` gave runs/units-04.rst. Its
capture-mode power was first a 50% toggle bound equal to shift's (217.99
mW at typical). With the activity of ``make capture-power``, eight random
patterns through the capture cycles of the final netlist, it is 48.76 mW
(35.12 mW on the core supply).



5. Repeat and hand-off
======================

The GDS stage's four commands (stream, seal ring, metal fill, Activ and
GatPoly fill, with 10 threads for the metal fill) were run again by hand
on route-14's final DEF into a folder of their own. The rebuilt GDS is
byte for byte the release GDS (sha256 ba1f578c...886b, 148,202,616
bytes).

``make handoff`` wrote the views from route-14's final database, and
``make handoff-check`` read back 7 of 7 views. The manifest is
runs/route-14-manifest.txt.

``make handoff HANDOFF=<another folder>`` then wrote every view a second
time from the same final layout, and its manifest gave the same size and
sha256 for all 14 files. The comparison covers the hand-off step and the
GDS stage on one final layout; the stages before them were not run twice
here. The GDS and the SPEF files are copies of the final layout's files,
so that their equality there says nothing new. The LEF, Liberty, netlist,
SDC and chain files are written afresh and carry no time stamp. The SPEF
files carried the time of the extraction in their ``*DATE`` line, so a
rebuilt fanout stage would have given SPEF files that differ from the
release's in that line. The hand-off now leaves that line empty (commit
dea64bd). Written again from route-14's final layout, the views passed
``make handoff-check`` (7 of 7), the three SPEF files differed from the
first hand-off only in that line, and every other view kept its sha256.
runs/route-14-manifest.txt is that second manifest.


6. Release bars
===============

The same layout was judged with the release bars (``signoff run
signoff/brecon.toml --release -j 3`` with an output folder of its own),
which took 5,402 s. At a release of over 10,000 cells the tool leaves out
the kit's extra DRC rules, which the run of section 4 passed, and it
compares the figures with runs/signoff.csv. Its last lines are::

    PASS  drc          3 of 3 items passed, 4101 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 5393 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brecon: 30 passed; not applicable: frozen, rebuilt, levels, faults
