Rhyolite-MRL integration notes
==============================

Rhyolite-MRL is the multicast route lookup engine of one ingress pipeline. The
router holds eight copies of it, one per pipeline, linked by a register ring.
Each copy is a hard block of 306.45 x 306.45 um in ASAP7 and is placed
unchanged. Inside it, the top level ``mrl_top`` holds the spine band across
the middle and four copies of the hardened level partition ``mrl_level`` in
the quadrants. Requests enter on the west edge, results leave on the east
edge, and the ring, scan, clocks and resets use the south edge. Ports, frames
and registers are specified in the interface specification (Rhyolite-MRL
interface), and the floorplan and budgets are derived in the plan
(Rhyolite-MRL plan).

Both levels are routed and signed off. The partition's whole sign-off run
(run 26) and the top's (run 33) end SIGNOFF PASS, and flat timing of the two
together (run 34) meets setup and hold in every mode at SS and FF. Every
figure below names its run, as numbered in the run table (Runs), or the view
it was read from.

.. image:: pictures/mrl_top_routed.png
   :width: 320
   :alt: The routed engine, with the four partitions and the spine band

Outline and layers
------------------

The die is 306.45 um square (run 33). The partitions fill the four quadrants
and the 47.25 um spine band runs from the west edge to the east edge between
them (plan, section Die outline at RTL freeze). Signals use M2 to M7 and the
supply mesh uses M8 and M9. The abstract blocks M1 to M9 over the whole
outline, so no router wire can cross the block.

Pins
----

Every signal pin lies on the west, east or south edge, and none on the north
edge. The table gives each port group with its layer and the span of its pin
centres, measured along the edge from the die's south-west corner (from the
south-east corner on the east edge, which gives the same heights). Positions
are those of run 33's layout, and every pin of each group is listed in
section Pin positions at the end.

=====  ==========================  ====  =====  ========================
edge   ports                       pins  layer  span of pin centres (um)
=====  ==========================  ====  =====  ========================
west   ``w_req_data[55:0]``        56    M4     130.668 to 175.788
west   ``w_req_valid``             1     M4     135.276
west   ``w_req_credit``            1     M4     137.772
east   ``e_res_data[33:0]``        34    M4     130.668 to 139.788
east   ``e_res_valid``             1     M4     133.740
south  ``ring_clk``                1     M5     148.332
south  ``ring_rst_n``              1     M5     148.428
south  ``rst_n``                   1     M5     148.524
south  ``s_ring_in[8:0]``          9     M5     148.620 to 149.388
south  ``s_ring_out[8:0]``         9     M5     149.484 to 150.252
south  ``scan_in[31:0]``           32    M5     150.348 to 158.124
south  ``scan_out[31:0]``          32    M5     151.500 to 156.972
south  ``scan_en``                 1     M5     152.652
south  ``clk``                     1     M5     152.748
=====  ==========================  ====  =====  ========================

The west data pins fall in two clusters, 41 bits between 130.668 and 136.236
um and 15 bits between 170.316 and 175.788 um. The west and east pins are on
M4 and the south pins on M5, each 0.024 um wide and 0.084 um deep, with
neighbours at least 0.096 um apart.

The layout flow places the pins inside fixed spans, 1 um inside the band on
the west and east edges (130.600 to 175.850 um) and 1 um inside the south
channel's mouth on the south edge (148.312 to 158.138 um). Within a span the
order follows the wiring inside the block, and it changed between runs 31
and 33, so the positions must always be taken from the abstract of the
layout that is handed over.

Clocks and port timing
----------------------

===============  ==================  ===========  =========================
port             func and bist       scan shift   pin capacitance (views)
===============  ==================  ===========  =========================
``clk``          1.25 GHz            200 MHz      16.6 fF
``ring_clk``     250 MHz             200 MHz      14.7 fF
===============  ==================  ===========  =========================

The two clocks are asynchronous. ``clk`` runs from its south pin up the
south channel to the centre of the band, where the top's tree starts, and
on into the four partitions' own trees.

Insertion delay
~~~~~~~~~~~~~~~

The timing views carry the block's clock trees as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs on the two clock pins, the earliest and
latest arrival at the block's registers. The table gives them for a rising
edge with a 20 ps transition at the pin (they grow by about 6 ps at SS from
20 to 40 ps), beside the mean arrival at the registers of the port paths
that run 33 measured. The sign-off figure counts a BUFx4_ASAP7_75t_R driving
the clock pin and the 5% late derate, while the views count neither and
leave the driver and derate to the parent.

==============  ======  =====================  =====================
clock           corner  views of run 31,       run 33, mean
                        min to max
==============  ======  =====================  =====================
``clk``         SS      272.3 to 328.2 ps      343.3 ps
``clk``         TT      198.2 to 247.9 ps      246.6 ps
``clk``         FF      154.9 to 201.4 ps      191.5 ps
``ring_clk``    SS      137.7 to 153.3 ps      195.5 ps
``ring_clk``    TT      102.3 to 113.8 ps      136.3 ps
``ring_clk``    FF      80.5 to 90.0 ps        103.7 ps
==============  ======  =====================  =====================

The views now built were written from run 31's layout (section Open items).
In run 33 the 106 registers on ``clk`` port paths lie within 8.2 ps of their
mean at SS, and the 21 on ``ring_clk`` port paths within 0.9 ps.

Port budgets
~~~~~~~~~~~~

Every port delay in the block's constraints is counted from the mean arrival
of the clock at the block's registers, not from the clock pin (the
constraints take it with ``at_mean_arrival``). The outside figures below
therefore hold when the router's flops at the other end of each port see the
clock edge at the same moment as the block's registers. In other words, the
router's tree must reach the block's ``clk`` pin one insertion delay earlier
than it reaches the parser's and the replication engine's flops. From the
pin that delay is 272 to 328 ps at SS in the views, and run 33's means,
which also count the buffer driving the pin, are 343 ps at SS, 247 ps at TT
and 191 ps at FF. The views' clock tree arcs carry this delay for a clock
tree tool that reads them.

A tree balanced to the clock pin instead would leave the block's registers
late by the whole insertion delay. The east outputs and ``w_req_credit``
would then leave 272 to 328 ps later at SS, so only 32 to 88 ps of the 360
ps east budget would be left. The west inputs must hold for up to 220 ps
after the edge at the pin at SS (130 ps at FF, in the views), which a short
path from a parser flop clocked by that same edge does not give.

=========================  ============  ===============================  =============
ports                      clock         outside the block, max           inside
=========================  ============  ===============================  =============
west inputs                ``clk``       520 ps, clock to pin             256 ps
``w_req_credit``           ``clk``       520 ps, pin to the parser's      256 ps
                                         flop
east outputs               ``clk``       360 ps, pin to the receiving     416 ps
                                         flop
``s_ring_in``              ``ring_clk``  1.6 ns, clock to pin             2,376 ps
``s_ring_out``             ``ring_clk``  1.6 ns, pin to the next          2,376 ps
                                         engine's flop
every pin in scan shift    both          2.0 ns, 40% of 5.0 ns            2,976 ps
=========================  ============  ===============================  =============

The inside share is the period less the outside delay and the 24 ps setup
uncertainty (plan, section Port budgets). Every minimum delay is 0, so the
router's data may change as early as the mean clock arrival inside the block
and no earlier. The budgets assume a BUFx4_ASAP7_75t_R driving each input
and 10 fF on each output. The router must meet them outside the block.

=================================  ==================================  ======
result                             figure                              run
=================================  ==================================  ======
setup, SS, func and bist           +32.0 ps, ``w_req_data[41]`` to     33
                                   its input flop
hold, FF, every mode               +1.5 ps, ``w_req_data[37]`` to      33
                                   its input flop
output setup, SS                   +106.8 ps, ``w_req_credit``         33
output hold, FF                    +56.3 ps, ``w_req_credit``          33
setup, SS, shift                   +449.2 ps                           33
flat setup SS, flat hold FF        +32.5 ps, +1.1 ps                   34
=================================  ==================================  ======

Port arcs of the views
~~~~~~~~~~~~~~~~~~~~~~

The views (written from run 31's layout) time each port from the edge at
the clock pin, so their arcs contain the insertion delay. That is why the
west setup times are negative. The table gives the worst of each group at a
20 ps transition on clock and data and a 10 fF load, without derate.

======================  ==========================  ========  ========  ========
ports                   arc                         SS (ps)   TT (ps)   FF (ps)
======================  ==========================  ========  ========  ========
west inputs             setup                       -116.0    -99.2     -80.9
west inputs             hold                        220.5     162.4     130.2
``w_req_credit``        clock to output, late       431.6     309.8     239.9
``w_req_credit``        clock to output, early      406.5     293.9     228.4
east outputs            clock to output, late       560.4     394.6     299.5
east outputs            clock to output, early      419.9     302.5     233.3
``s_ring_in``           setup                       418.7     274.5     199.3
``s_ring_in``           hold                        69.4      51.1      41.7
``s_ring_out``          clock to output, late       358.8     249.5     186.6
``s_ring_out``          clock to output, early      288.5     203.9     154.3
======================  ==========================  ========  ========  ========

Resets
------

===============  ============  =====================================
port             clock         function
===============  ============  =====================================
``rst_n``        ``clk``       core reset, active low, asynchronous
                               at the pin
``ring_rst_n``   ``ring_clk``  ring reset, active low, asynchronous
                               at the pin
===============  ============  =====================================

Each reset enters its own domain through a two-flop synchroniser, so the
logic leaves reset two or three cycles after the pin rises, and the clock of
a domain must run for at least four cycles while its reset is low. The two
resets may be released in either order. The ring side starts a transfer to
the core only once it sees both domains out of reset, and the core takes only
a request that rises after both have ended.

From power-up the control plane brings an engine up as follows:

1. Run both clocks, and hold ``rst_n`` and ``ring_rst_n`` low for at least
   four cycles of their own clock.
2. Release both resets. The parser must clear its credit count with the same
   ``rst_n``.
3. Read ``RING_STATUS`` until bit 0 is low, which shows that the ring side
   sees the core out of reset. Frames for the core before that are dropped
   and counted in ``CORE_DROPS``.
4. Run BIST (section Test). After a core reset the SRAM contents no longer
   agree with the stashes, and BIST clears them all.
5. Load the tables and set ``LOOKUP_EN``. The engine then issues its 8
   credits, one a cycle.

A later reset of one domain alone is described in the interface
specification (section Resets of one domain alone). A core reset needs steps
3 to 5 again, and the parser's credit count must be cleared with it.

Every crossing inside the block is one of the kinds below, chosen after the
reference "Zweistufiger Synchronisierer vs. Toggle-Synchronisierer vs.
Handshake vs. asynchrones FIFO" (a two-flop synchroniser for one-bit levels,
a handshake for occasional multi-bit words). The block's constraints cover
them, and the router needs no crossing constraint of its own.

=============================  =====================  =============================
signal                         from, to               circuit
=============================  =====================  =============================
``rst_n``                      pin, ``clk``           two flops
``ring_rst_n``                 pin, ``ring_clk``      two flops
core reset state               ``clk``, ``ring_clk``  two flops, held for 16 core
                                                      cycles after the reset ends
ring reset state               ``ring_clk``, ``clk``  two flops
register access or operation   ``ring_clk``, ``clk``  four-phase handshake, req and
                                                      ack on two flops each, data
                                                      held on the ring side
read data                      ``clk``, ``ring_clk``  four-phase handshake, data held
                                                      on the core side
=============================  =====================  =============================

Register ring
-------------

The eight engines and the ring master form one chain. Each engine registers
``s_ring_in`` once and drives ``s_ring_out``, so every engine adds one ring
cycle.

=============================  =============================
from                           to
=============================  =============================
master ring output             ``s_ring_in`` of engine 0
``s_ring_out`` of engine n     ``s_ring_in`` of engine n+1
``s_ring_out`` of engine 7     master ring input
=============================  =============================

The engines are identical and have no address pins. The master reaches
engine n by setting the hop count in the frame's first byte to n. An engine
takes a request frame that arrives with hop 0 and passes any other on with
the hop count one lower, and replies pass unchanged back to the master. The
hop field is left out of the CRC, so the check byte stays valid at every hop.
The interface specification (section Frames) gives the format and a worked
read of engine 3.

The master must follow two rules:

* After a register read it sends nothing until the reply has come back, or
  until 256 ring cycles have passed since the read's last byte.
* Writes and operations are not acknowledged. It paces them by reading
  ``STATUS`` (``QUEUE_LEVEL`` and ``OP_BUSY``), and it may send operation
  frames back to back.

A ring reset of one engine makes it drive idle bytes. A frame cut short by it
fails its check byte downstream and is counted in that engine's
``FRAME_ERRORS``, and frames for engines beyond it are lost while it is in
reset.

Since all engines have the same insertion delay, ``ring_clk`` can be
balanced at the engines' pins. A link between two engines then has the 4.0
ns period less the sender's clock to output and the receiver's setup. At SS
in the views that leaves 4,000 - 358.8 - 418.7 = 3,222 ps for the wire, the
``ring_clk`` skew between the two pins and the router's uncertainty and
derate. For hold at FF, the earliest output (154.3 ps) exceeds the largest
hold (41.7 ps) by 112.6 ps, less the skew. The master's own ports must count
the insertion delay of the first and last engine (section Insertion delay).

Power
-----

The block has one supply, VDD and VSS, with no power switches, and is fed
from above through M9 only. In run 33's layout the supply pins are:

=====  =====  ======================================================
pin    layer  shapes
=====  =====  ======================================================
VDD    M9     31 straps, 2 um wide, over the full height, centred at
              2.5 um + 10 um x k from the west edge
VSS    M9     30 straps, 2 um wide, over the full height, centred at
              7.5 um + 10 um x k from the west edge
=====  =====  ======================================================

The pins also hold small shapes on M1, M2, M6 and M8 where the band's rails
and straps and the east-west M8 straps end at the west and east edges. The
drop analysis feeds the block through M9 alone, so these need no connection.
Inside, the M8 and M9 mesh (2 um straps of each rail every 10 um) covers the
whole block. M7 straps of 0.544 um under the M9 straps take it down to the
partitions' M6 supply pins and to the M5 and M6 straps of the band.

The drop is analysed with the router's bumps in a checkerboard of VDD and
VSS at a 40 um pitch, 64 bumps with centres at 20 um + 40 um x i from the
south-west corner in each direction, and a VDD bump at that corner. Each
bump is a 16 um pad that feeds the M9 straps of its rail passing under it at
points 4 um apart, 312 points for VDD and 292 for VSS. The array is
``signoff/mrl_top_bumps.toml``, written by ``scripts/bump_sources.py``. The
router must feed the block at least as densely, because a sparser array
raises the drop inside it.

The static drop budget is 3% per rail, counted from the bumps and shared out
as 2.0% for the top (from the bumps to the partition pins and the band's
cells) and 1.0% inside a partition. Drops are at TT (0.70 V) with the
workload's activity. Any drop above the bumps belongs to the router.

======================  ===============  ===============  ======  ===============
level                   VDD              VSS              share   run
======================  ===============  ===============  ======  ===============
top                     1.31%, 9.14 mV   1.59%, 11.1 mV   2.0%    33
partition               0.37%, 2.59 mV   0.32%, 2.23 mV   1.0%    26
both, summed per rail   1.68%            1.91%            3.0%    ``make ir-sum``
======================  ===============  ===============  ======  ===============

The top's worst VDD point lies in ``u_level3`` (73.656, 65.84 um) and its
worst VSS point in ``u_level2`` (232.752, 242.85 um). The engine draws 188.0
mW in the workload at TT (run 33), of which each partition counts the 34.7
mW of its own run (26). Both power and drop rest on 5.5 mW for each SRAM
(section SRAM views).

Test
----

Memory BIST
~~~~~~~~~~~

BIST tests all 32 SRAMs of an engine at once, at speed, and is run over the
ring. The master runs it on engine n in four steps, every frame with hop n.

1. It writes 1 to ``BIST_CMD`` (0x02). This clears ``LOOKUP_EN``, stops the
   credits and drops the operations still queued (``BIST_DROP``).
2. It reads ``STATUS`` (0x03) until ``BIST_DONE`` (bit 5) is set.
3. It reads ``BIST_RESULT`` (0x05), which holds one fail bit per SRAM.
   ``BIST_FAIL`` (bit 6 of ``STATUS``) is their OR.
4. It reloads the tables and writes 1 to ``CONTROL`` (0x01) to set
   ``LOOKUP_EN``.

A run takes about 10,300 core cycles from the start write to ``BIST_DONE``,
and the bench measured 10,420 cycles (8.3 us at 1.25 GHz) from the end of the
start frame to the first reply that shows ``BIST_DONE`` (run 33's bench
check). The start writes of all eight engines can go out back to back, since
writes are not acknowledged, and the polls then follow the read rule of the
ring. A run clears every table and stash. Requests already in the buffer
wait and are looked up in the reloaded tables. The bit order of
``BIST_RESULT`` is given in the interface specification (section Memory
BIST).

Scan
~~~~

There are 32 chains, on ``scan_in[31:0]`` and ``scan_out[31:0]``, with
``scan_en`` enabling shift in all of them. Chains 0 to 7 are the top's own,
and chain 8 + 6(k-1) + c is chain c of partition k. Chain 7 holds the ring
domain's flops and the others the core's, and no chain crosses domains.

To shift, hold ``scan_en`` high, keep both resets high as the shift check
did, and run both clocks at 200 MHz (5.0 ns). The tester drives and strobes
every pin within 40% of the period (2.0 ns outside the block, as in the port
budgets), and the relative phase of the two clocks is free. The shift check drove the inputs 2.0 ns
after the ``clk`` edge, ran ``ring_clk`` 1.25 ns behind ``clk`` and shifted
every chain of run 33's netlists without fault. A chain with an odd number
of inversions gives out the complement of what was shifted in.

=============================  ============  =========  ==========
chains                         clock         flops      output
=============================  ============  =========  ==========
0 to 3 and 5                   ``clk``       293 each   inverted
4                              ``clk``       297        inverted
6                              ``clk``       292        true
7                              ``ring_clk``  311        inverted
c = 0 to 4 of each partition   ``clk``       313 each   inverted
c = 5 of each partition        ``clk``       312        true
=============================  ============  =========  ==========

The longest chain takes 313 shift cycles, 1.57 us at 200 MHz. Only the shift
path has been checked, and no capture patterns come with the block.

Level partition
---------------

The router does not touch the partition, and it is described here for the
record.

Each partition is 147.31 x 129.6 um (run 26). Its 151 signal pins lie on
M5 along its south edge, with centres from 93.900 to 108.300 um from its
south-west corner (39.012 to 53.412 um from its south-east corner), 0.096 um
apart, in the order ``scan_in``, ``scan_en``, ``rst_n``, ``bist_start``,
``lk_*``, ``clk``, ``lr_*``, ``bist_done``, ``bist_fail``, ``bist_status``
and ``scan_out``. Its supply pins are 28 VDD and 28 VSS straps on M6, 0.288
um wide and 4.48 um apart per rail, across its core. At the top the copies
stand as R0 (``u_level1``, north-west), MY (``u_level2``, north-east), MX
(``u_level3``, south-west) and R180 (``u_level4``, south-east), so that each
pin field faces the band beside the south or north channel.

Both sides of the spine interface register every port, so each side gets
half of the 776 ps left after setup uncertainty. Like the top's, the
partition's delays count from the mean clock arrival at its own registers.

================================  ======================  ========================
ports                             func and bist           scan shift
================================  ======================  ========================
spine inputs and outputs          388 ps                  2.0 ns
scan pins                         320 ps (40%)            2.0 ns (40%)
================================  ======================  ========================

Every minimum delay is 0, with a BUFx4_ASAP7_75t_R on each input and 10 fF
on each output (plan, section Port budgets).

=================================  ================================  ======
result                             figure                            run
=================================  ================================  ======
mean ``clk`` arrival, SS, TT, FF   197.2, 136.8 and 102.7 ps         26
setup, SS                          +42.1 ps                          26
hold, FF                           +9.5 ps                           26
utilisation                        52.75%                            26
power, workload, TT                34.7 mW                           26
=================================  ================================  ======

SRAM views
----------

The kit gives the SRAMs a typical-only view, which every mode's constraints
derate by 10% either way. Three sets of figures rest on it and are
estimates.

* Timing of every path through an SRAM is an estimate at every corner. Every
  port is registered at the block's edge (plan, section Pipeline), so no
  port arc of the views passes through an SRAM.
* Power counts each SRAM at its Liberty power in the workload (3.5 mW) plus
  2 mW, 5.5 mW in all, where the requirements assume 2 mW.
* The IR drop follows from that power.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/`` from the
signed-off layouts.

=========================  ===============================================================
view                       content
=========================  ===============================================================
GDS                        the whole engine with the four partitions merged in, written
                           without a date, so that a rebuild gives the same checksum
LEF                        outline, pins, and obstructions on M1 to M9
Liberty                    timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
                           FF (0.77 V, 0 C)
netlist                    Verilog of ``mrl_top`` and ``mrl_level``
netlist with supplies      the same with the VDD and VSS connections
SPEF                       the top at max RC and at min RC, and the partition
SDC                        one standalone file per mode (``func``, ``bist``,
                           ``shift``) for ``mrl_top``
partition SDC              the same three for ``mrl_level``, with its budgets
manifest                   every file with its size and checksum
=========================  ===============================================================

ASAP7 has one set of extraction rules, so the top's max-RC and min-RC files
are expected to hold the same values (run 33 read 22.04 pF of wire
capacitance at SS, TT and FF alike). The SDC files read no other file.

``make readback`` places the engine in a parent outline in each allowed
orientation and times its ports from the Liberty model.

**Placeholder, to be filled in from the first read-back:** the allowed
orientations, and the read-back's port slacks at SS and FF for each of them.

Open items
----------

* The SRAM views are typical only, so paths through the SRAMs, power and IR
  drop are estimates (section SRAM views).
* Hold at FF is thin on the west inputs, +1.5 ps in the top's run (33,
  ``w_req_data[37]``) and +1.1 ps flat (34). A fix is in progress.
* The DRC deck ran on 193 of the top's 961 windows, as the sign-off command
  draws them. The other windows were not checked.
* Power and IR drop count 5.5 mW for each SRAM, against the 2 mW of the
  requirements.
* The views now built (abstract and timing) were written from run 31's
  layout, at 306.18 um with the pins in other places. The clock and port arc
  figures above come from them, and must be read again from the views that
  ``make handoff`` writes from run 33's layout.
* Eight mutants survive at the two levels, none reachable from the ports
  with the SRAM models' stuck-at faults (Bench and mutant runs).
* The partition has 9,030 logic cells against the plan's estimate of
  22,000, even at the largest stash depth (16). Nothing was padded, and the
  outlines were derived from the placed area.

Pin positions
-------------

Pin centres of run 33's layout, along the edge from the south-west corner
(from the south-east corner on the east edge).

West edge, M4
~~~~~~~~~~~~~

========  ==================  =====
y (um)    port                layer
========  ==================  =====
130.668   ``w_req_data[44]``  M4
130.764   ``w_req_data[45]``  M4
130.860   ``w_req_data[54]``  M4
130.956   ``w_req_data[3]``   M4
131.052   ``w_req_data[20]``  M4
131.148   ``w_req_data[0]``   M4
131.244   ``w_req_data[18]``  M4
131.340   ``w_req_data[2]``   M4
131.436   ``w_req_data[28]``  M4
131.532   ``w_req_data[24]``  M4
131.628   ``w_req_data[6]``   M4
131.724   ``w_req_data[8]``   M4
131.820   ``w_req_data[13]``  M4
131.916   ``w_req_data[5]``   M4
132.012   ``w_req_data[15]``  M4
132.108   ``w_req_data[19]``  M4
132.204   ``w_req_data[7]``   M4
132.300   ``w_req_data[9]``   M4
132.396   ``w_req_data[4]``   M4
132.492   ``w_req_data[17]``  M4
132.588   ``w_req_data[10]``  M4
132.684   ``w_req_data[11]``  M4
132.780   ``w_req_data[32]``  M4
132.876   ``w_req_data[49]``  M4
132.972   ``w_req_data[22]``  M4
133.068   ``w_req_data[14]``  M4
133.164   ``w_req_data[31]``  M4
133.260   ``w_req_data[21]``  M4
133.356   ``w_req_data[37]``  M4
133.644   ``w_req_data[50]``  M4
133.740   ``w_req_data[12]``  M4
133.836   ``w_req_data[36]``  M4
133.932   ``w_req_data[27]``  M4
134.028   ``w_req_data[30]``  M4
134.124   ``w_req_data[25]``  M4
134.892   ``w_req_data[1]``   M4
134.988   ``w_req_data[26]``  M4
135.276   ``w_req_valid``     M4
135.372   ``w_req_data[29]``  M4
135.660   ``w_req_data[33]``  M4
135.852   ``w_req_data[23]``  M4
136.236   ``w_req_data[16]``  M4
137.772   ``w_req_credit``    M4
170.316   ``w_req_data[46]``  M4
173.100   ``w_req_data[39]``  M4
173.196   ``w_req_data[51]``  M4
174.252   ``w_req_data[42]``  M4
174.348   ``w_req_data[52]``  M4
174.540   ``w_req_data[47]``  M4
174.636   ``w_req_data[53]``  M4
174.732   ``w_req_data[40]``  M4
174.924   ``w_req_data[34]``  M4
175.020   ``w_req_data[48]``  M4
175.212   ``w_req_data[55]``  M4
175.308   ``w_req_data[43]``  M4
175.500   ``w_req_data[38]``  M4
175.692   ``w_req_data[41]``  M4
175.788   ``w_req_data[35]``  M4
========  ==================  =====

East edge, M4
~~~~~~~~~~~~~

========  ==================  =====
y (um)    port                layer
========  ==================  =====
130.668   ``e_res_data[24]``  M4
130.764   ``e_res_data[21]``  M4
130.860   ``e_res_data[27]``  M4
130.956   ``e_res_data[28]``  M4
131.052   ``e_res_data[30]``  M4
131.148   ``e_res_data[3]``   M4
131.244   ``e_res_data[16]``  M4
131.340   ``e_res_data[7]``   M4
131.436   ``e_res_data[4]``   M4
131.628   ``e_res_data[9]``   M4
131.724   ``e_res_data[20]``  M4
131.820   ``e_res_data[15]``  M4
132.108   ``e_res_data[12]``  M4
132.204   ``e_res_data[5]``   M4
132.300   ``e_res_data[22]``  M4
132.396   ``e_res_data[19]``  M4
132.492   ``e_res_data[33]``  M4
132.588   ``e_res_data[1]``   M4
132.684   ``e_res_data[0]``   M4
132.780   ``e_res_data[17]``  M4
132.876   ``e_res_data[8]``   M4
132.972   ``e_res_data[25]``  M4
133.068   ``e_res_data[26]``  M4
133.164   ``e_res_data[14]``  M4
133.548   ``e_res_data[18]``  M4
133.740   ``e_res_valid``     M4
133.932   ``e_res_data[13]``  M4
134.124   ``e_res_data[32]``  M4
134.220   ``e_res_data[10]``  M4
136.044   ``e_res_data[11]``  M4
136.140   ``e_res_data[6]``   M4
136.812   ``e_res_data[2]``   M4
136.908   ``e_res_data[29]``  M4
138.156   ``e_res_data[31]``  M4
139.788   ``e_res_data[23]``  M4
========  ==================  =====

South edge, M5
~~~~~~~~~~~~~~

========  =================  =====
x (um)    port               layer
========  =================  =====
148.332   ``ring_clk``       M5
148.428   ``ring_rst_n``     M5
148.524   ``rst_n``          M5
148.620   ``s_ring_in[0]``   M5
148.716   ``s_ring_in[1]``   M5
148.812   ``s_ring_in[2]``   M5
148.908   ``s_ring_in[3]``   M5
149.004   ``s_ring_in[4]``   M5
149.100   ``s_ring_in[5]``   M5
149.196   ``s_ring_in[6]``   M5
149.292   ``s_ring_in[7]``   M5
149.388   ``s_ring_in[8]``   M5
149.484   ``s_ring_out[0]``  M5
149.580   ``s_ring_out[1]``  M5
149.676   ``s_ring_out[2]``  M5
149.772   ``s_ring_out[3]``  M5
149.868   ``s_ring_out[4]``  M5
149.964   ``s_ring_out[5]``  M5
150.060   ``s_ring_out[6]``  M5
150.156   ``s_ring_out[7]``  M5
150.252   ``s_ring_out[8]``  M5
150.348   ``scan_in[10]``    M5
150.444   ``scan_in[11]``    M5
150.540   ``scan_in[12]``    M5
150.636   ``scan_in[13]``    M5
150.732   ``scan_in[20]``    M5
150.828   ``scan_in[21]``    M5
150.924   ``scan_in[22]``    M5
151.020   ``scan_in[23]``    M5
151.116   ``scan_in[24]``    M5
151.212   ``scan_in[25]``    M5
151.308   ``scan_in[8]``     M5
151.404   ``scan_in[9]``     M5
151.500   ``scan_out[10]``   M5
151.596   ``scan_out[11]``   M5
151.692   ``scan_out[12]``   M5
151.788   ``scan_out[13]``   M5
151.884   ``scan_out[20]``   M5
151.980   ``scan_out[21]``   M5
152.076   ``scan_out[22]``   M5
152.172   ``scan_out[23]``   M5
152.268   ``scan_out[24]``   M5
152.364   ``scan_out[25]``   M5
152.460   ``scan_out[8]``    M5
152.556   ``scan_out[9]``    M5
152.652   ``scan_en``        M5
152.748   ``clk``            M5
152.844   ``scan_in[2]``     M5
152.940   ``scan_in[3]``     M5
153.036   ``scan_in[4]``     M5
153.132   ``scan_in[5]``     M5
153.228   ``scan_in[6]``     M5
153.324   ``scan_in[7]``     M5
153.420   ``scan_in[0]``     M5
153.516   ``scan_in[1]``     M5
155.148   ``scan_out[18]``   M5
155.244   ``scan_out[19]``   M5
155.340   ``scan_out[3]``    M5
155.436   ``scan_out[6]``    M5
155.532   ``scan_out[7]``    M5
155.628   ``scan_out[26]``   M5
155.724   ``scan_out[0]``    M5
155.820   ``scan_out[2]``    M5
155.916   ``scan_out[4]``    M5
156.012   ``scan_out[1]``    M5
156.108   ``scan_out[5]``    M5
156.204   ``scan_out[27]``   M5
156.300   ``scan_out[28]``   M5
156.396   ``scan_out[29]``   M5
156.492   ``scan_out[30]``   M5
156.588   ``scan_out[31]``   M5
156.684   ``scan_out[17]``   M5
156.780   ``scan_out[16]``   M5
156.876   ``scan_out[15]``   M5
156.972   ``scan_out[14]``   M5
157.068   ``scan_in[31]``    M5
157.164   ``scan_in[30]``    M5
157.260   ``scan_in[29]``    M5
157.356   ``scan_in[28]``    M5
157.452   ``scan_in[27]``    M5
157.548   ``scan_in[26]``    M5
157.644   ``scan_in[19]``    M5
157.740   ``scan_in[18]``    M5
157.836   ``scan_in[17]``    M5
157.932   ``scan_in[16]``    M5
158.028   ``scan_in[15]``    M5
158.124   ``scan_in[14]``    M5
========  =================  =====
