================================================================================
units-01    Cells, area and power by unit on route-04
================================================================================

1. Method
=========

``make unit-report`` runs ``scripts/unit_report.py`` on the synthesized
netlist and the final database of route-04 and on its sign-off run folder.
It was run with ``FINAL_DB`` and ``SIGNOFF_DIR`` set to a copy of route-04's
final database and sign-off folder, and with the synthesized netlist of
route-04, whose input stamp equals that of the current sources. It took
73 s on two threads.

The flow synthesizes flat, so only registers and hand-placed cells keep a
hierarchical name, and about 80% of the cells are named ``_N_``, ``clkbuf_*``,
``rebuffer*`` and the like. A named register goes to the unit whose module
holds it. A register named after a wire of brecon_core or brecon_chip (for
example ``u_core.bank_wdata[159]``) goes to the unit whose output drives
that wire, found in the RTL elaborated with its hierarchy kept. Every other
cell goes to the unit that most of its loads belong to, resolved backwards
from the registers, so a cone of logic counts with the register it feeds
and a clock buffer with the registers it clocks. A cell whose loads are only
pads or nothing (the spi_miso gating, clock balance loads) goes with the
cells that drive it. Fill, decap, antenna diodes, bond pads, corners and pad
fill are left out. Areas are LEF cell areas.

Power repeats sign-off's power check: OpenSTA at the typical corner on the
final database, sign-off's typical SPEF, the board loads and drivers of
``flow/sdc/common.tcl`` and the activity file of sign-off's workload run.
The kit's SRAM Liberty is read as it stands. Shift mode reads
``flow/sdc/shift.sdc`` and sets 0.5 transitions per shift_clk0 cycle (40 ns)
on every net, then holds still the pins that case analysis fixes and the
clk_core, clk_bx, spi_sclk and reset pads. Capture was not computed.

2. Cells and area
=================

The cells and area of each unit at synthesis and in the final layout are
given below. Placed cells include the clock trees, repair buffers, hold
delay cells and gate clones that the back end added.

==================  ===========  ==========  ============  ===========
Unit                Synth cells  Synth um2   Placed cells  Placed um2
==================  ===========  ==========  ============  ===========
Pad ring                     90   1,296,000            90    1,296,000
Link receiver (8)         2,027      46,721         2,882       70,038
Link FIFO (8)             2,541      77,970         5,773      145,362
Lane (8)                 12,965     191,807        18,916      331,293
Slot allocator              737       9,894           796       12,031
Completion arrays         7,511     139,010        10,801      217,329
Put engine                4,680      73,071         6,951      126,473
Fragment bank (8)            82     639,006         1,502      659,630
Merge                     8,712     114,273        11,364      172,089
RS encoder                  875      13,271         1,040       17,064
Output buffer (2)            65      91,883           256       94,267
Framer                      841      13,523         1,086       18,687
SPI slave                   671      10,046           923       15,114
Registers                 1,331      21,807         1,538       28,609
Clock control                15         336            31          748
Reset synchronizer            2          98             3          134
Core level                  182       2,676           336        6,757
Total                    43,327   2,741,392        64,288    3,211,625
==================  ===========  ==========  ============  ===========

The totals include the 90 pad cells (1,296,000 um2) and the ten SRAMs
(728,378 um2) in the bank and buffer rows. Without pads the synthesized
count is 43,237 cells, and sign-off counts 43,289 by its own rules. Without
pads and SRAMs the placed standard cells take 1,187,247 um2, against
1,188,401 um2 in sign-off.
"Core level" holds the logic of brecon_core itself, mainly the counter
increment registers and their adders. The bank rows carry the hold delay
cells in front of the macro inputs, which is why a bank grows from 82 to
1,502 cells.

The lanes grow most in the layout, by 139,486 um2 (73%). They hold the
header lookup against the slot table, the worst setup class of route-04.
The link FIFOs grow by 86% and the completion arrays by 56%.

3. Power
========

The power of each group at the typical corner is given below. Clock tree
means the buffers, inverters, delay cells, clock muxes and clock gates
between a clock pad and a clock pin. Registers are the flops and the two
divider flops.

=====================  ==========  =========  =====  =============  =====  ======
Mode                   Clock tree  Registers  SRAMs  Combinational  Pads   Total
=====================  ==========  =========  =====  =============  =====  ======
func, workload (mW)    33.07       21.34      2.80   2.82           29.55  89.57
shift, 50% (mW)        15.44       55.51      12.16  65.39          75.27  223.78
=====================  ==========  =========  =====  =============  =====  ======

The func total agrees with sign-off's power check on route-04 (89.58 mW)
within 0.01 mW, and the registers, SRAMs and pads equal its groups. Sign-off
puts 0.76 mW more into its clock group and as much less into combinational
(33.83 and 2.06 mW). It takes every cell with an output that carries a
clock, and the difference was not traced further. The shift total agrees
with the 223.8 mW of ``scripts/ir_drop.py`` on route-04, which read the
flow's own SPEF.

The power of each unit is given below in mW. The pad ring power is drawn
mostly from IOVDD, because the output pads switch their 10 pF loads at
3.3 V.

==================  =====  =====
Unit                func   shift
==================  =====  =====
Pad ring            29.55  75.27
Link receiver (8)    3.01   7.19
Link FIFO (8)        3.70  14.52
Lane (8)            10.56  41.45
Slot allocator       0.71   1.18
Completion arrays   20.11  24.39
Put engine           3.07  15.85
Fragment bank (8)    2.25  14.24
Merge                8.54  19.32
RS encoder           1.62   1.57
Output buffer (2)    1.66   1.49
Framer               1.73   1.84
SPI slave            0.42   1.51
Registers            2.30   2.76
Clock control        0.20   0.21
Reset synchronizer   0.01   0.01
Core level           0.14   0.96
==================  =====  =====

The completion arrays take a third of the core power at the workload,
although they hold a sixth of the cells. Only the timestamp and allocation
time of an entry (28 of its 87 bits) stand behind a clock gate, so the rest
of every entry is clocked in every core cycle.

4. Checks and what was not done
===============================

The report fails when a file is missing, a tool fails, or an instance of a
power table is missing from the database. The func total against sign-off's
figure is the check that the power set-up matches sign-off's. The unit
attribution itself has no independent check, and a cell driven by one unit
and loading another is counted with the load. Capture power, the fast and
slow corners, and a hierarchical synthesis by unit were not run. The shift
figures rest on an assumed 50% toggle and not on patterns.
