brownbul_pse interface
======================

This document gives what is seen at the ports of ``brownbul_pse``: the
signals, the header and the frame classes that the block recognizes, the
verdict and punt message formats, the configuration operations and their
responses, and the outcome wherever two requests meet on one resource. The
pipeline, memories and floorplan that produce this behaviour are in the
plan.

Ports
-----

All signals except the clocks, the resets and the test ports are synchronous
to ``core_clk`` and are sampled or launched on its rising edge.

============== ===== ===== ====== ================================================
port           edge  dir   width  function
============== ===== ===== ====== ================================================
hdr_valid      west  in    1      one frame in each cycle in which it is high
hdr_data       west  in    512    first 64 bytes of the frame, byte 0 in 511:504
hdr_len        west  in    14     frame length in bytes, FCS excluded
hdr_port       west  in    4      ingress port of the frame
hdr_credit     west  out   1      each high cycle returns one header buffer entry
verdict_valid  east  out   1      a verdict is offered
verdict_data   east  out   128    the verdict
verdict_ready  east  in    1      the traffic manager takes the verdict
punt_valid     north out   1      a punt beat is offered
punt_data      north out   256    the punt beat
punt_last      north out   1      high on the third beat of each message
punt_ready     north in    1      the host path takes the beat
core_clk       south in    1      1.125 GHz core clock
core_rst_n     south in    1      core reset, active low, asynchronous at the pin
tref_clk       south in    1      312.5 MHz time reference, asynchronous
tref_rst_n     south in    1      time reference reset, active low, asynchronous
scan_en        south in    1      scan shift enable, low in functional operation
scan_in        south in    9      scan chain inputs
scan_out       south out   9      scan chain outputs
VDD, VSS       top   --    --     supplies, on M9
============== ===== ===== ====== ================================================

Header in
~~~~~~~~~

The port parser holds a credit count that the same core reset clears. It
may assert ``hdr_valid`` for one cycle per credit that it holds, and it
counts one credit back for every cycle in which ``hdr_credit`` is high. The
block has 12 header buffer entries and returns exactly 12 credits after each
core reset (see Resets). A frame offered without a credit is a protocol
error. The block ignores ``hdr_valid`` while the core reset is asserted,
during the table clear that follows it, and until the first credit has been
returned.

``hdr_data``, ``hdr_len`` and ``hdr_port`` are sampled in the cycle in which
``hdr_valid`` is high. The class is taken from the 64 bytes as presented,
whatever ``hdr_len``, which enters only the runt rule of session frames.

Verdict out and punt out
~~~~~~~~~~~~~~~~~~~~~~~~

Both are valid/ready interfaces. A beat moves in a cycle in which valid and
ready are both high. Ready may depend on valid. Once valid is high, the data and ``punt_last`` stay
unchanged until the beat moves, and valid stays high. Valid is low in reset.
The verdict path never stalls the header stream for backpressure alone. The
block stops issuing frames while its verdict FIFO could not take the
verdicts of all frames in flight, and then stops returning credits.

Verdicts leave in the order in which frames were received, and every frame
(configuration frames included) gets exactly one verdict. Punt messages of
frames leave in the order in which their frames were received.

Frame formats
-------------

Byte offsets count from byte 0 of ``hdr_data``. The destination MAC is bytes
0 to 5, the source MAC bytes 6 to 11, and the first type field bytes 12 and
13. A type field of 0x8100, 0x88A8 or 0x9100 is a VLAN tag, whose tag control
field follows in the next two bytes (VLAN ID in its low 12 bits) and whose
own type field follows that. At most two tags are parsed. The first tag is
the outer one.

============== ==========================================================
type field     meaning after zero, one or two tags
============== ==========================================================
0x8863         PPPoE discovery
0x8864         PPPoE session
0x88B5         configuration frame, if untagged and on port 15
other          not PPPoE
============== ==========================================================

A PPPoE header follows the type field: version and type (one byte, must be
0x11), code (one byte, must be 0x00 in a session frame), session ID (two
bytes) and length (two bytes, not checked). A session frame carries the
two-byte PPP protocol field next. Where the PPP protocol is LCP (0xC021),
the byte after it is the LCP code.

The lookup key is 88 bits: ``{source MAC[47:0], session ID[15:0], outer VLAN
ID[11:0], inner VLAN ID[11:0]}``. A missing tag contributes a VLAN ID of 0,
so an untagged frame and a frame with one tag of VLAN ID 0 have the same key.
The key does not contain the ingress port, so a frame on either port of the
pair with the same key belongs to the same session.

Frame classes
~~~~~~~~~~~~~

Each frame falls in exactly one class, tested in this order.

============= =================================================================
class         condition
============= =================================================================
config        port 15, untagged, type 0x88B5
not_pppoe     type field after the tags is not 0x8863 or 0x8864, or a third tag
malformed     version/type is not 0x11; or session frame with code not 0x00;
              or session frame with ``hdr_len`` below 22 + 4 x tags
discovery     type 0x8863
lcp_echo      session frame, PPP protocol 0xC021, LCP code 9 or 10
control       session frame, PPP protocol with bit 15 set (other LCP, NCPs,
              authentication)
data          session frame, PPP protocol with bit 15 clear
============= =================================================================

A frame of class 0x88B5 that is tagged or arrives on another port is
``not_pppoe``. The PPP information length of a session frame is
``hdr_len - 22 - 4 x tags`` bytes.

Frame outcomes
--------------

Every PPPoE frame except a malformed one is looked up, discovery frames
included. A hit gives the session index stored with the key.

========== ======= =============================================== ===========
class      lookup  outcome                                          state write
========== ======= =============================================== ===========
not_pppoe  --      verdict DROP, reason NOT_PPPOE                  no
malformed  --      verdict DROP, reason MALFORMED                  no
discovery  any     punt, verdict HOST, reason DISCOVERY            no
lcp_echo   any     punt, verdict PUNT, reason LCP_ECHO             no
control    any     punt, verdict HOST, reason CONTROL              no
data       miss    punt, verdict PUNT, reason MISS                 no
data       hit     session update, see below                       yes
config     --      configuration operation, verdict CONFIG         see below
========== ======= =============================================== ===========

HOST asks the traffic manager to send the whole frame to the host path, so
that the control CPU sees tags and options beyond the first 64 bytes. The
punt message and the verdict of a frame carry the same sequence number.

A punt that finds no room is dropped and counted in the punt drop counter.
The verdict then has its ``punt_drop`` bit set, and a PUNT verdict becomes
DROP with the same reason. A HOST verdict stays HOST. A dropped
configuration frame has ``punt_drop`` clear, since its reason already
says that no response was queued.

Session update
~~~~~~~~~~~~~~

A data frame that hits reads its session record, refills the token bucket,
checks it and writes the record back. The checks are taken in this order.

============================================== ========= ==========
condition                                      verdict   reason
============================================== ========= ==========
``block`` flag set                             DROP      BLOCKED
PPP information length above ``mru``           DROP      MRU
``police`` set and refilled tokens below cost  DROP      POLICED
otherwise                                      FORWARD   NONE
============================================== ========= ==========

A forwarded frame adds one to the packet counter and ``hdr_len`` to the byte
counter, both wrapping. A forwarded frame with ``police`` set takes its cost
from the refilled tokens. Every other outcome stores the refilled tokens
unchanged. Every data frame that hits stores its issue time as the last
refill time.

Token bucket
~~~~~~~~~~~~

The refill time advances by one tick every 64 periods of ``tref_clk``
(204.8 ns). It is 16 bits wide and wraps every 13.42 ms. Every frame,
refresh slot and configuration operation takes the refill time in the
cycle in which the ingress issues it into the pipeline, so stored times
never run ahead of a later operation on the same record.

Tokens are counted in units of 1/256 byte, 24 bits wide (at most 65,535.996
bytes). The rate is in tokens per tick (1 unit = 1/256 byte per 204.8 ns, or
152.6 kbit/s; 65,535 is 10.0 Gbit/s). The burst is in units of 16 bytes, so
a burst of ``b`` holds ``b x 4096`` tokens. With ``t`` the stored time, ``T``
the stored tokens and ``now`` the issue time:

* ``elapsed = (now - t) mod 65536``
* ``refilled = min(T + elapsed x rate, burst x 4096)``
* ``cost = hdr_len x 256``
* a frame conforms when ``refilled >= cost``, and then stores
  ``refilled - cost``

The refill is exact: no fraction of a token is lost between frames, because
the stored time advances by whole ticks and each tick earns exactly ``rate``
tokens. A session configured with rate ``r`` passes ``r / 256`` bytes per
tick (``r / 52.43`` bytes per microsecond) in the long run, with a burst of
at most ``burst x 16`` bytes on top.

A refresh pass keeps idle records from seeing a wrapped time. One issue slot
in every 4,096 core cycles is given to a refresh of one record, in the order
0, 1, ..., 2047, 0, and so on. A refresh stores ``refilled`` and the issue
time and changes nothing else. A record is therefore visited at least every
8,388,608 cycles (7.46 ms at 1.125 GHz), within the wrap period, so
``elapsed`` is never a wrapped value. Refresh slots cost one issue slot in
2,048.

Session record
~~~~~~~~~~~~~~

One 156-bit record per session index, 0 to 2047.

============ ======= ====== ==========================================
field        bits    width  meaning
============ ======= ====== ==========================================
bytes        39:0    40     forwarded bytes
tokens       63:40   24     token bucket, 1/256 byte
mru          77:64   14     largest PPP information length, bytes
packets      109:78  32     forwarded frames
time         125:110 16     last refill time, ticks
rate         141:126 16     tokens per tick
burst        153:142 12     bucket size, 16-byte units
police       154     1      apply the token bucket
block        155     1      drop every data frame of the session
============ ======= ====== ==========================================

Records are not cleared by a reset. A session must be given its parameters
(WRITE_PARAMS) after it is inserted and before its frames are counted. After a
core reset the refill time starts again at 0 while records keep their stored
times, so a session inserted again without WRITE_PARAMS computes ``elapsed``
by the formula above from a wrapped value.

Verdict format
--------------

=========== ======= ==========================================================
field       bits    meaning
=========== ======= ==========================================================
seq         127:112 sequence number of the frame
action      111:108 1 FORWARD, 2 DROP, 3 PUNT, 4 HOST, 5 CONFIG
reason      107:104 see the reason table
punt_drop   103     the frame's punt was dropped for lack of room
port        102:99  ``hdr_port``
len         98:85   ``hdr_len``
hit         84      the lookup found the key
index       83:73   session index of the hit, else 0
tags        72:71   number of VLAN tags, 0 to 2
protocol    70:55   PPP protocol of a session frame, else 0
session_id  54:39   PPPoE session ID of a PPPoE frame, else 0
outer_vid   38:27   outer VLAN ID, else 0
inner_vid   26:15   inner VLAN ID, else 0
zero        14:0    0
=========== ======= ==========================================================

For not_pppoe and config frames, hit, index, protocol and session_id are 0.
A malformed frame has hit and index 0 and its other fields as parsed.
Sequence numbers are 16 bits, start at 0 after a core reset, and advance by
one for every frame received, configuration frames included.

============ ===== ============================================
reason       code  meaning
============ ===== ============================================
NONE         0     forwarded
NOT_PPPOE    1     not a PPPoE frame
MALFORMED    2     bad PPPoE header or runt session frame
MISS         3     data frame of no known session
MRU          4     PPP information longer than the session MRU
POLICED      5     not enough tokens
BLOCKED      6     session is blocked
DISCOVERY    7     PPPoE discovery
LCP_ECHO     8     LCP echo request or reply
CONTROL      9     other session control protocol
CONFIG_OK    10    configuration operation run, response queued
CONFIG_DROP  11    configuration frame dropped, no response room
============ ===== ============================================

Punt messages
-------------

Every message is exactly three beats. ``punt_last`` is high on the third.

===== ================================================================
beat  content
===== ================================================================
0     ``hdr_data[511:256]``, header bytes 0 to 31
1     ``hdr_data[255:0]``, header bytes 32 to 63
2     metadata, below
===== ================================================================

A configuration response carries the configuration frame's own header in
beats 0 and 1.

============ ======= ==========================================================
field        bits    meaning
============ ======= ==========================================================
kind         255:252 1 frame punt, 2 configuration response
seq          251:236 sequence number, as in the verdict
reason       235:232 as in the verdict
port         231:228 ``hdr_port``
len          227:214 ``hdr_len``
hit          213     lookup hit (frame punt), else 0
index        212:202 session index of the hit (frame punt), else 0
tags         201:200 number of VLAN tags (frame punt), else 0
protocol     199:184 PPP protocol (frame punt), else 0
opcode       183:176 configuration opcode (response), else 0
status       175:168 response status, else 0
tag          167:152 request tag, echoed (response), else 0
rsp_index    151:141 session index of the result (response), else 0
location     140:139 0 way 0, 1 way 1, 2 stash, 3 none (response), else 0
moves        138:135 relocations made by an insert, 0 to 8
zero         134:131 0
packets      130:99  packet counter (READ_COUNTERS), else 0
bytes        98:59   byte counter (READ_COUNTERS), else 0
punt_drops   58:27   punt drop counter (READ_STATS), else 0
cfg_drops    26:11   configuration drop counter (READ_STATS), else 0
stash_used   10:6    stash entries in use (READ_STATS), else 0
zero         5:0     0
============ ======= ==========================================================

The punt queue holds 128 beats, so 42 messages. A punt takes one of 4
places in the admission list when its class or miss is known, and one
message of queue room, or is dropped. It then waits in the list until the
beat writer copies it, which takes three cycles a message. The list and the
queue room together absorb two ports' worth of punts at minimum frame size.
Punts are copied in the order of their frames.

After a core reset the host path must discard a message of which it has
received fewer than three beats. The queue is empty after the reset.

Configuration frames
--------------------

A configuration frame is an untagged frame on port 15 with type 0x88B5. Its
request fields follow the type field.

======== ======= ===========================================================
bytes    field   meaning
======== ======= ===========================================================
14       opcode  see the operation table
15       flags   bit 0 clear counters, bit 1 police, bit 2 block
16-17    tag     echoed in the response
18-19    index   session index, low 11 bits
20-25    mac     key: source MAC
26-27    sid     key: PPPoE session ID
28-29    ovid    key: outer VLAN ID, low 12 bits
30-31    ivid    key: inner VLAN ID, low 12 bits
32-33    mru     low 14 bits
34-35    rate    tokens per tick
36-37    burst   low 12 bits, 16-byte units
======== ======= ===========================================================

Fields are big-endian. Unused bits and bytes are ignored.

======= ============== ==========================================================
opcode  name           action
======= ============== ==========================================================
0x01    INSERT         add key with index; refused if present, or if both
                       buckets and the stash are full
0x02    DELETE         remove key; the response gives the index it had
0x03    WRITE_PARAMS   set mru, rate, burst, police and block of index; fill
                       the bucket; stamp the time; clear counters if flag 0
0x04    READ_COUNTERS  return packets and bytes of index; clear them if flag 0;
                       refill the bucket and stamp the time, as a refresh does
0x05    READ_STATS     return punt_drops, cfg_drops and stash_used
other   --             no action, status BAD_OP
======= ============== ==========================================================

======= ============= ===================================================
status  name          meaning
======= ============= ===================================================
0       OK            done
1       KEY_PRESENT   INSERT of a key that is in the table or stash
2       TABLE_FULL    INSERT with both buckets and every stash entry full
3       NOT_FOUND     DELETE of a key that is not present
4       BAD_OP        unknown opcode
======= ============= ===================================================

The index and location of a response tell where the key stands after the
operation: for INSERT the place where the inserted key ends after every
move, for KEY_PRESENT and DELETE the place of the entry that was found.
WRITE_PARAMS and READ_COUNTERS give the request's index and location 3.
TABLE_FULL, NOT_FOUND, READ_STATS and BAD_OP give index 0 and location 3.
Fields that an operation does not read are 0.

WRITE_PARAMS stores tokens = ``burst x 4096``, time = its issue time, and
keeps or clears the counters. The index is not checked against the table,
and the control CPU keeps session indexes unique.

Insert and relocation
~~~~~~~~~~~~~~~~~~~~~

The table has two ways. Each way has four banks of 256 buckets, and each
bucket has two slots. The bucket of a key in way ``w`` is the CRC-10 of the
key, fed from bit 87 down to bit 0 into a register that starts at zero, with
polynomial 0x233 for way 0 and 0x3D9 for way 1. Bits 9:8 of the CRC select
the bank and bits 7:0 the bucket in it. For each bit ``b``:
``feedback = crc[9] ^ b``, ``crc = (crc << 1) mod 1024``, and the polynomial
is XORed into ``crc`` when ``feedback`` is 1.

The stash holds 4 entries in flops (``STASH_DEPTH``, a parameter of the top
from 4 to 16). A lookup compares the
key with both slots of its bucket in each way and with every valid stash
entry. At most one matches, because an insert of a present key is refused.

An INSERT runs in this order, and the response counts the moves:

#. If the key is in either bucket or the stash, the status is KEY_PRESENT.
#. If the way 0 bucket has a free slot, the entry goes to its lowest free
   slot. Otherwise, if the way 1 bucket has one, it goes there.
#. Otherwise, if no stash entry is free, the status is TABLE_FULL and
   nothing changes.
#. Otherwise the entry in hand is written into slot ``k mod 2`` of its way
   ``w`` bucket, where ``k`` counts moves from 0 and ``w`` starts at 0, and
   the entry that stood there becomes the entry in hand. ``w`` flips, and
   the entry in hand goes to the lowest free slot of its bucket in that way
   if there is one. This repeats for at most 8 moves.
#. An entry still in hand after 8 moves goes to the lowest free stash entry.

A DELETE clears the valid bit of the matching slot or stash entry. Stash
entries are not moved back into the table.

Ordering and contention
-----------------------

=========================================== =====================================
requests that meet                          outcome
=========================================== =====================================
two frames of one session, 2 cycles apart   the second sees the first's update
two frames of one session, 4 or more apart  the second reads the first's write
configuration frame against traffic         earlier frames finish first; later
                                            frames are held until it is done
DELETE followed by a frame of that key      the frame misses
WRITE_PARAMS between two frames of a        the second frame sees the new
session                                     parameters and a full bucket
INSERT of a present key                     refused with KEY_PRESENT, no change
refresh slot against a frame of one record  both apply in issue order; the
                                            later sees the earlier's result
configuration response against frame punts  copied in the order of the frames
                                            and the configuration frame
configuration frame, no response room       dropped and counted, verdict
                                            CONFIG with CONFIG_DROP
frame punt, no admission or queue room      dropped and counted, punt_drop set
core reset against a verdict or punt beat   the beat is lost; valid falls
core reset against header in                frames in the buffer are lost;
                                            credits restart, see Resets
=========================================== =====================================

A configuration frame checks for response room when it reaches the head of
the header buffer, and reserves one admission place and one message of queue
room there, so that frame punts issued before it cannot take its room. It
then waits until every earlier frame has left the session update, runs, and
releases the ingress. The longest hold, from the configuration frame's issue
to the next frame's issue, is an INSERT with 8 moves. The testbench measures
it and checks it against 96 cycles.

Cycle timing
------------

Cycles count from cycle 0, in which ``hdr_valid`` is high for the frame. The
rules below fix every figure that the testbench measures. Under verdict
backpressure the issue cycle of a frame can move later, and nothing else
changes.

* A frame can be issued from the header buffer in cycle 2 at the earliest.
  In each cycle the ingress issues at most one item, the oldest waiting one,
  and a pending refresh slot goes ahead of frames.
* An item can be issued in cycle ``c`` only if none was issued in ``c - 1``
  or in ``c - 3``. Back-to-back items are therefore issued two cycles apart,
  or four or more, never three.
* A frame is issued only while the verdict FIFO (8 entries) can take the
  verdicts of every frame in flight, this one included.
* The first refresh slot is pending in the 4,095th cycle after the cycle of
  the first credit, and the next ones every 4,096 cycles. A refresh slot
  needs no verdict room, and it waits while a configuration operation holds
  the ingress. A refresh slot that falls due while a configuration frame
  waits for its issue goes ahead of it, and the configuration frame then
  waits until that slot has passed its cycle 10.
* Without contention a frame's verdict is on ``verdict_data`` in cycle 12,
  so the latency from header in to verdict out is 12 cycles. Every frame's
  verdict, a configuration frame's included, is on ``verdict_data`` ten
  cycles after its issue unless verdicts ahead of it wait.
* A punted frame is admitted in its cycle 7 if fewer than 4 admission places
  are in use and fewer than 42 messages of queue room are reserved at the
  start of that cycle. Places and room held for a waiting configuration
  frame count as in use. A reservation made in the same cycle counts as in
  use.
* The beat writer starts the oldest admitted message in the cycle after its
  admission at the earliest, writes its three beats in three consecutive
  cycles, and can start the next message in the cycle after the third beat.
  A message's admission place is freed in the cycle of its third beat. Its
  queue room is freed when its third beat moves on ``punt_data``.
* A header buffer entry is released in cycle 7 of a frame that is not
  punted, and in the cycle in which the writer copies beat 1 of a punted
  frame or of a configuration response. ``hdr_credit`` returns one credit
  in the cycle after each release, and releases that meet are returned in
  consecutive cycles.
* A configuration frame that is the oldest waiting item checks for room and
  reserves it in the first cycle in which it could otherwise be issued, and
  not before the cycle after the beat writer has written the third beat of
  the previous configuration response. It is issued once the last earlier
  item has passed its cycle 10, and the next item can be issued from the
  cycle after its response takes its admission place. A configuration frame
  without room leaves the header buffer (is issued) in the cycle of its
  check.
* ``punt_data`` moves at most one beat a cycle. From the fourth cycle after
  the beat writer's last write until it writes again, a beat moves in every
  cycle in which ``punt_ready`` is high and a beat is queued, so queued
  messages leave back to back at one beat a cycle. At other times a read of
  a punt macro gives way to the queue write, which follows the writer's beat
  by one cycle, so the pace of
  ``punt_data`` is not fixed, and under punt backpressure which frames find
  their queue room freed in time depends on it. Every drop is still counted
  and flagged.

Counters
--------

========== ====== =================================================
counter    width  counts
========== ====== =================================================
packets    32     forwarded frames, per session, wrapping
bytes      40     forwarded bytes, per session, wrapping
punt_drops 32     frame punts dropped, wrapping; cleared by core reset
cfg_drops  16     configuration frames dropped, wrapping; cleared
                  by core reset
========== ====== =================================================

Resets
------

Each reset is synchronized in its own domain and then acts synchronously.

========== ============== =====================================================
reset      minimum        effect of this reset alone
========== ============== =====================================================
core_rst_n 8 core cycles  Empties the header buffer, the pipeline, the verdict
                          FIFO, the punt list and queue, and the stash. Clears
                          the sequence number, refill time, refresh pointer
                          and drop counters. After release the eight banks are
                          cleared in 256 cycles, then 12 credits are returned,
                          one per cycle. Session records are kept. The reset
                          acts three cycles after ``core_rst_n`` falls. Until
                          then the ports run on, beats that move have moved
                          and record writes land. The first credit comes 259
                          cycles after ``core_rst_n`` rises.
tref_rst_n 4 tref cycles  Stops the time reference. The refill time holds its
                          value while the reset lasts, apart from one toggle
                          edge (1/64 tick) that the reset itself can cause, and
                          advances again after it. The core keeps running.
========== ============== =====================================================

Both resets may be asserted together and released in either order. While the
core reset or the bank clear lasts, ``hdr_credit``, ``verdict_valid`` and
``punt_valid`` are low and ``hdr_valid`` is ignored. The first frame after a
core reset can be sent in the cycle after the first credit returns.

Test
----

``scan_en`` high shifts the nine chains. Chains 0 to 7 hold the ``core_clk``
registers and chain 8 the ``tref_clk`` registers. In functional operation
``scan_en`` is low and ``scan_in`` is ignored.

The test controller must keep at least 9 quiet ``core_clk`` cycles on either
side of every ``scan_en`` change. In those cycles no pattern bit is applied
and ``scan_out`` is not sampled, and no capture result is taken from them.
The block's layout times ``scan_en`` against the functional clock with nine
cycles of setup, so the enable tree may still be settling in the first eight.
The scan shift testbench keeps this protocol and fails on a shift or a
``scan_en`` change that breaks it.
