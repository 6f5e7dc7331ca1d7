.. ============================================================================
..  design_review.rst    Faults found in the plan and their fixes
.. ============================================================================

=======================
Brecon-EB design review
=======================

The plan was reviewed from the requirements and the plan alone, before
design work, by working concrete cases through it and recomputing its
budgets. The following table keeps every fault that could be shown, with
its fix and the testbench run or flow run that covers it. Testbench runs are
named by the testbench's test argument. Rows DR-12 to DR-14 come from a
second reading of the plan done the same way. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two lanes pop headers of crossing 40 one cycle apart. The second
       looks up before the first one's grant is visible and has no grant to
       compare with, so it is granted a second slot. Both slots later time
       out as partial events of one timestamp.
     - high
     - Each request is compared with every grant made since its lookup,
       and requests of a granted timestamp share its slot.
     - order (one timestamp on 2 to 8 lanes at neighbouring pops, and a lookup
       two cycles and one cycle before its timestamp's grant, in the grant
       cycle and one cycle after it), the RTL assertion against two slots
       of one timestamp, make model
   * - DR-2
     - The late-fragment reference starts at 0, so a first header at 3000
       counts as late, and so does every header until the timestamps wrap.
       With events 2,400 crossings apart every second event is dropped.
     - high
     - R is invalid after reset and expires after TIMEOUT cycles of an
       empty table. While it is invalid no header is late.
     - wrap (a first header at 3000, then one at 0 after rst_core_n, quiet
       gaps of 1,000 to 4,200 crossings, a flipped high timestamp bit)
   * - DR-3
     - A slot times out in the cycle in which a hit passes its check. The
       merge's read of that address wins arbitration before the lane's
       write, so the event carries a stale word and the hit is lost
       without a count.
     - high
     - EMIT is set in the register that the lanes check, and the merge
       reads a slot only when no write in flight carries it.
     - make model. Not yet covered at the ports. The timeout run sweeps
       TIMEOUT across a hit's lookup, with and without competing lanes on
       its bank, but no run has been shown to reach a merge read that meets
       a write in flight. The merge's assertion against such a read is
       active in every run.
   * - DR-4
     - A one-bit slot generation returns to its old value after two
       reuses during a long fragment at a short TIMEOUT, and the old
       fragment's hits land in another timestamp's event.
     - high
     - The generation bit is removed. A lane writes only while its slot is
       OPEN with its timestamp and drops and counts the rest of the
       fragment once a check fails.
     - timeout (TIMEOUT 100, a 40-hit fragment whose slot is reused under
       it), malformed (a slot reused under a fragment cut by a FIFO
       overflow)
   * - DR-5
     - The throughput figure counted codeword bytes only, so back-to-back
       frames could never reach 1.0 bytes per cycle.
     - medium
     - The figure counts every byte of back-to-back frames, the sync byte
       included.
     - backlog (frames 2 to 17 of a backlog, 4,096 bytes)
   * - DR-6
     - rst_core_n alone clears the FIFO read pointer while the write
       pointer stands at 6, so stale words are popped. Clearing the write
       half at a core edge can release it inside a write and pop a torn
       header.
     - high
     - Each FIFO half takes both resets through synchronizers in its own
       clock, and the minimum reset length covers three cycles of every
       clock it clears.
     - reset_core, reset_bx, reset_all (assertion and release swept over the
       core edges of one word time, in mid-traffic, with an SPI access right
       after each release of rst_core_n), reset_bx (lanes stalled with
       full FIFOs). The same runs pass on the final netlist of route-03
       (sign-off gatesim). The four reset runs also pass from random flop
       states with seeds 1, 2, 3, 7 and 11 (make reset-random, in CI), and
       fail 18 of 20 with the reset of the slot count removed. Sign-off
       crossings passed on route-03.
   * - DR-7
     - One enabled tile is silent and TIMEOUT is 34 us. About 26 slots
       stay open, the lanes wait for a slot, and every live link FIFO
       overflows within 1.33 us.
     - high
     - TIMEOUT is clamped to 80 * (N_SLOTS - 4) cycles, and a tile that
       misses four events in a row is no longer expected until its next
       header.
     - timeout (tile 6 silent at the largest TIMEOUT while the other links
       carry the workload's traffic, no lost records, tile 6 marked
       absent)
   * - DR-8
     - No output pad meets its Liberty capacitance limit at the 10 pF board
       load, and the 4 mA and 16 mA pads also fail slew.
     - high
     - Every output uses the 30 mA pad, whose tables cover 10 pF. Its
       outside pins are listed as macro pins with that reason, and I/O
       supply pads stand among the outputs.
     - Not yet covered, because the sign-off electrical checks at slow and
       fast need the routed layout.
   * - DR-9
     - With the eight banks in one cluster, the channel beside them holds
       the crossbar, lanes and arrays at about 68% density while the ends
       of the core hold 16%.
     - high
     - The banks are strung along the die in two rows facing a channel
       that runs the whole length. The longest lane-to-bank wire is about
       2 mm, inside the one traversal cycle.
     - run place-05 (channel density and a trial global route, at 32
       slots) and the floorplan check on every layout. In route-05, with
       timing-driven placement at a density of 0.50, the channel's bins
       reach 56% at most after the tree, repair and ECO cells (62% in
       route-04, limit 60%), with no global-route overflow, and C4 setup
       is met at every corner. Release 1.2's layout (route-24) misses the
       bound: two bins, from x 784 to 1,198 um, hold 61% and 64% after
       the ECO (54% at most after placement, 62% after the tree stage),
       while global routing had no overflow and setup is met at every
       corner. route-26 (commit 3c96ca1: shared ties, smaller buffers
       beside the registers, placement density 0.47) holds 57.5% at most
       after the ECO, and the floorplan check passes on it, but it misses
       func setup at slow by 0.099 ns and is not signed off. This is an
       open miss of release 1.2.
   * - DR-10
     - The timer checks out_d against the out_clk rise of the same core
       edge, a zero-cycle hold that fails at the slow corner, and padding
       it away leaves almost no setup.
     - high
     - out_d changes only where out_clk falls. The hold check is moved by
       one core period with a written reason, and out_d, out_frame and
       out_clk come straight from registers beside their pads.
     - every functional run (testbench assertion that out_d and out_frame
       change only where out_clk falls), and sign-off timing of the routed
       layout at every corner (route-04, scripts/out_link.py).
   * - DR-11
     - The macros need 0.85 to 0.94 ns of input hold at the slow corner on
       about 700 pins, which would fill the channel with hold buffers.
     - medium
     - The macro clocks arrive about 0.5 ns ahead of their registers'
       clocks, which also widens the read path's margin.
     - runs cts-03 (macro clocks 0.40 to 0.54 ns early, placement
       parasitics), route-03 (5 macro data pins missed hold by 11 ps at
       most at the fast corner) and route-04 (hold met at every macro pin in
       every mode and corner after the ECO, 1.17% hold buffers).
   * - DR-12
     - While R is invalid every accepted event counts as the oldest. Event
       101 is emitted before 100, R becomes 101, and event 100 then counts
       as 4,095 ahead and holds its slot until the table is otherwise
       empty. A header for 99 fails the same way.
     - high
     - While R is invalid the first allocation sets a base 2,048 crossings
       behind its timestamp, and open slots are ordered from that base. R
       is set when the first slot starts to emit.
     - order (99, 100 and 101 opened out of order after rst_core_n), make
       model
   * - DR-13
     - rst_bx_n alone falls just before a core edge and clears the read
       pointer asynchronously. The read data switches while the lane's word
       register samples it, which yields a false header and can move R far
       enough to drop good events as late.
     - high
     - Each FIFO half sees the other domain's reset only through a
       synchronizer, for assertion too. A lone reset empties the FIFO by
       stepping the read pointer one entry a cycle up to the synchronized
       write pointer. Pointers are cleared only by a four-phase handshake
       that the write half starts while it sees both resets: the read half
       clears its pointer on the synchronized request and acknowledges, and
       both halves stay blocked until the handshake is at rest. Any overlap
       of the two resets, or none, is then safe. Release 1.0 required an
       overlap of 75 ns instead, which this scheme removed.
     - reset_core, reset_bx, reset_all (assertion and release swept over the
       core edges of one word time, then the overlap of the two resets
       swept from a 4 ns gap to 78 ns in 2 ns steps, in both orders, at
       three clk_bx phases, 126 pairs, which fails at 29 of them on the 1.0
       FIFO), the random-state
       reset runs, and the proof link_fifo_fresh without any overlap rule:
       from any start for one reset (task single), for repeated resets at
       their minimum lengths with the clk_bx edges on the core edges or half
       a core period after them (tasks aligned and offset), for repeated
       resets from any start at any phase (task repeated, by k-induction
       with supporting invariants), and with releases shorter than the
       synchronizers (task glitch). The same stimulus finds a stale read in
       the 1.0 FIFO (tasks broken and repeated_broken, which must fail).
       The proof also checks that each half refuses to write or read until
       the handshake is at rest, and make fifo-mutants catches 10 of 13
       mutants of the handshake and shows the other 3 equivalent.
   * - DR-14
     - The shift-clock divider has no defined start, so the first scan_clk
       edge may clock group 1 instead of group 0. The tester then drops
       scan_en at the wrong point and groups capture out of order, and a
       good chip fails on some power-ups. scan_en also has only 10 ns to
       reach every flop between group 3 and group 0.
     - high
     - The divider is held at a defined phase while test_mode is low, so
       the first edge clocks group 0. The tester stops scan_clk between
       the edges of group 3 and group 0 whenever scan_en changes.
     - test_mode (one entry to test mode in mid-traffic, out_clk checked to
       toggle on the scan_clk edges of group 0 in capture, scan_en changed
       only in the pause after group 3)
