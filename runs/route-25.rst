================================================================================
route-25    Antenna diodes at the SRAMs' pins, and the GDS's antenna check
================================================================================

1. Run
======

route-24's GDS broke the antenna rule on one net when measured with the
metal and gates inside the SRAMs: u_core.u_bank_6.u_macro/A_ADDR[0], a
ratio of 233 on Metal4 against 200. Neither check_antennas nor sign-off's
antenna check sees the SRAMs' own metal. The flow now puts an antenna
diode in front of each SRAM input and beside each cell that an SRAM output
drives (flow/macro_diodes.tcl, commits b3f2fd5 and 8e0db3f), and
scripts/antenna_gds.py measures the final GDS with a stricter copy of the
kit's antenna deck.

route-25 is ``make gds`` in a clean clone of 8e0db3f on cores 0 to 9
(THREADS=10), in an empty build folder (/var/cache/brecon/rel26): the
machine had been replaced, so no earlier stage was kept. The stages up to
the tree stage ran at b3f2fd5, whose changes they do not read. Its first
global route stopped at the diode check (section 2), and the run went on
from the global route at 8e0db3f.

=====================  ========  =============================================
Stage                  Ended     Figures
=====================  ========  =============================================
synthesis              14:30:28  44,457 cells
floorplan, scan, grid  14:30:50
global placement       14:37:21
placement              14:55:52
tree stage             15:09:08  -0.027 ns func setup at slow after the
                                 second repair, as in route-24
global route           15:34:38  +0.138 ns before and after the diodes
                                 (started 15:26:39)
route                  16:16:18  see section 3
ECO                    17:42:05  see section 3
constant nets          18:07:40  5 cells added, 10 nets routed
fanout check           18:08:39  no net over 8 loads; every SRAM pin has
                                 its diode
GDS                    18:12:31
=====================  ========  =============================================

From the global route on, the flow took 2 hours 46 minutes to the GDS
(route-24: 1 hour 39 minutes); the ECO took 86 minutes (route-24: 60) and
the constant-net stage 25 (route-24: 11). Every figure up to the global
route's repairs equals route-24's.


2. Diodes
=========

After the global route's repairs, the global-route stage made 288 diodes
beside the cells that SRAM outputs drive (each of the 288 outputs drives
one cell) and then 1,432 in front of the SRAM inputs, the clock, tied
and BIST inputs included, and legalised each set with every other cell
locked. Their nets were routed again incrementally without overflow, and
func setup at slow stayed at +0.138 ns. The first attempt legalised both
sets together: the input diodes took the free sites beside the cells in
the rows in front of the SRAMs, and 18 cells' diodes landed 15 to 23 um
from their cells, past the check's reach of 15 um then, so the stage
stopped. With the cells' diodes first, and reaches of 35 um from an SRAM
input's point outside the halo and 25 um from a cell, every pin was
served: the farthest diode is 27.3 um from an input's point and 19.2 um
from a cell after the global route.

repair_antennas then added 13 diodes at the global route, and 65 after
detailed routing. The ECO's sessions added 26 SRAM-pin diodes where a
repair had buffered an SRAM net (7 in func at fast and 17 in func at slow
in the first round, 2 in func at slow in the second), and its antenna
repairs 38 more. The fanout stage's check on the final database reads
1,720 pins needing a diode and none lacking one (farthest 27.3 um and
23.9 um). On the placement database, before any diode, the same check
lists all 1,720 pins and fails.


3. Timing
=========

From the stages' own reports on their extractions:

=======  ======  ===========  ==========  ===========  ===========  ==========
Mode     Corner  route setup  route hold  ECO setup    final setup  final hold
=======  ======  ===========  ==========  ===========  ===========  ==========
func     slow    +0.054 ns    -0.150 ns   +0.043 ns    +0.036 ns    +0.072 ns
func     fast    +1.098 ns    -0.097 ns   +1.241 ns    +1.241 ns    +0.049 ns
shift    slow    +1.994 ns    -0.429 ns   +1.938 ns    +1.934 ns    +0.072 ns
shift    fast    +6.701 ns    -0.173 ns   +6.697 ns    +6.694 ns    +0.050 ns
capture  slow    +1.744 ns    -0.429 ns   +1.785 ns    +1.773 ns    +0.072 ns
capture  fast    +6.649 ns    -0.173 ns   +6.610 ns    +6.602 ns    +0.049 ns
=======  ======  ===========  ==========  ===========  ===========  ==========

TNS is 0.0 ns in every row.


4. Antenna ratios on the GDS
============================

``make check-antenna_gds`` (scripts/antenna_gds.py, two threads, cores
13 and 14) ran the stricter copy of the kit's antenna deck on
build/flow/final/brecon.gds with top cell brecon_chip, from 18:13 to
19:11. It reads the SRAMs' metal and gates from the GDS, and a layer's
metal counts towards a gate's ratio until a diode or a driver's
diffusion of over 0.16 um2 is joined at that layer or below::

    antenna_gds: 28 markers: 0 over 220, 0 without a ratio, 28 from the limit to 220 standing

The 28 markers are three nets' gates, each reported on every layer from
the first over the limit up to TopMetal2, with the same cumulative
ratio:

=========  =====================================  ===========================
Ratio      Gate (GDS point, um)                   Cell and net
=========  =====================================  ===========================
201.2      Metal3 up, two gates at (3189.7, 534)  clock_delay_14831673
                                                  (sg13g2_dlygate4sd1_1), net
                                                  clknet_5_18_1_u_core.gen_link[0].u_lane.clk_regs
200.8      Metal4 up, two gates at (2962.0, 667)  a pin of
                                                  u_core.gen_link[0].u_lane.slot_ts[103]
                                                  (sg13g2_sdfrbpq_1)
200.2      Metal3 up, two gates at (3956.6, 716)  fanout22955 (sg13g2_buf_2),
                                                  net net22956
=========  =====================================  ===========================

None is at an SRAM pin or at a cell that an SRAM output drives; they are
ordinary nets, at most 0.6% over 200, and stand under the check's
allowance of 220. route-24's net (233 on Metal4) is not among them. The
cell names come from the final database at those points. The deck's
self-test (``make antenna-selftest``) fails a bare gate under a Metal4
plate of 200 um2 (ratio 1,541.5) and passes the same gate with a diode
joined on Metal1.


5. Sign-off
===========

* ``signoff run signoff/brecon.toml -j 5 --record`` with ``--only``
  naming every check but the DRC deck, cores 8 to 12, 18:12 to 19:01:
  28 passed, none failed, figures written to runs/signoff.csv.
* ``signoff run signoff/brecon.toml -j 5 --release``, in its own folder,
  cores 8 to 12, 19:01 to 20:03, which compares the figures with that
  record::

      SIGNOFF PASS brecon: 30 passed; not applicable: frozen, rebuilt, levels, faults

  Its DRC deck took 2,673 s. At a release of over 10,000 cells the tool
  leaves out the kit's extra rules; the 1,184 Pad.fR markers where each
  bond pad meets its I/O cell, inside the kit's black boxes, are not
  counted, as in route-24.
* A run with every check and the kit's extra DRC rules
  (``signoff run -j 8`` in its own folder) was started at 18:12 and
  stopped at 18:37 to free the cores for the project checks, so the extra
  rules were not run on this layout.

Sign-off's figures (the ``--record`` run): func setup at slow +0.036 ns
(typical +1.067, fast +1.241), shift +1.934 ns and capture +1.773 ns at
slow, hold +0.049 ns at worst (func and capture at fast), 44,457
synthesized cells, 66,982 placed, 1,209,860 um2 of cell area, 6,413,049
um of wire, 93.47 mW at the workload, 0.22% of static drop (2.63 mV),
register clock slew 107.3 ps at typical, mutants 93.3% and 85.0% caught,
99.81% of lines and 99.52% of branches covered.


6. Project checks
=================

Each ran once by ``make check-NAME`` in the clone on the final layout,
18:37 to 19:35, while sign-off ran (antenna_gds from 18:13, section 4).

==============  ===========================================================  =======
Check           Result                                                       Verdict
==============  ===========================================================  =======
clock_skew      0.555 ns clk_core, 0.422 to 0.534 ns for the shift groups    PASS
                at slow (worst shift_clk2)
hold_area       1,651 hold buffers, 26,946 um2, 2.23% of cell area           PASS
chains          16 chains of 517 to 521 flops                                PASS
tm2_spacing     1,911 shapes, 0 violations                                   PASS
floorplan       utilization 46.24% of the scan netlist (listed in            FAIL
                signoff/pending); channel bins from x 784 to 991 um and
                991 to 1,198 um at 61% and 64% (limit 60%), not listed,
                as in route-24
scan_shift      16 chains, 649 edges of each shift clock                     PASS
reset_x         outputs known 0.6 ns into reset                              PASS
scan_enable     SCE from scan_en through an even number of inversions        PASS
ir_drop         func 5.9 / 6.9 mV, shift 10.0 / 10.5 mV (VDD / VSS) at       PASS
                1.25 x power, limit 24 mV
out_link        setup +0.726, +1.067 and +1.241 ns (slow, typical, fast);    PASS
                hold +6.457 ns or more
antenna_gds     28 markers, all from 200.2 to 201.2 (section 4)              PASS
==============  ===========================================================  =======

The channel bins read as in route-24 where it fails: bins 2 and 3 at 61%
and 64% (64.16% at most), and 59% at most elsewhere (route-24: 58%). The
check's mean over the channel is 48.7%.


7. Hand-off views
=================

``make handoff`` wrote the views from the final layout, 18:37 to 18:42,
and its check read all 7 kinds back (7 of 7 views pass). The manifest is
runs/route-25-manifest.txt (generated by scripts/handoff_manifest.py),
at commit 8e0db3f. ``make capture-power`` and ``make unit-report`` were
not run on this layout; runs/units-06.rst is route-24's.


8. Status
=========

route-25's layout passes sign-off with the release bars (SIGNOFF PASS,
30 passed). It has a diode at every SRAM pin and at every cell that an
SRAM output drives, and its GDS has no antenna ratio over 220 with the
SRAMs' metal counted (three nets at 200.2 to 201.2). The floorplan
check's channel bound still fails as in route-24. The picture is
runs/route-25.png.
