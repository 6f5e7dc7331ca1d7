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

![Routed layout, run route-05](runs/route-05.png)

**The design is not signed off.** The full layout exists: clock trees in
every mode, a route without router violations, and a GDS with the kit's seal
ring and the project's metal, Activ and GatPoly fill (route-05, flow of
commit dd353e0). Its sign-off run (`--record`) ended in SIGNOFF FAIL with
27 checks passed, one open and one failed. Setup and hold are met in func,
shift and capture at every corner (func +0.128 ns at slow), and so are
clock skew, register clock slew, DRC, LVS and the project's checks. The
open item is the slew on one SRAM input (A_MEN of bank 0, 0.608 ns against
0.595 ns at slow). The failed one is the die area goal: the floorplan still
sized the die from the netlist, and the delay-mapped netlist made it 17 um
longer than the outline frozen at RTL freeze (5,310 against 5,293 um).

Both have fixes committed after route-05 and not yet run in full. The ECO
sizes each SRAM input's driver by the pin's own slew (commit 4d198d3); a
trial round of it on route-05's database left the pin at 0.337 ns after its
reroute. The floorplan keeps the frozen length, which the delay-mapped scan
netlist fills to 46.2%, over the 46% that set it. Every open item
stands in `signoff/pending` with its figure.

RTL freeze is declared at commit 38849c0, the last change to `rtl/`. Later
RTL changes need a reason from a report, a review or a failing test.

## Targets and results

The table below holds each target of the specification against the figure
measured so far and the run that gave it.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Link occupancy in the workload run | at least 60% | 63.84% | sign-off bench, route-05 | met |
| Records lost in the workload run | 0 | 0 | sign-off bench, route-05 | met |
| Output bytes per core cycle with a backlog | at least 1.0 | 1.0000 | sign-off bench, route-05 | met |
| Testbench runs, RTL and both netlists | 12 pass | 12 pass on RTL, synthesized and final netlist | sign-off bench and gatesim, route-05 | met |
| Reset runs from random flop states | pass | 20 of 20 (4 runs, seeds 1, 2, 3, 7, 11) | make reset-random | met |
| Line and branch coverage | 90% | passed, 3 of 3 items | sign-off coverage, route-05 | met |
| Mutants caught | 26 of 30, 14 of 20 | passed; survivors 1, 15, 95 and 99, of which 1 and 99 are proved to make no difference at the ports, 95 is caught by the arbitration proof, and 15 is proved harmless for one reset only | sign-off mutants, route-05; make formal | met |
| Cells | about 43,300 synthesized (plan as revised) | 43,951 synthesized, 63,419 placed with tree, repair and clones | route-05 | met |
| Die outline | at most 1,500 um high, 7,939,500 um2 | 5,310 x 1,500 um, 7,965,000 um2 | sign-off goals, route-05 | open |
| Setup, func, slow corner | 0 ns | +0.128 ns (typical +1.165, fast +1.289) | sign-off slack, route-05 | met |
| Setup, shift and capture | 0 ns | met (shift +2.115 ns, capture +1.923 ns, slow) | sign-off slack, route-05 | met |
| Hold, every mode and corner | 0 ns | met (+0.050 ns worst, capture and shift, fast) | sign-off slack, route-05 | met |
| Output link against out_clk | inside the 1.8 ns window | setup +0.896, +1.165 and +1.289 ns (slow, typical, fast); hold +6.5 ns or more | scripts/out_link.py on route-05 | met |
| Clock skew, core domain and each shift group | 0.6 ns | 0.495 ns core, 0.488 ns worst group (slow, after the ECO) | scripts/clock_skew.py, route-05 | met |
| Register clock slew at typical | 150 ps | met on every pin | sign-off clocks, route-05 | met |
| Slew, capacitance and fanout | Liberty limits | capacitance and fanout met; slew 0.608 ns on A_MEN of bank 0's SRAM (0.595 ns), every other pin met | sign-off electrical, route-05 | open |
| Hold buffers | under 8% of cell area | 1.39% | scripts/hold_area.py, route-05 | met |
| Scan chains | 16, balanced within 5% | 16, 513 to 517 flops; shift simulation passes on the final netlist | scripts/check_chains.py, scripts/scan_shift_sim.py, route-05 | met |
| Control outputs known after reset | no X | none | scripts/reset_xsim.py, route-05 | met |
| Static IR drop at 1.25 x power | 24 mV (2%) | func 7.8 and 9.2 mV, shift 9.7 and 9.5 mV (VDD, VSS) | scripts/ir_drop.py, route-05 | met |
| Static IR drop at the workload (sign-off) | 1.6% | met | sign-off ir, route-05 | met |
| TopMetal2 spacing (TM2.bR) | 5 um | 0 violations | scripts/check_tm2_spacing.py, route-05 | met |
| Channel cell density (floorplan) | 60% | 56% at most | scripts/check_floorplan.py, route-05 | met |
| Router violations, antennas | 0 | 0 and 0 | sign-off routing and antenna, route-05 | met |
| LVS | clean | clean | sign-off lvs, route-05 | met |
| DRC with density | clean | clean, every part of the deck (5,985 s) | sign-off drc, route-05 | met |

The project's own checks (the scripts above and the floorplan checker) stand
in for what the sign-off command does not measure. The SDC sets no slew
limit on clock paths, so no clock-slew script of the project's own is
needed beyond sign-off's register clock slew. They run in `make
signoff`, and a failing one is excused only by its row in `signoff/pending`.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/brecon.toml --only lock,design,bench,mutants,coverage`,
the model tests, the reset runs from random flop states, and the flow from synthesis through global placement with
the timing, floorplan and scan checks and `signoff run --early` on the placed
database. `make model` runs the Murphi models of the slot protocol (outside
CI). Build results go to `build/`, which may be a link to a cache folder.

The back end runs by stage, and each stage is redone only when the content
of its inputs changes.

| Target | Stage |
|---|---|
| `make place` | timing-driven placement, clock gate clones, repair |
| `make cts` | clock trees, branch padding, shift alignment, setup and hold repair in every mode |
| `make route` | clock-net rule, global route, repair on its parasitics, setup gate, antennas, fill cells, detailed route, extraction |
| `make eco` | repair in each mode and corner on the extraction, reroute of the changed nets only, antennas, in two rounds |
| `make gds` | final database, stream, seal ring, metal, Activ and GatPoly fill |
| `make signoff` | everything above from a clean checkout, `signoff run`, then the project's checks |

`make signoff` takes several hours, most of it in detailed routing and the
DRC deck. The first extra-rule part of the deck runs flat on one thread and
takes about 90 CPU minutes, 74 of them in one rule (Act.c) whose checks
grow with the length of the rows' Activ tap strips. Each project check also runs alone as `make check-NAME`, with NAME
one of clock_skew, hold_area, chains, tm2_spacing, floorplan, scan_shift,
reset_x, scan_enable, ir_drop and out_link (the last reads the sign-off
run's timing tables). `make reset-random` repeats the reset runs from
random flop states, and `make stage-timing` tables setup and hold of every
stage in each mode and corner.

`make formal` runs the proofs beside the testbench in `formal/`, each with a
check task on a broken design or stimulus that must fail. `make
formal-misses` runs the one proof task that fails, the link FIFO with both
resets repeated at their minimum lengths, which is an open item.
`make scan-defs` traces the scan chains through the final database, and
`make unit-report` tables cells, area and power by unit (runs/units-01.rst).

The project needs these tools on the path: `signoff` (the sign-off command,
required), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest, rumur for `make model`, and SymbiYosys
with Z3 for `make formal`. The IHP SG13G2 kit is read from
`$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform from
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Hand-off views

`make handoff` writes the views for chip integration to `build/handoff/`
from the final database, its GDS and the ECO's extraction as they stand. It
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
| `brecon_chip.slow.spef`, `.typ.spef`, `.fast.spef` | the ECO's extraction, capacitance scaled by 1.12, 1.0 and 0.88 |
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
| `tb/` | self-checking testbench with twelve runs |
| `model/` | reference model and Murphi models |
| `tests/` | model tests and generated bench cases |
| `flow/` | Tcl flow by stage and SDC by mode |
| `scripts/` | analysis and project checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
