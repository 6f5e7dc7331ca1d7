================================================================================
route-26    Channel density: fewer cells beside the registers, density 0.47
================================================================================

1. Run
======

route-25's final layout held 61% and 64% of cells in the channel bins
from x 784 to 1,198 um, against design review DR-9's 60%. Commit 3c96ca1
changes what fills them (section 2). route-26 is ``make gds`` of that
flow in a clean clone, in an empty build folder (/var/cache/brecon/t1),
with the flow at 10 threads on cores 0 to 7 up to the tree stage, beside a
second trial (section 3), and on cores 0 to 11 from the global route on.

=====================  ========  =============================================
Stage                  Ended     Figures
=====================  ========  =============================================
synthesis              21:31:21  44,395 standard cells
floorplan, scan, grid  21:31:42
global placement       21:37:46  density 0.47, timing-driven
placement              21:57:28  1,042 ties merged into 484; 982 constant-
                                 tree leaf buffers made sg13g2_buf_1;
                                 -0.429 ns func setup at slow after the
                                 second repair (route-25: -0.248)
tree stage             22:16:17  -0.226 ns after the second setup repair
                                 (route-25: -0.027)
global route           22:39:20  +0.030 ns after the diodes (route-25:
                                 +0.138); started again at 22:30:47
route                  23:28:29  -0.062 ns, 0 router violations
ECO                    00:55:23  -0.099 ns, see section 4
constant nets          01:03     no cell added
fanout check           01:03     no net over 8 loads; every SRAM pin has
                                 its diode
GDS                    01:03
=====================  ========  =============================================

The first global route stopped at the diode check: four cells that bank
5's outputs drive (wire26626, wire26628, wire26630, wire26631, in the row
in front of the bank) had their diodes 25.4 to 26.5 um away, past the
25 um reach, since the sites beside them were taken. pull_lacking_diodes
(flow/macro_diodes.tcl) now locks such a diode on the nearest free site
beside its pin and legalises the cells within 12 um around it again;
on this run it moved 4 diodes and 31 cells, after which no pin lacked its
diode (farthest 31.5 um from an SRAM input's point, 18.9 um from a cell).
The stage was run again from the tree stage's database with that change.
The ECO sessions found no pin to treat (0 diodes in each of its 18
sessions).


2. What changed
===============

Each change takes area out of what the placement, tree and ECO stages add
beside the registers, or spreads the registers, over the whole channel:

* Ties: after global placement the ties of tied register resets in each
  30 um square share one tie, eight pins at most. The floorplan still gives
  each pin its own, so the scan netlist and its utilization are unchanged.
* The last buffers of the scan_en and test_mode trees that drive a net of
  120 um or less (half perimeter) are sg13g2_buf_1: no mode times them.
* repair_design builds without sg13g2_buf_16 and without the delay cells,
  which the resizer otherwise takes for buffers once sg13g2_buf_16 is
  left out (a first attempt of this run built a reset tree of
  sg13g2_dlygate4sd3_1 and read -4.16 ns after placement; it was stopped).
* The clock gates' leaf buffers are sg13g2_buf_4 (sg13g2_buf_8 before).
* Global placement at a target density of 0.47 (0.50).

Cells of the channel on the final databases, by the names that the
stages give them (route-25 against route-26):

=======================================  ===============  ===============
Cells                                    route-25         route-26
=======================================  ===============  ===============
fanout buffers sg13g2_buf_2              5,202            4,531
fanout buffers sg13g2_buf_1              0                531
wire buffers sg13g2_buf_16 / buf_8       547 / 964        59 / 1,468
clock gate leaf buffers                  771 of buf_8     770 of buf_4
ties sg13g2_tiehi                        567              217
hold buffers                             851              749
clock delay cells                        549              706
=======================================  ===============  ===============

The floorplan check's channel figures on each stage's database
(scripts/check_floorplan.py run on that database):

============  ===================  ===================
Database      route-25 max / mean  route-26 max / mean
============  ===================  ===================
global        42.5% / 33.5%        40.4% / 32.2%
placement     54.5% / 42.8%        48.1% / 40.5%
tree          61.9% / 47.4%        56.3% / 44.8%
route         62.0% / 48.2%        56.3% / 45.7%
final         64.2% / 48.7%        57.5% / 46.1%
============  ===================  ===================

On the final database ``make check-floorplan`` gives::

    channel_density_bins     0.07 0.50 0.57 0.57 0.48 0.55 0.53 0.48 0.44 0.51 0.48 0.52 0.50 0.40 0.47 0.44 0.45 0.42 0.42 0.43 0.45 0.45
    FLOORPLAN PASS with listed misses: floorplan_utilization

so every channel bin is at 57.5% or less, and the only finding is the
scan netlist's utilization (46.24%), listed in signoff/pending.


3. Trials of the placement density
==================================

Each trial ran the same flow from an empty folder with one density:

* 0.48: the timing-driven global placement diverged (GPL-0305), and the
  flow fell back to a routability-driven placement; the trial was
  stopped.
* 0.45 (cores 7 to 14, beside route-26, up to the tree stage): global
  placement read 40.2% at most in the channel; the tree stage 55.7% at
  most, but func setup at slow was -0.617 ns after the second setup
  repair (-0.664 ns before the chain removal), with lanes 4 and 5 failing
  at -0.09 to -0.65 ns, and core skew 0.405 ns at fast (route-26:
  0.325). Its latency below the clock muxes was 4.31 ns (route-26: 3.89,
  route-25: 3.85), since the spread placement lengthens the tree. The
  trial was stopped after the tree stage.
* 0.47 is route-26.


4. Timing
=========

From the stages' own reports on their extractions:

=======  ======  ===========  ==========  ===========  ==========
Mode     Corner  route setup  route hold  final setup  final hold
=======  ======  ===========  ==========  ===========  ==========
func     slow    -0.062 ns    -0.066 ns   -0.099 ns    +0.109 ns
func     fast    n/a          n/a         +1.175 ns    +0.051 ns
shift    slow                             +1.785 ns    +0.115 ns
shift    fast                             +6.496 ns    +0.051 ns
capture  slow                             +1.090 ns    +0.109 ns
capture  fast                             +6.482 ns    +0.050 ns
=======  ======  ===========  ==========  ===========  ==========

(The route stage's per-mode rows other than func at slow were not read
for this record.) The ECO's second round left func setup at slow at
+0.100 ns on its estimate; the hold round's reroute took it to -0.096 ns
on the extraction, and no later step repairs setup. The failing
endpoints are four registers of lane 2: lookup (-0.099 ns), state[0]
(-0.08), word_valid (-0.03) and update_trunc (-0.01), all from the
lane's word registers through the key compare. On the worst path a
sg13g2_nor4_2 drives a long wire at 1.19 ns of slew (1.06 ns of delay),
and the launching word register's clock arrives 0.80 ns after the
lookup register's (after pessimism removal).

A further session was tried on the hold round's database: the ECO's func
repair at slow (weak drivers and setup) read +0.112 ns on its estimate,
but -0.136 ns once its 34 changed nets were routed and extracted. It
was not kept: the flow and the final database are those of the hold
round.

So route-26 misses func setup at slow by 0.099 ns in the flow's own
reports.


5. Project checks
=================

Each ran once by ``make check-NAME`` in the clone on the final layout,
02:07 to 02:25:

==============  ===========================================================  =======
Check           Result                                                       Verdict
==============  ===========================================================  =======
floorplan       channel bins 57.5% at most (section 2); utilization 46.24%   PASS
                of the scan netlist, listed in signoff/pending
hold_area       1,679 hold buffers, 27,417 um2, 2.33% of cell area           PASS
chains          16 chains of 517 to 521 flops                                PASS
tm2_spacing     1,911 shapes, 0 violations                                   PASS
clock_skew      0.512 ns clk_core at slow; shift_clk3 0.669 ns at slow       FAIL
                (limit 0.6 ns), every other group 0.497 ns or less
scan_shift      16 chains, 649 edges of each shift clock (02:19 to 02:22)    PASS
reset_x         outputs known 0.6 ns into reset                              PASS
scan_enable     SCE from scan_en through an even number of inversions        PASS
==============  ===========================================================  =======

ir_drop, out_link and antenna_gds were not run on this layout, nor was the sign-off command (neither the full
run with the kit's extra DRC rules nor the release run), nor ``make
handoff``. A run of sign-off and the project checks started on the same
layout at 01:18 was stopped at 01:34 to run the session of section 4;
of it only the floorplan check had ended (PASS, the same figures).


6. Status
=========

route-26 meets the channel density bound of DR-9 (57.5% at most) on the
final layout, after the tree, repair and ECO cells, with the SRAM pins'
antenna diodes kept. It misses func setup at slow (-0.099 ns) and the
clock skew limit in shift group 3 at slow (0.669 ns), and has not been
signed off. route-25 (8e0db3f) stays the last layout that
finished sign-off, and release 1.1 (a64e50c) the last release that
passed every check. The picture is runs/route-26.png.
