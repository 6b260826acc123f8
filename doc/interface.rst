Rhyolite-MRL interface
======================

Rhyolite-MRL answers one multicast route lookup per core cycle. A request
enters on the west edge, and its result leaves on the east edge 12 cycles
later, in order. Tables are written over a daisy-chained register ring on the
south edge, which runs on its own clock. This document gives what is seen at
the ports and in the registers, and is the reference for the testbench and
the reference model.

Clocks and resets
-----------------

===============  =====  ==========================================================
port             dir    function
===============  =====  ==========================================================
``clk``          in     core clock, 1.25 GHz (200 MHz in scan shift)
``ring_clk``     in     ring clock, 250 MHz, asynchronous to ``clk``
``rst_n``        in     core reset, active low, asynchronous at the pin
``ring_rst_n``   in     ring reset, active low, asynchronous at the pin
===============  =====  ==========================================================

Each reset is taken into its own domain through a two-flop synchroniser, and
every flop of the domain is then reset synchronously. A domain is *in reset*
from the first edge at which the synchronised reset is low to the edge at
which it returns high, so the logic leaves reset two or three cycles after the
pin rises. The clock of a domain must run while its reset is asserted for at
least four cycles.

Each domain's reset state also crosses to the other domain as a one-bit level
through a two-flop synchroniser, so the other domain sees a change from its
second clock edge after the change. The core's level is high through its
reset, which lasts at least four cycles, and for the 16 cycles after it, so
for at least 20 core cycles in all. That is longer than three ring periods at
either grade, so the ring side always sees a core reset however short it is.
``RING_STATUS``
shows the ring side's view, and a read returns the value at the ring edge
that samples the read's check byte on ``s_ring_in``. For example, when
``rst_n`` rises at a falling ``clk`` edge, the core leaves reset at the second
rising edge after it and drops its level at the 18th. A read whose check byte
is sampled at the second ring edge after that drop returns 0, and one sampled
a ring cycle earlier returns 1.

West port: requests
-------------------

====================  =====  =====  ==============================================
port                  dir    bits   content
====================  =====  =====  ==============================================
``w_req_valid``       in     1      a request is on ``w_req_data`` this cycle
``w_req_data``        in     56     {vrf[3:0], group[27:0], in_port[7:0], handle[15:0]}
``w_req_credit``      out    1      one pulse for each input buffer entry granted
====================  =====  =====  ==============================================

``group`` holds the 28 bits of the IPv4 group address below the 224/4 prefix.
Prefix lengths in this document count these 28 bits, so a /0 route covers a
whole VRF and a /28 route is a single group.

The engine has an input buffer of 8 entries and flow-controls the parser with
credits. Each ``w_req_credit`` pulse (high for one cycle) allows the parser to
send one request, and the parser may send at most one request a cycle. The
engine keeps a count of credits that the parser holds. A request that arrives
while that count is zero is dropped, and sets ``REQ_OVERRUN`` in the sticky
register.

The parser starts with no credits. The engine issues one credit per cycle
while it owes any, and it owes one for each buffer entry that is neither
occupied nor promised to the parser. It issues credits only while the core
domain is out of reset, ``LOOKUP_EN`` is set and no BIST run is pending. A
core reset empties the buffer and clears ``LOOKUP_EN``, so after it the engine
owes all 8 credits and issues them once ``LOOKUP_EN`` is written to 1. The
parser must clear its own credit count with the same reset. While the core is
in reset, ``w_req_credit`` is low and ``w_req_valid`` is ignored.

The buffer head is popped into the pipeline in every cycle in which the buffer
holds a request, ``LOOKUP_EN`` is set and the update engine does not take the
slot for a bubble. A request is *accepted* when it is sampled at the west
input flops.

East port: results
------------------

====================  =====  =====  ==============================================
port                  dir    bits   content
====================  =====  =====  ==============================================
``e_res_valid``       out    1      a result is on ``e_res_data`` this cycle
``e_res_data``        out    34     {handle[15:0], group_index[15:0], hit, rpf_pass}
====================  =====  =====  ==============================================

There is no back-pressure. Results leave in the order of acceptance. When
``e_res_valid`` is low, ``e_res_data`` is zero. With the buffer empty and no
bubble ahead of it, a request sampled at edge 0 gives ``e_res_valid`` high in
the cycle that starts at edge 12 (``lookup_latency_cycles`` = 12). Each request
that waits in the buffer, and each bubble taken ahead of it, adds a cycle.

``hit`` is 1 when a route was found. ``group_index`` is the route's group
index when ``hit`` is 1, and 0 otherwise. ``rpf_pass`` is 1 when ``hit`` is 1
and either ``in_port`` equals the route's expected RPF port or the route has
its ``rpf_any`` bit set, and 0 otherwise, so a miss always gives 0. The
``rpf_any`` bit is new in release 1.1. In releases 1.0 and 1.0.1 it is zero
and ``rpf_pass`` follows the port compare alone.

Lookup
------

The key of a request is {vrf, group}. It is matched against the first stride
and the four trie levels at once, and the deepest level that holds a node for
the key decides.

First stride
  4,096 entries indexed by {vrf, group[27:20]}. An entry holds the best route
  for prefixes of /0 to /8.

Level k (k = 1 to 4)
  Node tag: {vrf, group[27 : 20-5(k-1)]}, zero-extended to 27 bits (12, 17, 22
  and 27 significant bits). Stride value: s = group[19-5(k-1) : 15-5(k-1)].
  A node covers prefixes of /9 to /13 at level 1, /14 to /18 at level 2, /19
  to /23 at level 3 and /24 to /28 at level 4.

A node holds a 32-bit leaf-pushed bitmap and an 11-bit leaf base. Bit i of the
bitmap is set where a new leaf starts at stride value i, and bit 0 of a valid
node's bitmap is always set. The leaf for stride value s is

    leaf index = (leaf base + popcount(bitmap & (2^(s+1) - 1)) - 1) mod 2048

The result is taken from the deepest level whose node matched. Its leaf gives
the route index if the leaf is valid, and the lookup misses if it is not. When
no level matched, the first-stride entry gives the route index if it is valid,
and the lookup misses if it is not. The route index then selects a route table
entry.

Table formats
~~~~~~~~~~~~~

Every table lives in SRAM words of 64 or 256 bits, and an all-zero word is
empty. Writes from the ring carry whole words.

==================  ====================================================================
item                format
==================  ====================================================================
first-stride entry  16 bits: [15] valid, [14:11] zero, [10:0] route index
leaf                16 bits, as a first-stride entry
route entry         32 bits: [31:25] zero, [24] rpf_any (release 1.1), [23:8] group_index,
                    [7:0] rpf_port
node slot           85 bits: [84] valid, [83:57] tag, [56:25] bitmap, [24:14] leaf base,
                    [13:0] zero
bucket              256 bits: slot n at bits [85n+84 : 85n] for n = 0 to 2, bit 255 zero
==================  ====================================================================

=================  ==========  ======================  =====================================
table              index       word address            place of the entry in the word
=================  ==========  ======================  =====================================
first stride       F[11:0]     F[11:2] (10 bits)       F[1:0] = lane, lane n at [16n+15:16n]
leaf, per level    L[10:0]     L[10:2] (9 bits)        L[1:0] = lane, lane n at [16n+15:16n]
route table        R[10:0]     R[10:1] (10 bits)       R[0] = half, half n at [32n+31:32n]
subtable j         hash        6 bits                  three slots
=================  ==========  ======================  =====================================

A first-stride or route word address w lies in SRAM w[9:8] at row w[7:0]. A
leaf word address w lies in SRAM w[8] at row w[7:0].

Hashes
~~~~~~

Subtable j (0 to 3) of a level is indexed by a 6-bit hash of the 27-bit tag.
Bit b of the index is the parity of (tag AND H[j][b]), with these constants in
hexadecimal:

=====  =========  =========  =========  =========  =========  =========
j      H[j][0]    H[j][1]    H[j][2]    H[j][3]    H[j][4]    H[j][5]
=====  =========  =========  =========  =========  =========  =========
0      06f6a51    77c5194    18e7bbf    21e78da    525976f    54358ef
1      13156ad    6854f98    416a5f4    37bc437    0264dae    7d75aab
2      501543b    71d0a79    3231cfb    413dd31    230958c    17f6eda
3      5576611    6c6c8b3    094e1d2    16b6d42    370562d    17dbccd
=====  =========  =========  =========  =========  =========  =========

Each level also has a stash of ``STASH_DEPTH`` node entries in flops, 16 in
this design. A probe
compares the tag with the twelve slots of its four candidate buckets and with
every valid stash entry. The update engine never writes a tag twice into one
level, so at most one entry matches.

Register ring
-------------

=====================  =====  =====  ==============================================
port                   dir    bits   content
=====================  =====  =====  ==============================================
``s_ring_in``          in     9      [8] first byte of a frame, [7:0] byte
``s_ring_out``         out    9      the same, towards the next engine
=====================  =====  =====  ==============================================

Both ports are on ``ring_clk``. The eight engines of the router form a chain
from the ring master through engine 0 to engine 7 and back to the master. Each
engine registers ``s_ring_in`` once and drives the result on ``s_ring_out``,
so a byte passes an engine in one ring cycle. Between frames the ring carries
idle bytes (all nine bits zero). There is no back-pressure.

Frames
~~~~~~

A frame is a run of bytes whose first byte has bit 8 set. Its length follows
from its command byte.

=====  =========================  =========  ======================================
byte   content                    length     notes
=====  =========================  =========  ======================================
0      {R, hop[6:0]}                         R = 1 marks a reply
1      command
2..    payload, most significant
       byte first
last   CRC-8 check byte
=====  =========================  =========  ======================================

======  ==================  ========  ===============================================
code    command             length    payload
======  ==================  ========  ===============================================
0x01    register write      8         address[7:0], data[31:0]
0x02    register read       4         address[7:0]
0x10    first-stride write  13        80 bits: {6'b0, word address[9:0], data[63:0]}
0x11    leaf write          13        80 bits: {5'b0, level[1:0], word address[8:0], data[63:0]}
0x12    route write         13        80 bits: {6'b0, word address[9:0], data[63:0]}
0x13    node insert         13        80 bits: {level[1:0], tag[26:0], bitmap[31:0], leaf base[10:0], 8'b0}
0x14    node delete         13        80 bits: as node insert, bitmap and leaf base ignored
0x82    read reply          8         address[7:0], data[31:0]
======  ==================  ========  ===============================================

The field ``level`` is the trie level less one (0 for level 1).

The hop count addresses an engine. An engine that receives a frame with R = 0
and hop = 0 takes it, and drives idle bytes in its place up to the next byte
with bit 8 set. Any other frame with R = 0 is passed on with the hop count
decreased by one. A frame with R = 1 is passed on unchanged. The master thus
addresses engine n with hop = n, and the engines need no address pins.

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), is computed most
significant bit first over every byte of the frame except the check byte,
starts from 0xFF, and is not inverted. Byte 0 enters the CRC with its hop
field taken as zero (as 0x80 for a reply, as 0x00 otherwise), so that the
decrement at each hop leaves the check byte valid, and the non-zero start
makes a frame of zeros fail. For example, a read of ``ID`` sent to engine 3 is
the four ring words 0x103, 0x002, 0x000, 0x001, and the check byte 0x01 stays
valid as the hop count falls. Its reply is 0x180, 0x082, 0x000, 0x04D, 0x052,
0x04C, 0x001, 0x047.

An engine acts on a frame that it takes only when the check byte matches, the
command is one it knows, and no byte with bit 8 set arrives before the frame's
length is reached. Any other taken frame is dropped and counted in
``FRAME_ERRORS``. Engines only send read replies, so a taken frame with
command 0x82 counts as one with an unknown command.

Reads and the master's pacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Engines send only read replies. A reply goes out on ``s_ring_out`` of the
engine that was read, as soon as the data is ready, whatever arrives on
``s_ring_in`` meanwhile. Any frame that arrives while the engine sends a reply
is lost and counted in ``FRAME_ERRORS``. The master must therefore send no
other frame after a register read until the reply has come back, or until 256
ring cycles have passed since it sent the read's last byte. A reply normally
leaves the engine within 24 ring cycles of the read's check byte, and a read
of a core register while the core is in reset gets no reply.

Writes and operations are not acknowledged. The master paces them by reading
``STATUS``. The check bytes of two frames taken by one engine must be at
least 8 ring cycles apart, so operation frames and register writes may follow
one another back to back, while a register read right behind another frame
for the same engine needs four idle bytes in front of it.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

A taken register access or operation crosses to the core through a four-phase
handshake, with the data held on the ring side and req and ack each
synchronised by two flops, and a read's data comes back the same way. The
ring side holds one transfer at a time. A taken frame that finds the handshake
still busy is dropped and counted in ``CORE_DROPS``.

While the ring side sees the core in reset, it drops a transfer that it holds
for the core and frames for the core, and counts each in ``CORE_DROPS``. A
transfer that the core had already taken when its reset began is counted
too, so the count is an upper bound on what was lost. It
starts a new transfer only once both resets have ended. Ring-side registers
(0x40 and above) stay readable throughout. The core takes transfers and
sends replies only while it sees the ring out of reset and its own level is
low, so from 16 cycles after its own reset ends. Otherwise it drops a read
reply that it holds for the ring, and it takes only a req that rises after
that, so a transfer that the ring side dropped for a core reset is never
taken.

Registers
---------

Addresses below 0x40 are in the core domain, those from 0x40 in the ring
domain. Reads of an unused address return 0, and writes to it are ignored.

=======  ================  ======  ==========================================================
addr     name              access  content
=======  ================  ======  ==========================================================
0x00     ``ID``            RO      0x4D524C01
0x01     ``CONTROL``       RW      [0] ``LOOKUP_EN``. Cleared by a core reset and by a BIST
                                   start. A write that sets it while BIST is busy is ignored.
0x02     ``BIST_CMD``      WO      writing 1 to bit 0 starts a BIST run, and is ignored
                                   while ``BIST_BUSY`` is set; reads 0
0x03     ``STATUS``        RO      [0] ``OP_BUSY`` (an operation is queued or in flight),
                                   [3:1] ``QUEUE_LEVEL`` (operations waiting in the queue,
                                   0 to 4, without the one in flight), [4] ``BIST_BUSY``,
                                   [5] ``BIST_DONE``, [6] ``BIST_FAIL``,
                                   [11:8] ``LAST_OP`` (code of the last finished operation)
0x04     ``STICKY``        RW1C    [0] ``INSERT_FAIL``, [1] ``QUEUE_FULL`` (an operation met
                                   a full queue), [2] ``REQ_OVERRUN``, [3] ``BIST_DROP`` (an
                                   operation was dropped for a BIST run)
0x05     ``BIST_RESULT``   RO      one fail bit for each SRAM, as listed below
0x06     ``OP_COUNT``      RO      [15:0] operations finished since the core reset, wrapping
0x40     ``RING_STATUS``   RO      [0] the core is in reset, as the ring side sees it
0x41     ``FRAME_ERRORS``  RW1C    [7:0] taken frames dropped for a bad check byte, command or
                                   length, and frames lost while the engine sends a reply,
                                   whether they were for this engine or not, saturating at 255
0x42     ``CORE_DROPS``    RW1C    [7:0] transfers and frames for the core dropped, saturating
=======  ================  ======  ==========================================================

Bits that the table does not name read 0, and writes to them are ignored (for
example ``CONTROL`` [31:1], and ``STATUS`` [7] and [31:12]). RW1C bits are
cleared by writing 1. Counters in RW1C registers are cleared by writing any
non-zero value.

``LAST_OP`` codes:

=====  ======================================================
code   outcome
=====  ======================================================
0      word write done (first stride, leaf or route table)
1      node inserted into a bucket
2      node replaced in its bucket
3      node inserted into the stash
4      node replaced in the stash
5      node deleted from a bucket
6      node deleted from the stash
7      delete of an absent node, nothing changed
8      insert failed (buckets and stash full), ``INSERT_FAIL`` set
=====  ======================================================

Updates
-------

Operations wait in a queue of 4 in the core domain and are carried out one at
a time, in order. An operation that finds the queue full is dropped and sets
``QUEUE_FULL``. Each SRAM access of an operation uses a *bubble*: a cycle in
which the buffer head is not popped, so that the slot travels down the
pipeline with no lookup in it and each SRAM that it reaches is free for the
update. Bubbles are at least 32 cycles apart (one in any 32 consecutive
cycles), so lookups keep 31 of every 32 cycles.

* First-stride, leaf and route writes take one bubble and write one whole word.
* Node insert and delete take three bubbles at their level. The first reads
  the four candidate buckets and compares the tag with them and with the
  stash. The second reads the chosen bucket into a holding register, and the
  third writes it back with the node added, replaced or cleared, or writes the
  stash entry.

The choice, in this order:

1. The tag is in a bucket slot. Insert replaces that slot, delete clears it.
2. The tag is in the stash. Insert replaces that entry in place, delete clears
   its valid bit, and no bucket is written.
3. Delete of an absent tag changes nothing (code 7).
4. Insert goes into the least loaded of the four candidate buckets, leftmost
   on ties (subtable 0 first), and there into the lowest free slot. The load
   of a bucket is its number of valid slots.
5. With all four buckets full, the insert goes into the lowest free stash
   entry, and with the stash full it fails (code 8).

An operation is finished when its last bubble has made its change. Its code
then appears in ``LAST_OP``, ``OP_COUNT`` counts it, and ``OP_BUSY`` falls
once the queue is empty.

Order of lookups and updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Order is defined where requests leave the input buffer. A lookup that leaves
after the bubble that makes an operation's change sees the change, and one
that leaves before it does not. At the ports this means that a lookup accepted
while an operation is queued or in flight may see the old or the new state,
and one accepted after ``STATUS`` has been read with ``OP_BUSY`` low sees every
operation sent before that read. A node insert or delete changes the table at
its third bubble only, so a lookup never sees a half-made change. Since only
one operation is in flight, no two writes meet on one word. The control plane
orders its own writes so that every intermediate state is correct, for
example leaves before the node that points to them, and a node's removal
before its leaves are reused.

A route write replaces both entries of its word at its one bubble. A lookup
of a route whose entry the write changes gives the old ``group_index`` and
``rpf_pass`` if it leaves the buffer before that bubble, and the new ones if
it leaves after it, never the new ``rpf_any`` with the old port or the
reverse. While requests wait in the buffer, the bubble shows at the east port
as one cycle with ``e_res_valid`` low, so the results before that cycle come
from the old entry and those after it from the new one.

Memory BIST
-----------

Writing 1 to ``BIST_CMD`` starts a run, in these steps:

1. ``LOOKUP_EN`` is cleared and ``BIST_BUSY`` set. No request is popped and no
   credit issued from here on. Operations still in the queue are dropped and
   set ``BIST_DROP``, and so is every operation that arrives while BIST is busy.
2. The operation in flight, if any, is finished, and its bubbles are still
   granted.
3. Once the last popped lookup has left the east port, the controller raises
   ``bist_start`` in the four level partitions and in the spine's own engine
   together. This clears the stashes and the holding registers.
4. Every engine runs March C- on all its SRAMs at once, with a comparator per
   SRAM, over four data backgrounds (0x5555..., 0x3333..., 0x0F0F..., then
   solid 0). A 256-word SRAM takes 10,240 cycles.
5. The results are gathered into ``BIST_RESULT``, ``BIST_FAIL`` is their OR,
   ``BIST_DONE`` is set and ``BIST_BUSY`` cleared.

The last writes of a run use the solid-0 background, so after a run every SRAM
word is zero and every stash is empty. Every first-stride entry, leaf and
bucket slot is then invalid and every route entry is zero, so all tables are
empty. Lookups stay disabled until the control plane has reloaded the tables
and written ``LOOKUP_EN``. Requests that arrived on credits already held wait
in the buffer, and are looked up after that write in the reloaded tables. The
engine then issues only the credits that it still owes. ``BIST_DONE`` and
``BIST_FAIL`` are cleared at the next start.

The time from the cycle in which the start write takes effect in the core to
the cycle in which ``BIST_DONE`` is set is about 10,300 cycles, and the bench
reports it, measured from the end of the start frame to the reply that first
shows ``BIST_DONE``, as ``bist_cycles``.

``BIST_RESULT`` bits:

==========================  =========================================
bits                        SRAM
==========================  =========================================
0 to 3                      first stride 0 to 3
4 to 7                      route table 0 to 3
8 + 6(k-1) + m              level k (1 to 4): m = 0 to 3 subtables,
                            m = 4 and 5 leaf SRAMs 0 and 1
==========================  =========================================

Resets of one domain alone
--------------------------

Core reset
  Empties the input buffer, the pipeline, the operation queue, the stashes and
  all core registers, stops a BIST run and returns the SRAMs to functional
  use. The SRAM contents are kept but no longer agree with the stashes, so
  ``LOOKUP_EN`` is cleared and the control plane must run BIST and reload the
  tables before it enables lookups again. Results of lookups that were in the
  pipeline are lost, and ``e_res_valid`` stays low from the first cycle of the
  reset. Ring forwarding goes on throughout, and the ring side drops and
  counts what is meant for the core.

Ring reset
  Clears the ring node, its counters and the transfer it holds, and drives
  idle bytes on ``s_ring_out``. A frame cut short upstream by this reset fails
  its check byte downstream. The core keeps looking up and finishes the
  operation that it holds, and it drops a read reply that it holds for the
  ring.

No port accepts a transfer while the logic behind it is in reset.

Partition interface
-------------------

Each level partition (``mrl_level``) has these ports, all on ``clk``. Every
input is registered on entry and every output leaves a register, and the spine
registers both sides too. The same ports serve all four copies, and the spine
sends each copy its own tag and stride value.

====================  =====  =====  =========================================================
port                  dir    bits   content
====================  =====  =====  =========================================================
``clk``               in     1      core clock
``rst_n``             in     1      synchronous reset from the spine, active low
``lk_valid``          in     1      a lookup probe
``lk_tag``            in     27     node tag of the probe or operation
``lk_stride``         in     5      stride value of the probe
``lk_upd``            in     1      an update step (never with ``lk_valid``)
``lk_step``           in     2      0 leaf write, 1 node probe, 2 node read, 3 node write
``lk_delete``         in     1      node steps: 1 for delete, 0 for insert
``lk_data``           in     64     leaf word (step 0), or {21'b0, bitmap, leaf base}
``lk_addr``           in     9      leaf word address (step 0)
``lr_match``          out    1      the probe matched a node
``lr_leaf``           out    16     the leaf of the matched node, zero without a match
``lr_done``           out    1      a leaf write or a node write step has finished
``lr_status``         out    4      its ``LAST_OP`` code
``bist_start``        in     1      high for the whole BIST run
``bist_done``         out    1      high from the end of the run while ``bist_start`` is high
``bist_fail``         out    1      any SRAM of the partition failed
``bist_status``       out    1      serial fail bits, see below
``scan_en``           in     1      scan shift enable
``scan_in``           in     6      chain inputs
``scan_out``          out    6      chain outputs
====================  =====  =====  =========================================================

A probe that enters the partition at edge 3 has its result on ``lr_*`` in the
cycle after edge 8, and so has a leaf write or node write step that enters at
edge 3, with ``lr_done`` and its ``lr_status``. An update step's write falls
at the edge at which a probe in the same slot would read the same SRAM.
Update steps reach a partition at least 32 cycles apart, one per bubble, and
the partition relies on it. Steps that come closer, for example two cycles
apart, corrupt its results. In the cycle in which
``bist_done`` first rises, ``bist_status`` carries the fail bit of SRAM 0, and
in the five cycles after it those of SRAMs 1 to 5, then 0. A partition holds
the results while ``bist_start`` stays high, and returns its SRAMs to
functional use when it falls.

Scan
----

``scan_en`` (input) enables shift in every chain. ``scan_in[31:0]`` and
``scan_out[31:0]`` are the 32 chains: chains 0 to 7 are the top level's own,
and chain 8 + 6(k-1) + c is chain c of level k. In the RTL the chains are not
yet stitched and each scan output is driven low. Flops that hold control state
have a synchronous reset, and no flop has an asynchronous one, because the
kit's scan flops have none. Data registers that are always written before
they are read have no reset.
