================================================================================
route-07    Release run: signed off
================================================================================

1. Changes
==========

route-07 is the whole flow run from an empty build folder in a clean clone
of commit e3a3868, next to the project folder so that sign-off compared the
locked limits, with ``GROUTE_GATE=report make signoff THREADS=10
SIGNOFF_ARGS=--record``. It is the release run of release 1.0. The
global-route gate passed (+0.102 ns), so ``GROUTE_GATE=report`` changed
nothing. Against route-06, only the ECO differs (commit 68110a8):

* Nets that are over the cells' fanout limit of 8 only through their
  antenna diodes (23 of them) are kept from the ECO's repair_design, which
  had put unrouted trees of sg13g2_buf_2 on them in route-06.
* Any SRAM pin still over 0.54 ns of slew or 90% of 64 fF after the
  electrical repair gets a buffer at the pin (sg13g2_buf_8 on inputs,
  sg13g2_buf_4 on outputs). Round 1 buffered 9 pins, among them the two
  that failed route-06 (A_DIN[8] of bank 3 at 0.595 ns and A_DOUT[22] of
  bank 5 at 72.5 fF on the flow's extraction), and round 2 two more.

Every stage up to the route gave the same figures as route-06, line for
line, since the thread count (10) and the inputs were the same.


2. Stages
=========

Func setup at the slow corner through the stages is given below. Each
figure is the flow's own report line with the parasitics of that stage.

=====================  ===============================  =========  =========
Stage                  Parasitics                       WNS (ns)   TNS (ns)
=====================  ===============================  =========  =========
Placement repair       calibrated placement estimate    -0.714     0.0
Tree, before repair    placement estimate, propagated   -0.285     -1.6
Tree and repair        placement estimate, propagated   +0.195     0.0
Global route           global-route estimate            -0.250     -4.9
Global route repair    global-route estimate            +0.102     0.0
Route                  extraction, sign-off's scaling   +0.086     0.0
ECO round 1 repair     extraction                       +0.086     0.0
ECO round 1 routed     extraction, sign-off's scaling   +0.085     0.0
ECO round 2 repair     extraction                       +0.085     0.0
ECO round 2 routed     extraction, sign-off's scaling   +0.085     0.0
=====================  ===============================  =========  =========

The placement figure is the repair's last row and holds its 0.5 ns margin.
Setup and hold (ns) of every stage in each mode and corner (``make
stage-timing``, one session each) are given below. Placement times with
ideal clocks, where out_d and out_frame read about 4 ns short against the
forwarded clock.

================  =================  =================  =================  =================  =================  =================
Stage             func slow          func fast          shift slow         shift fast         capture slow       capture fast
================  =================  =================  =================  =================  =================  =================
Placement         -4.251 / -0.497    -0.935 / -0.213    2.319 / 0.234      6.545 / 0.069      2.319 / -0.497     6.545 / -0.213
Tree and repair   0.170 / 0.056      1.241 / 0.050      1.903 / 0.056      6.411 / 0.050      1.878 / 0.051      6.338 / 0.013
Global route      0.045 / -0.015     1.241 / -0.050     1.763 / -0.191     6.303 / -0.080     1.609 / -0.192     6.182 / -0.080
Route             0.086 / -0.062     1.276 / -0.048     2.256 / -0.060     6.828 / -0.037     2.043 / -0.076     6.699 / -0.048
ECO               0.085 / 0.118      1.276 / 0.036      2.271 / 0.106      6.832 / 0.051      2.047 / 0.106      6.719 / 0.036
================  =================  =================  =================  =================  =================  =================

Detailed routing converged to 0 router violations in the route stage and
in both ECO rounds. The clock skew after the route was 0.516 ns in the core domain and
0.478 ns in the worst shift group at slow, and the skew trim found no leaf
outside its window.


3. Sign-off
===========

The results of sign-off (this run's ``--record``) and of the project's
checks are given below.

=====================  ======================================================================  =======
Check                  Figure                                                                  Verdict
=====================  ======================================================================  =======
lock                   2 of 2 items, the locked limits unchanged                               PASS
design, size           ..                                                                      PASS
structure, crossings   ..                                                                      PASS
equiv, rtl             compared with scan_en = 0                                               PASS
bench, gatesim         18 and 24 items, RTL, synthesized and final netlist                     PASS
coverage, mutants      3 of 3 and 2 of 2 items                                                 PASS
placement, grid        ..                                                                      PASS
routing, antenna       0 router violations, 0 open nets, 0 antenna nets                        PASS
power, ir              90.68 mW at the workload; drop 2.58 mV VDD, 2.43 mV VSS                 PASS
macros, corners        ..                                                                      PASS
parasitics, sdc        ..                                                                      PASS
constrained            ..                                                                      PASS
exceptions             ..                                                                      PASS
clocks                 39 of 39 items                                                          PASS
lvs                    25 of 25 items                                                          PASS
drc                    every part clean, 863 rules with density, 6,360 s                       PASS
goals                  die area 7,939,500 um2 (5,293 x 1,500 um), bench goals                  PASS
slack                  63 of 63 items; func setup +0.085 ns at slow, worst hold +0.036 ns      PASS
electrical             28 of 28 items, no pin over slew, capacitance or fanout                 PASS
frozen, rebuilt        nothing listed                                                          N/A
levels, faults         no hardened block, no fault listed                                      N/A
record                 17 figures written to runs/signoff.csv                                  N/A
Clock skew (own)       0.517 ns core, 0.480 ns worst group, slow                               PASS
Hold buffers (own)     844 buffers, 1.23% of cell area                                         PASS
Chains (own)           16 chains of 513 to 517 flops                                           PASS
Scan shift (own)       every chain on the final netlist                                        PASS
Reset X (own)          no unknown control output after reset                                   PASS
Scan enable (own)      every scan flop's SCE on scan_en                                        PASS
TopMetal2 (own)        0 violations                                                            PASS
Floorplan (own)        channel bins at 57.6% at most, scan utilization 45.98%                  PASS
IR drop (own)          func 6.3 / 6.3 mV, shift 8.5 / 8.4 mV at 1.25 x power                   PASS
Output link (own)      setup +0.834 ns at slow, in the 1.817 ns window                         PASS
=====================  ======================================================================  =======

The verdict line is::

    SIGNOFF PASS brecon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same layout was then judged with the release bars (``signoff run
signoff/brecon.toml --release -j 12`` with an output folder of its own).
At a release of over 10,000 cells the tool leaves out the kit's extra DRC
rules, which the run above had passed, and it compares the figures with
runs/signoff.csv (record, 19 of 19 items). Its verdict line is::

    SIGNOFF PASS brecon: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst setup path in func at slow runs from A_DOUT[23] of bank 3 to its
read register in the put engine (+0.085 ns); the worst hold (+0.036 ns, func
and capture at fast) ends at A_DIN[3] of the second output buffer. The
worst hold between registers of different shift groups (``make
group-hold``, on the ECO's extraction) is +10.000 ns in capture at fast,
+10.151 ns in capture at slow, +10.431 ns in shift at fast and +11.410 ns
in shift at slow.

The hand-off views were built from this run (``make handoff``), and
``make handoff-check`` read back 7 of 7 views. ``make unit-report
RUN_NAME=route-07`` gave runs/units-03.rst.


4. Beside the run
=================

* The same ECO, from route-06's routed database at 5 threads in a second
  clone, gave the same stage figures and passed the slack and electrical
  checks of sign-off. It was stopped during its DRC once this run had
  reached sign-off, and none of its files is part of route-07.
* The CI command (``.ci/run``) passed on a clean copy of commit e3a3868
  with an empty home folder at 6 threads.
