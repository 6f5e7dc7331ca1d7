.. ============================================================================
..  interface.rst    Brecon-EB ports, formats and registers
.. ============================================================================

===================
Brecon-EB interface
===================

1 Pins
======

Brecon-EB has 62 signal pins and 28 supply pins. Every input uses the pad
cell sg13g2_IOPadIn and every output sg13g2_IOPadOut30mA. The signal pins
are listed in the following table with their functional clock and budget,
counted from the clock's edge at its pin.

=============  ===  =====  ============  ====================  ===========================
Pin            Dir  Edge   Clock         Budget (func)         Test use
=============  ===  =====  ============  ====================  ===========================
link_d[15:0]   in   north  clk_bx        input 2.0 to 12.0 ns  scan_in of chains 0 to 7
link_d[31:16]  in   south  clk_bx        input 2.0 to 12.0 ns  scan_in of chains 8 to 15
out_d[15:11]   out  north  out_clk       output 0.0 to 6.5 ns  scan_out of chains 11 to 15
out_d[10:5]    out  east   out_clk       output 0.0 to 6.5 ns  scan_out of chains 5 to 10
out_d[4:0]     out  south  out_clk       output 0.0 to 6.5 ns  scan_out of chains 0 to 4
out_frame      out  east   out_clk       output 0.0 to 6.5 ns
out_clk        out  east   clk_core / 2  forwarded clock
spi_sclk       in   north  clock         10 MHz
spi_cs_n       in   north  spi_sclk      input 0.0 to 45 ns
spi_mosi       in   north  spi_sclk      input 0.0 to 45 ns
spi_miso       out  north  spi_sclk      output 0.0 to 45 ns
rst_spi_n      in   north  spi_sclk      input 0.0 to 45 ns
rst_bx_n       in   north  none          asynchronous
rst_core_n     in   south  none          asynchronous
clk_bx         in   north  clock         40.08 MHz
clk_core       in   south  clock         120.24 MHz
scan_clk       in   south  clock         held low              100 MHz scan clock
test_mode      in   south  static        held low              1 in shift and capture
scan_en        in   south  static        held low              1 in shift, 0 in capture
=============  ===  =====  ============  ====================  ===========================

In shift and capture every data pin has a budget of 0.0 to 18 ns for input
and output against the shift clock of its group. Chain c takes scan_in from
link_d[4 * (c >> 1) + (c & 1)] and drives scan_out on out_d[c], and the
other pins keep their functional role. Inputs are driven by sg13g2_buf_4 and
every output carries a 10 pF board load. The supply pins are 6 VDD
(sg13g2_IOPadVdd) and 6 VSS (sg13g2_IOPadVss), three of each on each long
edge, and 8 IOVDD (sg13g2_IOPadIOVdd) and 8 IOVSS (sg13g2_IOPadIOVss),
most of them among the output pads. Their order along each edge is given in
the Brecon-EB integration notes, section 2.

The tester rules for scan_clk, scan_en and test_mode are given in the
Brecon-EB specification, section 3.4.

2 Link words
============

Link n uses link_d[4n+3:4n], with bit 4n+3 as the most significant bit of
the nibble. A 32-bit word is sent as eight nibbles, bits [31:28] first, back
to back on consecutive rising edges of clk_bx. The word types are given in
the following table.

=======  =========  =====================================================
[31:30]  Type       Fields
=======  =========  =====================================================
00       idle       the whole word is 32'h1E5A_C396
01       header     [29:12] reserved, sent 0, [11:0] timestamp
10       hit        [29:0] payload, stored and emitted as the whole word
11       trailer    [29:20] reserved, sent 0, [19:12] hit count, [11:0] timestamp
=======  =========  =====================================================

A fragment is one header, its hits and one trailer, back to back without
idle words. Lock, grammar and the treatment of malformed words are given in
the Brecon-EB specification, section 6.

3 Event output
==============

Events leave as 32-bit words inside the frames of section 4. An event is
one event header, then for each tile enabled at the start of its emission,
in tile order 0 to 7, one tile word and its hits. The event header is laid
out as in the following table.

=======  ===========  ==========================================================
Bits     Field        Value
=======  ===========  ==========================================================
[31:29]  marker       3'b101
[28]     timeout      1 when the final mask does not cover the tiles expected
                      at the start of emission
[27:20]  mask         tiles whose clean trailer arrived, including a tile
                      disabled before the emission started, which then has no
                      tile word
[19:12]  word count   every word of the event, this header included
[11:0]   timestamp    bunch crossing of the event
=======  ===========  ==========================================================

The tile word is laid out as in the following table.

=======  ===========  ==========================================================
Bits     Field        Value
=======  ===========  ==========================================================
[31:29]  marker       3'b110
[28:26]  tile         tile number 0 to 7
[25]     truncated    the tile lost hits, was cut, failed its trailer check, or
                      stored hits without a trailer
[24]     absent       the tile was not expected for this event
[23:8]   reserved     0
[7:0]    hits         number of hit words that follow
=======  ===========  ==========================================================

The hit words follow their tile word unchanged, in the order in which they
arrived. Events leave in the order of the Brecon-EB specification, section
8.4, and the conditions for each flag are given in its section 9.

4 Frames and output timing
==========================

The output carries 16-bit words. Each frame is 128 words, and out_frame is
high for exactly those words. A frame is laid out as in the following table,
in which d0 to d238 are the data bytes of the block and p0 to p15 the parity
bytes, p0 being the coefficient of x^15.

=============  ===========  ===========
Word           out_d[15:8]  out_d[7:0]
=============  ===========  ===========
0              8'hB8        d0
w = 1..119     d(2w - 1)    d(2w)
w = 120..127   p(2w - 240)  p(2w - 239)
=============  ===========  ===========

The data bytes are the event words, most significant byte first, followed
by fill bytes 8'h00 when the block was closed early. An event may continue
in the next frame. Between frames the output carries idle words, with out_d
and out_frame at 0.

out_clk runs at half the core clock from the end of rst_core_n and is low
during it. out_d and out_frame change only at the falling edge of out_clk,
and the receiver samples them on its rising edge. A new word is sent every
out_clk period, and frames may follow back to back.

5 SPI frame
===========

The SPI port works in mode 0 with spi_sclk idle low. A frame starts when
spi_cs_n falls and has 48 rising edges of spi_sclk, numbered from 1. Both
sides change their data after a rising edge and sample it on a rising edge,
within the budgets of section 1. spi_cs_n must stay high for at least 200 ns
between frames. The frame is laid out as in the following table, most
significant bit first.

=============  ========================================  ===========================================
Rising edges   spi_mosi, sampled by the chip             spi_miso, changed after the edge
=============  ========================================  ===========================================
1              1 for a write, 0 for a read               0
2 to 8         address [6:0]                             0
9 to 16        turnaround, ignored                       0, then data bit 31 after edge 16
17 to 48       write data [31:0], ignored for a read     read data bits 30 to 0 after edges 17 to 47
=============  ========================================  ===========================================

The master samples read data bit 31 at edge 17 and bit 0 at edge 48. For a
write, spi_miso stays 0. Edges after the 48th are ignored until spi_cs_n
rises. A write frame that ends before edge 48 writes nothing, and a read
frame may end early without effect. A read returns the value of the register
in one core cycle within 4 core cycles after edge 8, and a write takes effect
in one core cycle within 4 core cycles after edge 48.

6 Registers
===========

The registers have 7-bit addresses and 32-bit data. The map is given in the
following table. Access RO is read only, RW read and write, and RC read and
cleared by a write of any value. Bits not listed read as 0 and ignore
writes.

=====  =========  ======  ============  ====================================================
Addr   Name       Access  Reset         Fields
=====  =========  ======  ============  ====================================================
0x00   ID         RO      32'hB7EC0001  [31:0] chip identifier
0x01   CTRL       RW      32'h000001FF  [7:0] tile enable, [8] run
0x02   TIMEOUT    RW      1600          [11:0] timeout in core cycles
0x03   STATUS     RO      see below     [7:0] link locked, [15:8] expected tiles,
                                        [21:16] slots in use, [22] R valid
0x04   NSLOTS     RO      24            [5:0] number of event slots, N_SLOTS
0x10   EVENTS     RC      0             [31:0] count
0x11   TIMEOUTS   RC      0             [31:0] count
0x12   FRAMES     RC      0             [31:0] count
0x13   LATE       RC      0             [31:0] count
0x14   DROPPED    RC      0             [31:0] count
0x15   OVERFLOW   RC      0             [31:0] count
0x16   MALFORMED  RC      0             [31:0] count
0x17   LOCKLOSS   RC      0             [31:0] count
=====  =========  ======  ============  ====================================================

CTRL bit t enables tile t. While CTRL.run is 1 the merge starts emissions
and the serializer starts frames. When it falls, an emission that has
started completes, the frame being sent completes, and the output then stays
idle while the slots keep filling.

A write to TIMEOUT stores bits [11:0] of the written value, clamped to the
range 8 to 80 * (N_SLOTS - 4), and a read returns the stored value (a write
of 32'h0000_1000 reads back 8). The reset value is that maximum, given in
the table for N_SLOTS = 24.

STATUS reads the live state. The lock bits are synchronized into the core.
The expected bits are the enabled tiles that are not absent, the slot count
counts the OPEN and EMIT slots, and bit 22 is 1 while R is valid. After
reset the lock bits are 0 until each receiver has locked, the expected bits
equal the tile enables, and the slot count and bit 22 are 0.

A write to an RO address and every access to an unmapped address are
ignored, and an unmapped read returns 0.

7 Counters
==========

Every counter is 32 bits wide and wraps. Each counts the events in the
following table, one for each occurrence.

=========  ======================================================================
Counter    Increments by one for each
=========  ======================================================================
EVENTS     emitted event, counted once after its emission starts and before
           its header word reaches the framer
TIMEOUTS   emitted event with its timeout bit set, counted with EVENTS
FRAMES     frame, in the cycle its last word loads into out_d
LATE       fragment dropped as late, at its lookup or at its grant
DROPPED    hit popped by the lane of an enabled tile and not written to a bank,
           because it lay beyond D words, failed its slot check, or followed a
           failed check in its fragment
OVERFLOW   word that a receiver dropped because its FIFO was full, and every
           later word of that fragment that it dropped for that reason
MALFORMED  grammar violation at a receiver, and trailer that failed its lane's
           check on timestamp or hit count, also in a fragment dropped as late
           or after a failed slot check
LOCKLOSS   loss of lock at a receiver through two violations in a row, not
           through a reset
=========  ======================================================================

A late fragment counts only once, in LATE, and its hits are not counted in
DROPPED. The trailers of a disabled tile are not checked. Words that a
receiver or a lane drops because a reset is or was in progress are not
counted. The receivers count OVERFLOW, MALFORMED and LOCKLOSS whether or not
their tile is enabled. All increments of one counter in one cycle are
counted.

The increments of LATE, DROPPED and MALFORMED are registered in the lane,
and those of these three, OVERFLOW and LOCKLOSS once more beside the
counters. A count that a lane finds therefore reaches its counter at the end
of the second core cycle after the lane's decision. A count that a receiver
finds reaches its counter within 7 core cycles of the third clk_bx edge after
the one that samples the word's last nibble at its pin, or of the fourth for
the OVERFLOW count of a header that follows its ABORT. That bound covers the
two-flop synchronizer with a first sample that may miss, the two registers,
and one cycle of delay when a lane's bad trailer and its receiver's
violation arrive in one cycle.

8 Requests that meet
====================

8.1 Outcomes
------------

Where requests can meet on one address or resource, the outcome is given in
the following table. Where it says that the order is free, a testbench must
accept every order.

===  =====================================  ==========================================================
Id   Requests                               Outcome
===  =====================================  ==========================================================
R1   Headers of one new timestamp on        One slot is allocated and every header joins it. Which
     several lanes in one cycle             lane is granted first is free and not visible.
R2   Headers of one new timestamp on        One slot, as above, at any offset between the pops. No two
     lanes in neighbouring cycles           slots that are not FREE ever hold one timestamp.
R3   Headers of different new timestamps    One timestamp is granted a cycle, in round robin order
     in one cycle                           over the requesting lanes, and the rest wait. Slot numbers
                                            are free, and event order depends only on the timestamps.
R4   Header whose timestamp becomes late    The request is checked again at its grant and, if late,
     while it waits for a grant             dropped and counted in LATE.
R5   Header checked in the cycle in which   The header joins. Its hits and trailer meet EMIT and are
     the merge chooses its slot             dropped, the hits counted in DROPPED. The event leaves as
                                            its entry stood two cycles after the emission started, so
                                            the tile word shows no hits, no mask bit and no truncated
                                            flag, as for a late fragment. Only the counters tell the
                                            two apart.
R6   Header of an emitted timestamp         Late, since R equals it.
     checked in any later cycle
R7   Header whose timestamp falls behind    Dropped as late with its whole fragment and counted once
     R in the cycle in which R moves        in LATE. Whether the lookup or the grant finds it late is
                                            free. It never opens a slot behind R.
R8   Writes of several lanes and the        Each bank serves one access a cycle in round robin order,
     merge read on one bank                 so a waiting request loses at most 8 cycles. Each
                                            lane's writes keep its own order, the order across lanes
                                            is free, and the merge's reads keep event order.
R9   Merge read and a lane write for one    The read waits until no write in flight carries the slot.
     slot                                   A write checked after the slot became EMIT is dropped and
                                            counted in DROPPED.
R10  Lane write for a slot that was freed   The check fails, because the slot is no longer OPEN with
     and reallocated                        the lane's timestamp, and the rest of the fragment is
                                            dropped and counted.
R11  Framer write and serializer read on    They never meet, since writes use even core cycles and
     one output buffer                      reads odd ones.
R12  Receiver write and lane read on a      A word finds the FIFO full while the write side has not
     full link FIFO                         yet seen the lane's read, which takes up to 3 clk_bx
                                            cycles, and is dropped and counted in OVERFLOW.
R13  SPI read and a counter increment in    The read returns the value before that cycle's increment.
     one cycle
R14  SPI read of a counter in the cycle     The read returns the value before the increment, for
     in which it wraps                      example 32'hFFFF_FFFF, and the counter then holds the sum
                                            modulo 2^32. No read returns a partly carried value.
R15  SPI write to a counter and an          The counter holds the increment, 0 + increment.
     increment in one cycle
R16  SPI write to CTRL                      Applies from the next core cycle. An emission uses the
                                            enables it sampled at its start, and a lane applies a
                                            new enable at its next header.
R17  SPI write to TIMEOUT                   Applies from the next core cycle to the age of every open
                                            slot and to the expiry of R. A timed-out slot stays timed
                                            out.
R18  Reset of one domain during a           Never tears the transfer, as given in section 9.
     transfer between clocks
R19  Header of an absent tile and the       A header checked before the start's cycle delays the
     start of the emission of the oldest    start until the tile is expected, so the slot waits for
     slot                                   the tile's trailer or its timeout. A header checked in
                                            the start's cycle makes the tile expected from the next
                                            event on, and a header of the slot's own timestamp is
                                            then treated as in R5.
===  =====================================  ==========================================================

8.2 Checks
----------

Each case is covered by a testbench check or a formal proof, as given in
the following table. Testbench runs are named by their test argument and
the part of a run by its task in the testbench. The proofs stand in
``formal/`` and run with ``make formal``.

===  ==============================================  ==============================================================
Id   Check                                           What fails
===  ==============================================  ==============================================================
R1   order, single_slot_trials                       A second event for one timestamp, or an event whose tiles all
                                                     sent leaving without every mask bit or with the timeout flag.
                                                     The even links are aligned, so their headers pop in one cycle.
R2   order, grant_offset_trials                      As R1, with lookups two and one cycles before the grant of
                                                     their timestamp, in that cycle and one cycle after it.
R3   order, grant_offset_trials and the order case   An event out of timestamp order, or any event word that
                                                     differs from the reference model.
R4   backlog, the header held in lane 3              LATE other than 1, or an event for that header.
R5   timeout, header_meets_emission                  A step whose output does not match LATE: a complete tile
                                                     with LATE raised, a late one (LATE + 1) with hits out, or
                                                     LATE raised by more than one. The final DROPPED must hold
                                                     the lost hits of every tile that joined.
R6   timeout, timeout_raised                         LATE other than the headers sent after their event left.
R7   timeout, header_meets_emission, and backlog     As R5 and R4, with R moving as the header is looked up.
R8   timeout, burst_into_busy_bank and               A hit out of its position or from another fragment, or a
     timeout_sweep, and the put_round_robin proof    record lost. The proof shows the wait bound at bank 6,
                                                     whose arbiter is the code of all eight.
R9   timeout, merge_read_race                        A hit of another fragment, which a read that did not wait
                                                     returns. No run has been shown to reach that cycle, and the
                                                     merge's own assertion is active in every run.
R10  timeout, slot_reuse, and malformed,             DROPPED other than the hits sent beyond the reuse, or a
     slot_reused_under_cut_fragment                  clean tile in the new event marked truncated.
R11  every run, frame check                          A wrong sync or parity byte. Backlog keeps all eight frame
                                                     positions busy.
R12  malformed, the FIFO overflows                   OVERFLOW other than the words sent after the FIFO filled,
                                                     or a hit after the gap.
R13  spi_regs, read_sees                             A read that counts a violation other than wholly or not at
                                                     all, counts it in the cycle of the violation, or misses it
                                                     47 cycles later.
R14  regs_counter proof                              A read that differs from every increment summed modulo 2^32.
                                                     A simulation cannot reach 2^32 increments.
R15  spi_regs, clear_meets_increment                 A clear that loses the increment of its own cycle or keeps
                                                     one of the cycle before.
R16  timeout (tile 3 disabled), spi_regs, backlog    A mask bit of a tile that was disabled when its header
                                                     arrived, a tile word for a tile disabled at the start of
                                                     the emission, or a frame while CTRL.run is 0.
R17  timeout, timeout_lowered and timeout_raised     An old event that stays after TIMEOUT is lowered, or a
                                                     timed-out event that loses its flag when it is raised.
R18  reset_core, reset_bx, reset_spi, reset_all      A lost record of an untouched fragment, a count, a torn SPI
                                                     read or write, or a register access that fails in the
                                                     first frame after the reset.
R19  absent_meets_start                              A start that does not wait for a tile whose header was checked
                                                     before it, a tile expected in an event in whose start's cycle
                                                     its header was checked, or a later event that does not expect
                                                     the tile. CTRL.run rises one cycle later in each step, with
                                                     headers of the event's own timestamp and of the next, and
                                                     exactly one step must fall in the start's cycle, with the
                                                     outcome and counts of R5.
===  ==============================================  ==============================================================

9 Resets at the ports
=====================

No port accepts a transfer while the logic behind it is in reset. Each
reset must be low for at least 100 ns, with the clocks running for
rst_core_n and rst_bx_n, as derived in the Brecon-EB specification, section
5. The port-visible effect of each reset, alone, is given in the following
table.

==========  =================================================  ======================================================
Reset       During the reset                                   First access after it ends
==========  =================================================  ======================================================
rst_core_n  Output idle and out_clk low. Link words are        The core reset ends 2 to 3 core cycles after the pad
            dropped without a count. An SPI read returns 0,    rises. Registers read their reset values and counters
            and an SPI write is lost. Events in the chip are   0. An SPI request that rises after the first core
            lost. The SPI domain and receiver lock are kept.   edge that follows the end is served, and one that
                                                               rose before that edge is ignored, so a read whose
                                                               edge 8, or a write whose edge 48, comes within 4
                                                               core cycles after the pad rises may be ignored. Such
                                                               a read returns 0, and such a write is lost without
                                                               any sign. Each receiver writes again from the first
                                                               header after its FIFO write side sees the end.
                                                               out_clk first rises at the first core edge after the
                                                               end.
rst_bx_n    Link words are dropped without a count, every      Each receiver starts unlocked, locks after four idle
            receiver loses lock, and each lane closes its      words at one phase, and accepts the first header
            open fragment as truncated. The output, the SPI    after that. The core runs on throughout.
            port and the events in the chip carry on.
rst_spi_n   SPI frames are ignored and spi_miso is 0. The      The next frame may start 200 ns after the pad rises.
            registers keep their values.                       It is served normally.
==========  =================================================  ======================================================

When several resets overlap, each acts as above, and when rst_core_n and
rst_bx_n overlap the link FIFO pointers are also cleared. The two resets may
overlap by any amount or not at all, in any order (Brecon-EB
specification, sections 5.2 and 5.3).

A reset that arrives during a transfer between clocks never tears it. A link
word is delivered whole or dropped whole. An SPI read returns the register's
value or 0, never a mixture, and an SPI write is performed whole or not at
all. rst_spi_n may change only while spi_cs_n is high (Brecon-EB
specification, section 5.2), and the following outcome is defined for
robustness only. A frame during which rst_spi_n falls writes nothing,
because its edges after the release are counted from 1 again and never reach
edge 48, and the master must discard the data read in that frame. A write
whose edge 48 came at least 4 core cycles before any reset is performed.
