<!-- ======================================================================== -->
<!--  README.md    Brecon-EB event builder, status and use                    -->
<!-- ======================================================================== -->

# Brecon-EB

Brecon-EB is the event builder of a detector stave, in IHP SG13G2. Eight
readout tiles send zero-suppressed 32-bit hit records over 4-bit links on the
40.08 MHz bunch clock. The chip gathers the fragments of each bunch crossing
into an event in one of 24 slots, emits complete events in timestamp order,
protects them with RS(255,239) and sends them 16 bits wide at 60.12 MHz with a
forwarded clock. The core runs at 120.24 MHz. It is one flat level, `brecon`,
with top module `brecon_chip`, a 90-pad ring and ten SRAM macros.

![Signed-off layout of release 1.1, run route-14](runs/route-14.png)

**Release 1.2 is in progress, not yet signed off.** Its RTL repairs
three event-building defects (below), so it needs a layout of its own.
route-23 has reached a GDS, but its sign-off has not ended. Until a layout
of 1.2 ends in SIGNOFF PASS, release 1.1 below stays the signed-off
release.

route-23 (runs/route-23.rst, picture runs/route-23.png), the latest run,
is `make gds` from an empty build folder, ended at commit 14d9808. Its
global route reads +0.138 ns of func setup at slow with TNS 0.0 ns: the
stage no longer routes the whole design again after its repair, and
buffers single-drive gates that drive long wires on the remaining slow
paths. On the final layout's extraction (the fanout stage's reports) func
setup at slow is +0.029 ns, every mode and corner meets setup, and hold is
+0.050 ns or more everywhere; the project's skew check reads 0.514 ns for
the core clock and 0.531 ns for the worst shift group at slow (limit
0.6 ns). Its `make signoff`, started at 19:44, had passed 27 checks by
20:20, among them slack (63 of 63), electrical, clocks, LVS (25 of 25),
IR drop, the bench, gatesim, mutants and the RTL equivalence
(runs/route-23-signoff.txt). The DRC deck was still running, and the
session's stop ended it, so the layout has no verdict.

route-21 (runs/route-21.rst) had the same tree database (-0.047 ns, every
hold met). Its global route read -0.422 ns after repair and its full
reroute with the clock rule did not converge; its build folder was lost
with the machine.

route-20 (runs/route-20.rst, commit eb6b366) was routed as a measurement
past the same floor (`GROUTE_GATE=report`): -1.227 ns of func setup at
slow on the extraction and -1.085 ns after the ECO's first round, on the
lanes' table update registers, whose long wires then fell inside the C1
decision cycle. Its GDS and sign-off did not run.

route-19 (commit f93a590) ended its tree stage 2.4 ns short of func setup
at slow. Its worst paths ran through chains of up to 36 of the resizer's
setup buffers in series, each driving only the next; commit eb6b366
removes such chains after the placement and tree repairs and repairs
again, and moves shift-mode hold buffers that also delayed functional
loads in front of the scan inputs alone. route-20's tree stage then read
-0.566 ns (runs/route-20.rst, sections 2 and 3).

route-18, the first run of the repaired RTL (commit eb1e3cc), lost its
timing-driven global placement to a divergence of the placer (GPL-0305)
after the timing reweight had kept 17% more cell area, fell back to a
routability-only placement, ended the tree stage 1.9 ns short of func
setup at slow and was stopped in global routing. Commit f93a590 drops the
reweight's buffers, and the placement then converged (runs/route-18.rst,
section 2).

route-16 (runs/route-16.rst) is the release run of 1.2's flow on the RTL
before the repairs. Its sign-off passed 27 checks before it was stopped in
the DRC deck, and its build folder did not survive the move to a new
machine, so it has no verdict and is superseded. route-16 and route-17,
the same commit in a second clone with another path and environment, gave
the same sha256 for every stage through detailed routing and for the
ECO's first round (runs/route-16.rst, sections 5 and 9).

The changes of 1.2 since 1.1 are these.

* Every header of an enabled tile, late or not, restarts the tile's count
  of misses at its check in C1, before any allocation that it requests. An
  absent tile's header used to count only one cycle after its allocation
  had been answered, so the slot that it opened was judged complete on an
  expected set without the tile and left at once, timed out and without
  the tile's hits, and a tile whose fragments came after the other tiles'
  was late on every header and never expected again (specification,
  section 8.5).
* A tile that becomes expected makes the merge's start decisions in
  flight stale, as a grant does, so an emission that starts after the
  check of an absent tile's header always expects that tile (section 8.5;
  interface, case R19).
* A header that joins an OPEN slot restarts the tile's fill count there,
  so a fragment restarted with the same timestamp shows its own hits only,
  none included (specification, section 6.3).
* The reference model follows both rules, and three bench runs
  (absent_return, lagging_tile, restart_empty) fail on the RTL before the
  repairs and pass after them (runs/route-18.rst, section 3).
* The bench run absent_meets_start covers case R19 of the interface. An
  absent tile returns with one header while the start of the oldest event
  is moved one core cycle a step across the header's check, with the
  event's own timestamp and with the next. It fails on the RTL before the
  repairs, where a late header leaves the tile absent and a header checked
  one or two cycles before the start does not delay it.
* The hand-off timing models read the final layout's extraction, which the
  SPEF views are copied from, where they read the ECO's.
* Global placement keeps the timing reweight's net weights but not its
  repair buffers (section 2 of runs/route-18.rst).
* After the setup repair of placement and of the tree stage, every chain
  of two or more of the resizer's setup buffers in series is removed and
  the repair runs again (flow/rebuffer_chains.tcl). In shift mode, a new
  hold buffer that delays scan inputs and functional loads together is
  replaced by the same delay in front of the scan inputs alone
  (flow/scan_hold.tcl).
* Placement moves each lane's table update registers onto the cells that
  drive their D inputs before its repair, so that their long wires to the
  slot array fall in C2 rather than in the C1 decision (runs/place-11.rst).
* After the hold steps of every mode and corner, the tree stage removes
  each hold cell that lies on a failing func setup path and repairs hold
  again with the slow and fast corners loaded, so that the delay goes
  where setup has room (flow/hold_setup.tcl). Three such cells from the
  fast-corner func step had cost route-21's tree database 0.3 ns of its
  worst slack and 33 ns of its TNS (runs/route-21.rst, sections 2 and 4).
* Global routing no longer routes the whole design again after its
  repair, which lost the wires that the repair had been timed on (-1.234
  ns against -0.424 ns in route-23's trial), and assigns no clock rule,
  with which the router did not converge. The nets that the repair and
  the legalisation change are routed incrementally, and the stage stops
  on any congestion violation of that route. A buffer then goes at the
  output of each single-drive gate that takes over 0.45 ns on a path
  within the repair's margin, and the repair runs again, up to three
  rounds (flow/weak_drivers.tcl). route-23's global route went from
  -0.424 to +0.138 ns with 8 such buffers (runs/route-23.rst, sections 2
  and 3).
* The ECO's hold repair in shift mode moves a new hold buffer that
  delays a scan input and functional loads together in front of the scan
  inputs alone, as the tree stage does; its func step at slow buffers weak
  gates on slow paths as the global-route stage does; and a last round
  after the two trimming rounds repairs hold alone in each mode and corner
  on the second round's extraction (runs/route-23.rst, sections 5 to 7).
* The global route's floor on func setup at slow (-0.2 ns) is checked by
  make once the database is written (scripts/groute_gate.py), so that a
  run that misses it keeps its route for a measurement with
  `GROUTE_GATE=report`.
* The specification and the interface state eight behaviours of the
  design that they had left out or stated wrongly: an SPI request at the
  first core edge after reset, the mask bit of a fragment that lost hits
  beyond D, a header as the second violation in a row, the TIMEOUT write,
  the mask bit of a tile disabled before its emission, a fragment cut by
  rst_bx_n, the clk_bx edge of a receiver's count and LOCKLOSS under
  rst_bx_n.

* The placement stage mirrors cells by a pass of the project's own
  (flow/mirror.tcl) in place of OpenROAD's `optimize_mirroring`, which
  walks a hash table keyed by the nets' addresses and sorts it unstably, so
  its result changed with the session's memory layout: on one saved
  database it mirrored 24,886 cells in three sessions and 24,885 in a
  fourth whose environment was 3 kB larger. The own pass orders the nets
  by wirelength, then name, and mirrored the same 24,886 cells in every
  session. It shortens the placed wirelength by 1.01% and leaves placed
  setup at slow 5 ps better in func and 49 ps better in shift and capture
  than no mirroring (runs/route-16.rst, section 2).
* The tree stage clones every clock buffer over the fanout limit of 8 as
  soon as the tree is built, so that the balance, the repairs, the skew
  trims and the ECO see the final tree (runs/route-16.rst, section 3).
  The fanout stage after the ECO is now a check that fails on any net over
  the limit, and changes nothing.
* The route stage reports each mode and corner in a session of its own;
  its two-corner slack line and the tree stage's, which read about -4.3
  and -4.6 ns from the forwarded clock's mixed latency, are gone.
* The flow's SPEF views are written with an empty `*DATE` line, and `make
  stage-digests` writes the sha256 of every stage's hand-off
  (build/flow/stage_digests.txt, which `make signoff` writes first), so
  that two runs can be compared stage by stage with `make
  stage-digests-compare`.
* `scripts/flow_report.py row` writes the run-table row of every stage from
  placement to the final layout from the stage's own reports.
* The ECO's skew trim times a delay cell that it puts in front of a clock
  mux pin far from the pin's driver with the wire's delay (an assigned net
  delay for the trim's session), where it stopped at its own guard before
  (runs/route-16.rst, section 7).
* A stage after the ECO (`make constants`) repairs the slew of the test_mode
  and scan_en buffer trees, which every mode holds constant and the ECO's
  repair therefore never saw, with their case analysis lifted and every
  other net held (runs/route-16.rst, section 10).

**Release 1.1 is commit a64e50c, signed off.** Its release run, route-14,
is `make signoff` with nothing on its command line in a clean clone of
that commit, and it ended in

    SIGNOFF PASS brecon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with every project check passing. Judged again with the release bars
(`signoff run signoff/brecon.toml --release`, in a folder of its own), the
same layout ended in SIGNOFF PASS with 30 passed and its 19 figures equal
to runs/signoff.csv. The layout is a GDS with the kit's seal
ring and the project's metal, Activ and GatPoly fill on the 5,293 x 1,500
um outline frozen at RTL freeze. route-14's build folder was that of
route-13, so the content stamps kept route-10's stages up to the route
and route-13's ECO, whose inputs a64e50c did not change; the record of
each stage is in runs/route-10.rst, runs/route-13.rst and
runs/route-14.rst, and the targets table below gives route-14's figures.
The hand-off manifest of the release (size and sha256 of every view, the
source database and the commit) is runs/route-14-manifest.txt. A GDS
rebuilt from route-14's final layout with the GDS stage's commands was
byte for byte the release GDS, and the hand-off views written a second
time were byte for byte the same. The SPEF views are written with an
empty `*DATE` line, so that they repeat too.

Release 1.1's layout is not rebuilt by its own commit's `make signoff`
from an empty build folder, and exists only in route-14's build folder
with the sha256 of its views in runs/route-14-manifest.txt. Four runs of
`make signoff` from empty build folders in clean clones (runs/route-15.rst)
repeated route-10's synthesis, floorplan, scan insertion, grid and global
placement byte for byte, and then the placement stage's
`optimize_mirroring` mirrored 24,886 cells where route-10 had mirrored
24,885: one link FIFO word flop was placed flipped. The legalized database
ahead of the mirroring was byte for byte the same in every run, and the
outcome changed between OpenROAD sessions on that same database (by hand,
11 of 13 sessions gave 24,885, and under make all four gave 24,886). Every stage after it starts from the
flipped flop, so the release command gives a layout that differs from
route-14's in its details. The cause, a hash table keyed by memory
address inside `optimize_mirroring`, is described in runs/route-16.rst,
section 2; release 1.2 removes it.

**Release 1.0 is commit e3a3868, signed off.** Its release run, route-07,
ran the whole flow from an empty build folder in a clean checkout of that
commit (`GROUTE_GATE=report make signoff THREADS=10 SIGNOFF_ARGS=--record`)
and ended in SIGNOFF PASS with 29 passed, and in SIGNOFF PASS with 30
passed when judged with the release bars (runs/route-07.rst). A chip of
release 1.0 needs the board to hold rst_core_n and rst_bx_n low together
for 75 ns once both are low. Release 1.1 has no such rule.

The changes of 1.1 since 1.0 are these:

* The link FIFO clears both pointers by a four-phase handshake that its
  write half starts (specification, section 5.3), so the two resets may
  fall and rise in any order and overlap by any amount or not at all. RTL
  freeze was lifted for this change only (commit d790ff5).
* The proof link_fifo_fresh holds without any overlap rule, and its task
  broken fails on the 1.0 FIFO. The bench's reset_all run sweeps the
  overlap from a 4 ns gap to 78 ns in 2 ns steps at three clk_bx phases,
  which fails at 29 of 126 pairs on the 1.0 FIFO and passes on 1.1.
* Synthesis fraigs the network and runs dc2 ahead of the mapping, which
  keeps the scan netlist at 45.89% of the core at the outline frozen for
  1.0, where the handshake's 56 flops had taken it to 46.09%
  (runs/synth-02.rst).
* Global routing routes the whole design again after its repair, since
  the incremental route left overflow that the old flow did not see, and
  the clock rule doubles spacing on Metal3 and Metal5 only, since on
  Metal4 it cost two tracks for every vertical clock wire. The rule is
  off while the repair and antenna repair reroute nets incrementally,
  because the router stopped there three times on a ruled clock net
  (GRT-0183) (runs/route-09.rst, runs/route-10.rst).
* The ECO's skew trim aligns the branches below the clock muxes before it
  trims the leaves: a lane or shift-group branch that ends early takes
  delay cells in front of the mux input that the mode selects. Each later
  ECO round trims again on the previous round's extraction and repairs all
  six steps, the trim window ends where all but the latest 0.5% of a
  clock's registers arrive, and a late leaf's nearest tree delay cell may
  take a buffer or go (runs/route-11.rst to runs/route-13.rst).
* A fanout stage after the ECO clones each buffer that drives more than
  the fanout limit of 8 beside itself and splits its loads by position.
  The tree builder had hung all 16 leaf-level buffers of the SPI clock
  tree on its root, which failed sign-off's electrical check in route-13
  (runs/route-14.rst).
* Global placement reweights for timing once, since the second reweight
  aborts inside the timer on the 1.1 netlist (runs/place-10.rst).
* `make signoff`, with nothing on its command line, is the release
  command. The flow stages run at a fixed 10 threads (flow/setup.tcl)
  whatever THREADS says, it writes the sign-off figures to
  runs/signoff.csv, and the GDS is written without time stamps.
* The unit report computes capture-mode power (runs/units-04.rst).

The runs of 1.1 before the release were these. route-08 (runs/route-08.rst)
overflowed in global routing. route-09 closed its ECO but its netlist
missed the utilization target, and its sign-off was stopped in the DRC
deck. route-10 routed the netlist of synth-02 without router violations at
+0.22 ns func setup, but with 1.093 ns of core clock skew, set by the
offsets between the four lanes at the clock muxes. route-11 and route-12
were ECO trials of the branch trim on route-10's routed database, and
route-13 closed the ECO at 0.507 ns of skew, +0.373 ns func setup and
+0.027 ns worst hold; its sign-off failed only the fanout of the SPI clock
root, and was stopped in its DRC deck once route-14 had reached sign-off.

Between the 1.1 release commit and the flow changes of 1.2 (commit
194bf8f), the project gained the following. None of it changes the RTL or
a flow stage.

* The proof task repeated of link_fifo_fresh starts the link FIFO in any
  state and the two clocks at any phase, and after the power-up reset lets
  rst_core_n and rst_bx_n fall and rise in any order, with any overlap or
  none, each holding every level for at least twelve core edges. It shows
  that no word is delivered unless it was written since the last clear,
  with every other check of link_fifo_written.sv. It is proven by
  k-induction over 40 steps (smtbmc with Yices, 6 to 9 s) with supporting
  invariants (formal/link_fifo_invariants.sv) that are asserted and proven
  in the same run, and it assumes nothing beyond the stimulus of the other
  tasks. Run by hand, the same proof also passed with Z3 (2 min 37 s) and
  with abc pdr (7 min 10 s). Task repeated_broken runs the same stimulus on
  the link FIFO of release 1.0 and fails at step 82. Both are in `make
  formal`, so `make formal-free` is gone.
* Capture-mode power comes from a gate-level simulation of the capture
  cycles on the final netlist (`make capture-power`): 48.76 mW at the
  typical corner, 35.12 mW of it on the core supply, as the mean of eight
  random patterns (runs/units-04.rst). The 50% toggle bound gave 217.99 mW.
* The proof checks what section 5.3 of the specification says of the
  handshake: each half refuses to write or read while it sees a reset or
  while the handshake is not at rest, and the request and acknowledge
  follow their rules. `make fifo-mutants`, 13 hand-written mutants of the
  handshake, now catches 10 and shows the other 3 equivalent at every port
  (clear_on_held, pending_without_held, toggle_clear_on_both), where 2 had
  survived and 2 were undecided.
* The hand-off writes the SPEF views with an empty `*DATE` line.

What stays open:

* Release 1.2 has no sign-off verdict. route-23's final layout meets
  setup and hold in every mode and corner on the flow's own reports, and
  its sign-off was stopped unfinished (runs/route-23.rst, section 9). The
  targets table below and the integration notes carry route-14's figures
  (release 1.1).
* Clock nets are routed without the clock rule. route-10, routed so, had
  1.02 ns of core clock skew at slow after detailed routing, and the ECO's
  skew trims must bring it under the limit of 0.6 ns; route-16, with the
  rule, read 1.094 ns routed and 0.538 ns after the trims. The rule's
  effect on the routed skew of 1.2 has not been measured.
* The insertion delay of the core clock is 5.1 to 5.7 ns at slow, of which
  the four clock-control muxes' trees share only the first 1.5 to 1.7 ns,
  and the SDC's derate on the unshared part costs a path between two of
  those trees up to about 0.35 ns (runs/route-21.rst, section 5).
* The bench run absent_meets_start tells on which side of the start's
  cycle each step fell only from the order of the outcomes, since the
  header's check cycle is not seen at the pins. A mutation that dropped
  the returning tile from the merge's staleness rule was caught only by
  its check that exactly one step joins in the start's cycle. It moves
  the start with CTRL.run rather than with a trailer or a timeout, and
  uses tile 3 with two hits only.
* The scan netlist of 1.2 fills 46.24% of the core at the frozen outline,
  above the specification's 46% (listed in signoff/pending): the repairs
  added logic in the eight lanes and the merge.
* The Murphi model of the slot pipeline does not model the expected set,
  so the new staleness rule is not model-checked.
* A tile that sends two complete fragments with the same timestamp shows
  only the second one's hits, with its mask bit set and no truncated flag.
* route-17 repeated route-16 through detailed routing and through the
  ECO's first round; the later stages were not compared.
* The worst shift-group skew of route-16's final layout is shift_clk1 at
  0.546 ns at slow, 54 ps inside the limit (route-14: shift_clk3, 12 ps),
  and the core's is 0.538 ns.
  The shift-group branches of group 1 share one buffer 1.5 mm from the
  bx_1 mux, so the trim works across a long wire there.
* The ECO's own electrical repair still leaves the constant trees of
  test_mode and scan_en alone; the stage after it repairs them. Lifting
  the case analysis inside the ECO would change the ECO and need another
  run.
* route-15's layout (the release command of 1.1) was never signed off; its
  sign-off was stopped in the DRC deck (runs/route-15.rst).
* Capture-mode power leaves out glitches (the simulation has no delays in
  the combinational cells), was run at the typical corner only, and uses
  random patterns rather than those of a test generator.
* Mutant 16 of sign-off's draw (a link FIFO word gate's scan enable stuck
  low) still survives sign-off's mutant check, which runs only the bench,
  and the bench may not reach inside the design. The proof
  clock_gates_open kills it: with test_mode and scan_en high every one of
  the 104 clock gates has its scan enable high and passes every clock
  edge, and its tasks stuck and word_gate fail on that mutation. Mutant
  102 (the core reset's term of the write half's both-resets view
  inverted) also survives sign-off's check, because the bench starts every
  flop at zero. From a random start, with both resets released together,
  the mutated FIFO is never cleared and delivers words that were never
  written: `make reset-random` on a mutated copy failed 16 of 20 runs, the
  link_fifo_fresh proof fails on it in tasks aligned and offset, and task
  start_mutant of formal/clear_request_twin.sby fails while task start
  passes on the design.
* The proof's flops are ideal, so a change to the link FIFO that only
  removes margin against a synchronizer that resolves late cannot show
  there.
* The reset_all sweep checks the outputs only. On the 1.0 FIFO, 7 of the 36
  reset pairs that let a stale word out gave only an old trailer, which the
  lane drops by design, so the sweep flagged 29.

RTL freeze is declared at commit 38849c0 for release 1.0. It was lifted
for the link FIFO's reset scheme (commit d790ff5), whose reason is the
proof that failed without the overlap rule, and for the absent-tile and
restart repairs of release 1.2 (commit 03312e2), whose reason is the loss
of a working tile's data.

## Targets and results

The table below holds each target of the specification against the figure
measured in release 1.1's run, route-14. Release 1.0's figures are in
runs/route-07.rst. The RTL of release 1.2 has passed the bench (18 of 18
items, fifteen runs in twelve), coverage and the mutant check with the
same five survivors, but its layout has no figures yet.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Link occupancy in the workload run | at least 60% | 63.84% | sign-off bench, route-14 | met |
| Records lost in the workload run | 0 | 0 | sign-off bench, route-14 | met |
| Output bytes per core cycle with a backlog | at least 1.0 | 1.0000 | sign-off bench, route-14 | met |
| Testbench runs, RTL and both netlists | 12 pass | 12 pass on RTL, synthesized and final netlist | sign-off bench and gatesim, route-14 | met |
| Reset runs from random flop states | pass | 20 of 20 (4 runs, seeds 1, 2, 3, 7, 11) | make reset-random, CI at a64e50c | met |
| Reset overlap sweep | no unwritten word leaves a link FIFO | 0 failures over the sweep (a 4 ns gap to 78 ns of overlap in 2 ns steps, at three clk_bx phases) | bench run reset_all, sign-off bench, route-14 | met |
| Line and branch coverage | 90% | passed, 3 of 3 items | sign-off coverage, route-14 | met |
| Mutants caught | 26 of 30, 14 of 20 | passed; survivors 0, 16, 95, 98 and 102, of which 0 and 98 are proved to make no difference at the ports (link_rx_window, put_port_enable), 95 is caught by the arbitration proof (put_round_robin), 16 (a link FIFO word gate's scan enable stuck low) is caught by clock_gates_open, and 102 by the link FIFO proof and the random-start reset runs | sign-off mutants, route-14; make formal; make reset-random on a mutated copy | met |
| Cells | about 43,300 synthesized (plan as revised) | 43,444 synthesized, 63,356 placed with tree, repair and clones | runs/units-04.rst, route-14 | met |
| Die outline | at most 1,500 um high, 7,939,500 um2 | 5,293 x 1,500 um, 7,939,500 um2 | sign-off goals, route-14 | met |
| Setup, func, slow corner | 0 ns | +0.373 ns (typical +1.331, fast +1.353) | sign-off slack, route-14 | met |
| Setup, shift and capture | 0 ns | shift +2.082 ns, capture +1.882 ns (slow) | sign-off slack, route-14 | met |
| Hold, every mode and corner | 0 ns | +0.028 ns worst (func, shift and capture, fast) | sign-off slack, route-14 | met |
| Output link against out_clk | inside the 1.8 ns window | setup +1.226, +1.331 and +1.353 ns (slow, typical, fast); hold +6.19 ns or more | scripts/out_link.py on route-14 | met |
| Clock skew, core domain and each shift group | 0.6 ns | 0.505 ns core, 0.588 ns worst group (shift_clk3), slow | scripts/clock_skew.py, route-14 | met |
| Register clock slew at typical | 150 ps | met on every pin | sign-off clocks, route-14 | met |
| Slew, capacitance and fanout | Liberty limits | no pin over in any mode or corner | sign-off electrical, route-14 | met |
| Hold buffers | under 8% of cell area | 1.46% (1,012 buffers) | scripts/hold_area.py, route-14 | met |
| Scan chains | 16, balanced within 5% | 16, 517 to 521 flops; shift simulation passes on the final netlist | scripts/check_chains.py, scripts/scan_shift_sim.py, route-14 | met |
| Control outputs known after reset | no X | none | scripts/reset_xsim.py, route-14 | met |
| Static IR drop at 1.25 x power | 24 mV (2%) | func 7.3 and 7.0 mV, shift 12.0 and 11.1 mV (VDD, VSS) | scripts/ir_drop.py, route-14 | met |
| Static IR drop at the workload (sign-off) | 1.6% | 0.20% (2.36 mV, VDD) | sign-off ir, route-14 | met |
| TopMetal2 spacing (TM2.bR) | 5 um | 0 violations | scripts/check_tm2_spacing.py, route-14 | met |
| Channel cell density and utilization (floorplan) | 60% and 46% | 57.5% at most, scan netlist at 45.89% | scripts/check_floorplan.py, route-14 | met |
| Router violations, antennas | 0 | 0 and 0 | sign-off routing and antenna, route-14 | met |
| LVS | clean | clean | sign-off lvs, route-14 | met |
| DRC with density | clean | clean, every part of the deck (11,642 s) | sign-off drc, route-14 | met |

The project's own checks (the scripts above and the floorplan checker) stand
in for what the sign-off command does not measure. The SDC sets no slew
limit on clock paths, so no clock-slew script of the project's own is
needed beyond sign-off's register clock slew. They run in `make
signoff`, and a failing one is excused only by its row in `signoff/pending`.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/brecon.toml --only lock,design,bench,mutants,coverage`,
the model tests, the reset runs from random flop states, `make formal` with
three proofs at a time, and the flow from synthesis through global placement with
the timing, floorplan and scan checks and `signoff run --early` on the placed
database. With THREADS=4 and an empty HOME, `.ci/run` took 55 minutes on
this machine beside a flow run at 10 threads, `make formal` 28 minutes of
it, most of that in task glitch of link_fifo_fresh. `make model` runs the
Murphi models of the slot protocol (outside CI). Build results go to
`build/`, which may be a link to a cache folder.

The back end runs by stage, and each stage is redone only when the content
of its inputs changes.

| Target | Stage |
|---|---|
| `make place` | timing-driven placement, clock gate clones, repair, mirroring in the database's own order |
| `make cts` | clock trees with every buffer over the fanout limit of 8 cloned beside itself, branch padding, shift alignment, setup and hold repair in every mode |
| `make route` | global route, repair on its parasitics, incremental route of the changed nets, buffers at weak gates on slow paths with a second repair, setup gate, antennas, fill cells, detailed route, extraction, a timing report in each mode and corner |
| `make eco` | skew trim (clock-mux branches, then leaves), repair in each mode and corner on the extraction, SRAM pins buffered where still over, reroute of the changed nets only, antennas, in two rounds (`ECO_ROUNDS`), each trimming again, then a round that repairs hold alone |
| `make constants` | slew repair of the test_mode and scan_en buffer trees with their case analysis lifted, every other net held, the changed nets routed, extraction |
| `make fanout` | check that no net drives more than the fanout limit of 8 (it fails on one that does and changes nothing), and a timing report in each mode and corner |
| `make gds` | final database, stream, seal ring, metal, Activ and GatPoly fill |
| `make signoff` | everything above from a clean checkout, the stage digests, `signoff run`, then the project's checks |

`make signoff` takes several hours, most of it in detailed routing, the
ECO and the DRC deck, so a release run must be planned. In route-16, from
an empty build folder with the flow at 10 threads on ten of the 15 cores
(a second run on the other five), synthesis to the grid took 1.5 minutes,
global placement 6.5, placement repair and mirroring 1.5, the clock trees
and their repair 11.5, global routing with its repair and the full reroute of that flow 7,
detailed routing with antenna repair, extraction and the per-corner
reports 1 hour 45 minutes, the ECO's two rounds 1 hour 58 minutes, and
the fanout check, final database and GDS 6 minutes (runs/route-16.rst,
section 6); the constant-net repair, which reroutes its few nets with the
router's full first passes, adds about half an hour. Detailed routing
took 3 hours 20 minutes in route-17 on five cores. Without the clock rule and the
full reroute, route-23 took 27 minutes from synthesis to the tree
database, 7 for global routing, 23 for the route stage and about 40 for
an ECO of two rounds (runs/route-23.rst). The DRC deck with
every rule took 6,360 s in route-07, 13,874 s when the 1.0 layout was
rebuilt on a second machine of the same kind, and 11,642 s in route-14 (on
this machine, with other runs beside it for part of the time), so between
1.8 and 3.9 hours. Its first extra-rule part runs flat on one thread, most
of it in one rule (Act.c) whose checks grow with the length of the rows'
Activ tap strips. The whole sign-off run took about 3.5 hours in route-14
and the project's checks after it about 20 minutes, and with the release
bars, which leave out the extra rules, 1.5 hours. In route-16's first
sign-off every check but LVS, IR drop, the mutants, the RTL equivalence
and the deck had ended 21 minutes after sign-off began. No run of `make
signoff` from an empty build folder has reached its end in one session
yet. The times above give about 7 to 9 hours in all on one machine of
this kind.
Each project check also runs alone as `make check-NAME`, with NAME
one of clock_skew, hold_area, chains, tm2_spacing, floorplan, scan_shift,
reset_x, scan_enable, ir_drop and out_link (the last reads the sign-off
run's timing tables). `make reset-random` repeats the reset runs from
random flop states, and `make stage-timing` tables setup and hold of every
stage in each mode and corner, and `make group-hold` the worst hold between
registers of different shift groups in shift and capture.

`make formal` runs the proofs beside the testbench in `formal/`, each with a
check task on a broken design or stimulus that must fail. The link FIFO
proof holds for every order and overlap of rst_core_n and rst_bx_n at their
minimum lengths, from any start state and at any clock phase, its cover
tasks reach a delivered word after each kind of reset, and its tasks broken
and repeated_broken run the same resets on the link FIFO of release 1.0,
which must fail. clock_gates_open shows every clock gate open in shift.
The ten tasks of link_fifo_fresh took 7 min 11 s at three at a time beside
the flow, the longest being glitch; put_port_enable took 9 minutes in an
earlier run beside the flow, and every other task under 3. `make
fifo-mutants` runs the hand-written mutants of the link FIFO's clear
handshake, outside CI. `make scan-defs` traces the scan chains through the
final database. `make capture-power` simulates the capture cycles of the
final netlist (about 25 minutes for eight patterns), and `make unit-report`
then tables cells, area and power by unit in func, shift and capture
(runs/units-04.rst for route-14, runs/units-03.rst for route-07).

The project needs these tools on the path: `signoff` (the sign-off command,
required), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest, rumur for `make model`, and SymbiYosys
with Z3 for `make formal`. The IHP SG13G2 kit is read from
`$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform from
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Hand-off views

`make handoff` writes the views for chip integration to `build/handoff/`
from the final database, its GDS and the fanout stage's extraction as they stand. It
reruns no flow stage and stops with a message when one of those files is
missing. It ends with `make handoff-check`, which reads every view back with
OpenROAD, OpenSTA or KLayout and fails on any warning that is not expected.
`make handoff-selftest` gives each check a damaged copy of its view (a cut-off
LEF or Liberty, a SPEF without one net, a GDS without fill or seal ring and
others), which it must reject. The views are listed below.

| File | Contents |
|---|---|
| `brecon_chip.gds` | layout with seal ring and fill, as streamed by `make gds` |
| `brecon_chip.lef` | abstract with the die size, the bond pads as pins on Metal5 and every layer obstructed |
| `brecon_chip_slow.lib`, `_typ.lib`, `_fast.lib` | func-mode timing model of each corner, written in a session of its own from that corner's SPEF |
| `brecon_chip.v` | netlist without fill, decap, antenna diodes, pad-ring corners and fillers, and bond pads |
| `brecon_chip.physical.v` | netlist with every cell, which the SPEF files match |
| `brecon_chip.slow.spef`, `.typ.spef`, `.fast.spef` | the fanout stage's extraction of the final layout, capacitance scaled by 1.12, 1.0 and 0.88 |
| `brecon_chip.func.sdc`, `.shift.sdc`, `.capture.sdc` | sign-off constraints with `common.tcl` and `test.tcl` written in |
| `scan_chains.def.txt` | scan chains traced through the final database, each with its ports, group, clock, enable and flop order, and compared flop for flop with `doc/scan_chains.txt` |
| `manifest.txt` | size and sha256 of each file, with the source database and commit |

The timing models are written without the board driver on the inputs and
without the forwarded clock on `out_clk`, so that `out_clk` is timed from
`clk_core` like `out_d`. The netlists carry no supply pins. The SPEF files
hold no parasitics for the nets between a port, its pad cell and the bond
pad, which touch without a wire, nor for the open outputs of the clock
trees' dummy loads, and the check accepts exactly these.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench with fifteen runs, in twelve sign-off runs |
| `model/` | reference model and Murphi models |
| `tests/` | model tests and generated bench cases |
| `flow/` | Tcl flow by stage and SDC by mode |
| `scripts/` | analysis and project checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
