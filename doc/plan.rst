Rhyolite-MRL plan
=================

Rhyolite-MRL looks up the multicast route of one packet per core cycle for one
ingress pipeline of an 800 GbE router. A request carries a VRF, the 28 group
bits below 224/4, the ingress port and a handle. The engine finds the longest
matching group prefix through a first stride on the VRF and the top 8 group
bits and four trie levels of 5 bits each. It then reads the route entry,
compares the ingress port with the route's expected RPF port and returns the
result in order, 12 cycles after acceptance.

The engine is built in ASAP7 for SS, 0.63 V, 100 C at 1.25 GHz. The top level
``mrl_top`` holds the spine logic and eight SRAMs. Four copies of one hardened
level partition, ``mrl_level`` (instances ``u_level1`` to ``u_level4``), hold
the trie levels with six SRAMs each. Ports, registers, frames and the update
and BIST protocols are given in the interface specification (Rhyolite-MRL
interface). Here we lay out the structure behind them and derive its sizes and
margins. Figures in this document are first-cut estimates unless a run is
named. Every SRAM timing figure rests on the kit's typical-only SRAM view, so
it is an estimate too.

Units
-----

==================  ==============  ======================  ==================================
unit                level           SRAMs                   content
==================  ==============  ======================  ==================================
first stride        spine           4 x fakeram_256x64      4,096 entries by {vrf,
                                                            group[27:20]}, prefixes /0 to /8
level k (1 to 4)    ``u_levelk``    4 x fakeram7_64x256,    node buckets, stash, 2,048 leaves,
                                    2 x fakeram_256x64      prefixes /4+5k to /8+5k
longest-match       spine                                   takes the deepest matching level
route table         spine           4 x fakeram_256x64      2,048 {group_index, rpf_port}
RPF compare         spine
update engine       spine and                               decode, bubble slots and status in
                    partition                               the spine, bucket merge in the
                                                            partition
BIST                spine and       all 32                  controller in the spine, one
                    partition                               engine per partition and one for
                                                            the spine
ring node           spine                                   on ``ring_clk``
==================  ==============  ======================  ==================================

The cell estimates are 13,000 for the spine and 22,000 per partition, about
101,000 in all. The stash depth moves the partition's size most. It is planned
at 8 entries and may end anywhere from 4 to 16 after the first synthesis. One
entry costs 71 flops and a 27-bit compare, roughly 150 cells.

Pipeline
--------

The pipeline never stalls after acceptance and the east port has no
back-pressure, so every accepted request leaves a fixed number of cycles
later. The table shows what is registered at each clock edge, counting from
the edge at which ``w_req_valid`` is sampled.

=====  ===================================================  =========================
edge   registered                                           place
=====  ===================================================  =========================
0      request at the west input flops (acceptance)         spine, west edge
1      input buffer head, bypassed when the buffer is       spine, west
       empty
2      first-stride address at its SRAMs, key station       spine, west to centre
3      partition input flops, first-stride lane select      partition pin field, spine
4      four hash indices at the subtable SRAMs              partition
5      twelve slot compares and the stash compare, node     partition
       select
6      masked popcount                                      partition
7      leaf index at the leaf SRAMs                         partition
8      leaf lane select, partition output flops             partition
9      result station                                       spine, centre
10     longest-match select, route index at the route-      spine, centre to east
       table SRAMs
11     route half select, RPF compare                       spine, east
12     east output flops                                    spine, east edge
=====  ===================================================  =========================

The result is valid in the cycle that starts at edge 12, so the latency is 12
cycles against the bound of 14. The two spare cycles are kept for a second key
station or result station, should the wires between the west edge, the
partition pin fields and the east edge need them after placement.

Why the popcount has its own edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's critical path runs from the bucket read to the leaf address.
At SS the cycle leaves 800 - 24 = 776 ps after setup uncertainty. The table
gives our estimates at SS with RVT cells, in ps. The SRAM access is the kit's
218 ps with the 10% derate on its typical-only view, and its setup is 50 ps.
The clock-to-Q is the kit's SS figure for a DFFHQNx1 at a few fF of load.

=====================  ========  ========  ========  ==================
item                   4 to 5    5 to 6    6 to 7    5 to 7, no edge 6
=====================  ========  ========  ========  ==================
launch                 240       95        95        95
27-bit tag compare     160
node select, 13-way    160
mask                             30                  30
32-bit popcount                  490                 490
11-bit add                                 220       220
BIST mux                                   50        50
wire                   40        40        40        40
setup                  25        25        50        50
total                  625       680       455       975
slack                  +151      +96       +321      -199
slack, 5% derate       +133      +63       +301      -245
=====================  ========  ========  ========  ==================

Count, add and mux in one cycle miss by about 200 ps at RVT, a quarter of the
cycle, and we do not plan on SLVT to recover that because its share is capped
at 35%. With the count registered on its own, the tightest segment keeps about
60 ps after derating at RVT. The extra register costs one cycle of latency.

Throughput and updates
----------------------

Updates reach the SRAMs in bubbles. A bubble is a cycle in which the input
buffer is not popped, so the slot travels down the pipeline beside the lookups
and each SRAM it passes is free for a read or write. A limiter allows one
bubble in any 32 consecutive cycles.

=================================================  ======================
item                                               value
=================================================  ======================
lookup slots                                       31 of 32
lookups per 1,000 cycles                           968.75
lookup rate at 1.25 GHz                            1.211 G/s
800 GbE at 64-byte frames (84 bytes with           1.190 G/s
preamble and gap, 672 bits)
margin                                             1.7%
ring cycles for one operation frame (13 bytes)     13, or 65 core cycles
bubbles for a word write                           1
bubbles for a node insert or delete                3, at least 64 cycles
                                                   from first to last
=================================================  ======================

A word write needs one bubble and so stays within the limiter at the ring's
full rate. A node operation needs three, which take 96 cycles of the limiter's
budget against 65 cycles for its frame on the ring. Back-to-back node
operations therefore fill the queue of 4, and the ring master paces them by
reading ``QUEUE_LEVEL``. Lookups keep 31 of 32 slots whatever the update rate,
and the workload run reports the figure as ``lookups_per_kcycle`` (at least
968).

Input buffer and credits
------------------------

The input buffer holds 8 requests. Its depth must cover the credit round trip,
the time from freeing an entry to the request sent on that credit being ready
to pop. Both west budgets are 520 ps, so the credit and the request each take
one full cycle across the parser's side, and we assume one cycle of logic in
the parser between them.

=====  ==================================================
edge   event
=====  ==================================================
p      head popped, entry owed to the parser
p+1    ``w_req_credit`` high from its output flop
p+2    parser samples the credit
p+3    parser launches a request
p+4    west input flops sample the request
p+5    request written into the buffer
p+6    request popped
=====  ==================================================

An entry is out of service for 6 cycles, so 8 entries sustain one request per
cycle with 2 cycles to spare for a deeper parser.

Level partition
---------------

Area
~~~~

A partition holds four subtable SRAMs and two leaf SRAMs. We count cells at
0.12 um2 each, taps included, as a first cut to be replaced by the first
synthesis.

=================================  ======  ===============  ==========
item                               count   size (um)        area (um2)
=================================  ======  ===============  ==========
fakeram7_64x256 (subtable)         4       33.25 x 46.8     6,224
fakeram_256x64 (leaves)            2       16.72 x 42.0     1,404
cells and taps                     22,000  0.12 um2 each    2,640
total                                                       10,269
core needed at 53%                                          19,375
outline 148 x 131                                           19,388
=================================  ======  ===============  ==========

At 148 x 131 um the first cut sits at 53.0%, on the limit, so the outline is
derived again from the first synthesis's cell count. Each stash entry moves
the utilisation by about 0.1%.

Synthesis gave 9,042 cells at a stash of 16, and at global placement cells,
taps and SRAMs fill 9,262 um2, so 53% needs a core of 17,470 um2. We take a
core of 142.56 x 125.28 um (17,860 um2) inside a die of 146.88 x 129.6 um,
which leaves about two points of utilisation for the clock tree and the hold
buffers on the SRAM inputs. The partition stays 17.28 um wider than tall, so
that two partitions and a 12 um channel across equal two partitions and the
46 um band down, and the top stays square. The channel between the subtable
columns is then 76.1 um wide.

Macro placement
~~~~~~~~~~~~~~~

Every pin of both SRAM types lies on the macro's left edge in M4, and a
subtable has 521 of them on its 46.8 um edge. The four subtables stand on the
south edge in two columns of two, along the west and east sides, with their
pin edges facing a central logic channel about 75 um wide, so the west column
is mirrored. The two columns take 2 x 33.25 + 75 = 141.5 um of the 148 um
width and 93.6 um of the 131 um height. The leaf SRAMs sit flush with the
north edge at the far end of the channel, facing each other across a gap of
about 24 um that holds the leaf address and lane select logic. Each macro has
a keep-out of 1.08 um, narrow enough that the BIST mux on each input can sit
within 10 um of its pin.

The subtable pins come about one per 0.09 um, close to every second M4 track.
Their wires turn onto M3 and M5 in the channel, which offers about 2,080 M3
and 1,560 M5 tracks for the 2,084 subtable signals.

Pin field
~~~~~~~~~

The partition's pins lie on its south edge within 60 um of its east corner.
The east subtable column and its keep-out cover the last 36.5 um, so the
field takes the channel's south mouth. It ends 53.5 um from the corner, so
that at the top, with half of the 12 um channel added, every pin lies within
60 um of the die's vertical centre line. Pins on that edge use a vertical
layer, M3 (pitch 0.036 um) or M5 (pitch 0.048 um) in the technology LEF. We
put them all on M5 at a step of two tracks (0.096 um), which leaves the
spine's wires a free track between pins.

==============================================  ============
item                                            value
==============================================  ============
inputs (interface specification, section        120
Partition interface)
outputs                                         31
pins                                            151
length at 0.096 um                              14.5 um
field                                           17 um
places in the field on M5                       177
M3 tracks in the field, unused                  472
places at this step in the whole 60 um          625
==============================================  ============

The field is 85% full on M5. Should the port list grow, M3 or more of the 60
um can take the rest. The stash depth does not change the pin count.

Top level
---------

Die and spine band
~~~~~~~~~~~~~~~~~~

The die is square. The partitions fill its four quadrants, and a spine band
runs from the west edge to the east edge between the two partition rows. The
gaps between the partition columns, north and south of the band, are plain
channels.

==========================  ===============================  ============
item                        derivation                       um
==========================  ===============================  ============
width                       148 + 12 + 148                   308
height                      131 + 46 + 131                   308
spine band                  308 x 46                         14,168 um2
plain channels              2 x 12 x 131                     3,144 um2
partitions                  4 x 148 x 131                    77,552 um2
==========================  ===============================  ============

The band is 46 um high because its SRAMs are 42 um high, with 2 um above and
below. From west to east it holds the input flops and buffer with the four
first-stride SRAMs, then the key and result stations, the longest-match
select, the update engine, the BIST controller and the ring node in the
centre, then the four route-table SRAMs, the RPF compare and the east output
flops. Each row of four SRAMs takes 66.9 um of the band's length.

Each partition is oriented so that its pin field faces the band, between 42.5
and 59.5 um from the die's vertical centre line (its 36.5 to 53.5 um from the
corner plus half the 12 um channel).

=============  ==============  ===========  ===================================
instance       quadrant        orientation  pin field
=============  ==============  ===========  ===================================
``u_level1``   north-west      R0           south edge, next to the east corner
``u_level2``   north-east      MY           south edge, next to the west corner
``u_level3``   south-west      MX           north edge, next to the east corner
``u_level4``   south-east      R180         north edge, next to the west corner
=============  ==============  ===========  ===================================

Utilisation
~~~~~~~~~~~

Top utilisation counts the top's own cells, taps and SRAMs over the core less
the partitions and the plain channels, which is the band.

=====================================  ============
item                                   um2
=====================================  ============
8 x fakeram_256x64                     5,618
13,000 cells at 0.12 um2               1,560
total                                  7,178
band                                   14,168
utilisation                            50.7%
=====================================  ============

The band's height is set by the SRAMs and its length by the partitions, so the
band cannot shrink. The top stays within its 52% limit up to about 14,600
cells.

Die outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

At RTL freeze we derive the outline again from the routed layouts of the
frozen netlist, whose clock trees, hold buffers and repairs the first cut
could not count. The partition's cells, taps and SRAMs took 9,421 um2 (run
19 of ``runs/runs.rst``) and the top's cells, taps and SRAMs in the band
7,488 um2 (run 31). The die is the smallest square that meets 53% in the
partitions, 52% in the band and plain channels of at most 12 um.

===================================  ===================================  ================
item                                 derivation                           value
===================================  ===================================  ================
partition core needed                9,421 / 0.53                         17,776 um2
partition core height                58 rows of 2.16 um                   125.28 um
partition core width                 17,776 / 125.28, on 0.432 um steps   at least 142.13 um
band area needed                     7,488 / 0.52                         14,400 um2
die side, by the band                s (s - 2 x 129.6) = 14,400           306.22 um
die side, on whole 0.27 um rows                                           306.45 um
partition core width, by the         (306.45 - 12) / 2 - 2 x 2.16,        142.99 um
channel                              on 0.432 um steps
partition die                        142.99 + 4.32 by 125.28 + 4.32       147.31 x 129.6 um
plain channel                        306.45 - 2 x 147.31                  11.83 um
band                                 306.45 - 2 x 129.6                   47.25 um
partition utilisation                9,421 / (142.99 x 125.28)            52.6%
band utilisation                     7,488 / (306.45 x 47.25)             51.7%
die area                             306.45 x 306.45                      93,912 um2
===================================  ===================================  ================

The band's area, not its SRAMs, sets the die: the SRAMs with their rows
need only 46.32 um of height. The partition then widens by 0.43 um, one
step, so that the channel across stays within 12 um. ``flow/top/outline.py``
computes the side from the partition's abstract and the band area given in
``flow/top/config.mk``, and stops if the channel would exceed its limit.
A first derivation from run 25's band (7,456 um2, a 306.18 um die) left
the routed top of run 31 at 52.05%, since its repairs added 32 um2; the
outline above comes from run 31.

Pins
~~~~

The pin script may place top pins on M3 and M5 on the south edge and on M4
and M6 on the west and east edges, at a step of 0.144 um on each layer on
the south edge and 0.192 um on the others. The routed layouts use M5 alone
on the south edge and M4 alone on the west and east edges, and the hand-off
checks the abstract against those layers (integration notes, section Pins).

=====  ===========================================  ======  ================
edge   ports                                        pins    room
=====  ===========================================  ======  ================
west   ``w_req_valid``, ``w_req_data``,             58      46 um, about 470
       ``w_req_credit``
east   ``e_res_valid``, ``e_res_data``              35      46 um, about 470
south  ``s_ring_in``, ``s_ring_out``, ``scan_en``,  87      12 um, 166
       ``scan_in``, ``scan_out``, ``clk``,
       ``ring_clk``, ``rst_n``, ``ring_rst_n``
=====  ===========================================  ======  ================

The south pins sit at the mouth of the south channel and use 52% of the places
there. Their wires run 131 um up the channel to the band. At 12 um the channel
holds about 330 M3, 250 M5 and 190 M7 tracks, so the 87 wires take about 11%
of them.

Clocks, resets and modes
------------------------

============  ==============  ==========================  ===========
clock         port            func and bist               shift
============  ==============  ==========================  ===========
``clk``       ``clk``         0.8 ns (1.25 GHz)           5.0 ns
``ring_clk``  ``ring_clk``    4.0 ns (250 MHz)            5.0 ns
============  ==============  ==========================  ===========

The two clocks are asynchronous. The partitions have ``clk`` only. Both clock
pins are on the south edge, and ``clk`` is routed up the south channel to the
centre of the band, where the top's tree starts. The four partition clock pins
are all within 66 um of the die's vertical centre line and next to the band,
so they see nearly the same insertion delay from the top. That is what lets
one partition constraint set hold in all four positions, and sign-off checks
the skew at the port registers.

Since release 1.3 each clock pin drives a single clock entry buffer, a
BUFx8_ASAP7_75t_R placed about 3 um from the pin, and the buffer drives the
trunk up the channel to the root of the tree (``clkbuf_0_clk``, a BUFx10, and
``clkbuf_0_ring_clk``, a BUFx5). Without it the pin carries the trunk's wire,
14.7 fF on ``clk`` and 17.8 fF on ``ring_clk``, and the engine's arrival from
the pin to its registers moved by up to 31 ps at SS between a BUFx2 and a
BUFx24 on the pin, and by up to 34 ps on the grade. The buffer stands in a row of its own at the foot of the
south channel, the only cells in a plain channel.

The trunk is about 130 um of M5, whose resistance sets the transition at the
root: even a BUFx24 at the pin leaves 72 ps there at SS. The tree was built
and signed off with the budgets' BUFx4 on the pin, so the transition that
this gives at each root is the tree's own target, and the entry buffer must
stay within it at every corner. Among the cells that do, the one with the
least input capacitance changes its own delay least with the router's
driver. ``make entry-choice`` reads both on release 1.1's signed-off top:

==========  ===========  ========================  ==========================  =================
cell        input, SS    root of ``clk``, ps       root of ``ring_clk``, ps    own delay, BUFx2
                         SS / TT / FF              SS / TT / FF                to BUFx24, SS
==========  ===========  ========================  ==========================  =================
BUFx4       0.51 fF      104.9 / 87.1 / 79.4       99.9 / 76.2 / 65.3          (target)
BUFx6f      1.12 fF      87.9 / 77.9 / 73.8        77.9 / 64.1 / 57.9          2.0 ps
BUFx8       0.80 fF      84.3 / 75.9 / 72.6        72.8 / 61.6 / 56.6          1.3 ps
BUFx10      1.12 fF      79.7 / 73.5 / 71.1        67.0 / 58.5 / 54.7          2.2 ps
BUFx12f     2.18 fF      76.1 / 71.5 / 70.0        62.3 / 55.9 / 53.2          4.1 ps
==========  ===========  ========================  ==========================  =================

BUFx8 keeps both roots 20 to 27 ps inside the target at SS and moves least,
so we use it for both clocks. The buffer adds its own delay, about 44 ps at
SS, to every register's arrival, which the port budgets follow since they
count from the mean arrival.

=====  ===========  ============  ==========================================
mode   ``scan_en``  BIST muxes    use
=====  ===========  ============  ==========================================
func   0            function      lookups and updates
bist   0            test          March C- at 1.25 GHz
shift  1            not held      scan load and unload, both clocks 5.0 ns
=====  ===========  ============  ==========================================

The shift constraints leave ``scan_en`` free rather than at 1, so that its
paths to every scan flop and clock gate are timed from its pin at 40% of
the 5.0 ns period. The functional paths are then timed at 5.0 ns as well.
At the top ``scan_en`` has a delay against each clock and meets the flops
of each domain against its own clock.

Only the ring node's handshake and the reset levels cross between ``clk`` and
``ring_clk``, following the reference "Zweistufiger Synchronisierer vs.
Toggle-Synchronisierer vs. Handshake vs. asynchrones FIFO" (its comparison
table): occasional multi-bit words go through a four-phase handshake and
one-bit levels through two flops. Each direction holds its data in the
source domain and synchronises req and ack with two flops each. We constrain these paths, and
those from the reset pins to their first synchroniser flop, with a maximum
delay of 0.8 ns that ignores clock latency, and cut their hold checks. The
held data then settles within one core period, well before the synchronised
req can arrive.

Each reset pin is active low and asynchronous, and is synchronised by two
flops in its own domain. Behind it the flops that hold control state have a
synchronous reset, and none has an asynchronous one, because the kit's scan
flops have none. Each side's handshakes stay idle while it sees the other
side's reset level, and the core's also while its own level is high, so
that both sides agree on when a core reset ends. What a reset of one domain
alone does is set out in the interface specification (sections Crossing to
the core and Resets of one domain alone).

Port budgets
------------

Port delays are given against the mean clock arrival. The internal share is
the period less the external delay and the 24 ps setup uncertainty.

==================================  ========  ========  ==========
ports                               period    outside   inside
==================================  ========  ========  ==========
west inputs and ``w_req_credit``    800 ps    520 ps    256 ps
east outputs                        800 ps    360 ps    416 ps
ring in and out                     4.0 ns    1.6 ns    2,376 ps
scan pins in shift (40%)            5.0 ns    2.0 ns    2,976 ps
partition ports, each side          800 ps    388 ps    388 ps
==================================  ========  ========  ==========

With 256 ps inside, the west input flops must sit at the west edge, and the
east output flops at the east edge for the same reason. Every partition port
is registered on both sides of the boundary, so each side gets half of 776 ps.
The partition's constraint set gives every input and output an external delay
of 388 ps, which holds in all four positions. All minimum delays are 0. Every
input is driven by a BUFx4_ASAP7_75t_R and every output carries 10 fF.

Budgets at the 1333 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds a speed grade that runs the core clock at 750 ps, with the
same function, pins and outlines. The external delays on the west and east
ports are wire across the router's ingress pipeline, so they stay in
absolute time and the engine's share shrinks by the whole 50 ps. The ring,
scan shift and the partition's rule of half the cycle each side stay as
they are.

==================================  ========  ========  ==========
ports                               period    outside   inside
==================================  ========  ========  ==========
west inputs and ``w_req_credit``    750 ps    520 ps    206 ps
east outputs                        750 ps    360 ps    366 ps
ring in and out                     4.0 ns    1.6 ns    2,376 ps
scan pins in shift (40%)            5.0 ns    2.0 ns    2,976 ps
partition ports, each side          750 ps    363 ps    363 ps
==================================  ========  ========  ==========

The partition's port budgets become (750 - 24) / 2 = 363 ps, and the scan
pins in the functional modes 300 ps (40%). The bound on the ring crossings
and on the wire from each reset pin follows the core period, 0.75 ns. Each
SRAM is assumed to draw 2.14 mW, the 2 mW above scaled with the clock.

Power grid and IR drop
----------------------

=============  ==============  ==============  ==================================
level          rails           straps          supply
=============  ==============  ==============  ==================================
partition      M1, M2          M5, M6          power pins on M6
top band       M1, M2          M5, M6          via stacks to M8
top die                        M8, M9 mesh     M9 bump array, VDD and VSS
                                               alternating
=============  ==============  ==============  ==================================

The partitions' M5 straps cross the SRAMs' M4 supply stripes. In the band the
SRAMs are placed so that both ends of their M4 stripes fall between two M5
straps, since a strap that only grazes a stripe's end gets no via. Via stacks
through M7 join the mesh to the partitions' M6 pins and the band's straps.
Signals use M1 to M6 in a partition and M1 to M7 at the top.

The static drop of 3% per rail is shared out between the two levels, because
their drops add. Each SRAM is assumed to draw 2 mW.

=============  ======  ==================  ===============================
level          share   at 0.63 V           SRAM current
=============  ======  ==================  ===============================
partition      1.0%    6.3 mV              6 x 3.2 mA = 19 mA
top            2.0%    12.6 mV             32 x 3.2 mA = 102 mA
total          3.0%    18.9 mV
=============  ======  ==================  ===============================

The top's share carries the current of all 32 SRAMs, because its mesh also
feeds the partitions. The cell current comes from the workload run's activity
and is not yet measured. The SRAM columns concentrate the load, so the straps
over them are where the drop will be worst.

Memory BIST
-----------

Each partition has its own BIST for its six SRAMs, with one March sequencer
for the four subtables and one for the two leaf SRAMs, and the spine has one
sequencer for its eight SRAMs. All SRAMs are tested at once, with a comparator
per SRAM. The controller in the spine runs the sequence of the interface
specification (section Memory BIST). It stops lookups and credits, finishes
the operation in flight, waits for the last lookup to leave, and then raises
``bist_start`` in the four partitions and the spine together. Only
``bist_start``, ``bist_done``, ``bist_fail`` and ``bist_status`` cross the
partition boundary, and the six fail bits of a partition come back in series
on ``bist_status``.

The BIST mux is the only test logic on an SRAM input. It is one cell stage,
placed within 10 um of the macro's pins.

March C- makes 10 accesses per word (10N), and each SRAM is tested over four
data backgrounds.

==================================================  ==============
item                                                cycles
==================================================  ==============
256-word SRAM, 10 x 256 x 4                         10,240
64-word subtable, 10 x 64 x 4                       2,560
start to ``BIST_DONE``, all engines in parallel     about 10,300
start frame to the first reply with ``BIST_DONE``   about 10,600
bound                                               50,000
one engine testing the spine's SRAMs in turn        81,920
==================================================  ==============

The run as measured on the ring adds the crossing into the core, the wait for
the pipeline and an operation in flight (up to about 80 cycles) and the
polling interval of about 36 ring cycles. It stays far below the bound, which
a serial engine would miss.

Scan
----

There are 32 chains: six in each partition and eight at the top, each of at
most 700 flops and each within one clock domain.

==============  ======  ==============  ==================
level           chains  flops at most   domain
==============  ======  ==============  ==================
partition       6       4,200           ``clk``
top             7       4,900           ``clk``
top             1       700             ``ring_clk``
==============  ======  ==============  ==================

A partition needs roughly 1,500 to 2,500 flops (the stash takes 568 at 8
entries and 1,136 at 16), so its chains run about half full. The ring node's
frame, CRC, counters and held transfer need well under 700 flops, so one chain
(chain 7) serves the ring domain.

Flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after a first global placement. No chain ends on the
first stage of a synchroniser. The clock gates are ICG cells whose test enable
is ``scan_en``, and ``scan_en`` is distributed by a buffer tree. The scan
ports are in the RTL, and the chain numbering is given in the interface
specification (section Scan).

Threshold voltage
-----------------

At most 35% of the cells may be SLVT. The pipeline above closes its critical
segments at RVT in the estimates, so SLVT is left to the timing repair, which
uses it only where RVT and LVT cannot meet a path. The SLVT share is counted
by a project script.

Spare cells
-----------

Both levels carry spare gates, so that a late logic fix can be made by
changing metal only. They stand in clusters on a regular grid over the
standard-cell rows, in the partition over the core outside the SRAMs and at
the top over the band, which holds the top's only rows. The clusters are
placed after global placement and legalised with the other cells. Every input
of a cluster is tied low by the cluster's own tie cell, and every spare is
dont_touch, so that repair, the clock tree and detailed placement keep it.
Names give the cluster and the kind, for example ``spare_7_nor2x1_2`` and its
tie cell ``spare_7_tie``.

=====================  =====  ==========
cell                   count  area (um2)
=====================  =====  ==========
NAND2x1_ASAP7_75t_R    2      0.175
NOR2x1_ASAP7_75t_R     2      0.175
INVx1_ASAP7_75t_R      2      0.087
BUFx2_ASAP7_75t_R      1      0.073
TIELOx1_ASAP7_75t_R    1      0.044
cluster                8      0.554
=====================  =====  ==========

A typical metal-only fix adds a term to a condition or turns a polarity, which
takes a NAND2 or NOR2 and an inverter, with a buffer where the new wire is
long. One cluster serves two such fixes, and a larger fix draws on the
neighbouring clusters. The spares are x1 because the fractional drives are
kept out of the layout flow, and RVT like most of the cells, since a metal
change cannot move a cell to another threshold voltage.

Release 1.1 drew on them for its one function change, any-port RPF routes.
The new term of the RPF result takes 15 NAND2, 2 NOR2 and one inverter from
eight clusters around the route-table SRAMs, and rewires 44 nets. The
spares' x1 drive was enough: the path from the SRAMs' bit 24 through six of
them keeps +72.5 ps at SS (``runs/eco.rst``).

The spacing follows from how far a fix may reach at 1.25 GHz. Its new wires
run on M2 to M4 from the logic to the nearest cluster and back. With the
platform's wire values for those layers (on average 34 ohm and 0.18 fF per
um) and an x1 NAND2 at SS (6.4 ps per fF), a wire of L um costs about
1.13 L + 0.003 L\ :sup:`2` ps. On a grid of pitch P no point lies more than P
from a cluster, counted along x and y.

===========  =========  =========
pitch (um)   each way   both ways
===========  =========  =========
13           15 ps      30 ps
26           31 ps      63 ps
52           67 ps      133 ps
===========  =========  =========

We allow a fix about 64 ps of wire, 8% of the period. In the routed trial
builds 2.3% of the register data pins at each level had less setup slack than
that at SS in func mode, so nearly any path can take a fix without other
repair. The grid pitch is therefore at most 26 um (``SPARE_PITCH`` in each
level's flow settings). The rows' extent is cut into the fewest equal steps
within that pitch, and a grid point more than half a pitch from every row,
deep inside an SRAM, gets no cluster.

==========  ============================  ========  =====  ==========
level       grid                          clusters  cells  area (um2)
==========  ============================  ========  =====  ==========
partition   6 x 5, 23.8 x 25.1 um steps   24        192    13.3
top band    12 x 2, 25.5 x 23.6 um steps  24        192    13.3
==========  ============================  ========  =====  ==========

Before the spares the routed partition stood at 52.75% against its 53% limit
(45 um2 to spare) and the band at 51.67% against 52% (48 um2). The spares take
0.07 and 0.09 points. In trial builds through the whole flow, with and without
spares, the utilisation came out as follows.

==========================  ==============  ===========
figure                      without spares  with spares
==========================  ==============  ===========
partition, placed           51.73%          51.81%
partition, routed           52.75%          52.75%
top band, placed            50.01%          50.11%
top band, routed            51.67%          51.62%
==========================  ==============  ===========

The routed figures also move with the repair and the clock tree, which the
spares disturb. In an earlier trial at a pitch of 24 um the band's tree took
92 more clock buffers than without spares, and the band came out 0.26 points
higher, of which the spares themselves took 0.08.

Spare flops are left out. In a trial build with one DFFHQNx1 in each cluster,
its clock and data tied low, sign-off's equivalence checks and the proof of
the placed netlist passed, but every flop must be a scan flop on a chain. The
floorplan target check and the scan shift trace failed on the plain flops, and
both also reject a scan flop that is in no chain. A fix that needs a new
register therefore changes the base layers.

Figures from the layouts
------------------------

The planned values come from the first cut in this document, the measured
ones from the runs named (``runs/runs.rst``). Runs 38 and 39 are whole
sign-off runs of the routed levels at the outline derived at RTL freeze,
with the spare cells and the hold ECO, and run 40 is their flat timing;
paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only
views and are estimates.

====================================  ===================  ====================  ==========
figure                                planned              measured              run
====================================  ===================  ====================  ==========
partition cells, synthesis            22,000               9,036 (stash 16)      synth-level
partition cells, routed, no fill                           12,010                38
top cells, own, synthesis             13,000               7,916                 synth-top
top cells, own, routed, no fill                            11,884                39
partition outline (die)               148 x 131 um         147.31 x 129.6 um     38
top die                               308 x 308 um         306.45 x 306.45 um    39
partition utilisation                 53% (limit 53%)      52.75%                38
top utilisation (band)                50.7% (limit 52%)    51.62%                39
plain channels                        at most 12 um        11.78 um              39
partition chains                      6, at most 700       6 x 312 to 313        38
top chains                            8, at most 700       8 x 292 to 311        39
SLVT share, partition and top         at most 35%          2.6%, 5.5%            38, 39
farthest BIST mux from its pin        at most 10 um        7.8 um, 3.5 um        38, 39
partition setup WNS, SS               +63 ps (estimate)    +40.8 ps              38
partition hold WNS, FF                at least 0           +11.7 ps              38
top setup WNS, SS, func and bist      at least 0           +34.5 ps              39
top hold WNS, FF                      at least 0           +10.1 ps              39
IR drop, partition                    at most 1.0%         0.27%, 0.28%          38
IR drop, top                          at most 2.0%         1.30%, 1.58%          39
flat setup SS, hold FF                at least 0           +29.2 ps, +11.6 ps    40
partition power, workload, TT                              34.7 mW               38
top power, workload, TT, with SRAMs                        188.1 mW              39
====================================  ===================  ====================  ==========

Against their limits the released layouts keep these margins: 0.25 points
of utilisation in the partition (45 um2 of cells) and 0.38 points in the band
(55 um2), 0.22 um of channel width, and less than 1 um2 of die area at both
levels, since the outlines are the goals themselves. Timing keeps +34.5 ps
of setup and +10.1 ps of hold at the top, and the drop summed over both
levels stays 1.42 points below its 3% limit on VDD and 1.14 points on VSS.

The cell counts are far below the estimates at every stash depth, so the
partition takes the largest depth allowed, 16, and its outline and the
top's die were derived again from the placed area (``runs/level_size.rst``).

The testbench reports three more of the figures derived here (runs of
``make bench``, and the bench check of the sign-off command).

====================================  ===================  ====================  ==============
figure                                planned              measured              run
====================================  ===================  ====================  ==============
``lookup_latency_cycles``             12 (bound 14)        12                    test=latency
``lookups_per_kcycle``                968.75 (at least     977.3                 test=workload
                                      968)
``bist_cycles``                       about 10,600         10,420                test=bist
                                      (under 50,000)
====================================  ===================  ====================  ==============

The workload's figure lies above 968.75 because the ring delivers at most one
operation frame every 13 ring cycles (65 core cycles), and a word write takes
only one bubble, so fewer bubbles are taken than the limiter allows. A run of
node operations alone would take one bubble every 32 cycles and give 968.75.
