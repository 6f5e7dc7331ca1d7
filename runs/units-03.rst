================================================================================
units-03    Cells, area and power by unit on route-07
================================================================================

1. Method
=========

``make unit-report RUN_NAME=route-07`` ran ``scripts/unit_report.py`` on
route-07's synthesized netlist, final database and sign-off run folder, in
the way units-01 describes for route-04. route-07 is the release run, signed
off (runs/route-07.rst). The tables below are its output (``units.rpt`` in
its output folder), copied as generated. Power is at the typical corner
with sign-off's typical SPEF, at the workload in func and at 50% toggle in
shift. Capture mode was not computed.

2. Cells and area
=================

The cells and area (um2) of each unit at synthesis and in the final layout
are given below. Fill, decap, tap cells, antenna diodes, bond pads, corners
and pad fill are left out (146,720 cells, 2,765,631 um2).

==================  ===========  ==========  ============  ===========
Unit                Synth cells  Synth area  Placed cells  Placed area
==================  ===========  ==========  ============  ===========
Pad ring                     90   1,296,000            90    1,296,000
Link receiver (8)         2,027      46,748         2,808       68,403
Link FIFO (8)             2,541      77,970         5,679      142,425
Lane (8)                 13,431     195,578        18,966      304,523
Slot allocator              731       9,888           746       11,329
Completion arrays         7,513     139,003        10,856      215,986
Put engine                4,680      73,073         6,694      115,913
Fragment bank (8)            82     639,007           683      650,262
Merge                     8,929     115,603        11,439      161,257
RS encoder                  875      13,281         1,035       16,736
Output buffer (2)            65      91,901           131       92,854
Framer                      841      13,523         1,127       18,944
SPI slave                   671      10,052           916       14,517
Registers                 1,376      22,350         1,608       29,272
Clock control                15         336            37          922
Reset synchronizer            2          98             3          134
Core level                  182       2,676           251        4,117
Total                    44,051   2,747,088        63,069    3,143,594
==================  ===========  ==========  ============  ===========

Against route-05 (units-02), synthesis is the same, and the layout has 450
fewer cells and 2,286 um2 less area.

3. Power
========

The power of each group is given below.

=====  ==========  =========  =====  =============  =====  ======
Mode   clock tree  registers  SRAMs  combinational   pads   total
=====  ==========  =========  =====  =============  =====  ======
func        34.44      21.31   2.80           2.55  29.56   90.67
shift       15.96      55.57  12.17          56.54  75.33  215.57
=====  ==========  =========  =====  =============  =====  ======

The power of each unit is given below.

==================  =====  =====
Unit                 func  shift
==================  =====  =====
Pad ring            29.56  75.33
Link receiver (8)    2.89   6.92
Link FIFO (8)        3.86  14.29
Lane (8)            11.48  37.97
Slot allocator       0.61   1.12
Completion arrays   20.72  23.98
Put engine           3.32  14.75
Fragment bank (8)    1.71  13.71
Merge                8.62  17.54
RS encoder           1.50   1.54
Output buffer (2)    1.62   1.44
Framer               1.67   1.85
SPI slave            0.34   1.35
Registers            2.43   2.81
Clock control        0.17   0.24
Reset synchronizer   0.01   0.01
Core level           0.16   0.72
==================  =====  =====

Func power at the workload is 90.67 mW (89.83 mW in route-05), of which
the clock tree is 34.44 mW and the pads 29.56 mW.
