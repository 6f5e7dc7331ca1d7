================================================================================
units-06    Cells, area and power by unit on route-24
================================================================================

1. Method
=========

``make unit-report RUN_NAME=route-24 SIGNOFF_DIR=build/signoff/record``
ran ``scripts/unit_report.py`` on route-24's synthesized netlist, final
database and the folder of its sign-off run with ``--record``, in the way
units-01 describes for route-04. route-24 is the layout of release 1.2
(runs/route-24.rst). The tables below are its output (``units.rpt`` in
its output folder) and ``make capture-power``'s report
(``capture_power.rpt``), copied as generated; units-04 gives the same
tables for route-14 (release 1.1). Power is at the typical corner with
sign-off's typical SPEF, at the workload in func and at 50% toggle in
shift. Capture mode takes its activity from a gate-level simulation of
the final netlist (scripts/capture_power.py): the chains are loaded with a
random pattern, scan_en falls, and the four capture edges follow 10 ns
apart, one for each shift group, and the dump covers the 40 ns from the
first of them. Eight patterns (seeds 1 to 8) were run, and the tables
give their mean. Both ran on the final layout of route-24 at 03:09 to
03:28 on 2026-12-30.


2. Cells and area
=================

The cells and area (um2) of each unit at synthesis and in the final
layout. Fill, decap, tap cells, antenna diodes, bond pads, corners and
pad fill are left out (138,645 cells, 2,685,504 um2).

==================  ===========  ==========  ============  ===========
Unit                Synth cells  Synth area  Placed cells  Placed area
==================  ===========  ==========  ============  ===========
Pad ring                     90   1,296,000            90    1,296,000
Link receiver (8)         1,926      46,403         2,818       70,161
Link FIFO (8)             2,655      81,465         6,298      155,617
Lane (8)                 14,057     201,026        20,222      338,955
Slot allocator              662       8,960           735       11,209
Completion arrays         7,493     140,164        10,666      218,702
Put engine                4,712      73,193         6,710      117,281
Fragment bank (8)            84     639,018           744      653,936
Merge                     8,622     114,060        11,343      179,030
RS encoder                  871      13,026         1,018       16,698
Output buffer (2)            74      92,005           142       93,438
Framer                    1,013      14,354         1,287       19,875
SPI slave                   681      10,162           998       15,805
Registers                 1,356      21,691         1,670       30,335
Clock control                15         336            61        1,179
Reset synchronizer            2          98             3          134
Core level                  182       2,713           253        5,363
Total                    44,495   2,754,674        65,058    3,223,722
==================  ===========  ==========  ============  ===========


3. Power
========

The power of each group, in mW:

=======  ==========  =========  =====  =============  =====  ======
Mode     clock tree  registers  SRAMs  combinational   pads   total
=======  ==========  =========  =====  =============  =====  ======
func          36.54      21.51   2.80           3.00  29.56   93.41
shift         16.38      56.39  12.09          68.44  75.27  228.57
capture       11.51      10.80   7.01           7.41  11.89   48.62
=======  ==========  =========  =====  =============  =====  ======

The power of each unit, in mW:

==================  =====  =====  =======
Unit                 func  shift  capture
==================  =====  =====  =======
Pad ring            29.56  75.27    11.89
Link receiver (8)    2.97   7.13     1.80
Link FIFO (8)        4.31  15.44     4.98
Lane (8)            11.17  42.86     5.81
Slot allocator       0.61   1.11     0.18
Completion arrays   21.22  25.86     5.46
Put engine           3.36  14.81     4.10
Fragment bank (8)    2.17  14.27     7.49
Merge                9.56  21.05     4.19
RS encoder           1.67   1.57     0.42
Output buffer (2)    1.67   1.50     0.50
Framer               1.84   1.94     0.49
SPI slave            0.37   1.64     0.34
Registers            2.49   3.05     0.59
Clock control        0.25   0.27     0.14
Reset synchronizer   0.01   0.01     0.00
Core level           0.19   0.78     0.23
==================  =====  =====  =======

The capture patterns, from ``capture_power.rpt``:

=====  ==============  =========  ==========  =============  ==================  ============
Seed   Core (VDD, mW)  Pads (mW)  Total (mW)  Flops changed      Annotated pins  Unknown pins
=====  ==============  =========  ==========  =============  ==================  ============
1               35.84       5.96       41.80          21.8%  220,419 of 220,267             0
2               37.29      19.80       57.09          23.5%  220,419 of 220,267             0
3               36.70       5.96       42.66          24.3%  220,419 of 220,267             0
4               37.42      21.78       59.20          24.2%  220,419 of 220,267             0
5               35.60       9.91       45.51          24.0%  220,419 of 220,267             0
6               37.21       9.91       47.12          23.4%  220,419 of 220,267             0
7               37.17       9.91       47.08          23.9%  220,419 of 220,267             0
8               36.58      11.89       48.47          21.6%  220,419 of 220,267             0
mean            36.73      11.89       48.62          23.3%
worst           37.42      21.78       59.20          24.2%
=====  ==============  =========  ==========  =============  ==================  ============

The simulation has no delays in the combinational cells, so glitch power
is left out and the combinational figure is low. Only the typical corner
was run, and the patterns are random, not those of a test generator. The
pad figure depends on how many out_d pads toggle (5.96 to 21.78 mW).


4. Slack at the ports
=====================

The worst slack (ns) at each group of ports, from the timing tables of
the sign-off run:

=======  =======================================  =============  ==========  =========  =========  ========  ==========  =========
Mode     Ports                                    Clock          slow setup  slow hold  typ setup  typ hold  fast setup  fast hold
=======  =======================================  =============  ==========  =========  =========  ========  ==========  =========
func     link_d                                   clk_bx              8.206      1.778      9.917     1.787      10.848      1.791
func     out_d, out_frame                         out_clk             0.835      6.498      1.132     6.952       1.281      7.249
func     spi_cs_n, spi_mosi, rst_spi_n            spi_sclk           49.354      0.531     51.450     0.313      52.572      0.214
func     spi_miso                                 spi_sclk           44.569      8.592     48.496     5.058      50.531      3.295
func     rst_core_n, rst_bx_n                     max delay           4.688         ..      6.111        ..       6.896         ..
shift    link_d (scan_in)                         shift_clk0..3      16.751      0.983     18.689     0.520      19.741      0.260
shift    out_d (scan_out)                         shift_clk0..3      11.278      8.609     15.223     5.098      17.279      3.346
shift    out_frame, out_clk                       shift_clk0         11.382      8.748     15.328     5.217      17.357      3.460
shift    spi_cs_n, spi_mosi, rst_spi_n, spi_miso  shift_clk3         10.755      0.962     14.894     0.484      17.057      0.267
shift    rst_core_n, rst_bx_n                     max delay           3.183         ..      5.994        ..       7.542         ..
capture  link_d (scan_in)                         shift_clk0..3      16.751      0.400     18.689     0.182      19.741      0.078
capture  out_d (scan_out)                         shift_clk0..3      11.278      8.609     15.223     5.098      17.279      3.346
capture  out_frame, out_clk                       shift_clk0         11.382      8.748     15.328     5.217      17.357      3.460
capture  spi_cs_n, spi_mosi, rst_spi_n, spi_miso  shift_clk3         10.755      0.702     14.894     0.364      17.057      0.221
capture  rst_core_n, rst_bx_n                     max delay           3.183         ..      5.994        ..       7.542         ..
=======  =======================================  =============  ==========  =========  =========  ========  ==========  =========
