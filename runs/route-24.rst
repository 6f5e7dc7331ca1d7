================================================================================
route-24    Release 1.2: the flow of 03a3cb6 from an empty folder, and sign-off
================================================================================

1. Run
======

The machine that held route-23's build folder was replaced, so route-24
starts again from an empty build folder (/var/cache/brecon/rel25). It is
``make gds`` in a clean clone of 03a3cb6 on cores 0 to 9, started at
00:06, followed by the sign-off runs of section 3. Commit 03a3cb6 has the
RTL and flow of 14d9808, the commit at which route-23 ended; the commits
between them change records and the README only.

=====================  ========  =============================================
Stage                  Ended     Figures
=====================  ========  =============================================
synthesis              00:06:54
floorplan, scan, grid  00:07:10
global placement       00:11:22
placement              00:25:09
tree stage             00:37:29
global route           00:43:03  +0.138 ns func setup at slow, TNS 0.0 ns
route                  01:07:17  see section 2
ECO                    02:07:43  see section 2
constant nets          02:18:04
fanout check           02:18:53  no net over 8 loads
GDS                    02:21:57
=====================  ========  =============================================

The flow took 2 hours 16 minutes to the GDS. Every figure below equals
route-23's (runs/route-23.rst, sections 3, 4 and 8): the global route's
gate line (``gate: global route setup 0.138 ns, floor -0.200 ns``), each
mode and corner of the route stage and of the ECO, the ECO's hold round
(24 nets in capture at fast, 4 in func at fast and 4 in shift at fast),
and the fanout stage's reports. ``make signoff`` wrote the sha256 of every
stage's hand-off to build/flow/stage_digests.txt; route-23's digests were
not kept, so they were not compared.


2. Timing of the flow
=====================

Func setup and hold in each mode and corner, from the stages' own reports
on their extractions:

=======  ======  ===========  ==========  ===========  ===========  ==========
Mode     Corner  route setup  route hold  ECO setup    final setup  final hold
=======  ======  ===========  ==========  ===========  ===========  ==========
func     slow    +0.029 ns    -0.041 ns   +0.027 ns    +0.029 ns    +0.117 ns
func     fast    +1.182 ns    -0.055 ns   +1.281 ns    +1.281 ns    +0.050 ns
shift    slow    +1.943 ns    -0.351 ns   +1.698 ns    +1.699 ns    +0.117 ns
shift    fast    +6.677 ns    -0.137 ns   +6.581 ns    +6.581 ns    +0.050 ns
capture  slow    +1.708 ns    -0.351 ns   +1.563 ns    +1.564 ns    +0.117 ns
capture  fast    +6.638 ns    -0.137 ns   +6.558 ns    +6.558 ns    +0.050 ns
=======  ======  ===========  ==========  ===========  ===========  ==========

TNS is 0.0 ns in every row. The route stage's clock skew report at slow
read 0.931 ns for clk_core and 0.674 to 0.940 ns for the shift groups,
over the limit of 0.6 ns before the ECO's trims, and 0.309 to 0.563 ns at
typical and fast.

3. Sign-off
===========

Three sign-off runs judged the final layout, all on the same build
folder (runs/route-24-signoff.txt has their result lines):

* ``signoff run signoff/brecon.toml -j 5 --record`` with ``--only``
  naming every check but the DRC deck, on cores 10 to 14, 02:23 to
  02:55: 28 passed, none failed, and its 17 figures were written to
  runs/signoff.csv (a release can't record, so the release run needed a
  record before ``make signoff``'s run had ended).
* ``signoff run signoff/brecon.toml -j 5 --release``, in a folder of its
  own on cores 10 to 14, 02:55 to 03:41, which compares the figures with
  that record::

      SIGNOFF PASS brecon: 30 passed; not applicable: frozen, rebuilt, levels, faults

  Its DRC deck took 1,771 s. At a release of over 10,000 cells the tool
  leaves out the kit's extra rules; the 1,184 Pad.fR markers where each
  bond pad meets its I/O cell, inside the kit's black boxes, are not
  counted, as in route-14.
* ``make signoff`` with nothing on its command line, on cores 0 to 9 from
  02:22, which runs every check with the kit's extra DRC rules and then
  the project's checks. Its ``signoff run`` ended at 04:26 in::

      SIGNOFF PASS brecon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  Its DRC deck took 7,406 s, most of it in the first extra-rule part on
  one thread, and the 1,184 Pad.fR markers inside the black boxes are not
  counted. It wrote the same 17 figures to runs/signoff.csv as the
  ``--record`` run.Its project checks
  then ran from 04:26 to 04:56 with the same results as section 4:
  every one passed except the floorplan check, which printed
  ``floorplan: FAIL`` for the channel finding, and ``make signoff``
  ended with an error, as it must.

Sign-off's figures (the ``--record`` run): func setup at slow +0.029 ns
(typical +1.132, fast +1.281), shift +1.699 ns and capture +1.564 ns at
slow, hold +0.050 ns at worst (fast, every mode), 44,457 synthesized
cells, 65,253 placed, 1,200,950 um2 of cell area, 6,395,776 um of wire,
93.42 mW at the workload, 0.22% of static drop on VDD, register clock
slew 99.0 ps at typical, 28 of 30 and 17 of 20 mutants caught (survivors
0, 16, 95, 98 and 102, as in route-14), 99.81% of lines and 99.52% of
branches covered.


4. Project checks
=================

Each project check ran once by ``make check-NAME`` in the clone of
03a3cb6 on the final layout, 03:09 to 03:41, while sign-off ran.

==============  ===========================================================  =======
Check           Result                                                       Verdict
==============  ===========================================================  =======
clock_skew      0.514 ns clk_core, 0.441 to 0.531 ns for the shift groups    PASS
                at slow (worst shift_clk3); 0.266 to 0.423 ns at typical
                and fast
hold_area       1,717 hold buffers, 28,023 um2, 2.33% of cell area           PASS
chains          16 chains of 517 to 521 flops                                PASS
tm2_spacing     1,911 shapes, 0 violations                                   PASS
floorplan       utilization 46.24% of the scan netlist (listed in            FAIL
                signoff/pending); channel bins from x 784 to 991 um and
                991 to 1,198 um at 61% and 64% (limit 60%), not listed
scan_shift      16 chains, 649 edges of each shift clock                     PASS
reset_x         outputs known 0.6 ns into reset                              PASS
scan_enable     8,313 scan flops, SCE from scan_en through an even number    PASS
                of inversions
ir_drop         func 6.0 / 6.5 mV, shift 10.0 / 10.5 mV (VDD / VSS) at       PASS
                1.25 x power, limit 24 mV
out_link        setup +0.835, +1.132 and +1.281 ns (slow, typical, fast)     PASS
                in the 1.817 ns window; hold +6.498 ns or more
==============  ===========================================================  =======

The floorplan check fails, and nothing in signoff/pending excuses its
channel finding, so ``make signoff`` cannot end in success on this
layout.


5. Channel density
==================

The floorplan check's channel bins (207 um wide, the channel's full
height of 349 um) on each stage's database of route-24:

===========  =========  =========  =========  ==========================
Database     bin 2      bin 3      bin 4      all bins
===========  =========  =========  =========  ==========================
global       42%        42%        35%        34% mean
placement    51%        54%        45%        54% at most
tree         58%        62%        50%        62% at most
route        58%        62%        50%
ECO, final   61%        64%        50%        58% at most elsewhere
===========  =========  =========  =========  ==========================

Bins 2 and 3 (x 784 to 1,198 um) hold the link FIFOs of links 0, 4 and
5 (bin 2), and lanes 0 and 4, part of the put engine and link 5's FIFO
(bin 3), on the final database. They gain 12 points in the placement stage, where
the whole channel gains 9 on average: 452 fanout buffers of
repair_design (151 of them on scan_en's tree, the rest on bank grants,
lane resets, request data and link FIFO pointers), 127 clock gate clones
and 108 wire buffers fall in bin 3 alone. The tree stage adds 7.4 points
there (147 leaf buffers below clock gates, 89 lane leaf buffers, 98 hold
cells, 58 clock delay cells), and the ECO 2.2 more.

A trial in a separate clone and build folder put a partial placement
blockage over the channel for global placement only (``create_blockage
-max_density 88``, removed after it), which caps the channel's density
there at 0.88 of the target density. Global placement read 38% at most in
the channel (42% before), and the tree stage 56% (62% before), but cells
moved out of the channel (its mean fell from 34% to 30% at global
placement), and func setup at slow read -0.381 ns after placement
(-0.248 ns before) and -0.385 ns after the tree stage's second setup
repair (-0.027 ns before).
A second trial put the blockage at 0.85 over the channel's west end only
(from the core's edge to x 1,405 um), where the dense bins lie. At global
placement it read 35% and 37% in bins 2 and 3; after the placement stage
48% at most there and 50% at most in the channel, with func setup at slow
at -0.921 ns (-0.248 ns before); after the tree stage's second setup
repair -0.108 ns (-0.027 ns before), core skew 0.597 ns at slow, and 49%
and 57% in bins 2 and 3, with 58.4% at most in the channel (bin 6). With
the ECO's 2 to 3 points on top, that is about at the bound, and the
placement stage's slack was worse. The trials' change to flow/global_place.tcl is
runs/route-24-channel-trial.patch (applied to 03a3cb6, with
CHANNEL_MAX_DENSITY=88, and then 85 with CHANNEL_X1=1405, in the
environment of ``make cts``). No trial went past the tree
stage, so no layout of release 1.2 meets the channel bound yet.


6. Hand-off views
=================

``make handoff`` wrote the views from the final layout at 02:59 to 03:02
and ``make handoff-check`` read all 7 kinds back without an unexpected
warning. The manifest is runs/route-24-manifest.txt (generated by
scripts/handoff_manifest.py). Its commit line says "with uncommitted
changes": the only change in the clone was runs/signoff.csv, which the
``--record`` run had rewritten and which no view reads. The SPEF views
carry the sha256 of the fanout stage's extraction, since the views are
that extraction with an empty ``*DATE`` line, and the scan chain
definitions traced 16 chains, 8,313 flops, equal to the stitching's chain
file.


7. Cells, area and power by unit
================================

``make capture-power`` and ``make unit-report`` ran on the final layout
with the ``--record`` run's folder, and their tables are runs/units-06.rst:
93.41 mW in func (29.56 mW of it in the pads), 228.57 mW in shift at 50%
toggle and 48.62 mW in capture at the typical corner. The integration
notes and the specification's power paragraph take their figures from it.


8. Status
=========

route-24's layout passes sign-off (SIGNOFF PASS with every check and
the kit's extra DRC rules, and SIGNOFF PASS with the release bars) and
every project check except the floorplan check, whose channel bound
of 60% it misses in two bins, besides the utilization miss already listed
in signoff/pending. Release 1.2 is therefore not released. The picture is
runs/route-24.png.
