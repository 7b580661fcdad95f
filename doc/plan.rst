brownbul_pse implementation plan
================================

brownbul_pse is one slice of the PPPoE session termination engine. It takes
the first 64 bytes of each frame, finds the subscriber among 2,048 sessions,
polices and counts the frame, and returns a verdict. Control frames, lookup
misses and configuration responses leave on the punt path. What is seen at
the ports is specified in *brownbul_pse interface*. This plan says how the
block is built and derives its sizes and margins.

The block is built as one flat level in ASAP7 at 1.125 GHz. At about 47,000
cells and 14 macros a flat run fits the machine, and it spares a budget of
the 888 ps clock across partition boundaries. One frozen, scan-inserted
netlist is implemented in two outlines, the base one and a narrowed one that
gives up a strip along the north edge.

Figures that depend on a run not made yet (cell counts, core size after
synthesis, placed timing) are the plan's estimates, and each will give way to
the figure of the run that measures it, with the run's name. Figures that rest
on the typical-only SRAM view are marked as estimates and stay so.

Units
-----

=================== ================ ==============================================
unit                module           contents
=================== ================ ==============================================
ingress             ``pse_ingress``  input register, header buffer of 12 entries,
                                     issue, refill time sampling, credit return
header parser       ``pse_parser``   Ethernet, two VLAN tags, PPPoE, PPP protocol,
                                     88-bit key, frame class, configuration fields
key hash and lookup ``pse_lookup``   two CRC-10 hashes, eight bank reads, slot and
                                     stash compares, table clear
session update      ``pse_session``  state read, refill, MRU check, token bucket,
                                     counters, forwarding, state write
punt path           ``pse_punt``     admission list, beat writer, queue, punt out
configuration       ``pse_config``   insert and delete with bounded relocation,
                                     parameter writes, reads, responses
verdict             ``pse_verdict``  verdict assembly, verdict FIFO, verdict out
time base           ``pse_timebase`` time-reference toggle and crossing, refill time
=================== ================ ==============================================

The top is ``brownbul_pse``. Macros, clock gates and synchronizers sit behind
wrappers: ``pse_bank_ram`` (instances ``u_bank_w<way>_b<bank>``, way 0 and 1,
bank 0 to 3), ``pse_state_ram`` (``g_state[0].u_state`` to ``g_state[3].u_state``
in ``u_session``, called S0 to S3 below), ``pse_punt_ram`` (``g_queue[0].u_punt`` for the even beats and
``g_queue[1].u_punt`` for the odd ones, in ``u_punt``), ``pse_clock_gate``
(one ``ICGx1_ASAP7_75t_L``) and ``pse_sync`` (two flops without reset). The
macro inside each SRAM wrapper is ``u_ram``, and the floorplan script finds
the macros by these names.

Pipeline
--------

Cycle 0 is the cycle in which ``hdr_valid`` is high for the frame, and a frame
that meets no other item follows this schedule.

===== ============= ===========================================================
cycle unit          work
===== ============= ===========================================================
0     port          header, length and port on the west pins
1     ingress       input register, entry written at the end of the cycle
2     ingress       issue of the oldest waiting item, refill time sampled,
                    buffer read, tag and type decode
3     parser        key, frame class and configuration fields registered
4     lookup        two bucket hashes, bank address along the bank row, taken
                    by the banks at the end of the cycle
5     lookup        bank words out, bank and way select, two 200-bit buckets
                    registered at the compare point
6     lookup        slot and stash compares, hit and session index registered
7     session, punt state address taken by the four state macros, punt
                    admission or release of the buffer entry
8     session       record out, stored time subtracted, four partial products
                    of the refill, all registered
9     session       refill sum and clamp, both candidates and their conform
                    bits, MRU check, forward detect
10    session       candidate select, token subtract, counter adds, state
                    write taken at the end of the cycle
11    verdict       verdict assembly into the FIFO, or into the output register
                    when the FIFO is empty
12    verdict       verdict on ``verdict_data``
===== ============= ===========================================================

The banks take their address in cycle 4 and give their word in cycle 5, since
a macro's output is valid only in the cycle after the read. If the lookup
needs a fourth stage, ``LOOKUP_STAGES`` in the shared package goes from 3 to
4, the later cycles move by one, and the latency becomes 13 cycles, the
specification's limit.

Issue rule
~~~~~~~~~~

An item is a frame, a refresh slot or a configuration frame. Each item reads
its record at the end of its cycle 7 and writes it at the end of cycle 10,
three edges later. An item issued three cycles after another would read on
the edge at which the earlier one writes, and a state macro has a single port.
The ingress therefore issues items two cycles apart, or four or more, and
never one or three. Only neighbouring items can clash, since two gaps of at
least two add up to four or more. Back-to-back items run at one per two
cycles, and a frame with nothing ahead of it is issued in its cycle 2 and has
a latency of 12 cycles.

Forwarding
~~~~~~~~~~

With a gap of two, the later item reads its record before the earlier item
writes it. The write and the result register are both taken at the end of the
earlier item's cycle 10, the later item's cycle 8, so the later item finds the
result in a register in its cycle 9. With a gap of four or more the read
follows the write, and only the item issued two cycles earlier is forwarded.

The forward detect compares the session index with that item's index and is
qualified by its write valid bit. The bit is set for a data frame that hit, a
refresh slot and a configuration state write, and it is 0 when nothing was
issued two cycles earlier, so that nothing is forwarded across a hold.

Cycle 9 forms two refilled token counts, each clamped to the burst, and cycle
10 only chooses between them:

- the stored candidate, from the record read in cycle 8 and the ticks elapsed
  since its stored time,
- the forward candidate, from the registered result of the item two cycles
  ahead. That item's stored time is its issue time. A tick lasts about 230
  core cycles, so the elapsed time is 0 or 1 tick, and this candidate needs an
  add of the rate instead of a product.

Rate, burst, MRU and the flags come from the record read in cycle 8 for both
candidates, since nothing that changes them runs two cycles ahead of a frame.
The counters come from the same source as the chosen candidate.

Memories
--------

============= ==================== ===== ======================================
use           macro                count organization
============= ==================== ===== ======================================
cuckoo table  ``fakeram7_256x256`` 8     2 ways x 4 banks x 256 buckets, one
                                         bucket per word
session state ``fakeram7_2048x39`` 4     one 156-bit record per session
punt queue    ``fakeram7_64x256``  2     128 beats, even and odd in separate
                                         macros
============= ==================== ===== ======================================

A bucket address is 10 bits in each way. Bits 9:8 select the bank and bits
7:0 the word. Slot 0 of a word is bits 99:0 (key 87:0, session index 98:88,
valid 99), slot 1 is bits 199:100 in the same order, and bits 255:200 are
written as 0 from tie cells.

The record fields are those of *brownbul_pse interface*, section Session
record. The four state macros hold consecutive 39-bit parts of it at the same
address, and S0 and S1 hold the fields that the update loop changes by
arithmetic.

====== =========== ============================================
macro  record bits fields
====== =========== ============================================
S0     38:0        bytes 38:0
S1     77:39       bytes 39, tokens, mru
S2     116:78      packets, time 6:0
S3     155:117     time 15:7, rate, burst, police, block
====== =========== ============================================

The punt queue is a ring of 128 beats. Bit 0 of the write and read pointers
(``write_ptr`` and ``read_ptr``, ``PTR_W`` = 8 bits) selects the macro and
bits 6:1 are the address, so consecutive beats alternate between the macros.
Bit 7 takes part only in the compare of the two pointers. A message is three
beats (header bytes 0 to 31, 32 to 63, metadata), and the room is counted in
messages, 42 of them.

Each beat that the writer takes is registered (``store_data``, behind its
own clock gate, with ``store_valid`` and ``written_ptr``) and written into
its macro in the next cycle, so the macros' 256 write pins are driven from
flops alone. Without the stage the header copy select and the metadata
select ran straight into both macros, and the layout's write window was
shorter than the spread of those paths (DR-28 in *brownbul_pse design
review*). ``written_ptr`` is ``write_ptr`` one cycle late, so it addresses
the queue write, and the read side compares ``read_ptr`` with it: a beat is
readable from the cycle after its queue write. When the queue write and a
read want one macro, the write wins and the read waits a cycle, after which
the next write goes to the other macro.

The kit's models of the two larger macros OR each write into the stored word,
and the 64x256 has none, so the testbench and gate-level runs use the
block's models with a plain write and an output unknown outside the cycle after a read.

Policer arithmetic
------------------

The definitions are in *brownbul_pse interface*, section Token bucket, and the
widths and units follow from the time reference and the record.

============================ ========================================== ================
quantity                     derivation                                 value
============================ ========================================== ================
tick                         64 periods of 3.2 ns                       204.8 ns
wrap of the stored time      65,536 ticks                               13.42 ms
refresh visit of each record 2,048 records x 4,096 cycles at 1.125 GHz  7.46 ms
refresh cost                 one slot in 4,096 / 2 = 2,048 issue slots  0.05% of slots 
largest token count          (2^24 - 1) tokens of 1/256 byte            65,535.996 bytes
rate unit                    1/256 byte per 204.8 ns                    152.6 kbit/s
largest rate                 65,535 units                               10.0 Gbit/s
largest burst                4,095 units of 16 bytes (4,096 tokens)     65,520 bytes
largest frame cost           16,383 bytes x 256                         4,194,048 tokens
============================ ========================================== ================

The refresh pass comes 5.96 ms before a stored time could wrap, far more
than any wait for a slot. The throughput left is 562.2 Mpps at 1.125 GHz and
562.8 Mpps at the 888 ps period that the testbench runs, against the
specification's 562. The largest burst, 16,773,120 tokens, fits the 24-bit
token field.

The refill loses no fraction, because the stored time moves in whole ticks
and each tick earns ``rate`` tokens. The datapath is split so that no
cycle holds a full multiply:

- cycle 8 subtracts the stored time from the issue time and forms the
  products of the 16-bit rate with each 4-bit group of the elapsed ticks,
- cycle 9 adds the four shifted products to the stored tokens (up to 33 bits)
  and clamps the sum. The cap is a multiple of 4,096, so the clamp compares
  bits 32:12 with ``burst``,
- cycle 9 also checks both candidates against the cost, whose low eight bits
  are zero, so the check and the subtract need only token bits 23:8.

A refresh slot runs the same stages with no cost and stores the refilled
tokens and its issue time. A parameter write enters cycle 9 with a full bucket.

Frames, refresh slots and configuration frames sample the refill time in their
issue cycle, from one counter. A later item therefore cannot carry an earlier
time than one ahead of it, and the elapsed time cannot go negative.

Buffers and flow control
------------------------

Header buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

An entry holds ``hdr_data``, ``hdr_len`` and ``hdr_port`` (530 bits). It is
written at the end of cycle 1 and released in cycle 7 for a frame that is not
punted, or when the beat writer copies beat 1 of a punted frame or of a
configuration response. The copy reads through a second port. A released entry's
credit goes out in the next cycle, and releases that meet are returned in
consecutive cycles.

The depth is the sum of the worst cases of the three places where a credit
can be while frames arrive at one per two cycles:

- 4 for frames between header in and their punt decision (cycles 0 to 7),
- 4 for admitted punts that the writer has not yet copied past beat 1. The
  admission list has 4 places, and a punt admitted into the fourth place
  waits for three messages of three beats, so its entry is released in cycle
  17 at the latest,
- 4 for the credit loop: the release, the ``hdr_credit`` register, the port
  parser's register before it sends on the credit, and one pulse that
  waits a cycle when a cycle-7 release and a copy release meet.

The sum is 12 entries and 12 credits, with some margin because the three terms
do not all peak in the same cycle. The buffer costs 6,360 flops.

Verdict FIFO
~~~~~~~~~~~~

A verdict place is counted from the frame's issue (cycle 2) until its verdict
moves on the port (cycle 12 at the earliest), 11 cycles. At one frame per two
cycles the frames issued in the last 10 cycles and the one being issued hold 6
places with ``verdict_ready`` high, so fewer than 6 would throttle the block.
The buffer has 8, which keeps the full rate through a low on ``verdict_ready`` of
up to about four cycles. The output register is the eighth place and the
other seven are flops in the refill zone. Configuration frames take a place,
and refresh slots do not.

Punt path
~~~~~~~~~

The writer puts one beat a cycle into the queue, so the punt path carries
one three-beat message every three cycles, 375 M/s. Two 100GbE ports at
minimum frame size (84 bytes on the wire) give 297.6 Mpps, one frame per
7.56 cycles on each port. Two ports in step deliver pairs issued two cycles
apart, so the issue gaps alternate between 2 and about 5.6 cycles, and the
second punt of a pair waits in the admission list for the busy writer:

- a punt is admitted in its cycle 7 if fewer than 4 places are in use and
  fewer than 42 messages of queue room are reserved,
- the writer takes the oldest admitted message, no earlier than the cycle
  after its admission, and writes its three beats in consecutive cycles,
- a place is freed in the cycle of the third beat, and the queue room when
  the third beat moves on ``punt_data``,
- a punt that finds no place or no room is dropped and counted, and its
  entry is released in cycle 7.

Over one pair the writer is busy for 6 of the 7.56 cycles, so the list holds
at most two messages at that load. With all frames missing at one per two
cycles, the writer takes one message in three cycles and the rest are
dropped and counted, while issue stays at one frame per two cycles.

``punt_data`` leaves from a 256-bit output register that holds its beat while
``punt_ready`` is low. Consecutive beats lie in different macros, so in each
cycle the read side reads the beat that the register takes next from one
macro and the beat after it from the other. Whether ``punt_data`` moves or
not, the beat that the register needs in the next cycle is then on a macro
output, and the reads are decided from registers only. ``punt_ready`` steers
only the register's load, its valid and last bits, the read pointer, the beat
count and the room count, so it reaches no macro pin and no clock gate
enable.

The head is not read again when the register is empty and takes it for
certain, and the beat after it is read only when the head can be taken.
While two or more beats are queued, both macros are read in every cycle that
the queue write leaves them, where a single fetch would read one. A beat that
the writer takes in cycle c is written into its macro in cycle c + 1 and is
on ``punt_data`` in cycle c + 4 at the earliest. ``punt_last``
comes from the read side's beat count. After a core reset the queue and the
count start empty, and the host path discards a message of which it holds
fewer than three beats.

Configuration
-------------

The ingress recognizes a configuration frame at the head of the header buffer
from its port and type field, so no later frame can be issued ahead of it.
The frame then goes through these steps:

- In the first cycle in which it could be issued, it reserves one admission
  place and one message of queue room, so that earlier punts cannot take
  them. Without room it is dropped, counted in ``cfg_drops`` and answered
  only by its verdict.
- It waits until the last earlier item has passed its cycle 10, and is then
  issued.
- ``pse_config`` runs the operation from its cycle 4. No lookup runs during
  a relocation, so the entry in hand needs no compare.
- A parameter write or counter read passes ``pse_session`` as a pseudo-item
  at the cycle-7 stage, with the configuration frame's issue time.
- The response takes the reserved place, with beats 0 and 1 from the
  configuration frame's buffer entry. No item is issued until then.

The longest hold, from the configuration frame's issue to the next item's
issue, is an INSERT with 8 moves, and the testbench checks it against 96
cycles. The steps below are the plan's estimate of the worst case.

========== ================================================================
cycles     step of an INSERT with 8 moves
========== ================================================================
6          issue to the presence check of the key in both buckets and stash
8 x 8 = 64 8 moves, each a hash of the displaced key, a bucket read, a slot
           choice and a write
4          stash write, response fields, response into its place
2          next issue under the issue rule
76         total, against the budget of 96
========== ================================================================

A refresh request that falls in a hold waits for its end, and at 96 cycles
against one request per 4,096 none is lost.

Clocks and resets
-----------------

============ ====== ========= ============================ ====================
clock        period frequency pin                          registers
============ ====== ========= ============================ ====================
``core_clk`` 888 ps 1.125 GHz south, bank channel near the all other registers
                              middle
``tref_clk`` 3.2 ns 312.5 MHz south, refill zone           toggle, two reset
                                                           synchronizer stages
============ ====== ========= ============================ ====================

The two clocks are asynchronous to each other.

Time reference
~~~~~~~~~~~~~~

The toggle flips on each rising edge of ``tref_clk``, so each level lasts
3.2 ns, which is 3.6 core periods. It crosses into ``core_clk`` through
``pse_sync`` (two flops), which samples each level at least three times, so
no edge is lost. The core counts both edges of the synchronized bit in a 6-bit
prescaler and advances the 16-bit refill time when the prescaler wraps, once
in 64 ``tref_clk`` periods. After a core reset the first sample only sets
the reference level, since the level seen before the reset can be stale. This
is the only crossing, bounded by ``set_max_delay`` of one core period with its
hold check removed.

Resets
~~~~~~

``core_rst_n`` and ``tref_rst_n`` are each synchronized in their domain and
then act synchronously, since no ASAP7 scan flop has an asynchronous reset.
Only control registers carry the reset (valid bits, pointers, counters, state
machines), and data registers are made harmless by their valid bits. A clock
gate in front of a register with a reset is enabled while the reset lasts.

The minimum lengths are those of *brownbul_pse interface*, section Resets,
counted while the clock of the domain runs:

- ``core_rst_n``, 8 core cycles. The logic needs one cycle to sample the
  pin at any phase, two synchronizer stages, whose output drives the reset
  of every register directly, and one cycle of reset at each register, 4 in
  all. The other 4 cover the port parser, which clears its credit count
  from the same pin through its synchronizer.
- ``tref_rst_n``, 4 ``tref_clk`` cycles. One to sample the pin, two
  synchronizer stages and one cycle at the toggle flop.

A core reset alone empties the header buffer, the pipeline, the verdict FIFO,
the admission list, the punt queue and the stash, and clears the sequence
number, the refill time, the refresh pointer and the drop counters, while the
time-reference domain keeps running. After release the lookup writes 0 into
row r of all eight banks in cycle r, for 256 cycles, and then the 12 credits
go out one per cycle. ``hdr_valid`` is ignored until the first credit. Session
records keep their contents, and a stored time from before the reset at worst
fills its bucket.

A time-reference reset alone forces the toggle low and holds it there. The
refill time stops, and frames keep flowing with no refill until the reset
ends. If the toggle was high when the reset arrived, its fall counts as one
edge, 1/64 of a tick.

Test modes and constraints
--------------------------

================== ================= ================== ======================
constraint set     clocks            ``scan_en``        used for
================== ================= ================== ======================
flow               888 ps and 3.2 ns free               placement, clock tree,
                                                        repair, routing
sign-off ``func``  888 ps and 3.2 ns 0 by case analysis functional timing
sign-off ``shift`` 10 ns on both     free               scan shift at 100 MHz
================== ================= ================== ======================

OpenSTA passes no clock edge through an ICG whose test enable is held at 1.
The flow and the shift mode therefore leave ``scan_en`` free, so that every
register behind a gate is timed and repaired in both modes.

Scan is full, in 9 chains. Chains 0 to 7 hold the ``core_clk`` registers,
about 1,500 each (the plan's estimate), and chain 8 the three ``tref_clk``
registers. Chains are stitched by location after global placement, and none
ends on a synchronizer's first stage. Flops are mapped to ``DFFHQN`` and
replaced by the ``SDFH`` of the same drive, which has only QN, so a chain
inverts at each flop.

Each register group with a shared enable is clocked through
``pse_clock_gate``, an ``ICGx1_ASAP7_75t_L`` with its test enable on
``scan_en``. The logic behind a gate is equal to the same logic with a plain
enable, so equivalence proves the gates as enables.

Floorplan
---------

Outline
~~~~~~~

The core comes from 42% utilization, counted as the cell area of the
scan-inserted netlist plus the macro area over the core area, at 5:1 with the
long axis east to west. The macro area from the LEF sizes is:

==================== ============= ===== ==========
macro                size (um)     count area (um2)
==================== ============= ===== ==========
``fakeram7_256x256`` 33.25 x 84.0  8     22,344.0
``fakeram7_2048x39`` 20.33 x 166.6 4     13,547.9
``fakeram7_64x256``  33.25 x 46.8  2     3,112.2
total                              14    39,004.1
==================== ============= ===== ==========

With about 8,000 um2 of cells (12,000 scan flops at 0.36 um2 are 4,400 of
it) the plan estimated a core of 47,004 / 0.42 = 111,900 um2, about
748.0 x 149.6 um.

The outline is now fixed at the figures that the frozen netlist gave, so that
a resynthesis or an ECO moves neither the outline nor the pins. The
scan-inserted netlist of the RTL freeze has 7,590.8 um2 of cells (every plain
flop counted as the scan flop that replaces it) and 39,004.1 um2 of macros,
46,594.9 um2 in all. At 42% and 5:1 the core is then:

========================= ======================================= ==========
figure                    derivation                              value
========================= ======================================= ==========
core area                 46,594.9 / 0.42                         110,940 um2
core width                sqrt(110,940 x 5), on the 0.054 um site 744.768 um
base core height          744.768 / 5, on the 0.270 um row        149.040 um
strip                     12.5% of 552 rows, 69 rows              18.630 um
narrowed core height      149.040 - 18.630                        130.410 um
margin, each side         four rows                               1.080 um
base die                  746.928 x 151.200                       112,935 um2
narrowed die              746.928 x 132.570                       99,020 um2
========================= ======================================= ==========

The base outline places at 41.98% and the narrowed one at 47.97% (floorplan
report of the RTL freeze). The base die stays within the 113,000 um2 that the
specification allows.

The narrowed outline keeps the width and gives up the north strip. All
macros and all west and east pins stay below that strip in the base outline
too, so the narrowed run keeps the macro placement and the pins of the three
kept edges. It is laid out from the base outline's scan-inserted netlist,
with the same chains, and its standard cells are placed again.

Stacks against the height
~~~~~~~~~~~~~~~~~~~~~~~~~

Each stack of macros is summed with its channels and gaps against the narrowed
height of 130.9 um. The banks and the state macros stand flush with the south
edge of the core, so no thin rows lie under them.

============ ================================================ ======== ============
stack        parts (um)                                       sum (um) left (um)
============ ================================================ ======== ============
state column S0 20.33, channel 20, S1 20.33, gap 2, S2 20.33, 123.3    7.6, blocked
             channel 20, S3 20.33
bank         84.0                                             84.0     46.9 of rows
punt pair    rows 69.0 under it, macro 46.8, clearance 15.1   130.9    0
============ ================================================ ======== ============

The column fits while the narrowed core is at least 123.3 um high, that is
while the scan-inserted cell area is at least 2,700 um2. A punt macro on a
bank would need 84 + 2 + 46.8 = 132.8 um, so the punt macros stand in the west
zone with no macro under them. Their clearance holds the punt output register
under the north pins in both outlines.

Row along the width
~~~~~~~~~~~~~~~~~~~

============ ====================================================== ==========
zone         contents, west to east                                 width (um)
============ ====================================================== ==========
west zone    input register, header buffer, parser, hash, and the   120.0
             punt pair (33.25 + 20 + 33.25) centred at its north
             end with 16.75 um on each side
bank row     8 banks x 33.25 and 4 channels x 20, in four facing    346.0
             pairs whose backs touch
refill zone  refill, verdict assembly and FIFO, time base           99.2
state column S0 to S3 rotated, long axis east to west               166.6
east strip   verdict output register and ``verdict_ready``          16.2
total                                                               748.0
============ ====================================================== ==========

The refill zone takes whatever width the first synthesis adds or removes, and
the 2 um row halo at each end of the bank row lies in the neighbouring zones.
A gap between a macro and the core edge or another macro is 0, at least
14 um, or blocked to placement, because rows in a narrower gap get no tap.

Placement of the macros
~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM has its pins on one edge on M4, with read data at one end, write
data in the middle and address and control at the other end.

- Banks stand upright on the south edge in four facing pairs, west to east
  way 0 banks 0 and 1, way 0 banks 2 and 3, way 1 banks 0 and 1, way 1 banks
  2 and 3. The west bank of a pair is mirrored, and the shared 20 um channel
  holds the hold buffers and the bank select. Address and control are at the
  north end, nearest the lookup rows.
- The compare point, stash, lookup pipeline and configuration unit sit above
  the bank row around the boundary between the ways, at most about 130 um
  from any channel. The key, not the 512-bit bus, travels east.
- The state macros lie rotated at the east end, S0 and S1 facing the lower
  channel and S2 and S3 the upper one. All four are turned with address and
  control at the west end, where the index arrives. Cycles 8 to 10 sit in the
  channels, with the token and byte update in the lower one.
- The punt macros stand upright at the north end of the west zone, facing
  their channel, with address and control under the punt pins.

The floorplan checker holds both outlines to these rules, with each macro's
orientation found from the position of its ``clk`` pin.

Pins
~~~~

===== ====================================== ====== ===========================
edge  pins                                   layers placement
===== ====================================== ====== ===========================
west  header in and ``hdr_credit`` (532)     M4, M6 0.128 um apart, from 2 um
                                                    above the core's south edge
east  verdict out and ``verdict_ready``      M4, M6 0.384 um apart, centred on
      (130)                                         the narrowed height
north punt out, ``punt_last``,               M5, M7 0.32 um apart, centred
      ``punt_ready`` (259)                          over the punt pair
south ``core_clk``, ``core_rst_n``,          M5, M7 mouth of the channel of
      ``scan_en``                                   way 1 banks 0 and 1
south ``tref_clk``, ``tref_rst_n``, chain 8  M5, M7 refill zone
south chains 0 to 7                          M5, M7 two in the west zone, one
                                                    by each bank channel, two
                                                    in the refill zone
top   ``VDD``, ``VSS``                       M9     the M9 straps
===== ====================================== ====== ===========================

Pins alternate between their two layers. On the west edge each layer has a
pin every 0.256 um, and the 532 pins reach from about y = 3 to 71 um, below
the punt pair. The north pins keep order and pitch and move with the edge. PE and
PO are the punt macros.

.. code-block:: text

   north: punt out over the punt pair (moves down with the edge when narrowed)
   +---------------------------------------------------------------------------+
   | north strip, 18.7 um, standard cells, given up in the narrowed outline    |
   +---------------+-----------------------------------+-----------+-----------+
   | [PE] ch [PO]  | lookup pipeline, compare point,   | refill,   | S3 down   |
   |               | stash, configuration              | verdict   |   channel |
   | input         +--+--+--+--+--+--+--+--+--+--+--+--+ assembly  | S2 up     |
   | register,     |b0|ch|b1|b2|ch|b3|b0|ch|b1|b2|ch|b3| and FIFO, | S1 down   |
   | header buffer |   way 0 banks   |   way 1 banks   | time base |   channel |
   | parser, hash  |  |  |  |  |  |  |  |  |  |  |  |  |           | S0 up     |
   +---------------+--+--+--+--+--+--+--+--+--+--+--+--+-----------+-----------+
   west: header in   south: core_clk in the way 1 b0/b1 channel   east: verdict out

Power grid
----------

The grid runs from the cell rails on M1 and M2 up to a mesh on M8 and M9,
whose M9 straps are the ``VDD`` and ``VSS`` block pins. Signals use M1 to M7.
Each layer carries both nets side by side, and the pitch below is that of
one net.

====== ========== ========== ========== ==================================
layer  direction  width (um) pitch (um) use
====== ========== ========== ========== ==================================
M1, M2 horizontal 0.018      0.54       rails along the rows
M5     vertical   0.12       5.4        straps over the logic
M6     horizontal 0.288      5.4        straps over the logic
M7     vertical   0.544      21.6       landings between M6 and M8
M8     horizontal 1.6        21.6       mesh
M9     vertical   1.6        21.6       mesh and block pins
====== ========== ========== ========== ==================================

The rails join M5 through a via stack at every crossing, and each strap layer
joins the one above. The vias from M6 to M7 are laid at a cut pitch of
0.34 x 0.08 um and those from M8 to M9 at 0.114 um, because pdngen's default
arrays break the kit's V6 spacing of 45 nm and the GDS check. The kit gives
M8 and M9 no resistance, so the flow sets one before its drop analysis.

Macro grids
~~~~~~~~~~~

- An upright macro (the banks and the punt macros) has its M4 supply bars
  east to west. Its grid crosses them with M5 straps, 0.12 um at 2.7 um, 12
  of each net over a macro. The grid keeps a 2 um halo, so that the core M5
  straps, which run parallel to the pin edge, stay off the pins.
- A rotated state macro has its bars north to south, parallel to M5. Its grid
  crosses them with M6 straps, 0.288 um at 2.7 um, 8 of each net, joined to
  the bars by stacks through M5 and to M7 above. The strap pair nearest the
  pin row ends at least 0.4 um short of it, since via stacks closer than that
  block the vias that the router drops on the pins.
- The rotated grid has no halo, so the core straps run on to the edge of each
  state macro. With a 2 um halo the core M5 straps stopped short of the last
  row before the halo, and that row's rail was fed only from the ends of the
  state column.

Current and drop
~~~~~~~~~~~~~~~~

The grid is sized at the power of the sign-off workload, 92.1 mW in full
sign-off run 2, which is 131.6 mA in each net at 0.7 V. Sign-off adds the
specification's SRAM figures (3, 2 and 1 mW) to each macro's Liberty
power, so the macros draw 78.6 mW of it and the logic 13.5 mW. The SRAM
figures are estimates, and so are the currents below.

=========================== ========== ==================== ===============
load                        current    carried by           per strap
=========================== ========== ==================== ===============
whole block                 131.6 mA   35 M9 straps         3.8 mA
M9 down to M8               131.6 mA   245 via arrays       0.54 mA
bank macro, 6.2 mW          8.8 mA     12 M5 macro straps   0.73 mA
state macro, 5.2 mW         7.5 mA     8 M6 macro straps    0.94 mA
punt macro, 4.2 mW          6.0 mA     12 M5 macro straps   0.50 mA
logic, 0.26 uA/um2 mean     19.3 mA    core M5 straps       at most 0.25 mA
logic in the state channels 0.16 and   31 core M5 straps in 5 and 12 uA
                            0.36 mA    each channel
=========================== ========== ==================== ===============

The logic figure per strap is for the densest zone (the refill zone,
0.31 uA/um2) over a 5.4 um strip of the full core height. The kit's LEF
gives no current limit, so these figures serve the drop only.

The rails are the most resistive part of the grid. A rail is M1 and M2
tied together, 27.9 ohm/um from the kit's 70.4 and 46.2 ohm/um at 0.018 um.
A rail segment of length s between two straps of its net, loaded with i per
um, drops i r s^2 / 8 at its middle. The rows next to a state macro's halo
hold the buffers that drive the macro pins and are dense, about 2 uA/um2, or
0.58 uA per um of rail. Between straps 5.4 um apart such a rail
drops 0.06 mV, and a single macro clock buffer of 26 uA midway adds about
1 mV. Fed only from the nearest straps outside the state column, 178 um
apart, the same rail would drop about 64 mV. Every rail must therefore be
crossed by M5 straps of its net at most 5.4 um apart, in the channels
between the state macros too.

The static drop limit is 3% of the 0.7 V typical supply, 21 mV per rail,
with each net fed along its M9 pins as sign-off does. The block keeps well
inside it because the chip's grid adds to it.

=================== =============== =============== ============================
state macro halo    VDD             VSS             run
=================== =============== =============== ============================
2 um                29.0 mV, 4.15%  51.0 mV, 7.28%  full sign-off run 2
none (estimate)     7.4 mV, 1.05%   7.1 mV, 1.01%   IR proxy on run 2's layout
                                                    (*Static IR drop of the
                                                    base outline*)
=================== =============== =============== ============================

With the 2 um halo the worst drop lay on the four rails that no strap
crossed, next to the halos in the two state channels. Without it the state
column drops at most 2.3 mV, and the worst drop is 7.4 mV at a clock leaf
buffer in the channel of way 0 banks 2 and 3. The second row comes from the grid rebuilt on
run 2's routed database, and the sign-off check of a routed run with this
grid replaces it.

Timing
------

Budgets
~~~~~~~

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
The SRAM figures come from a typical-only view with a 10% derate.

=============================================== ==============================
item                                            figure
=============================================== ==============================
period                                          888 ps
uncertainty, setup and hold                     27 ps, 8 ps
SRAM clock to output (estimate)                 218 ps typical, 240 ps derated
SRAM setup (estimate)                           50 ps, 55 ps derated
SRAM input hold (estimate)                      50 ps at every corner
flop setup at SS (``SDFHx1``, LVT)              about 35 ps
flop clock to output at SS                      about 80 ps
clock OCV on the tree below the common point    about 25 ps
hold delay cells on an SRAM input, at SS        about 100 ps
left after an SRAM read, to a flop (estimate)   about 560 ps
left from a flop into an SRAM (estimate)        about 600 ps
left from flop to flop                          about 720 ps
=============================================== ==============================

Port budgets count from the mean clock arrival at the registers. Every output
leaves from a register next to its pin, and the header inputs enter one.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF.

========== ========================================= ==========================
external   ports                                     left inside the block
========== ========================================= ==========================
360 ps in  ``hdr_valid``, ``hdr_data``, ``hdr_len``, 501 ps to the register
           ``hdr_port``
400 ps out ``hdr_credit``, ``verdict_valid``,        461 ps from the register
           ``verdict_data``
400 ps in  ``verdict_ready``                         461 ps to the registers
445 ps out ``punt_valid``, ``punt_data``,            416 ps from the register
           ``punt_last``
445 ps in  ``punt_ready``                            416 ps to the registers
2 ns       all ports in ``shift``                    against 10 ns
========== ========================================= ==========================

Hard paths
~~~~~~~~~~

- The 512-bit header enters a register at the pins, and its write fan-out to
  12 entries and the two read selects stay inside the west zone.
- The bank address in cycle 4 passes two CRC-10 trees and up to about 350 um
  of the bank row before the SRAM setup.
- The bank return in cycle 5 passes two 2:1 selects and up to 130 um to the
  compare point after the SRAM read.
- The state address in cycle 7 selects among the frame's index, the refresh
  pointer and the configuration index and travels about 270 um east.
- The record out in cycle 8 takes a 16-bit subtract and four 16 x 4 products
  after the SRAM read, and cycle 9 sums them with the tokens and clamps.
- The update loop in cycle 10 runs the candidate select, the token subtract
  and the 40-bit byte add into the state macros and the result register. The
  two candidates exist because an add, clamp, compare and subtract in series
  did not fit the period.
- ``punt_ready``, arriving 445 ps late, fans out to 274 flop inputs
  (``make ready-cone``), of which 256 are the data bits of the punt output
  register.

Long paths are fixed in the RTL until placed timing at SS, with scan flops,
clock gates, OCV and uncertainty, is within about 5% of the period.

Clock tree and Vt
~~~~~~~~~~~~~~~~~

The ``core_clk`` pin sits on the south edge at x = 337.360 um, at the mouth
of the bank channel. From there the tree climbs the channel and spreads east
and west along the long axis, to the header buffer in the west zone and to
the session, verdict and punt logic in the east. It is built as follows:

- The tree builder balances levels across all 65 clock gates and the
  ungated registers, so that a gate's subtree is as deep as its neighbours'.
  Leaf clusters hold at most 12 sinks within 30 um, since 20 sinks in 50 um
  gave 143 ps of slew in the bank rows. Clock wires are estimated on M5.
- Clock gates sit where the placer puts them, beside their registers. No
  gate gets a delay cell on its clock pin. A gate whose enable arrives late
  gets its enable from a register instead, as the parser gate does (DR-27),
  and the remaining late enables, those of the four punt list gates, are
  listed by the tree stage and closed by setup repair.
- The 14 macros are taken off before the tree is built. Each gets its own
  BUFx8 at its clock pin, which joins the register tree's net that puts the
  macro nearest the median clock arrival of its registers (a state macro
  counts its launching registers only, because the update loop into its
  write pins is the slowest path). A punt macro counts its launching
  registers, the ``store_data`` stage of DR-28, and is clocked 45 ps at SS
  ahead of them, since its write pins see their clock-to-output alone. Each
  macro tries five nets within 40 um, and up to three between 40 and 60 um
  where none near comes within 10 ps of its goal, and keeps the one that the
  estimate puts nearest. A macro whose read side then lacks setup slack
  joins an earlier net. There are no delay cells in front of a macro's
  buffer. The state macros in the east column have no ungated net within
  60 um (the registers around them are gated), so their buffers' wires get a
  repeater every 60 um at most.
- The header input registers' gate joins the ungated net that clocks them
  about 30 ps at SS before the mean of all registers, because the header
  inputs' minimum delay counts from the mean and their short paths would
  otherwise need hold cells.
- Long trunk nets are split where their far load sees more than 30 ps of
  wire, and late repeater branches are joined one level up.
- After routing, the second ECO round takes each remaining clock offset from
  the tree itself, on sign-off's extraction: a clock cell (a macro's buffer,
  a leaf buffer or a clock gate) moves by its clock input to a net of the
  same tree within 40 um. Macros whose write side lacks setup move later,
  subtrees of port registers that stand more than 36 ps from the mean move
  towards it, and clock gates whose registers capture with less than 10 ps
  move later, as the punt store gate does in the narrowed outline. After the
  slow leaf split, a port register still more than 36 ps early goes behind
  clock buffers in series until it is within 10 ps of the mean, and one
  still more than 36 ps late has its leaf's buffer moved one stage up; the
  round stops where a port register is over the 44.4 ps limit at its own
  estimate.

Hold is repaired without margin at the tree stage, with 5 ps at global
route, and with 5 ps in both post-route ECO rounds on sign-off's extraction.
In the second round, the registers on a clock leaf that the round changed
take 8 ps more hold uncertainty, since that leaf is estimated from its
placement until it is routed. A hold round after it reads sign-off's
extraction of the routed second round and repairs hold with 5 ps where it
is missed there, routing only the nets that it changes; where nothing is
missed it leaves the database as it is.
The first ECO round first takes out every hold cell with 10 ps more hold
slack than its own delay. These margins come from release 1.1's base layout,
where the tree stage's estimate read hold 22.9 ps below sign-off at the
median hold cell, and from the second ECO round's estimate, which stays
within a few ps of the routed result. HB delay cells are allowed for hold
repair only, and their SS delay is the 100 ps of the budget. The derivation
and the measured figures are in the run record of the clock network and hold
recovery.

Cells are LVT first, flops and clock buffers included. SLVT is used where a
path needs it, for at most 25% of the cells.

Size
----

The unit estimates below were made before the RTL. The header buffer of 12
entries of 530 flops with two read ports puts the ingress well above the other
units.

=================================== ============= =============
unit                                flops         cells
=================================== ============= =============
ingress and header buffer           6,900         11,500
parser                              300           4,000
hash, lookup and stash of 8         1,500         6,000
session update                      700           3,500
verdict                             1,300         2,500
punt path                           900           2,800
configuration                       400           4,000
time base, resets, clock gates      100           200
synthesized total                   about 12,100  about 34,500
=================================== ============= =============

The first synthesis gave far more, because the ORFS mapping for ASAP7 at this
clock (no ABC, flat adders) and the two read ports of the header buffer cost
more cells than estimated. ``STASH_DEPTH`` (4 to 16) is the sizing lever, and
each stash entry costs about 500 cells. Measured:

============= ============= ============== ============== ======== ==============
STASH_DEPTH   synthesized   placed, base   placed, narrow flops    run
============= ============= ============== ============== ======== ==============
8             50,478        53,527         53,202         11,802   placement 1
4             48,313        51,394         see the record 11,394   placement 2
============= ============= ============== ============== ======== ==============

Synthesized counts leave out the 14 macros, and placed counts leave out the
macros, taps and end caps. Both runs are recorded in the placement record in
``runs/``. Every depth in the accepted range leaves the placed count above the
specification's 47,000, so ``STASH_DEPTH`` is set to 4, the nearest, and the
planned size of the block is corrected to about 51,000 placed cells before the
clock tree. No function is padded or cut to reach a figure. The clock tree and
hold repair add more: the first clock tree run on the depth-8 placement added
about 8,800 hold buffers, so that figure, and not the placed one, will decide
the final count.
