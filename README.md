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

![Layout of release 1.2, run route-25](runs/route-25.png)

**The newest layout, route-26 (commit 3c96ca1, runs/route-26.rst), meets
the channel density bound of design review DR-9 but misses func setup at
slow, so route-25 below stays the last layout that finished sign-off.**
route-26 is `make gds` from an empty build folder in a clean clone. Its
flow puts fewer and smaller cells beside the registers (shared ties after
global placement, sg13g2_buf_1 at the ends of the constant scan_en and
test_mode trees, no sg13g2_buf_16 or delay cell in repair_design,
sg13g2_buf_4 leaf buffers below the clock gates) and places at a target
density of 0.47. Every channel bin of its final layout is at 57.5% or
less (route-25: 64%), and the floorplan check passes with only the listed
utilization miss. But func setup at slow is -0.099 ns after the ECO's
hold round (four lane 2 registers, -0.099 to -0.01 ns), and shift group
3's clock skew is 0.669 ns at slow against 0.6. The sign-off command,
the checks ir_drop, out_link and antenna_gds, and the hand-off views
were not run on it, so release 1.2 is still not released.

**Release 1.2 (commit 8e0db3f) passes sign-off but misses one of the
project's own checks, so it is not released yet.** Its run, route-25
(runs/route-25.rst), is `make gds` from an empty build folder in a clean
clone of that commit, and sign-off of that final layout. Judged with the
release bars (`signoff run signoff/brecon.toml --release`, in a folder of
its own), the layout ended in

    SIGNOFF PASS brecon: 30 passed; not applicable: frozen, rebuilt, levels, faults

after a `--record` run of every check but the DRC deck (28 passed), whose
figures are in runs/signoff.csv. At a release of over 10,000 cells the
tool leaves out the kit's extra DRC rules. A run with them was started on
route-25 and stopped to free the cores, so they were last run, and
passed, on route-24's layout, which differs from route-25's by the
antenna diodes and the routes and repairs that followed them.

Every SRAM input has an antenna diode in front of it, and every cell that
an SRAM output drives has one beside it (flow/macro_diodes.tcl), since
the SRAMs' views hide their own metal and gates from check_antennas and
from sign-off's antenna check. The project's check antenna_gds measures
the final GDS with those included, by a stricter copy of the kit's
antenna deck: route-25 has no ratio over 220, and three ordinary nets at
200.2 to 201.2 against the limit of 200, which stand under the check's
allowance (runs/route-25.rst, section 4).

On route-25 the project's floorplan check fails on the channel's cell
density, which design review DR-9 bounds at 60% in each 207 um bin: after
the tree, the repairs and the ECO, the bins from x 784 to 991 um and from
991 to 1,198 um hold 61% and 64% (59% at most elsewhere), as in route-24.
They hold the link
FIFOs of links 0, 4 and 5, lanes 0 and 4 and part of the put engine, and
the placement stage's fanout
buffers (scan_en's tree among them), clock gate clones and the tree
stage's leaf buffers fill them more than the rest of the channel.
`make signoff` therefore ends in a failure, as it must, since the check
has no row in signoff/pending. The scan netlist's utilization of 46.24%,
against 46%, is the other target missed, and is listed there.

Release 1.1 (commit a64e50c, below) stays the last release that passed
every check. It has the four defects that 1.2 repairs.

route-25's layout is a GDS with the kit's seal ring and the project's
metal, Activ and GatPoly fill on the 5,293 x 1,500 um outline frozen at
RTL freeze. The targets table below gives its figures, and the manifest of
its hand-off views (size and sha256 of every view, the source database and
the commit) is runs/route-25-manifest.txt.

Release 1.2 repairs three event-building defects of release 1.1 and the
hand-off timing models:

* Every header of an enabled tile, late or not, restarts the tile's count
  of misses at its check in C1, before any allocation that it requests, so
  the slot that an absent tile's header opens waits for that tile, and a
  tile whose fragments come after the other tiles' is expected again from
  its next event on (specification, section 8.5). A tile that sends no
  headers stays absent (section 17.2).
* A tile that becomes expected makes the merge's start decisions in
  flight stale, as a grant does, so an emission that starts after the
  check of an absent tile's header always expects that tile (section 8.5;
  interface, case R19).
* A header that joins an OPEN slot restarts the tile's fill count there,
  so a fragment restarted with the same timestamp shows its own hits only,
  none included, flagged truncated (specification, section 6.3).
* The hand-off timing models are timed on the final layout's extraction,
  which the SPEF views are copied from.

The reference model follows these rules, and four bench runs fail on the
RTL of release 1.1 and pass on 1.2: absent_return, lagging_tile,
restart_empty and absent_meets_start (interface, case R19).

The flow of release 1.2 differs from 1.1's as follows.

* Placement mirrors cells by a pass of the project's own (flow/mirror.tcl)
  in place of OpenROAD's `optimize_mirroring`, whose result changed with
  the session's memory layout; the own pass orders the nets by
  wirelength, then name, and repeats in every session (runs/route-16.rst,
  section 2). Global placement keeps the timing reweight's net weights but
  not its repair buffers, and each lane's table update registers are moved
  onto the cells that drive their D inputs before the repair
  (runs/place-11.rst).
* After the setup repair of placement and of the tree stage, every chain
  of two or more of the resizer's setup buffers in series is removed and
  the repair runs again (flow/rebuffer_chains.tcl). A new shift-mode hold
  buffer that delays scan inputs and functional loads together is replaced
  by the same delay in front of the scan inputs alone (flow/scan_hold.tcl),
  in the tree stage and in the ECO. A hold cell of the tree stage that lies
  on a failing func setup path is removed and hold is repaired again with
  the slow and fast corners loaded (flow/hold_setup.tcl).
* The tree stage clones every clock buffer over the fanout limit of 8 as
  soon as the tree is built; the fanout stage after the ECO is a check that
  fails on any net over the limit and changes nothing.
* Global routing routes only the nets that its repair and the
  legalisation change, incrementally, assigns no clock rule, and stops on
  any congestion violation of that route. A buffer then goes at the output
  of each single-drive gate that takes over 0.45 ns on a path within the
  repair's margin, and the repair runs again, up to three rounds
  (flow/weak_drivers.tcl). make checks a floor of -0.2 ns on func setup at
  slow once the database is written (scripts/groute_gate.py).
* The ECO's func step at slow buffers weak gates in the same way before its
  setup repair, its skew trim times a delay cell far from its driver with
  the wire's delay, and a last round after the two trimming rounds repairs
  hold alone in each mode and corner on the second round's extraction.
* A stage after the ECO (`make constants`) repairs the slew of the test_mode
  and scan_en buffer trees, which every mode holds constant, with their case
  analysis lifted and every other net held.
* After the global route's repairs, an antenna diode goes in front of each
  SRAM input, outside the halo, and beside each cell that an SRAM output
  drives, with only the diodes moving in the legalisation; where a
  diode still lands past its reach, it is locked on a free site beside
  its pin and the cells around it are legalised again. Each ECO
  session adds those that a repair's buffering left missing, and the
  fanout stage fails where a pin lacks its diode (flow/macro_diodes.tcl).
* From commit 3c96ca1: global placement at a target density of 0.47; the
  ties of tied register resets shared after global placement, eight pins
  at most within 30 um; the constant trees' last buffers sg13g2_buf_1;
  repair_design without sg13g2_buf_16 and the delay cells; the clock
  gates' leaf buffers sg13g2_buf_4.
* The route stage reports each mode and corner in a session of its own. The
  SPEF views are written with an empty `*DATE` line, `make stage-digests`
  writes the sha256 of every stage's hand-off (which `make signoff` writes
  first), and `scripts/flow_report.py row` writes the run-table row of
  every stage from placement on.

**Release 1.1 is commit a64e50c, signed off** (route-14, runs/route-14.rst,
SIGNOFF PASS with 29 passed, and 30 with the release bars). It has the
four defects that 1.2 repairs. Its link FIFO clears both pointers by a
four-phase handshake (specification, section 5.3), so the two resets may
fall and rise in any order. Its layout was kept only in route-14's build
folder, which did not survive the replacement of the machine; the sha256
of its views is in runs/route-14-manifest.txt. Its own commit's `make
signoff` from an empty folder gives a layout that differs in its details,
from the unstable mirroring pass that 1.2 replaces
(runs/route-15.rst).

**Release 1.0 is commit e3a3868, signed off** (route-07,
runs/route-07.rst). A chip of release 1.0 needs the board to hold
rst_core_n and rst_bx_n low together for 75 ns once both are low.

What stays open:

* The scan netlist of 1.2 fills 46.24% of the core at the frozen outline,
  above the specification's 46% (listed in signoff/pending): the repairs
  added logic in the eight lanes and the merge.
* The channel's cell density misses the bound of design review DR-9
  (60% in each 207 um bin) in two bins of route-24 and route-25, 61% and
  64% (x 784 to 1,198 um). The flow of commit 3c96ca1 meets it (route-26:
  57.5% at most on the final layout), but route-26 misses func setup at
  slow by 0.099 ns, which its ECO's hold round lost after the second
  round had left +0.100 ns; one more func repair session on the routed
  database read +0.112 ns on its estimate and -0.136 ns once routed, and
  was not kept. Its shift group 3 skew is 0.669 ns at slow (limit 0.6).
  At a density of 0.45 the tree stage read -0.62 ns (route-26: -0.23 ns),
  and 0.48 diverged in global placement (runs/route-26.rst, section 3).
  No layout of release 1.2 meets both the channel bound and setup yet.
* Clock nets are routed without the clock rule, with which the global
  router did not converge. route-24's routed clock skew was 0.931 ns
  for clk_core and 0.674 to 0.940 ns for the shift groups at slow before
  the ECO's skew trims, which bring it under
  the limit of 0.6 ns; the rule's effect on the routed skew of 1.2 has not
  been measured.
* Lane 5's path into `lookup` is the critical path of the design, inside
  the C1 decision: about 7 ns of logic at the slow corner, and the paths
  that the register launches are near zero slack too.
* The insertion delay of the core clock is 5.1 to 5.7 ns at slow: the tree
  stage pads every register below the clock muxes to the latest arrival
  (828 delay cells), the four clock-control muxes' trees share only the
  first 1.5 to 1.7 ns, and the SDC's derate on the unshared part costs a
  path between two of those trees up to about 0.35 ns (runs/route-21.rst,
  section 5).
* The bench run absent_meets_start tells on which side of the start's
  cycle each step fell only from the order of the outcomes, since the
  header's check cycle is not seen at the pins. A mutation that dropped
  the returning tile from the merge's staleness rule was caught only by
  its check that exactly one step joins in the start's cycle. It moves
  the start with CTRL.run rather than with a trailer or a timeout, and
  uses tile 3 with two hits only.
* The Murphi model of the slot pipeline does not model the expected set,
  so the staleness rule is not model-checked.
* A tile that sends two complete fragments with the same timestamp shows
  only the second one's hits, with its mask bit set and no truncated flag.
  The rule of specification section 6.3 gives exactly this.
* The ECO's own electrical repair leaves the constant trees of test_mode
  and scan_en alone; the stage after it repairs them.
* The make recipes in flow/backend.mk are not part of any stage's content
  stamp: a change to a recipe alone (ECO_ROUNDS, say) does not rerun its
  stage.
* Capture-mode power leaves out glitches (the simulation has no delays in
  the combinational cells), was run at the typical corner only, and uses
  random patterns rather than those of a test generator.
* Mutant 16 of sign-off's draw (a link FIFO word gate's scan enable stuck
  low) survives sign-off's mutant check, which runs only the bench, and the
  bench may not reach inside the design. The proof clock_gates_open kills
  it: with test_mode and scan_en high every one of the 104 clock gates has
  its scan enable high and passes every clock edge, and its tasks stuck
  and word_gate fail on that mutation. Mutant 102 (the core reset's term of
  the write half's both-resets view inverted) also survives sign-off's
  check, because the bench starts every flop at zero. From a random start,
  with both resets released together, the mutated FIFO is never cleared
  and delivers words that were never written: `make reset-random` on a
  mutated copy failed 16 of 20 runs, the link_fifo_fresh proof fails on it
  in tasks aligned and offset, and task start_mutant of
  formal/clear_request_twin.sby fails while task start passes on the
  design.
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
measured on release 1.2's layout, route-25. Sign-off's figures come from
its runs, whose figures are in runs/signoff.csv, and the project's own
checks from `make check-NAME` on the same final layout (runs/route-25.rst,
sections 4 to 6). Rows that name route-24 were not measured again on
route-25. Release 1.1's figures are in runs/route-14.rst and release
1.0's in runs/route-07.rst.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Link occupancy in the workload run | at least 60% | 63.84% | sign-off bench, route-25 | met |
| Records lost in the workload run | 0 | 0 | sign-off bench, route-25 | met |
| Output bytes per core cycle with a backlog | at least 1.0 | 1.0000 | sign-off bench, route-25 | met |
| Testbench runs, RTL and both netlists | 12 pass | 18 of 18 bench items (fifteen runs in twelve) on the RTL; the twelve runs pass on the synthesized and the final netlist from four starts each | sign-off bench and gatesim, route-25 | met |
| Reset runs from random flop states | pass | 20 of 20 (4 runs, seeds 1, 2, 3, 7, 11) | make reset-random, CI at 03a3cb6 | met |
| Reset overlap sweep | no unwritten word leaves a link FIFO | 0 failures over the sweep (a 4 ns gap to 78 ns of overlap in 2 ns steps, at three clk_bx phases) | bench run reset_all, sign-off bench, route-25 | met |
| Line and branch coverage | 90% | 99.81% of lines, 99.52% of branches | sign-off coverage, route-25 | met |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; survivors 0, 16, 95, 98 and 102, of which 0 and 98 are proved to make no difference at the ports (link_rx_window, put_port_enable), 95 is caught by the arbitration proof (put_round_robin), 16 (a link FIFO word gate's scan enable stuck low) is caught by clock_gates_open, and 102 by the link FIFO proof and the random-start reset runs | sign-off mutants, route-25; make formal; make reset-random on a mutated copy | met |
| Cells | about 43,300 synthesized (plan as revised) | 44,457 synthesized (44,383 without buffers and ties), 66,982 placed with tree, repair, clones and antenna diodes | sign-off size and placement, route-25 | met |
| Die outline | at most 1,500 um high, 7,939,500 um2 | 5,293 x 1,500 um, 7,939,500 um2 | sign-off goals, route-25 | met |
| Setup, func, slow corner | 0 ns | +0.036 ns (typical +1.067, fast +1.241) | sign-off slack, route-25 | met |
| Setup, shift and capture | 0 ns | shift +1.934 ns, capture +1.773 ns (slow) | sign-off slack, route-25 | met |
| Hold, every mode and corner | 0 ns | +0.049 ns worst (func and capture, fast) | sign-off slack, route-25 | met |
| Output link against out_clk | inside the 1.8 ns window | setup +0.726, +1.067 and +1.241 ns (slow, typical, fast); hold +6.46 ns or more | scripts/out_link.py on route-25 | met |
| Clock skew, core domain and each shift group | 0.6 ns | 0.555 ns core, 0.534 ns worst group (shift_clk2), slow | scripts/clock_skew.py, route-25 | met |
| Register clock slew at typical | 150 ps | 107.3 ps at most | sign-off clocks, route-25 | met |
| Slew, capacitance and fanout | Liberty limits | no pin over in any mode or corner (28 of 28 items) | sign-off electrical, route-25 | met |
| Hold buffers | under 8% of cell area | 2.23% (1,651 buffers, 26,946 um2) | scripts/hold_area.py, route-25 | met |
| Scan chains | 16, balanced within 5% | 16, 517 to 521 flops; shift simulation passes on the final netlist | scripts/check_chains.py, scripts/scan_shift_sim.py, route-25 | met |
| Control outputs known after reset | no X | none | scripts/reset_xsim.py, route-25 | met |
| Static IR drop at 1.25 x power | 24 mV (2%) | func 5.9 and 6.9 mV, shift 10.0 and 10.5 mV (VDD, VSS) | scripts/ir_drop.py, route-25 | met |
| Static IR drop at the workload (sign-off) | 1.6% | 0.22% (2.63 mV, VDD), VSS 0.20% (2.42 mV) | sign-off ir, route-25 | met |
| TopMetal2 spacing (TM2.bR) | 5 um | 0 violations | scripts/check_tm2_spacing.py, route-25 | met |
| Scan netlist utilization (floorplan) | 46% | 46.24% | scripts/check_floorplan.py, route-25 | not met, listed in signoff/pending |
| Channel cell density (floorplan, design review DR-9) | 60% in each 207 um bin | 64% and 61% in the bins from x 784 to 1,198 um, 59% at most elsewhere; route-26, which misses setup and is not signed off: 57.5% at most | scripts/check_floorplan.py, route-25 and route-26 | not met on a signed-off layout |
| Router violations, antennas | 0 | 0 and 0 | sign-off routing and antenna, route-25 | met |
| Antenna ratio on the GDS, the SRAMs' own metal and gates counted | 200 (a ratio up to 220 stands, as the check's brief allows) | no ratio over 220; 28 markers on three nets at 200.2 to 201.2, none at an SRAM | scripts/antenna_gds.py, route-25 | met: 201.2 at most, under the check's allowance of 220 |
| LVS | clean | clean (25 of 25 items) | sign-off lvs, route-25 | met |
| DRC with density | clean | clean with density in the release run (2,673 s), which leaves out the kit's extra rules at this size; the extra rules passed on route-24 (7,406 s) and were not run on route-25 | sign-off drc, route-25 release run; extra rules on route-24 | met, extra rules on route-24 only |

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
database, and the antenna check's self-test. With THREADS=4 and an empty HOME, `.ci/run` took 55 minutes on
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
| `make route` | global route, repair on its parasitics, incremental route of the changed nets, buffers at weak gates on slow paths with a second repair, setup gate, an antenna diode at each SRAM input and beside each cell that an SRAM output drives (flow/macro_diodes.tcl), antennas, fill cells, detailed route, extraction, a timing report in each mode and corner |
| `make eco` | skew trim (clock-mux branches, then leaves), repair in each mode and corner on the extraction, SRAM pins buffered where still over, the SRAM pins' diodes that a repair left missing, reroute of the changed nets only, antennas, in two rounds (`ECO_ROUNDS`), each trimming again, then a round that repairs hold alone |
| `make constants` | slew repair of the test_mode and scan_en buffer trees with their case analysis lifted, every other net held, the changed nets routed, extraction |
| `make fanout` | check that no net drives more than the fanout limit of 8 and that every SRAM pin keeps its diode (it fails on a miss and changes nothing), and a timing report in each mode and corner |
| `make gds` | final database, stream, seal ring, metal, Activ and GatPoly fill |
| `make signoff` | everything above from a clean checkout, the stage digests, `signoff run`, then the project's checks |

`make signoff` takes several hours, most of it in the ECO and the DRC
deck, so a release run must be planned. In route-24, from an empty build
folder with the flow at 10 threads on ten of the 15 cores, synthesis to
the grid took 1 minute, global placement 4, the placement stage 14, the
tree stage 12, global routing 6, the route stage 24, the ECO's three
rounds 60, and the constant-net repair, the fanout check and the GDS 14:
2 hours 16 minutes to the GDS (runs/route-24.rst, section 1). The DRC
deck with every rule took 6,360 s in route-07, 13,874 s when the 1.0
layout was rebuilt on a second machine of the same kind, and 11,642 s in
route-14, so between 1.8 and 3.9 hours; its first extra-rule part runs
flat on one thread, most of it in one rule (Act.c) whose checks grow with
the length of the rows' Activ tap strips. In route-24 the whole
sign-off run took 2 hours 4 minutes, 7,406 s of it in the DRC deck, on
ten cores beside other runs. With the release bars, which leave out the
extra rules, sign-off took 46 minutes (its DRC deck 1,771 s), and the
project's checks about 30 minutes. So `make signoff` from an empty build
folder now takes about 5 hours on one machine of this kind.
In route-25 the stages from the global route to the GDS took 2 hours
46 minutes (the ECO 86 minutes, against 60), and the antenna_gds check
58 minutes on two threads, which `make signoff` adds to its project
checks.
Each project check also runs alone as `make check-NAME`, with NAME
one of clock_skew, hold_area, chains, tm2_spacing, floorplan, scan_shift,
reset_x, scan_enable, ir_drop, out_link (which reads the sign-off run's
timing tables) and antenna_gds. antenna_gds runs a stricter copy of the
kit's antenna deck on the final GDS, with the metal and gates inside the
SRAMs, which check_antennas and sign-off's antenna check do not see: a
layer's metal counts towards a gate's ratio until a diode or a driver's
diffusion is joined at that layer or below. The copy is made at run time
from the kit's deck (scripts/antenna_gds.py), and `make antenna-selftest`,
part of `make ci`, shows it failing a bare gate under a Metal4 plate and
passing a protected one. `make reset-random` repeats the reset runs from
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
(runs/units-06.rst for route-24, runs/units-04.rst for route-14).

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
