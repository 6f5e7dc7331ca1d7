.. ============================================================================
..  spec.rst    Brecon-EB specification
.. ============================================================================

=======================
Brecon-EB specification
=======================

1 Design
========

Brecon-EB is the event builder of a detector stave. Eight readout tiles, four
on each of the two sensor modules beside the chip, send zero-suppressed 32-bit
hit records over 4-bit links on the bunch clock. Every fragment carries the
12-bit timestamp of its bunch crossing. The chip gathers the fragments of one
crossing from all tiles into an event, emits complete events in timestamp
order, protects them with an RS(255,239) code and sends them over a 16-bit
link with a forwarded clock. An SPI port holds the enables, the timeout and
the counters.

The chip is one flat block, ``brecon``, with top module ``brecon_chip``, built
in the IHP SG13G2 PDK with its own pad ring, seal ring and fill. At about
44,000 cells a flat routed run takes a few hours. A hardened partition would
add abstract views, a second sign-off level and a flat timing run without
saving machine time, so the chip has no partitions.

The main figures are given in the following table.

=================  ============================================================
Item               Value
=================  ============================================================
Event slots        N_SLOTS = 24, accepted range 24 to 40
Standard cells     43,541 at 24 slots and 48,165 at 32 (trial synthesis,
                   commit 38849c0), against about 31,000 planned
Fragment banks     8 RM_IHPSG13_1P_512x32_c2_bm_bist
Output buffers     2 RM_IHPSG13_1P_512x16_c2_bm_bist
Pads               90
Die height         1,500 um, north to south
Signal layers      Metal1 to Metal5
Power grid         TopMetal1 and TopMetal2
=================  ============================================================

Trial synthesis at 32 slots came out far above the planned cell count, so
N_SLOTS was set to 24, the smallest accepted value. The ports, word formats
and registers are specified in the Brecon-EB interface, which this document
cites by section.

2 Units
=======

Every unit is written at full size from the first synthesis. The units are
listed in the following table with their clock domain and shift group
(section 3.4).

=====================  ==================  ==============  ========  ==========================================
Unit                   Module              Domain          Group     Job
=====================  ==================  ==============  ========  ==========================================
Pad ring               brecon_chip         none            none      90 pads around brecon_core
Link receiver (8)      brecon_link_rx      clk_bx          l mod 4   nibble sampling, word lock, grammar
Link FIFO (8)          brecon_link_fifo    both            l mod 4   4 words of 32 bits, Gray pointers
Lane (8)               brecon_lane         clk_core        l mod 4   follows fragments, forms bank requests
Slot allocator         brecon_slot_alloc   clk_core        2         one allocation a cycle
Completion arrays      brecon_slot_array   clk_core        1 to 3    slot state, masks, fill counts, ages
Put engine             brecon_put          clk_core        b mod 4   bank arbiters, 8x8 crossbar, read port
Fragment bank (8)      brecon_sram_512x32  clk_core        b mod 4   wrapper of the 512x32 macro
Merge                  brecon_merge        clk_core        0         oldest slot, completion, emission
Framer                 brecon_framer       clk_core        1         blocks, frames, buffers, serializer
RS encoder             brecon_rs_enc       clk_core        1         16-stage parity LFSR
Output buffer (2)      brecon_sram_512x16  clk_core        1         wrapper of the 512x16 macro
SPI slave              brecon_spi          spi_sclk, core  3, 2      frame shift logic and handshake
Registers              brecon_regs         clk_core        3         control, status and counters
Clock control          brecon_clkctl       scan_clk        none      shift-clock divider and clock muxes
Reset synchronizer     brecon_rstsync      clk_core        0         core reset release
=====================  ==================  ==============  ========  ==========================================

In the group column l is the link and lane number and b the bank number.
The assignment of the completion arrays, the SPI slave and the output
registers is given in section 3.4. Synchronizers, clock gates, clock muxes and SRAMs are used only through
their wrappers (brecon_sync2, brecon_clkgate, brecon_clkmux and the two SRAM
wrappers).

3 Clocking
==========

3.1 Clocks
----------

Every clock enters from a pad, and every register belongs to one functional
domain and one shift group. The clocks are named in the SDC as in the
following table.

===============  ====================================  ==========  ===========  ===============
SDC clock        Source                                Period      Frequency    Modes
===============  ====================================  ==========  ===========  ===============
clk_core         pad clk_core                          8.3167 ns   120.24 MHz   func
clk_bx           pad clk_bx                            24.95 ns    40.08 MHz    func
spi_sclk         pad spi_sclk                          100 ns      10 MHz       func
out_clk          port out_clk, clk_core divided by 2   16.6334 ns  60.12 MHz    func
scan_clk         pad scan_clk                          10 ns       100 MHz      shift, capture
shift_clk0..3    scan_clk divided by 4                 40 ns       25 MHz       shift, capture
===============  ====================================  ==========  ===========  ===============

clk_core runs at three times the bunch rate. clk_bx and spi_sclk are
asynchronous to clk_core, and spi_sclk runs only inside an SPI frame.
shift_clk0 to shift_clk3 rise at 0, 10, 20 and 30 ns of their common period.

3.2 Shift-clock divider
-----------------------

brecon_clkctl divides scan_clk with a two-flop Johnson counter (q1, q0). The
counter is held asynchronously at (1, 0) while test_mode is low, so the
first scan_clk edge after test_mode rises always clocks group 0. Each shift
clock is decoded from one counter bit through its own buffer or inverter cell
(u_shift_buf_0 to u_shift_buf_3), and the generated clocks are defined on
those cell outputs. The kit has no flop with an asynchronous set, so q1 is
stored inverted, and both flops are then cleared into the held state. The
sequence is given in the following table.

=================  ========  ==========  ==========  ==========  ==========  ===========
scan_clk edge      (q1, q0)  shift_clk0  shift_clk1  shift_clk2  shift_clk3  Rising
=================  ========  ==========  ==========  ==========  ==========  ===========
held, test_mode 0  1 0       0           0           1           1           none
1                  0 0       1           0           0           1           shift_clk0
2                  0 1       1           1           0           0           shift_clk1
3                  1 1       0           1           1           0           shift_clk2
4                  1 0       0           0           1           1           shift_clk3
=================  ========  ==========  ==========  ==========  ==========  ===========

The decode is shift_clk0 = ~q1, shift_clk1 = q0, shift_clk2 = q1 and
shift_clk3 = ~q0. Edge 5 repeats edge 1.

3.3 Clock muxes and clock gates
-------------------------------

Every register is clocked through a clock mux (brecon_clkmux on
sg13g2_mux2_2) for its domain and group, selected by test_mode. The muxes
are the following.

=====================  ===================  ==================
Mux output             test_mode = 0        test_mode = 1
=====================  ===================  ==================
core_clk[g], g = 0..3  clk_core             shift_clk[g]
bx_clk[g], g = 0..3    clk_bx               shift_clk[g]
spi_clk                spi_sclk             shift_clk3
=====================  ===================  ==================

Clock gates (brecon_clkgate on sg13g2_slgcp_1) stand below the muxes, with
their test enable on scan_en, so every gate is open during shift. The gates
of the link FIFO storage take test_mode as their test enable instead,
because the FIFO has no scan_en port. The netlist holds 104 gates, on wide registers
that are loaded rarely: the link FIFO storage words, the lane's word, stage
and request registers, the merge FIFO entries, the put engine's bank input
and SRAM output registers, and the timestamp and allocation time of the
slot entries. The framer has no clock gate.

In the layout each gate of the netlist is cloned into gates of eight
registers or fewer within 80 um, each with one sg13g2_buf_4 leaf buffer
below it. A gate that drives a tree of its own arrives about 1 ns ahead of
its registers, which the gating check loses from the enable path, and the
gate cell alone cannot hold the register clock slew at the typical corner
under the 150 ps that sign-off allows. The branches below the muxes are
padded with delay cells to one latency, and the shift inputs of the muxes
of each group with delay cells to one arrival in shift mode.

3.4 Shift groups and the tester rule
------------------------------------

The registers are split into four shift groups by unit instance, as given in
section 2, so that each group holds about a quarter of the flops. Group 0
holds the merge beside the units of links 0 and 4 and banks 0 and 4, so the
units that are not tied to a link or bank are spread over the other three
groups as follows:

* slot entry s in group 1 + (s mod 3), except the last entry (s = 23),
  which is in group 2
* the cycle counter, the deadline register and the slot count of the
  completion arrays in group 2
* the SPI flops clocked by spi_sclk in group 3 (spi_clk), and the core side
  of the SPI handshake in group 2
* the framer and RS encoder in group 1, the allocator in group 2, and the
  registers with their increment registers in group 3
* the register of out_d[c] in group (c >> 1) & 3, because it ends chain c,
  and the registers of out_clk and out_frame in group 0

The two divider flops of section 3.2 are clocked by scan_clk and belong to
no group. Synthesis and scan insertion of commit 03312e2 put the flops into
the groups as given in the following table (the chains of route-19).

=====  =====
Group  Flops
=====  =====
0      2,083
1      2,082
2      2,068
3      2,080
=====  =====

Because the groups are clocked 10 ns apart, scan_en cannot be timed into
every flop between two groups' edges. The tester must therefore stop
scan_clk between the edge of group 3 and the next edge of group 0 whenever
scan_en changes, and change scan_en only in that pause. A capture cycle is
then four scan_clk edges with scan_en low, which gives one capture edge to
each group in the order 0, 1, 2, 3. test_mode may change only while scan_clk
is stopped, at least 100 ns before its next edge, and the register contents
are undefined after a change of test_mode until the chains have been loaded.

4 Modes
=======

The three modes are set by two pads, as shown in the following table.

=========  =========  =======  ==========================================
Mode       test_mode  scan_en  Register clocks
=========  =========  =======  ==========================================
func       0          0        functional clocks
shift      1          1        shift clock of each group
capture    1          0        shift clock of each group, one edge each
=========  =========  =======  ==========================================

While test_mode is high the core reset synchronizer and the receivers'
reset are bypassed and those resets act straight from their pads. The link
FIFO halves sample both resets as data through their own synchronizers,
which stay in place, since their flops are scanned like any other data
register. A high spi_cs_n no longer holds the SPI shift logic in reset. While scan_en is high the SRAM macros are disabled
(A_MEN low) and every clock gate is open. Scan data shares the link and
output pads (section 16).

5 Resets
========

5.1 Reset pads
--------------

Each functional domain has its own reset pad. rst_core_n asserts
asynchronously and is released by a two-flop synchronizer (brecon_rstsync)
in clk_core. rst_spi_n clears the SPI control flops asynchronously
(section 11), and a high spi_cs_n also holds the SPI bit counter and shift
register in reset. The link receivers and the two halves of each link FIFO
take rst_bx_n and rst_core_n only through the synchronizers of section 5.3.

What each reset does when it is asserted alone is given in the following
table.

===========  ======================================================  =================================================
Reset        Clears                                                  Leaves running
===========  ======================================================  =================================================
rst_core_n   lanes, allocator, slot table, R, put engine, merge,     the SPI domain, and the link receivers, which
             framer, output registers, registers and counters,       keep their lock, drop every word until the
             and the read side of every link FIFO, which empties     reset ends and resume at the next header
rst_bx_n     link receivers, which lose lock, and the write side     every core unit, with each lane closing its
             of every link FIFO, which empties                       open fragment as truncated
rst_spi_n    SPI bit counter, shift register and request flag        registers and counters, with their values
===========  ======================================================  =================================================

During rst_core_n the outputs out_d, out_frame and out_clk are low. Events
that are in the slot table or in the framer when rst_core_n asserts are
lost. An event that loses a tile through rst_bx_n completes through the
other tiles or by timeout, with that tile marked truncated if its header
had joined the event.

5.2 Minimum length
------------------

Each reset must be held low for at least 100 ns (section 17.5), and
rst_core_n and rst_bx_n must be applied with clk_core and clk_bx running.
rst_spi_n needs no clock, but it may change only while spi_cs_n is high,
and the next frame must not start until 200 ns after it rises. The outcome of
a rst_spi_n inside a frame is still defined, for robustness, in the
Brecon-EB interface, section 9. At power-up the three resets are asserted
together.

rst_core_n and rst_bx_n may be applied alone, together or overlapping by
any amount, in any order and as often as the minimum length allows. No rule
on their overlap applies (section 5.3).

Every reset acts on its level, so each flop is cleared whatever value it
powers up with. The reset runs of the testbench repeat from random flop
states (``make reset-random``: Verilator random initialization with seeds 1,
2, 3, 7 and 11, in CI). A simulator clears a flop with an asynchronous reset
only on an edge of that reset, so in these runs the three resets and
test_mode start high and fall together at 1 ns, and the resets are then held
for the 100 ns minimum.

5.3 Link FIFO reset scheme
--------------------------

Each half of a link FIFO sees both resets, and sees them only through
two-flop synchronizers in its own clock, for assertion as well as release.
No flop of either half is ever cleared asynchronously by the other domain's
reset. Clearing the read pointer asynchronously would switch the read data
while the lane's word register samples it and could produce a torn word,
such as a header with a wrong timestamp, and clearing either pointer at a
foreign edge would break the Gray pointer crossing.

While a half sees either reset, the write side refuses words and holds its
pointer, and the read side reads nothing and steps its read pointer one
entry per core cycle until it equals the synchronized write pointer. The
FIFO thus empties without a multi-bit pointer jump crossing the boundary.
The read data is taken from the storage word at the read pointer without a
register, so it is valid in every cycle in which rd_valid is high.

Both pointers are cleared to 0 only by a four-phase handshake that the write
half starts, as at power-up. While the write half sees both resets it
raises a clear request, and it clears its own pointer from the request's
second clk_bx cycle. The read half clears its pointer while it sees the
synchronized request, and it raises the acknowledge one core cycle after its
cleared pointer has been registered. The request falls once the acknowledge
has arrived and the write half no longer sees both resets, and the
acknowledge falls after the request. Each half refuses to write or read
until the handshake is back at rest. The signals of the handshake are
given in the following table.

===============  ===========  =========================================================
Signal           Clock        Function
===============  ===========  =========================================================
clear_request    clk_bx       set while the write half sees both resets, cleared by the
                              acknowledge once they have ended
clear_ack        clk_core     set while the read half sees the request and its pointer
                              is 0, cleared with the request
===============  ===========  =========================================================

The read half never acts on its own view of the two resets together, so an
overlap of any length, or none, leaves both pointers cleared or both as
they were. Because the request precedes the cleared write pointer by a
clk_bx cycle, the read half has stopped reading before the cleared pointer
reaches it, and the write half sees the cleared read pointer before the
acknowledge. Each pointer change that crosses the boundary is therefore
read only while the other half is blocked. The handshake keeps a FIFO
blocked for a few clk_bx cycles after the end of a reset that the write
half saw as overlapping. rst_bx_n was then low, so the receiver must relock
on four idle words (32 clk_bx cycles, section 6.1) before it writes again. The proof
link_fifo_fresh (``make formal``) shows that a FIFO never delivers a word
that was not written since its last clear, for every order and overlap of
the two resets at their minimum lengths.

The read side flags its reset to the lane, which closes an open fragment as
truncated. After both resets have ended, the receiver drops hits and
trailers until the next header, and the lane drops, without counting them,
any hit or trailer that it pops while it has no open fragment.

6 Link receiver
===============

6.1 Words and lock
------------------

A link sends 32-bit words as eight nibbles, most significant first, back to
back. The word types and fields are defined in the Brecon-EB interface,
section 2. The idle word is 32'h1E5A_C396, which equals none of its own
rotations by one to seven nibbles, so it marks one word boundary only.

While unlocked, the receiver compares the last eight nibbles with the idle
word at every nibble phase. Four idle words in a row at one phase give lock
with that word boundary, and the receiver then starts in grammar state OUT.
A tile must therefore send at least four idle words in a row after its own
reset and after any loss of lock before its next fragment.

6.2 Fragment grammar
--------------------

A fragment is one header, zero or more hits and one trailer, sent without
idle words between them. While locked, the receiver follows the grammar in
the following table. ABORT is the word 32'h0000_0000, written into the FIFO
to close the open fragment. No other type-00 word is ever written.

=====  ===========================  ============================================  ======
State  Word received                Action                                        Next
=====  ===========================  ============================================  ======
OUT    idle                         nothing                                       OUT
OUT    header                       word written                                  IN
OUT    hit or trailer               violation, word dropped                       OUT
OUT    other type-00 word           violation, word dropped                       OUT
IN     hit                          word written                                  IN
IN     trailer                      word written                                  OUT
IN     header                       violation, ABORT written, header written      IN
IN     idle or other type-00 word   violation, ABORT written                      OUT
=====  ===========================  ============================================  ======

Each violation counts one malformed word. On the second violation in two
consecutive words the receiver also loses lock, writes an ABORT if it is in
state IN, drops the word itself, and counts one lock loss. Reserved fields
of headers and trailers are ignored.

6.3 Malformed and lost words
----------------------------

Every malformed case is treated as in the following table. The counters are
defined in the Brecon-EB interface, section 7.

=============================================  =========  =============================================  =========
Case                                           Found by   Treatment                                      Counter
=============================================  =========  =============================================  =========
hit or trailer outside a fragment              receiver   dropped                                        MALFORMED
type-00 word other than idle, outside          receiver   dropped                                        MALFORMED
header inside a fragment                       receiver   ABORT, new fragment opened                     MALFORMED
idle or type-00 word inside a fragment         receiver   ABORT                                          MALFORMED
two violations in consecutive words            receiver   lock lost, ABORT if inside                     both
word that finds the FIFO full                  receiver   rest of fragment dropped                       OVERFLOW
trailer timestamp differs from header          lane       fragment closed as truncated                   MALFORMED
trailer hit count differs from hits received   lane       fragment closed as truncated                   MALFORMED
either, in a fragment dropped as late          lane       nothing more to close                          MALFORMED
more than D hits                               lane       excess hits dropped, tile truncated            DROPPED
ABORT, or header while a fragment is open      lane       open fragment closed as truncated              none
hit or trailer with no open fragment           lane       dropped, only possible after a reset           none
=============================================  =========  =============================================  =========

After an overflow the receiver drops every further word of that fragment up
to its end (trailer or violation) and writes nothing for it, so a fragment
never reaches the lane with a gap. An ABORT that finds the FIFO full is lost
without a count, and the next header then closes the fragment in the lane.
The hit count of a trailer is compared modulo 256 with the hits received,
dropped hits included. The lane checks the trailer of every fragment whose
header an enabled tile sent, including a fragment dropped as late or after
a failed slot check. The hits of a late fragment are not counted in
DROPPED, because the fragment is counted once in LATE.

A fragment that is cut or fails its trailer check never sets the tile's
mask bit, and a set mask bit always means a clean trailer. A fragment that
lost hits beyond D words and ends in a clean trailer sets it, and the tile
is marked truncated. A header that restarts a fragment with the same
timestamp joins the same slot and restarts the tile's fill count there, so
the tile word carries the new fragment's hits only and is flagged
truncated.

A lane whose tile is disabled pops and discards every word, so its FIFO
never fills, and makes no lookup, allocation or count. The enable is sampled
at each header, and a fragment in progress keeps the enable that it started
with.

7 Pipelines and storage
=======================

7.1 Lane
--------

Each lane pops at most one word every other cycle from its FIFO, which is
twelve times the link's word rate, and none while it is stalled. A word
leaves its FIFO in C0 and, without contention, is written into its bank at
the edge that ends C5, as the following table shows.

=====  ==========================================================================================
Cycle  Work
=====  ==========================================================================================
C0     FIFO read into the word register
C1     decode, late check and slot lookup (header), or slot check (hit), into the stage register
C2     allocation request, or bank and address into the request register, table update
C3     bank arbitration among the 8 lanes and the merge read, round robin
C4     crossbar traversal into the bank input register at the macro pins
C5     SRAM write
=====  ==========================================================================================

C3 and C4 take exactly one cycle each. C4 holds the whole wire from the lane
to the bank, at most about 2 mm, and the request register holds its word
through C4. A lane that loses arbitration holds its request register and
stalls, and a lane whose header waits for an allocation stalls in C1
(section 18). The fill count, mask bit and truncation bit that a check
decides in C1 are written into the slot table at the end of C2. The lane
keeps the slot number and timestamp of the fragment it is filling, its hit
count and a truncation flag.

7.2 Allocator
-------------

In C1 every lane with a header looks up its timestamp in the registered slot
table at the same time. A miss becomes an allocation request in C2. The
allocator grants one new timestamp a cycle to the requesting lanes in round
robin order and writes the new entry, which lookups see from the following
cycle. Every pending request is compared with the grant of the current cycle
and with every grant made since its lookup, and a request carrying a granted
timestamp receives that slot. While no slot is FREE the requests wait.

At grant time the request is checked against R again. That check is
registered to keep the subtraction out of the grant path, so a request can
win only after it has been pending for one cycle. For the same reason no
grant is made in the cycle in which an emission starts or in the cycle after
it, when the registered check still holds the old R. The allocator answers
the lane one cycle after the grant.

7.3 Merge
---------

The merge searches the OPEN slots for the oldest in a search of three
pipeline stages. To keep a just-allocated older slot from being passed, no
emission starts in the cycle of a grant or in the 3 cycles after it (section
18). When the oldest slot is ready (section 8.5) the merge sets it to EMIT,
waits until no write in flight carries it, then passes the event words
(section 9) to the framer and reads the hits through the bank read port. The
read data is registered beside the macro outputs. The merge starts emissions
only while CTRL.run is 1, and an emission that has started always completes.

7.4 Storage map
---------------

The hits of slot s from tile t are stored in bank (s + t) mod 8. Hit i,
counted from 0, is stored at address s * D + i with D = floor(512 / N_SLOTS).
The fragments of one crossing therefore fall into eight different banks,
and a lane writes one bank for a whole fragment. The figures for the
accepted slot counts are given in the following table. The chip is built
with 24 slots.

=======  ==  ===============
N_SLOTS  D   Words used
=======  ==  ===============
24       21  504 of 512
32       16  512 of 512
40       12  480 of 512
=======  ==  ===============

7.5 Counter increments
----------------------

Each lane registers its LATE, DROPPED and MALFORMED pulses. Its MALFORMED
pulse merges the receiver's violation pulse, which crosses from clk_bx, with
the lane's own bad-trailer pulse. When both arrive in one cycle, the second
is carried into the next cycle, which is always free of both, because
neither source pulses in two consecutive cycles. The pulses of the eight
lanes and links are summed per counter and registered beside the registers
before they are added, so the LATE, DROPPED, MALFORMED, OVERFLOW and
LOCKLOSS counters change one core cycle after the summed pulse. EVENTS,
TIMEOUTS and FRAMES take their pulses directly.

8 Ordering rules
================

8.1 Slot states
---------------

Each slot entry holds the fields in the following table.

=============  =====  ============================================
Field          Bits   Meaning
=============  =====  ============================================
state          2      FREE, OPEN or EMIT
timestamp      12     bunch crossing of the event
mask           8      tiles whose clean trailer has arrived
fill           8x5    hits stored per tile
truncated      8      tiles that lost hits or were cut
alloc_time     16     core cycle of the allocation
timed_out      1      age has reached TIMEOUT, sticky
=============  =====  ============================================

A slot goes from FREE to OPEN at its allocation, from OPEN to EMIT at the
start of its emission, and from EMIT to FREE after its last word. No two
slots that are not FREE ever hold the same timestamp.

8.2 Lookup and allocation
-------------------------

A header first passes the late check of section 8.4. A header that is not
late joins the OPEN slot with its timestamp, or requests an allocation when
there is none. The allocator rules of section 7.2 give one timestamp exactly
one slot, whether its headers pop on several lanes in one cycle or in any
neighbouring cycles. A request that has become late by its grant is dropped
and counted as late.

8.3 Writes and the in-flight rule
---------------------------------

A hit or trailer is applied only while the lane's slot is OPEN with the
lane's timestamp, checked in C1 against the registered table. Once a check
fails, the rest of the fragment is dropped and its hits are counted as
dropped. A clean trailer sets the tile's mask bit under the same check.
Every hit that passes its check carries its slot number until its SRAM
write, in the stage register between C1 and C2, then in the request
register and then in the bank input register, 8 + 8 + 8 tags in all. The
merge reads a slot only when none of these registers carries that slot
number. EMIT is set in the register that the lanes check, so a hit checked
in the cycle in which the merge chooses the slot still sees OPEN and is
awaited, and a hit checked in any later cycle sees EMIT and is dropped. The
last tag for the slot therefore enters a stage register at the end of the
cycle in which the emission starts. The merge tests the 24 tags from the
third cycle after that one, with the result registered, and starts reading
in the cycle after a test finds none.

8.4 Reference R
---------------

The merge orders the OPEN slots by a key, counted modulo 4,096 from a
reference, and the smallest key is the oldest slot. The reference R is the
timestamp of the last event whose emission started. R is invalid after reset.
It expires, and becomes invalid again, once the table has held no OPEN or
EMIT slot for TIMEOUT consecutive cycles. A grant counts as activity, so R
never expires in the cycle of a grant.

While R is invalid, the first allocation after reset or after R expires
sets a base B = (ts - 2048) mod 4096 from its own timestamp ts, the key of
a slot is (ts - B) mod 4096, and no header is late. The first events after
a quiet period are therefore ordered about the first one, up to 2,047
crossings on either side, and a slot for crossing 99 opened after crossings
100 and 101 is still emitted first. When a slot starts to emit, R takes its
timestamp and becomes valid.

While R is valid, the key of a slot is (ts - R) mod 4096, and a header is
late when (R - ts) mod 4096 <= 2047, which includes ts = R. A late header is
dropped with its whole fragment and counted once.

8.5 Completion, timeout and absent tiles
----------------------------------------

A tile is expected when it is enabled and not absent. The merge emits the
oldest OPEN slot once its mask covers every expected tile, or once it has
timed out. The age of a slot is the number of core cycles since its
allocation, counted with a 16-bit cycle counter. TIMEOUT is the register of
the Brecon-EB interface, section 6, clamped on write as derived in section
17.2.

Each entry sets its sticky timed_out bit in the cycle in which its age
equals TIMEOUT, so a slot that waits behind an older one keeps its timeout.
An entry that misses that cycle, because TIMEOUT was lowered below its age,
also sets the bit when its age reaches a value between 28,673 and 32,768
(the exact value depends on the allocation time), so that the bit is set
before the 16-bit age wraps and ages over 65,535 still count. The oldest
slot is also tested exactly, with age >= TIMEOUT, beside the search, so a
slot older than a lowered TIMEOUT leaves as soon as it is the oldest.

A tile misses an event when it is enabled at the start of its emission and
its bit in the event's final mask (section 8.6) is clear. A tile that misses
four events in a row becomes absent and is not expected from the next event
on. Every header of an enabled tile, late or not, restarts its count of
misses and makes the tile expected again if it was absent, so a tile that
sends no headers stays absent. After reset no tile is absent.

The count restarts at the header's check in C1, before any allocation that
the header requests, so the slot that an absent tile's header opens waits
for that tile. A tile that becomes expected makes the start decisions in
flight stale, as a grant does (section 7.3), and no emission starts in the
4 cycles after the check of an absent tile's header. An emission that starts
after the cycle of that check therefore always expects the tile. A header
checked in the cycle in which the emission of its slot starts counts from
the next event. Its hits see EMIT and are dropped (section 8.3), and the
event in emission counts as the tile's first miss.

8.6 Emission
------------

At the start of emission the merge samples the tile enables and the expected
set, sets the slot to EMIT and R to its timestamp, and waits for the
in-flight rule of section 8.3. It then sends the event header, and for each
tile enabled at the start, in tile order 0 to 7, the tile word and the
tile's stored hits in arrival order. After the last word the slot becomes
FREE. The final mask and fill counts are read from the entry two cycles
after the start, once every check that saw OPEN has landed, and no later
check can change them. The event is marked as timed out when its final mask
does not cover the expected set sampled at the start, so an event that
completes in the cycle of its timeout is not marked.

9 Event format
==============

An event is a sequence of 32-bit words: one event header, then for each
enabled tile in tile order one tile word followed by its hits. The bit
fields are defined in the Brecon-EB interface, section 3. The word count in
the header counts every word of the event, the header included, so it
equals 1 + E + H for E enabled tiles and H stored hits. At N_SLOTS = 24 an
event reaches at most 1 + 8 + 8 * 21 = 177 words, which fits the 8-bit
field.

The header carries the timestamp, the mask of clean trailers and the timeout
flag. A tile word carries the tile number, the number of hits that follow and
two flags. The truncated flag is set when the tile lost hits (beyond D words,
or after a failed check), when its fragment was cut (ABORT, reset, or a new
header), when its trailer failed the lane's check, or when hits were stored
but no trailer arrived. The absent flag is set when the tile was not
expected for this event. Hits are emitted exactly as they arrived.

10 RS framing and output
========================

10.1 Code
---------

Event words enter the framer as bytes, most significant byte first, and fill
239-byte blocks. The RS(255,239) encoder is a 16-stage LFSR over GF(2^8)
with the field polynomial x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02. The
generator has the roots alpha^0 to alpha^15, and its coefficients from
x^16 down to x^0 are 1, 59, 13, 104, 189, 68, 209, 30, 8, 163, 65, 41,
229, 98, 50, 36, 59. These match equation (3) of "A Study & VHDL
Implementation of Reed Solomon Error Correcting Codes", section 2.2, whose
own field polynomial is misprinted. The code is systematic, and the parity
is the remainder of m(x) * x^16 divided by g(x), sent highest degree first.

10.2 Frames, fill and flush
---------------------------

A frame is the sync byte 8'hB8, the 239 data bytes of one block and its 16
parity bytes, which is 256 bytes or 128 words of 16 bits. Its word layout is
given in the Brecon-EB interface, section 4. An event may span blocks. When
the framer holds a partly filled block, the first fill byte 8'h00 follows
257 core cycles after the last event word was accepted. Once a flush starts,
the block is filled to its end and no event word is taken until it is
closed. The merge never pauses that long inside an event, so fill bytes
always stand between events, and a reader that meets a zero byte where an
event header should start skips to the next frame. A block without a data
byte is never closed.

10.3 Buffers and serializer
---------------------------

Frame k is written into buffer k mod 2 at frame position (k / 2) mod 4,
which is word address 128 * position + w. The framer writes on even core
cycles and the serializer reads on odd ones, so the two never meet on a
single-port buffer. When all eight positions hold unsent frames, the framer
stops accepting event words.

The serializer sends one 16-bit word every two core cycles. It starts a
frame only when the frame is complete in its buffer, sends the frames in the
order k, and holds out_frame high for the 128 words of each. Between frames
it sends idle words (out_d = 0 and out_frame = 0). Back-to-back frames
therefore carry exactly one byte per core cycle, the sync byte included.
While CTRL.run is 0 the serializer finishes the frame it is sending and
then stays idle.

10.4 Forwarded clock
--------------------

out_clk is clk_core divided by 2, taken from a register that toggles on
every core edge from the end of reset. out_d and out_frame change only at
the core edge on which out_clk falls, because their registers load only on
the edge before out_clk falls, and the receiver samples them on the rising
edge of out_clk. out_d, out_frame and out_clk are driven straight from
registers beside their pads, with the scan-out selection ahead of those
registers, so the data and clock paths match.

11 SPI protocol
===============

The SPI slave shifts frames of 48 bits in spi_sclk, and the registers live
in clk_core. The frame layout and the register map are given in the
Brecon-EB interface, sections 5 and 6.

The access crosses into the core by a level request. The SPI side raises the
request at rising edge 8 for a read and at rising edge 48 for a write, and
lowers it at rising edge 1 of the next frame. The read or write flag, the
address and the write data stand in holding registers that change only while
the request is low. rst_spi_n clears the request but not these holding
registers, so an access that the core has already seen never has its
address or data changed underneath it. The core detects the rising request
through a two-flop synchronizer reset to 1, so a request that is already
high at the first core edge after the core reset ends is ignored. It then
performs the access in one core cycle. For a read it captures the register
into a read holding register, which rst_core_n does not clear, and raises
rdata_valid. The SPI side synchronizes rdata_valid into spi_sclk and at
rising edge 16 loads the read holding register into its shift register if
rdata_valid is high, or 0 otherwise. The read therefore returns either the
register value or 0, never a mixture. The core lowers rdata_valid when it
sees the request fall.

The request reaches the core within 4 core cycles, and rdata_valid reaches
the SPI side within 3 spi_sclk edges, which is well inside the 8 periods
from edge 8 to edge 16 of a read. A gap of 200 ns with spi_cs_n high between
frames covers the write's crossing and the release of the spi_cs_n reset.

12 Throughput
=============

The rates of the design are given in the following table.

=================================  ===============================================
Quantity                           Value
=================================  ===============================================
One link, full occupancy           40.08 MHz / 8 = 5.01 M words/s, one word per 24 core cycles
Eight links at 60% occupancy       24.05 M words/s, 96.2 MB/s, 0.20 words per core cycle
Output link                        16 bits at 60.12 MHz, 120.24 MB/s, one byte per core cycle
Output payload capacity            239/256 of the output, 112.3 MB/s
Bank accesses                      at most 0.20 writes + 0.25 reads = 0.45 per core cycle over 8 banks
=================================  ===============================================

When every tile delivers, an event of H hits has 9 + H words and its
fragments 16 + H words, so the output never carries more than the links.
The sustained workload then loads the output to at most 96.2 / 112.3 = 86%
of its payload capacity. Only an event that four or more enabled tiles
miss can be larger than its fragments.

The testbench measures throughput with three figures. The workload run
prints ``FIGURE link_occupancy_pct``, the share of link word times that
carry fragment words, and ``FIGURE lost_records``, the number of stored hits
(at most D per fragment) of clean fragments from enabled tiles that are
missing from the output. A run that builds a backlog
prints ``FIGURE out_bytes_per_cycle``, which counts every byte of a run of
back-to-back frames, the sync byte included, and divides by the core cycles
from the first word of the run to the end of its last word. Sixteen
back-to-back frames give 4,096 bytes in 4,096 core cycles, or 1.0. The
targets are at least 60%, no lost records and at least 1.0 bytes per cycle.

13 Pads and floorplan
=====================

13.1 Pads
---------

The chip has 90 pads, counted in the following table.

===========  ====================  =====
Pads         Cell                  Count
===========  ====================  =====
Inputs       sg13g2_IOPadIn        43
Outputs      sg13g2_IOPadOut30mA   19
Core VDD     sg13g2_IOPadVdd       6
Core VSS     sg13g2_IOPadVss       6
I/O VDD      sg13g2_IOPadIOVdd     8
I/O VSS      sg13g2_IOPadIOVss     8
===========  ====================  =====

That is 62 signal pads and 28 supply pads. Every output uses the 30 mA pad,
because the smaller pads give far too slow a transition at the 10 pF board
load. That load is above the pad's own Liberty limit (2.63 pF at the slow
corner) but inside its tables, which reach 30 pF, so the outside pins of the
output pads are listed as macro pins in the sign-off configuration with that
reason.

Each long edge takes its module's four links, and the output, SPI and clock
pads cluster toward the stave connector at the east. The pads are placed on
the edges as in the following table. The pin edge of each signal is listed in
the Brecon-EB interface, section 1, and the bond-pad order along each edge
in the Brecon-EB integration notes, section 2.

======  =====  ======================================================================
Edge    Pads   Contents
======  =====  ======================================================================
North   40     link_d[15:0] (links 0 to 3), then at the east end clk_bx, rst_bx_n,
               spi_sclk, spi_cs_n, spi_mosi, rst_spi_n, spi_miso and out_d[15:11],
               with 3 VDD, 3 VSS, 3 IOVDD and 3 IOVSS among them
South   40     link_d[31:16] (links 4 to 7), then at the east end clk_core,
               rst_core_n, scan_clk, test_mode, scan_en and out_d[4:0], with 3 VDD,
               3 VSS, 4 IOVDD and 4 IOVSS among them
East    10     out_d[7:5], out_clk, out_frame and out_d[10:8], with 1 IOVDD and
               1 IOVSS
West    0
======  =====  ======================================================================

I/O supply pads stand among the output pads, with at most four output pads
between two of them.

13.2 Die size
-------------

The die is 1,500 um high, the gap between the two sensor modules. The seal
ring and bond pads take 140 um at each edge, the pads 180 um and the core
power ring and pad routing 50 um more, so the core starts 370 um from each
die edge. It holds 200 rows of 3.78 um, which makes it 756 um high.

The die length is the longer of two figures. Each pad takes 85 um of its
edge, 80 um of cell and 5 um for an I/O filler, so a long edge of 40 pads
needs 40 * 85 um + 2 * (140 + 180) um = 4,040 um. The core needs 46%
utilization, counted as the standard cells of the scan netlist plus the
macros over the core area. The macros take
8 * 416.64 * 191.34 um2 + 2 * 236.8 * 191.34 um2 = 0.728 mm2, so the core
length is::

    L_core = (A_cells + 0.728 mm2) / 0.46 / 756 um

and the die length is the larger of 4,040 um and L_core + 2 * 370 um. The
plan's estimate of 0.68 mm2 of cells gave 4,050 um of core and a die about
4,790 um long. Trial synthesis at RTL freeze gave 0.855 mm2 of scan-netlist
cells, a core of 4,553 um and a die of 5,293 x 1,500 um. That outline is
frozen. The floorplan step keeps it and reports the utilization that the
netlist at hand gives, which the floorplan check holds to 46%.

Every flop without a reset has its RESET_B pin tied high, and every unused
SRAM test input is tied low. Neighbouring test inputs of one macro share a
tie cell, at most eight of them, and every other tied pin has a tie of its
own, so that 2,484 tied pins take 1,608 tie cells. With a tie for each pin,
the delay-mapped netlist filled the frozen core to 46.2% (route-05). Shared
SRAM ties bring the scan netlist to 854,131 um2 of cells and the core to
45.98% (route-06). In the layout, after global placement, the ties of
pins within one 30 um square are merged, eight pins at most to a tie, so
that they take less of the channel; the scan netlist's utilization is
measured before that.

13.3 Macro placement
--------------------

The fragment banks are strung along the die in two rows of four, north and
south, spread evenly from the west end of the core to the framer. The north
row is placed R0 and the south row MX, so that all pins face a central
channel of 756 - 2 * 191.34 = 373 um that runs the whole length and opens
into the gaps between the banks. Banks sit flush with the core edge. The
lanes and completion arrays stand at the middle of the channel, lanes 0 to 3
on its north side and 4 to 7 on its south side, so that no bank is more
than about 2 mm from a lane. Each bank's input register, arbiter and
crossbar mux stand at its pins. The merge and framer sit toward the east, and
the two output buffers stand at the east end, one in each row, beside the
output pads. The link pins reach the channel through the gaps between banks.

Only Metal5 crosses the banks, so the crossbar runs east to west in the
channel on Metal3 and Metal5. Spreading the banks keeps the logic at about
40% density everywhere, whereas a cluster of banks would put the crossbar,
arrays and lanes into one channel at about 68%.

14 Power grid
=============

The grid uses TopMetal2 horizontal and TopMetal1 vertical straps over the
whole core, a core ring on both layers and Metal1 rails. The TopMetal1
straps stand in VDD and VSS pairs, 4 um wide and 4 um apart, that repeat 14
times in each macro column (77.075 um) and are centred in each channel, so
that both nets have a strap within 5 um of every macro keep-out edge, where
the rows end. Over each macro, Metal5 stripes cross its Metal4 supply pins
and meet the TopMetal1 straps above.

Each core supply pad feeds its own side of the ring through straps of its
own across the pad's width. VDD runs on the pad's TopMetal2 plate into the
outer ring as two lines of 30 um, 5 um apart, and VSS on the pad's TopMetal1
bus under the VDD ring into the inner ring as two or three lines of 16 to
25 um, 2 um apart, cut round the TopMetal1 grid straps. No line is wider than
the 30 um that TopMetal1 and TopMetal2 allow without slits, and the TopVia2
arrays between them follow the kit's via rule (0.9 um cuts at a 1.96 um
pitch).
The ring alone would join only the pad buses of the short edges, and the
long-edge pads would then feed the core through up to 2.7 mm of pad bus.

Every TopMetal2 line wider than 5 um keeps 5 um from a neighbour that runs
beside it for more than 50 um (the kit's TM2.bR), in straps, pad straps and
rings alike. The core straps are kept under 5 um wide, so the rule binds the
ring and the pad straps.

The static drop must stay within 2% of 1.20 V (24 mV) per rail at 1.25 times
the power of each mode, that is the functional workload and shift at 50%
toggle. Static drop scales with current, so at each mode's own power the
limit is 2% / 1.25 = 1.6% (19.2 mV). The chip has one level, so the whole
budget belongs to it. The plan estimated about 40 mW at the workload. The
layout of release 1.2 (route-24, runs/units-06.rst) draws 93.41 mW at the
typical corner at the workload: 63.9 mW on the core supply, of which the
clock tree takes 36.54 mW, and 29.56 mW in the pads, which switch their
board loads. Shift at 50% toggle draws 228.57 mW, 153.3 mW of it on the
core supply. The capture cycles, simulated with random patterns, draw 48.62
mW, 36.7 mW of it on the core supply.

15 Timing budgets
=================

15.1 Targets
------------

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, in every mode, with 5% OCV, 250 ps of uncertainty for setup
and 50 ps for hold. Clock skew must stay within 0.6 ns in the core domain
and in each shift group, measured over register clock pins.

15.2 Port budgets
-----------------

The port budgets are given in the following table. Every budget counts from
the clock's edge at its pin.

==================  ==============  ========================  ===============  ===============
Ports               Modes           Clock                     Input            Output
==================  ==============  ========================  ===============  ===============
link_d              func            clk_bx                    2.0 to 12.0 ns
out_d, out_frame    func            out_clk                                    0.0 to 6.5 ns
spi_*, rst_spi_n    func            spi_sclk                  0.0 to 45 ns     0.0 to 45 ns
every data port     shift, capture  its group's shift clock   0.0 to 18 ns     0.0 to 18 ns
==================  ==============  ========================  ===============  ===============

Inputs are driven by sg13g2_buf_4, and every output carries a 10 pF board
load.

15.3 Forwarded clock
--------------------

out_d is launched at the core edge on which out_clk falls and is sampled on
the next rising edge of out_clk, one core period later. Setup therefore has
8.32 - 6.5 = 1.8 ns for the skew between data and clock at the pins, of
which an estimated 1.0 ns is left at the slow corner after pad delays and
derates.

The timer also pairs each out_d edge with the out_clk rise of the same core
edge, a zero-cycle hold check that fails at the slow corner with the output
pads at 10 pF. The logic never exercises it, because out_d never changes on
a core edge on which out_clk rises. That hold check is moved by one core period with a
multicycle exception that states this reason, and a testbench assertion
checks that out_d and out_frame change only at core edges on which out_clk
falls.

spi_miso changes after a rising edge of spi_sclk and is sampled on the next
one, which leaves 100 - 45 = 55 ns for the board and the master.

15.4 SRAM paths
---------------

Macro read data goes straight into a register beside the DOUT pins, because
the macro's clock-to-output at the slow corner is 6.4 ns of the 8.32 ns
period, which leaves about 0.8 ns. The macro inputs need 0.85 to 0.94 ns of
hold at the slow corner on about 700 pins. The clock tree therefore brings
the macro clocks about 0.5 ns ahead of the clocks of their registers. That
adds 0.5 ns to the read path's margin and takes most of the input hold
without delay cells. The macro clock pins are left out of the skew figure
of section 15.1 for this reason.

16 Scan
=======

The chip has sixteen scan chains, four in each shift group. Every chain lies
within one group, the chain lengths are within 5% of each other, and chain c
belongs to group (c >> 1) & 3. Chain c takes its scan input from link pad
link_d[4 * (c >> 1) + (c & 1)] and ends on the output register of out_d[c],
which drives its scan output. No chain therefore ends on a synchronizer's
first stage. The pad sharing is given in the following table.

=====  =====  ===========  ==========  =====  =====  ===========  ==========
Chain  Group  scan_in      scan_out    Chain  Group  scan_in      scan_out
=====  =====  ===========  ==========  =====  =====  ===========  ==========
0      0      link_d[0]    out_d[0]    8      0      link_d[16]   out_d[8]
1      0      link_d[1]    out_d[1]    9      0      link_d[17]   out_d[9]
2      1      link_d[4]    out_d[2]    10     1      link_d[20]   out_d[10]
3      1      link_d[5]    out_d[3]    11     1      link_d[21]   out_d[11]
4      2      link_d[8]    out_d[4]    12     2      link_d[24]   out_d[12]
5      2      link_d[9]    out_d[5]    13     2      link_d[25]   out_d[13]
6      3      link_d[12]   out_d[6]    14     3      link_d[28]   out_d[14]
7      3      link_d[13]   out_d[7]    15     3      link_d[29]   out_d[15]
=====  =====  ===========  ==========  =====  =====  ===========  ==========

The flow replaces flops by scan flops after the floorplan and stitches the
chains by location after placement. The RTL holds no scan multiplexers. Hold
in shift mode is repaired with delay cells, whose area must stay under 8% of
the cell area.

17 Main sizes and margins
=========================

17.1 Words per tile and slot
----------------------------

Every bank holds one tile region of every slot, since tile t of slot s goes
to bank (s + t) mod 8. A bank of 512 words thus holds N_SLOTS regions of
D = floor(512 / N_SLOTS) words, which is 21 hits per tile and event at
24 slots.

17.2 TIMEOUT clamp
------------------

With empty fragments on every link at 60% occupancy, each link carries
0.6 * 5.01 / 2 = 1.503 M fragments/s, which is one event every 80 core
cycles. If one enabled tile is silent, every event stays open for TIMEOUT
cycles, so about TIMEOUT / 80 slots are held. TIMEOUT is therefore clamped on
write to the range 8 to 80 * (N_SLOTS - 4) cycles, which is
80 * 20 = 1,600 cycles or 13.3 us at 24 slots. A new event every 80 cycles
then fills 20 slots before the first timeout, and four slots stay free for
the event in emission and for headers that arrive ahead of the oldest
event's timeout, so the table cannot fill. After four timeouts the silent
tile is absent and events complete without it. The lower bound of 8 cycles
lies above the C0 to C5 latency of a lane.

17.3 Slot table
---------------

An entry holds 2 + 12 + 8 + 8 * 5 + 8 + 16 + 1 = 87 bits. Five fill bits
cover D up to 31, and D is 21 at 24 slots. The table holds 24 * 87 = 2,088
flops at 24 slots and 3,480 at 40, beside a 16-bit cycle counter, a 16-bit
deadline register and a 6-bit slot count. The in-flight rule needs no count
in the entry, since it compares the slot numbers of the 24 registers of
section 8.3.

17.4 Link FIFO depth
--------------------

A link delivers at most one word every 24 core cycles, and a lane pops at
most one word every other cycle. A lane loses at most 8 cycles per word to
bank arbitration among nine requesters. A header loses at most 10 cycles to
the allocator: one pending cycle, 7 grants to other lanes and the two grant
cycles that an emission start blocks. A start that is cancelled because a
tile has become expected (section 8.5) blocks the same two cycles, which
happens only when an absent tile returns or an enable is set, and adds 2
cycles for each such change. The Gray pointer crossing adds up to 3
cycles on each side. A FIFO of two words would carry the full rate, and four
words ride out a lane stall of about 4 * 24 - 6 = 90 core cycles without
loss. Longer stalls occur only when the slot table is full, which the
TIMEOUT clamp prevents at the sustained load.

17.5 Reset length
-----------------

The minimum reset length of 100 ns is four clk_bx cycles (99.8 ns). A
two-flop synchronizer in a link FIFO half may miss the first of them, so it
still takes at least three samples of the reset, and the length covers more
than three cycles of every other clock that a reset clears.

18 Protocol model checking
==========================

18.1 Models
-----------

The slot ordering protocol is checked by two Murphi models in ``model/``,
which ``make model`` builds with rumur and runs outside CI on two threads,
each within 300 s and 16 GB. Both models check that a timestamp owns at
most one slot, that a hit is written only into a slot of its own timestamp
and reaches the bank before the merge reads it, that no OPEN slot lies
behind R, and that no state is stuck.

The message model (``slot_messages.m``) has two tiles, two slots and one
bank word per tile and slot. A lookup, a grant, a bank write, an emission
start and a read are each one atomic step, taken in any order. Fragments
carry at most one hit and end with a clean or bad trailer or are cut, and
timestamps count modulo 8 with a late window of 4, so late headers and the
wrap are both reached with the three stamps 7, 0 and 1. It also checks that
every slot can return to FREE and every lane can finish its fragment.

The pipeline model (``slot_pipeline.m``) has two lanes, two slots, two hits
per fragment and D = 2, with the stamps 7 and 0 counted modulo 8 as in the
message model. Its clock rule computes the registers of the lanes,
allocator, slot table, bank ports and merge from their values before the
edge, as the RTL does. It also checks that every OPEN slot is ordered by R
or B, that no table update lands on a slot of another timestamp or after
the merge has read the entry, and that no hit is written once the merge
has started to read its slot. The steps of the clock rule and the RTL
registers that they follow are given in the following table.

=========================  ==============  ================================================================
Model step                 RTL cycle       RTL registers
=========================  ==============  ================================================================
word arrives               FIFO head       fifo_valid, fifo_data (brecon_lane ports)
C0 FIFO read               C0              word_valid, word (brecon_lane)
C1 decode and check        C1              state, fragment_slot, fragment_ts, stored, checked against
                                           slot_open, slot_ts, grant_valid and grant_slot
update register            C2              update_valid, update_slot, update_fill, written into the
                                           entry at the end of C2
stage register             C2              stage_valid, stage_slot, stage_index, stage_ts
request register           C3 and C4       request_valid, request_slot, request_ts, bank_grant
                                           (brecon_put)
bank input register        C5              port_enable, port_write, port_slot (flight_valid, flight_slot)
request screening          pending cycles  settled, late_seen, hold_seen (brecon_slot_alloc)
grant                      grant cycle     alloc_valid, alloc_slot, alloc_ts, then grant_valid,
                                           grant_slot, grant_ts
answers                    grant + 1       done, late, done_slot
reference and base         every cycle     reference_valid, reference_ts, base_valid, base_ts
                                           (brecon_merge)
search stages A to C       every cycle     pair_q, pair_fresh, quad_q, quad_fresh, winner
start decision             ready, start    start_pending, start_slot, start_ts, hold
emission phases            start to read   phase, event_slot, event_fill, busy
=========================  ==============  ================================================================

The merge phase IDLE of the RTL is called SEARCH in the model, because
Murphi enumerations share one name space with the lane state IDLE. The
RTL state LATE is kept apart from DROP.

18.2 What the models leave out
------------------------------

Both models leave out tile enables, absent tiles, truncation flags, word
formats and counters. A slot may time out at any time, and R may expire
whenever the table is empty, where the RTL waits TIMEOUT cycles. The
pipeline model does not tell completion from timeout either, so a start
may happen in any cycle that the other start conditions allow.

The message model has no clock. It leaves out every register stage, the
allocator's pending cycle and the search pipeline, and each tile has a
queue of two writes in place of the lane and bank port registers.

The pipeline model sends hits on lane 0 only, and lane 1 sends empty
fragments. With hits on both lanes the run does not finish within 300 s,
and a lane's write pipeline meets the other lane only through the table
and the allocator. It leaves out bad trailers, cut fragments, ABORT words,
resets and the drop of hits beyond D words, so updates that carry only a
truncation bit are not modelled. The FIFO is a single head word that is
filled just before the edge at which the lane can pop it. Round robin is
free, and a request in C3 may lose in any cycle. Each lane has its own bank
port, so two lanes may write one bank in one cycle. The merge's read stream
is not modelled. Instead, the bank is checked for every hit of the event
in the cycle in which the first read is launched, every later write into
the slot is an error, and the slot may be freed at the end of any SEND
cycle. The model has no liveness check beyond stuck states.

18.3 Results
------------

The results of ``make model`` with two threads on the models of this
revision are given in the following table.

==================  ==========  ===========  =====  ======
Model               States      Rules fired  Time   Result
==================  ==========  ===========  =====  ======
``slot_messages``   1,202,938   9,522,733    56 s   pass
``slot_pipeline``   4,446,073   12,209,207   82 s   pass
==================  ==========  ===========  =====  ======

The pipeline model was also run once outside ``make model`` with hits on
both lanes, one hit per fragment and D = 1. It explored 60,024,952 states
and fired 214,682,096 rules in 1,460 s on two threads without an error.
Neither model found an error, so no bench test follows from them.

18.4 Rules found
----------------

Each model carries switches that each remove one rule, and ``make model``
fails unless every switch gives an error. The rules of the pipeline model
are given in the following table with the error that its switch produces.

=====================  ========================================================  ===========================================
Switch                 Rule in the RTL                                           Error when the rule is removed
=====================  ========================================================  ===========================================
PREVIOUS_COMPARE       a pending request is compared with last cycle's grant     one timestamp in two slots
SEARCH_SEES_GRANT      a grant two cycles before the ready decision makes the    open slot behind R
                       search result stale
READY_SEES_GRANT       no ready decision in the cycle after a grant              open slot behind R
START_SEES_GRANT       a grant in the ready cycle cancels the start              open slot behind R
HOLD_AFTER_START       no grant in the cycle after a start                       open slot behind R
EXPIRY_SEES_GRANT      a grant counts as table activity for the expiry of R      open slot with neither R nor B
STAGE_TAGS             the in-flight test covers the stage registers             accepted hit missing from the bank
SNAPSHOT_WAIT          the entry is read two cycles after the start              table update after the entry was read
=====================  ========================================================  ===========================================

The three grant checks of the merge cover different cycles, and each is
needed. With the start in cycle S, the search freshness catches a grant in
S - 3, the ready decision one in S - 2 and the start itself one in S - 1.
An older slot granted in one of these cycles would otherwise be passed by
the start. The hold keeps S and S + 1 free of grants, because a grant in
S + 1 would still use the late check registered before R moved and could
open a slot behind the new R.

The switches of the message model remove the grant's own table compare,
the base offset of 2,048, the timestamp check of a lane's slot and the wait
for writes in flight.

The models also fix the following details. B is set by the grant that
allocates a slot while R is invalid, and it is cleared when R becomes valid.
A lane pops no word while its allocation request waits. While R is invalid,
open events more than 2,047 crossings apart (possible only with corrupted
timestamps) can still leave one event behind R once the first is emitted,
and this is accepted.
