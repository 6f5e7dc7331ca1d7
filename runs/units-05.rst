================================================================================
units-05    Cells, area and power by unit on route-16
================================================================================

1. Method
=========

``make unit-report RUN_NAME=route-16`` ran ``scripts/unit_report.py`` on
route-16's synthesized netlist, final database (after the constant-net
repair) and sign-off run folder, in the way units-01 describes, after
``make capture-power`` had simulated eight capture patterns (seeds 1 to 8)
on the final netlist, as in units-04. Both ran in route-16's clone while
the sign-off's DRC deck was still running; the sign-off run folder held
the typical SPEF and the workload activity that its parasitics and power
checks had written, and those checks had passed. route-16 has no
sign-off verdict yet (runs/route-16.rst, section 12). Power is at the
typical corner, at the workload in func, at 50% toggle in shift, and from
the simulated activity in capture. The report below is ``units.rpt`` of
the output folder, copied as generated.

2. Report
=========

::

    Cells, area and power by unit and group, run route-16
    synthesized netlist build/flow/synth/brecon.v, final database build/flow/final/brecon.odb
    power at typ_1p20V_25C with build/signoff/brecon/parasitics/typ_1p20V_25C.spef
    capture power is the mean over 8 simulated patterns: build/power/capture/seed_1/capture.vcd build/power/capture/seed_2/capture.vcd build/power/capture/seed_3/capture.vcd build/power/capture/seed_4/capture.vcd build/power/capture/seed_5/capture.vcd build/power/capture/seed_6/capture.vcd build/power/capture/seed_7/capture.vcd build/power/capture/seed_8/capture.vcd
    
    Cells and area (um2) by unit
    ==================  ===========  ==========  ============  ===========
    Unit                Synth cells  Synth area  Placed cells  Placed area
    ==================  ===========  ==========  ============  ===========
    Pad ring                     90   1,296,000            90    1,296,000
    Link receiver (8)         1,962      46,565         2,755       68,537
    Link FIFO (8)             2,653      81,320         6,016      150,515
    Lane (8)                 12,657     188,912        18,806      305,298
    Slot allocator              724       9,480           756       11,217
    Completion arrays         7,734     140,427        10,889      215,364
    Put engine                4,719      73,195         6,699      115,165
    Fragment bank (8)            82     639,026           710      651,115
    Merge                     8,641     113,723        11,517      166,411
    RS encoder                  861      12,909         1,061       16,654
    Output buffer (2)            77      92,027           144       92,961
    Framer                    1,008      14,336         1,286       19,869
    SPI slave                   685      10,186           960       14,700
    Registers                 1,351      21,698         1,671       29,205
    Clock control                15         336            54        1,150
    Reset synchronizer            2          98             7          201
    Core level                  183       2,732           265        4,500
    Total                    43,444   2,742,969        63,686    3,158,864
    ==================  ===========  ==========  ============  ===========
    
    physical cells (fill, decap, tap, antenna, bond pads, corners, pad fill) left out: 141,357 cells, 2,750,361 um2
    
    Power (mW) by group
    =======  ==========  =========  =====  =============  =====  ======
    Mode     clock tree  registers  SRAMs  combinational   pads   total
    =======  ==========  =========  =====  =============  =====  ======
    func          33.27      21.51   2.80           2.69  29.56   89.83
    shift         15.59      55.97  12.10          59.72  75.34  218.72
    capture       10.81      10.78   7.07           6.62  13.64   48.91
    =======  ==========  =========  =====  =============  =====  ======
    
    Power (mW) by unit
    ==================  =====  =====  =======
    Unit                 func  shift  capture
    ==================  =====  =====  =======
    Pad ring            29.56  75.34    13.64
    Link receiver (8)    2.94   7.05     1.78
    Link FIFO (8)        4.04  15.00     4.79
    Lane (8)            10.56  39.00     5.88
    Slot allocator       0.70   1.17     0.19
    Completion arrays   20.00  23.84     4.88
    Put engine           3.54  14.63     4.08
    Fragment bank (8)    1.84  13.60     7.31
    Merge                8.72  19.05     3.93
    RS encoder           1.44   1.50     0.34
    Output buffer (2)    1.61   1.44     0.47
    Framer               1.70   1.88     0.44
    SPI slave            0.38   1.39     0.29
    Registers            2.37   2.80     0.54
    Clock control        0.28   0.25     0.14
    Reset synchronizer   0.02   0.02     0.01
    Core level           0.15   0.75     0.21
    ==================  =====  =====  =======
    
    Bond pads, centre in um from the die origin, in order along each edge
    =====  =====  ================  ==========  ======  ======
    Edge   Place  Pad cell          Signal           x       y
    =====  =====  ================  ==========  ======  ======
    North      1  u_pad_link_d_0    link_d[0]    391.0  1395.0
    North      2  u_pad_link_d_1    link_d[1]    533.0  1395.0
    North      3  u_pad_link_d_2    link_d[2]    675.0  1395.0
    North      4  u_pad_link_d_3    link_d[3]    818.0  1395.0
    North      5  u_pad_vdd_0       VDD          960.0  1395.0
    North      6  u_pad_vss_0       VSS         1102.0  1395.0
    North      7  u_pad_link_d_4    link_d[4]   1244.0  1395.0
    North      8  u_pad_link_d_5    link_d[5]   1386.0  1395.0
    North      9  u_pad_link_d_6    link_d[6]   1529.0  1395.0
    North     10  u_pad_link_d_7    link_d[7]   1671.0  1395.0
    North     11  u_pad_iovdd_0     IOVDD       1813.0  1395.0
    North     12  u_pad_iovss_0     IOVSS       1955.0  1395.0
    North     13  u_pad_link_d_8    link_d[8]   2097.0  1395.0
    North     14  u_pad_link_d_9    link_d[9]   2239.0  1395.0
    North     15  u_pad_link_d_10   link_d[10]  2382.0  1395.0
    North     16  u_pad_link_d_11   link_d[11]  2524.0  1395.0
    North     17  u_pad_vdd_1       VDD         2666.0  1395.0
    North     18  u_pad_vss_1       VSS         2808.0  1395.0
    North     19  u_pad_link_d_12   link_d[12]  2950.0  1395.0
    North     20  u_pad_link_d_13   link_d[13]  3093.0  1395.0
    North     21  u_pad_link_d_14   link_d[14]  3235.0  1395.0
    North     22  u_pad_link_d_15   link_d[15]  3377.0  1395.0
    North     23  u_pad_clk_bx      clk_bx      3488.0  1395.0
    North     24  u_pad_rst_bx_n    rst_bx_n    3573.0  1395.0
    North     25  u_pad_iovdd_1     IOVDD       3658.0  1395.0
    North     26  u_pad_iovss_1     IOVSS       3743.0  1395.0
    North     27  u_pad_spi_sclk    spi_sclk    3828.0  1395.0
    North     28  u_pad_spi_cs_n    spi_cs_n    3913.0  1395.0
    North     29  u_pad_spi_mosi    spi_mosi    3998.0  1395.0
    North     30  u_pad_vdd_2       VDD         4083.0  1395.0
    North     31  u_pad_vss_2       VSS         4168.0  1395.0
    North     32  u_pad_rst_spi_n   rst_spi_n   4253.0  1395.0
    North     33  u_pad_spi_miso    spi_miso    4338.0  1395.0
    North     34  u_pad_iovdd_2     IOVDD       4423.0  1395.0
    North     35  u_pad_out_d_15    out_d[15]   4508.0  1395.0
    North     36  u_pad_out_d_14    out_d[14]   4593.0  1395.0
    North     37  u_pad_out_d_13    out_d[13]   4678.0  1395.0
    North     38  u_pad_out_d_12    out_d[12]   4763.0  1395.0
    North     39  u_pad_iovss_2     IOVSS       4848.0  1395.0
    North     40  u_pad_out_d_11    out_d[11]   4933.0  1395.0
    South      1  u_pad_link_d_16   link_d[16]   391.0   105.0
    South      2  u_pad_link_d_17   link_d[17]   533.0   105.0
    South      3  u_pad_link_d_18   link_d[18]   675.0   105.0
    South      4  u_pad_link_d_19   link_d[19]   818.0   105.0
    South      5  u_pad_vdd_3       VDD          960.0   105.0
    South      6  u_pad_vss_3       VSS         1102.0   105.0
    South      7  u_pad_link_d_20   link_d[20]  1244.0   105.0
    South      8  u_pad_link_d_21   link_d[21]  1386.0   105.0
    South      9  u_pad_link_d_22   link_d[22]  1529.0   105.0
    South     10  u_pad_link_d_23   link_d[23]  1671.0   105.0
    South     11  u_pad_iovdd_3     IOVDD       1813.0   105.0
    South     12  u_pad_iovss_3     IOVSS       1955.0   105.0
    South     13  u_pad_link_d_24   link_d[24]  2097.0   105.0
    South     14  u_pad_link_d_25   link_d[25]  2239.0   105.0
    South     15  u_pad_link_d_26   link_d[26]  2382.0   105.0
    South     16  u_pad_link_d_27   link_d[27]  2524.0   105.0
    South     17  u_pad_vdd_4       VDD         2666.0   105.0
    South     18  u_pad_vss_4       VSS         2808.0   105.0
    South     19  u_pad_link_d_28   link_d[28]  2950.0   105.0
    South     20  u_pad_link_d_29   link_d[29]  3093.0   105.0
    South     21  u_pad_link_d_30   link_d[30]  3235.0   105.0
    South     22  u_pad_link_d_31   link_d[31]  3377.0   105.0
    South     23  u_pad_clk_core    clk_core    3488.0   105.0
    South     24  u_pad_rst_core_n  rst_core_n  3573.0   105.0
    South     25  u_pad_iovdd_4     IOVDD       3658.0   105.0
    South     26  u_pad_iovss_4     IOVSS       3743.0   105.0
    South     27  u_pad_scan_clk    scan_clk    3828.0   105.0
    South     28  u_pad_test_mode   test_mode   3913.0   105.0
    South     29  u_pad_scan_en     scan_en     3998.0   105.0
    South     30  u_pad_vdd_5       VDD         4083.0   105.0
    South     31  u_pad_vss_5       VSS         4168.0   105.0
    South     32  u_pad_iovdd_5     IOVDD       4253.0   105.0
    South     33  u_pad_iovss_5     IOVSS       4338.0   105.0
    South     34  u_pad_out_d_0     out_d[0]    4423.0   105.0
    South     35  u_pad_out_d_1     out_d[1]    4508.0   105.0
    South     36  u_pad_out_d_2     out_d[2]    4593.0   105.0
    South     37  u_pad_out_d_3     out_d[3]    4678.0   105.0
    South     38  u_pad_iovdd_6     IOVDD       4763.0   105.0
    South     39  u_pad_out_d_4     out_d[4]    4848.0   105.0
    South     40  u_pad_iovss_6     IOVSS       4933.0   105.0
    East       1  u_pad_out_d_5     out_d[5]    5188.0   363.0
    East       2  u_pad_out_d_6     out_d[6]    5188.0   449.0
    East       3  u_pad_out_d_7     out_d[7]    5188.0   535.0
    East       4  u_pad_iovss_7     IOVSS       5188.0   621.0
    East       5  u_pad_out_clk     out_clk     5188.0   707.0
    East       6  u_pad_out_frame   out_frame   5188.0   793.0
    East       7  u_pad_iovdd_7     IOVDD       5188.0   879.0
    East       8  u_pad_out_d_8     out_d[8]    5188.0   965.0
    East       9  u_pad_out_d_9     out_d[9]    5188.0  1051.0
    East      10  u_pad_out_d_10    out_d[10]   5188.0  1137.0
    =====  =====  ================  ==========  ======  ======
    
    Worst slack (ns) at the ports, sign-off timing tables
    =======  =======================================  =============  ==========  =========  =========  ========  ==========  =========
    Mode     Ports                                    Clock          slow setup  slow hold  typ setup  typ hold  fast setup  fast hold
    =======  =======================================  =============  ==========  =========  =========  ========  ==========  =========
    func     link_d                                   clk_bx             10.067      1.483     11.107     1.642      11.670      1.762
    func     out_d, out_frame                         out_clk             1.080      6.358      1.266     6.880       1.324      7.225
    func     spi_cs_n, spi_mosi, rst_spi_n            spi_sclk           49.476      0.687     51.461     0.396      52.544      0.242
    func     spi_miso                                 spi_sclk           45.276      7.952     48.919     4.677      50.796      3.058
    func     rst_core_n, rst_bx_n                     max delay           5.098         ..      6.369        ..       7.048         ..
    shift    link_d (scan_in)                         shift_clk0..3      18.307      0.197     19.676     0.068      20.428      0.034
    shift    out_d (scan_out)                         shift_clk0..3      12.316      7.681     15.974     4.508      17.773      2.965
    shift    out_frame, out_clk                       shift_clk0         12.129      8.210     15.809     4.828      17.689      3.172
    shift    spi_cs_n, spi_mosi, rst_spi_n, spi_miso  shift_clk3         12.024      0.829     15.729     0.499      17.625      0.339
    shift    rst_core_n, rst_bx_n                     max delay           3.671         ..      6.020        ..       7.349         ..
    capture  link_d (scan_in)                         shift_clk0..3      18.307      0.197     19.676     0.068      20.428      0.034
    capture  out_d (scan_out)                         shift_clk0..3      12.316      7.681     15.974     4.508      17.773      2.965
    capture  out_frame, out_clk                       shift_clk0         12.129      8.210     15.810     4.828      17.689      3.172
    capture  spi_cs_n, spi_mosi, rst_spi_n, spi_miso  shift_clk3         12.024      0.586     15.729     0.325      17.625      0.196
    capture  rst_core_n, rst_bx_n                     max delay           3.671         ..      6.020        ..       7.349         ..
    =======  =======================================  =============  ==========  =========  =========  ========  ==========  =========
    
