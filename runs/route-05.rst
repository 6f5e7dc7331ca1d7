================================================================================
route-05    Fourth full pass: delay mapping, skew trim, ECO under estimates
================================================================================

1. Changes
==========

route-05 is the whole flow rerun from synthesis on the flow of commit
9c41612 with ``GROUTE_GATE=report make gds ECO_ROUNDS=1`` (6 threads up to
detailed routing, 8 for the ECO). The ECO's second round followed by hand
as the ``eco`` target runs it by default (``flow/eco_repair.tcl`` and
``flow/eco_route.tcl`` with ``ECO_ROUND=round2`` on func at slow and fast,
then the six report sessions). Its sessions first stopped with EST-0104,
with estimates under the first round's extraction, so the second round
times on the extraction alone (commit dd353e0, which leaves the first round
unchanged). Then ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` built the
final database and GDS, ran sign-off and the project's checks.

* Synthesis maps for delay (``map -B 0.9``) without a delay target and
  without ABC's sizing. ABC times the unbuffered netlist at 407 ns, ruled by
  the reset and enable trees, so its delay target of one core period let the
  mapper recover area up to the full period on every real path, and its
  down-sizing shrank them further. 43,951 cells (43,227 in route-04), 1.8%
  more logic area.
* Timing-driven global placement ran to the end on this netlist, where it
  had aborted in the timer on the previous one. A trial that kept the
  previous netlist and stopped the placer from keeping its repair
  (``-keep_resize_below_overflow 0``) ran through but placed at -3.64 ns
  against -1.39 ns, and was not taken.
* Tree: the builder's balance loads below the clock gates (230 inverters),
  which made ten leaf buffers drive nine pins in route-04, are removed with
  the gate trees.
* Global route: loads repaired with 10% capacitance margin, and the design
  routed again in full after the repair, because the incremental route left
  two gcells one track over (GRT-0116) in a trial of this netlist.
* ECO: estimates under the extraction in the first round, so that a changed
  net keeps wires in the timer, and a skew trim of the routed tree before the
  repair (``flow/skew_trim.tcl``): per clock, leaf buffers whose registers
  arrive more than 0.52 ns before the latest are resized, or get a buffer or
  delay cell in front, at the slow corner on the routed extraction.

2. Stages
=========

Func setup at the slow corner through the stages is given below. Each
figure is the flow's own report line with the parasitics of that stage.

=====================  ===============================  =========  =========
Stage                  Parasitics                       WNS (ns)   TNS (ns)
=====================  ===============================  =========  =========
Placement repair       calibrated placement estimate    -0.717     -29.3
Tree and repair        placement estimate, propagated   +0.111     0.0
Global route           global-route estimate            -0.316     -3.7
Global route repair    global-route estimate            -0.016     -0.0
Route                  extraction, sign-off's scaling   +0.095     0.0
ECO round 1 repair     estimates under the extraction   +0.053     0.0
ECO round 1 routed     extraction, sign-off's scaling   -0.008     -0.0
ECO round 2 repair     extraction                       +0.128     0.0
ECO round 2 routed     extraction, sign-off's scaling   +0.128     0.0
=====================  ===============================  =========  =========

The placement figure is the repair's last row and holds its 0.5 ns margin.
The same stages in route-04 read -1.386, -1.476, -1.968, -2.013, -1.997,
-1.777 and -2.014 ns. Setup and hold (ns, setup / hold) of every stage in
each mode and corner are given below (``make stage-timing``, one session
each). Placement times with ideal clocks, where out_d and out_frame read
about 4 ns short against the forwarded clock.

================  =================  =================  =================  =================  =================  =================
Stage             func slow          func fast          shift slow         shift fast         capture slow       capture fast
================  =================  =================  =================  =================  =================  =================
Placement         -4.020 / -0.473    -0.853 / -0.204    2.433 / 0.263      6.479 / 0.084      2.433 / -0.473     6.479 / -0.204
Tree and repair   0.111 / 0.053      1.325 / 0.051      2.038 / 0.072      6.422 / 0.051      1.935 / 0.053      6.247 / 0.001
Global route      0.010 / -0.010     1.313 / -0.045     1.773 / -0.012     6.308 / -0.058     1.656 / -0.040     6.104 / -0.051
Route             0.095 / -0.069     1.288 / -0.056     2.110 / -0.069     6.766 / -0.032     1.928 / -0.069     6.672 / -0.056
ECO               0.128 / 0.132      1.289 / 0.050      2.115 / 0.067      6.768 / 0.050      1.923 / 0.065      6.673 / 0.050
================  =================  =================  =================  =================  =================  =================

The global-route gate printed ``gate: global route setup -0.016 ns`` and
went on under ``GROUTE_GATE=report``. Global route ended without overflow
after the full reroute, and detailed routing converged to 0 router
violations in the route stage and in both ECO rounds.

The ECO's first round read setup 0.061 ns better before its reroute than
after (0.24 ns in route-04, 50 ps aimed at), and the second round, which
resized one cell and swapped one pin, read the same figure before and
after (+0.128 ns). The skew trim put one buffer (sg13g2_buf_16) in front of
the leaf buffer of lane 0's word gate, whose registers arrived 0.086 ns
before the window, and took the core domain at slow from 0.606 ns routed
to 0.495 ns after the ECO. The shift groups needed nothing.


3. Sign-off
===========

The results of sign-off (this run's ``--record``) and of the project's
checks are given below.

=====================  ======================================================================  =======
Check                  Figure                                                                  Verdict
=====================  ======================================================================  =======
lock, design, size     ..                                                                      PASS
structure, crossings   ..                                                                      PASS
equiv, rtl             compared with scan_en = 0                                               PASS
bench, gatesim         12 runs on RTL, synthesized and final netlist                           PASS
coverage, mutants      3 of 3 and 2 of 2 items, survivors 1, 15, 95 and 99                     PASS
placement, grid        ..                                                                      PASS
routing, antenna       0 router violations, 0 antenna nets                                     PASS
power, ir              89.84 mW at the workload                                                PASS
macros, corners        ..                                                                      PASS
parasitics, sdc        ..                                                                      PASS
constrained            ..                                                                      PASS
exceptions             ..                                                                      PASS
slack                  63 of 63 items; func setup +0.128 ns at slow, worst hold +0.050 ns      PASS
clocks                 39 of 39 items                                                          PASS
lvs                    25 of 25 items                                                          PASS
drc                    every part clean, 5,985 s                                               PASS
electrical             A_MEN of bank 0 at 0.6082 ns against 0.5952 ns at slow, every mode      OPEN
goals                  die area 7,965,000 um2 against 7,939,500 um2                            FAIL
record                 17 figures written to runs/signoff.csv                                  N/A
Clock skew (own)       0.495 ns core, 0.488 ns worst group, slow                               PASS
Hold buffers (own)     1.39% of cell area                                                      PASS
Chains (own)           16 chains of 513 to 517 flops                                           PASS
Scan shift (own)       every chain on the final netlist                                        PASS
Reset X (own)          no unknown control output after reset                                   PASS
Scan enable (own)      every scan flop's SCE on scan_en                                        PASS
TopMetal2 (own)        0 violations                                                            PASS
Floorplan (own)        channel bins at 56% at most, scan utilization 46.0%                     PASS
IR drop (own)          func 7.8 / 9.2 mV, shift 9.7 / 9.5 mV at 1.25 x power                   PASS
Output link (own)      setup +0.896 ns at slow, in the 1.817 ns window                         PASS
=====================  ======================================================================  =======

The verdict line is::

    SIGNOFF FAIL brecon (not signed off): 27 passed; failed: goals; open: electrical; not applicable: frozen, rebuilt, levels, faults, record


4. Misses by class
==================

* Electrical: the slew at A_MEN of bank 0's SRAM is 0.608 ns against the
  0.595 ns that sign-off holds it to at slow, in every mode. Its driver, a
  sg13g2_nor2_1 about 100 um away, gives 0.46 ns and the wire the rest. The
  ECO's electrical repair ran on the extraction, where it judges slew at the
  driver, so it never saw the pin over. The ECO now sizes each SRAM input's
  driver by the pin's own slew (commit 4d198d3); a trial round of it (section
  5) left the pin at 0.337 ns.
* Goals: the die is 5,310 x 1,500 um, 17 um longer than the outline frozen
  at RTL freeze. The floorplan still took the length that 46% utilization
  gives for the netlist at hand, and delay mapping made the scan netlist
  0.67% larger. The floorplan now keeps the frozen 5,293 um length, where
  the delay-mapped scan netlist comes to 46.2% utilization, which
  stands in ``signoff/pending`` as a miss of the project's floorplan check.
* Mutant survivors 1, 15, 95 and 99 remain in sign-off's count. Proofs in
  ``formal/`` show 1 and 99 equal at the ports, catch 95 by the arbitration
  bound, and show 15 harmless for one reset. The general form of the last
  proof, with both resets repeated at their minimum lengths, finds the link
  FIFO delivering two words that were never written (``make
  formal-misses``, counterexample at step 92), which is open.
* Func power at the workload is 89.84 mW (89.6 mW in route-04).


5. Trials beside the run
========================

The following trials were run in folders of their own, and none of their
databases is part of route-05.

* Delay mapping alone, to the tree stage on route-04's flow: placement
  repair ended at -0.717 ns with its margin (-1.386 ns before), and setup
  after the tree at +0.111 ns (-1.476 ns). Its global route stopped with
  GRT-0116 after the repair's incremental route (two gcells one track
  over), which led to the full reroute.
* A register stage for the lanes' header lookup in the RTL, exact at the
  lane's ports (one registered match vector a lane, compared against the
  slots that stay open through the edge, and last cycle's allocation
  registered in the slot array). It passed the twelve bench runs, the
  random-state reset runs and a sequential equivalence proof at 4 slots
  (undecided at 8 and 24), and added 304 flops. On the previous netlist its
  placement repair ended at -2.067 ns against -1.386 ns, because the
  registered compare and the allocation registers still cross the die in
  one cycle on either side, so it was left out.
* The skew trim on route-04's database: the core domain's skew at slow
  went from 0.697 ns to 0.560 ns estimated, with a window of 0.55 ns, 16
  leaf buffers resized and 105 buffers in front of leaves. Resizing alone
  moved it by 0.016 ns, because a smaller leaf also unloads the clock gate
  above it.
* A third ECO round on route-05's database with a 10% slew margin in the
  electrical repair changed 84 nets and left A_MEN of bank 0 at 0.608 ns:
  on the extraction alone, repair judges slew at the driver. A round with
  the SRAM input drivers sized by the pin's own slew (commit 4d198d3) sized
  one sg13g2_nor2_1 to sg13g2_nor2_2, rerouted 3 nets and left the pin at
  0.337 ns after extraction, with setup and hold in func at slow unchanged
  (+0.128 ns and +0.132 ns).

