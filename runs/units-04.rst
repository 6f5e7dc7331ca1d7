================================================================================
units-04    Cells, area and power by unit on route-14
================================================================================

1. Method
=========

``make unit-report RUN_NAME=route-14`` ran ``scripts/unit_report.py`` on
route-14's synthesized netlist, final database and sign-off run folder, in
the way units-01 describes for route-04. route-14 is the release run of
1.1 (runs/route-14.rst). The tables below are its output (``units.rpt`` in
its output folder), copied as generated. Power is at the typical corner
with sign-off's typical SPEF, at the workload in func and at 50% toggle in
shift. Capture mode takes its activity from a gate-level simulation of the
final netlist (``make capture-power``, scripts/capture_power.py): the
chains are loaded with a random pattern by 521 shift rounds, scan_clk
stops after group 3 and scan_en falls, and the four capture edges follow
10 ns apart, one for each shift group. The dump covers the 40 ns from the
first capture edge, so the figure is the power of capture cycles repeated
at the shift-clock rate. Eight patterns (seeds 1 to 8) were run, and the
tables give their mean. Capture mode's constraints set the clocks and case
analysis, as for shift.

2. Cells and area
=================

The cells and area (um2) of each unit at synthesis and in the final layout
are given below. Fill, decap, tap cells, antenna diodes, bond pads, corners
and pad fill are left out (141,843 cells, 2,755,636 um2).

==================  ===========  ==========  ============  ===========
Unit                Synth cells  Synth area  Placed cells  Placed area
==================  ===========  ==========  ============  ===========
Pad ring                     90   1,296,000            90    1,296,000
Link receiver (8)         1,962      46,565         2,729       68,171
Link FIFO (8)             2,653      81,320         5,989      150,133
Lane (8)                 12,657     188,912        18,628      302,444
Slot allocator              724       9,480           755       11,202
Completion arrays         7,734     140,427        10,870      215,035
Put engine                4,719      73,195         6,690      114,971
Fragment bank (8)            82     639,026           668      650,324
Merge                     8,641     113,723        11,524      166,678
RS encoder                  861      12,909         1,061       16,654
Output buffer (2)            77      92,027           142       92,928
Framer                    1,008      14,336         1,276       19,695
SPI slave                   685      10,186           948       14,530
Registers                 1,351      21,698         1,662       29,090
Clock control                15         336            53        1,083
Reset synchronizer            2          98             7          201
Core level                  183       2,732           264        4,449
Total                    43,444   2,742,969        63,356    3,153,590
==================  ===========  ==========  ============  ===========

Against route-07 (units-03), synthesis has the 1.1 link FIFO and the
synthesis of synth-02 (43,444 cells against 44,051), and the layout has
287 more cells and 9,996 um2 more area.

3. Power
========

The power of each group is given below.

=======  ==========  =========  =====  =============  =====  ======
Mode     clock tree  registers  SRAMs  combinational   pads   total
=======  ==========  =========  =====  =============  =====  ======
func          33.05      21.51   2.80           2.68  29.56   89.60
shift         15.53      55.92  12.10          59.09  75.35  217.99
capture       10.75      10.78   7.07           6.52  13.65   48.76
=======  ==========  =========  =====  =============  =====  ======

The power of each unit is given below.

==================  =====  =====  =======
Unit                 func  shift  capture
==================  =====  =====  =======
Pad ring            29.56  75.35    13.65
Link receiver (8)    2.91   7.03     1.76
Link FIFO (8)        4.06  14.87     4.79
Lane (8)            10.58  38.65     5.82
Slot allocator       0.69   1.18     0.19
Completion arrays   19.92  23.77     4.86
Put engine           3.51  14.59     4.07
Fragment bank (8)    1.71  13.52     7.27
Merge                8.74  19.05     3.93
RS encoder           1.44   1.50     0.34
Output buffer (2)    1.61   1.44     0.47
Framer               1.71   1.85     0.44
SPI slave            0.37   1.38     0.27
Registers            2.36   2.80     0.54
Clock control        0.26   0.25     0.15
Reset synchronizer   0.02   0.02     0.01
Core level           0.15   0.74     0.20
==================  =====  =====  =======

Func power at the workload is 89.60 mW (90.67 mW in route-07), of which
the clock tree is 33.05 mW and the pads 29.56 mW. The capture patterns are
given in the following table, from ``capture_power.rpt``. Between 22.6%
and 25.1% of the 8,305 scan flops change at the capture edges, against the
50% that the shift bound assumes, and every VCD annotates every pin of the
Liberty cells (214,935 pin activities for 214,783 cell pins, the rest on
ports and bond pads).

=====  ==============  =========  ==========  =============
Seed   Core (VDD, mW)  Pads (mW)  Total (mW)  Flops changed
=====  ==============  =========  ==========  =============
1               34.31      15.87       50.18          22.6%
2               34.56       7.96       42.51          23.1%
3               35.66      11.92       47.58          24.1%
4               35.53      17.85       53.38          23.7%
5               35.69      19.83       55.52          24.3%
6               36.62      19.83       56.45          25.1%
7               33.74       4.00       37.74          23.2%
8               34.82      11.92       46.74          24.7%
mean            35.12      13.65       48.76          23.8%
worst           36.62      19.83       56.45          25.1%
=====  ==============  =========  ==========  =============

The simulation has no cell delays in the combinational cells and 0.1 ns in
the flops, so glitch power is left out and the combinational figure is low.
The SRAMs run their behavioural model with random contents, and their
power is what the typical SRAM Liberty gives. The inputs hold their last
shift values, the functional clocks are stopped and the resets are high.
Only the typical corner was run, and the patterns are random, not those of
a test generator. The pad figure depends on how many out_d pads toggle
(4.00 to 19.83 mW).
