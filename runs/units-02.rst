================================================================================
units-02    Cells, area and power by unit on route-05
================================================================================

1. Method
=========

``make unit-report RUN_NAME=route-05`` ran ``scripts/unit_report.py`` on
route-05's synthesized netlist, final database and sign-off run folder, in
the way units-01 describes for route-04. The tables below are its output
(``units.rpt`` in its output folder), copied as generated. Power is at the
typical corner with sign-off's typical SPEF, at the workload in func and at
50% toggle in shift. Capture mode was not computed.

2. Cells and area
=================

The cells and area (um2) of each unit at synthesis and in the final layout
are given below. Fill, decap, tap cells, antenna diodes, bond pads, corners
and pad fill are left out (147,707 cells, 2,782,166 um2).

==================  ===========  ==========  ============  ===========
Unit                Synth cells  Synth area  Placed cells  Placed area
==================  ===========  ==========  ============  ===========
Pad ring                     90   1,296,000            90    1,296,000
Link receiver (8)         2,027      46,748         2,802       68,423
Link FIFO (8)             2,541      77,970         5,669      142,363
Lane (8)                 13,431     195,578        18,731      301,555
Slot allocator              731       9,888           783       11,723
Completion arrays         7,513     139,003        10,771      215,045
Put engine                4,680      73,073         6,632      115,795
Fragment bank (8)            82     639,007         1,478      656,391
Merge                     8,929     115,603        11,355      160,333
RS encoder                  875      13,281         1,042       16,790
Output buffer (2)            65      91,901           229       93,473
Framer                      841      13,523         1,130       18,973
SPI slave                   671      10,052           893       14,401
Registers                 1,376      22,350         1,598       29,165
Clock control                15         336            41          969
Reset synchronizer            2          98             3          134
Core level                  182       2,676           272        4,347
Total                    44,051   2,747,088        63,519    3,145,880
==================  ===========  ==========  ============  ===========

Against route-04, synthesis has 724 more cells, 466 of them in the lanes,
from the delay mapping, and the layout has 769 fewer cells and 65,745 um2
less area, the largest part of it (29,738 um2) in the lanes.

3. Power
========

The power of each group is given below.

=====  ==========  =========  =====  =============  =====  ======
Mode   clock tree  registers  SRAMs  combinational   pads   total
=====  ==========  =========  =====  =============  =====  ======
func        33.58      21.32   2.80           2.57  29.56   89.83
shift       15.71      55.50  12.17          56.63  75.33  215.35
=====  ==========  =========  =====  =============  =====  ======

The power of each unit is given below.

==================  =====  =====
Unit                 func  shift
==================  =====  =====
Pad ring            29.56  75.33
Link receiver (8)    2.91   7.01
Link FIFO (8)        3.76  14.23
Lane (8)            10.69  37.80
Slot allocator       0.65   1.11
Completion arrays   20.79  23.72
Put engine           3.11  14.61
Fragment bank (8)    2.18  14.09
Merge                8.38  17.49
RS encoder           1.54   1.52
Output buffer (2)    1.60   1.42
Framer               1.61   1.85
SPI slave            0.40   1.37
Registers            2.37   2.76
Clock control        0.17   0.23
Reset synchronizer   0.01   0.01
Core level           0.12   0.78
==================  =====  =====

Func power at the workload is 89.83 mW (89.57 mW in route-04).
