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
shift. Capture mode is computed for the first time: its launch and capture
cycles run at the shift clocks with scan_en low, under capture mode's
constraints, and every net not held by case analysis toggles at 50% of
shift_clk0, as in shift.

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
capture       15.53      55.92  12.10          59.09  75.35  217.99
=======  ==========  =========  =====  =============  =====  ======

The power of each unit is given below.

==================  =====  =====  =======
Unit                 func  shift  capture
==================  =====  =====  =======
Pad ring            29.56  75.35    75.35
Link receiver (8)    2.91   7.03     7.03
Link FIFO (8)        4.06  14.87    14.87
Lane (8)            10.58  38.65    38.65
Slot allocator       0.69   1.18     1.18
Completion arrays   19.92  23.77    23.77
Put engine           3.51  14.59    14.59
Fragment bank (8)    1.71  13.52    13.52
Merge                8.74  19.05    19.05
RS encoder           1.44   1.50     1.50
Output buffer (2)    1.61   1.44     1.44
Framer               1.71   1.85     1.85
SPI slave            0.37   1.38     1.38
Registers            2.36   2.80     2.80
Clock control        0.26   0.25     0.25
Reset synchronizer   0.02   0.02     0.02
Core level           0.15   0.74     0.74
==================  =====  =====  =======

Func power at the workload is 89.60 mW (90.67 mW in route-07), of which
the clock tree is 33.05 mW and the pads 29.56 mW. Capture comes out equal
to shift to the last digit: with the same 50% toggle on every free net,
the two modes differ only in the value that case analysis gives scan_en
and what it reaches, and that changes no net's activity. The figure is
therefore an upper bound of the same kind as shift's, not a simulation of
the capture cycles; a capture-cycle activity from the gate-level bench was
not computed.
