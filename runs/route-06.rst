================================================================================
route-06    Fifth full pass: frozen outline, shared SRAM ties
================================================================================

1. Changes
==========

route-06 is the whole flow run from an empty build folder in a clean clone
of commit 9b6a8ef, with ``GROUTE_GATE=report make signoff THREADS=10
SIGNOFF_ARGS=--record``. Its ECO first stopped with EST-0104 in round 1.
The fix (commit b018af9, which changes only ``flow/eco_repair.tcl``) was
pulled into the same clone and make went on from the ECO, since the content
stamps of the earlier stages were unchanged. The global-route gate passed
(+0.102 ns), so ``GROUTE_GATE=report`` changed nothing.

* The floorplan keeps the 5,293 x 1,500 um outline frozen at RTL freeze
  (5,310 um in route-05).
* Neighbouring test inputs of one SRAM share a tie cell, at most eight of
  them (1,608 tie cells for 2,484 tied pins, against 2,484). The scan
  netlist fills the frozen core to 45.98%, from 46.16% with a tie for each
  pin.
* The ECO sizes each SRAM input's driver by the pin's own slew (commit
  4d198d3).
* ECO round 1 times on the extraction alone, as round 2 did in route-05.
  Estimates under the extraction stopped its repair_design with EST-0104.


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
ECO round 1 routed     extraction, sign-off's scaling   -0.679     -9.6
ECO round 2 repair     extraction                       +0.086     0.0
ECO round 2 routed     extraction, sign-off's scaling   -0.350     -5.8
=====================  ===============================  =========  =========

The placement figure is the repair's last row and holds its 0.5 ns margin.
Up to the route, the stages track route-05 (-0.717, +0.111, -0.316,
-0.016 and +0.095 ns) within 0.1 ns. Setup and hold of every stage in each
mode and corner (``make stage-timing``, one session each) are given below.
Placement times with ideal clocks, where out_d and out_frame read about
4 ns short against the forwarded clock.

================  =================  =================  =================  =================  =================  =================
Stage             func slow          func fast          shift slow         shift fast         capture slow       capture fast
================  =================  =================  =================  =================  =================  =================
Placement         -4.251 / -0.497    -0.935 / -0.213    2.319 / 0.234      6.545 / 0.069      2.319 / -0.497     6.545 / -0.213
Tree and repair   0.170 / 0.056      1.241 / 0.050      1.903 / 0.056      6.411 / 0.050      1.878 / 0.051      6.338 / 0.013
Global route      0.045 / -0.015     1.241 / -0.050     1.763 / -0.191     6.303 / -0.080     1.609 / -0.192     6.182 / -0.080
Route             0.086 / -0.062     1.276 / -0.048     2.256 / -0.060     6.828 / -0.037     2.043 / -0.076     6.699 / -0.048
ECO               -0.350 / 0.112     1.276 / 0.043      1.298 / 0.107      6.537 / 0.051      1.298 / 0.107      6.537 / 0.043
================  =================  =================  =================  =================  =================  =================

Detailed routing converged to 0 router violations in the route stage and
in both ECO rounds. The clock skew after the route was 0.516 ns in the
core domain and 0.478 ns in the worst shift group at slow, and the skew
trim found no leaf outside its window.


3. Sign-off
===========

The results of sign-off (this run's ``--record``) and of the project's
checks are given below.

=====================  ======================================================================  =======
Check                  Figure                                                                  Verdict
=====================  ======================================================================  =======
design, size           ..                                                                      PASS
structure, crossings   ..                                                                      PASS
equiv, rtl             compared with scan_en = 0                                               PASS
bench, gatesim         12 runs on RTL, synthesized and final netlist                           PASS
coverage, mutants      3 of 3 and 2 of 2 items                                                 PASS
placement, grid        ..                                                                      PASS
routing, antenna       0 router violations, 0 antenna nets                                     PASS
power, ir              90.68 mW at the workload                                                PASS
macros, corners        ..                                                                      PASS
parasitics, sdc        ..                                                                      PASS
constrained            ..                                                                      PASS
exceptions             ..                                                                      PASS
clocks                 39 of 39 items                                                          PASS
lvs                    25 of 25 items                                                          PASS
drc                    every part clean, 5,275 s                                               PASS
goals                  die area 7,939,500 um2 (5,293 x 1,500 um)                               PASS
slack                  62 of 63 items; func setup -0.350 ns at slow, worst hold +0.043 ns      FAIL
electrical             A_DIN[8] of bank 3 at 0.612 ns, A_DOUT[22] of bank 5 at 72.6 fF        FAIL
lock                   not compared, since the clone had no lock folder beside it              N/A
record                 17 figures written to runs/signoff.csv                                  N/A
Clock skew (own)       0.523 ns core, 0.486 ns worst group, slow                               PASS
Hold buffers (own)     843 buffers, 1.23% of cell area                                         PASS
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

    SIGNOFF FAIL brecon (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone stood outside the project's folder, so sign-off found no locked
limits beside it to compare. ``signoff/brecon.limits.toml`` is the same
file as in the main checkout, where CI compares it (``make ci``).

The worst hold between registers of different shift groups (``make
group-hold``, on the ECO's extraction) is +10.001 ns in capture at fast
(shift_clk0 to shift_clk3), +10.147 ns in capture at slow, +10.431 ns in
shift at fast and +11.413 ns in shift at slow.


4. Misses by class
==================

* Setup, func at slow: -0.350 ns at the GATE pin of a clock gate of slot
  22, from lane 2's state register. The ECO broke a route that met setup
  (+0.086 ns). Its first round read +0.086 ns before the reroute and
  -0.679 ns after, its second +0.086 ns and -0.350 ns. The worst path
  after round 1 runs through a chain of sg13g2_buf_2 cells (fanout33727 to
  fanout33733) that round 1's repair_design put in, each driving 0.1 to
  0.2 pF of wire. On the extraction alone, a net that a repair makes has
  no wire in the timer, so the small buffers looked fast. repair_design
  built those trees because 23 nets of the routed database are over the
  cells' fanout limit of 8, all of them only through their antenna diodes,
  which sign-off does not count as fanout. Fix (commit 68110a8): the
  ECO keeps such nets from repair_design.
* Electrical, two bank pins over at slow in every mode: the slew at A_DIN[8]
  of bank 3 is 0.612 ns against 0.595 ns, and the load on A_DOUT[22] of
  bank 5 is 72.6 fF against 64 fF. The first is driven by an sg13g2_buf_16
  over 918 um of wire (0.30 pF), so sizing the driver, which the ECO tried
  first, could not help. The second is a 190 um wire from the SRAM to its
  register, which repair_design leaves alone on a macro's output. Fix
  (commit 68110a8): the ECO puts a buffer at any bank pin still over
  0.54 ns or 90% of 64 fF.


5. Trials beside the run
========================

The following trials were run in clones or worktrees of their own on the
same synthesized netlist, and none of their databases is part of route-06.

* Shared ties for every constant load (a register's bits, or neighbouring
  SRAM pins, eight at most): 464 tie cells and 45.74%. The timing-driven
  global placement aborted in the timer (an index assertion in
  ``sta::RequiredCmp::requiredsSave`` under ``Rebuffer::fullyRebuffer``)
  at Nesterov iteration 1190, at 4 and 10 threads, and also with the tie
  nets set dont_touch. The routability-only fallback placed at -1.332 ns.
* The same netlist with one net reweighting, at 64% overflow, ran through
  at 4, 8 and 10 threads (not at 3). Placement repair ended at -1.068 ns,
  and the tree at -1.790 ns before repair and -1.598 ns after, with
  shift_clk3 skewed by 0.989 ns. Reweighting at {64 45} and {64 35}
  reweighted once only, and {64 25} and {64 20} aborted at the same
  iteration.
* With a tie for each load but the SRAM pins' (this run's netlist), both
  reweightings completed at 10 threads.
* A last ECO round on global-route parasitics of every net read -0.911 ns
  on round 2's database (-0.350 ns extracted) and stopped with RSZ-0074
  (a net's global route reached 6 of its 7 pins). On placement estimates
  (-0.623 ns) it stopped with EST-0104, because the design is routed.
* A third ECO round of the same kind as round 2 on round 2's database
  repaired func at slow to +0.085 ns on the extraction and read -0.835 ns
  after its reroute, through two more sg13g2_buf_2 cells that its
  repair_design put on a diode net.
* The ECO of commit 68110a8 (diode nets kept from repair_design, bank pins
  buffered) from route-06's routed database, by hand at 8 threads with the
  recipe's commands: round 1 kept 23 diode nets, buffered 11 bank pins and
  read func setup +0.086 ns at slow before its reroute and +0.085 ns after.
  Round 2 buffered two more pins and read +0.085 ns before and after. After
  round 2, setup and hold (ns) read func +0.085 / +0.118 at slow and
  +1.276 / +0.036 at fast, shift +2.271 / +0.106 and +6.832 / +0.051,
  capture +2.047 / +0.106 and +6.719 / +0.036, and no bank pin was over
  0.54 ns or 57.6 fF on the flow's extraction. Sign-off was not run on it.
