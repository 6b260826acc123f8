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
(run 38) and the top's (run 39) end SIGNOFF PASS, and flat timing of the two
together (run 40) meets setup and hold in every mode at SS and FF. Release
1.1 adds any-port RPF routes (interface specification, section East port:
results) by a metal-only ECO on run 39's routed top, built from its spare
gates (run 50, ``runs/eco.rst``). The ECO top keeps run 39's outline, pins,
placement, base layers and clock tree, as the sign-off command's ``frozen``
check showed, and its own whole sign-off run (run 51) ends SIGNOFF PASS with
the same slacks. So the figures below from run 39 for the outline, the pins
and the clocks hold for the engine of 1.1 too. The hand-off views in
``build/handoff/`` are built from the partition's layout and the ECO top,
with their sign-off runs, and have been read back in a parent design
(section Hand-off views). They are those of release 1.1 with the engine's
timing views of release 1.2.1, which read every port in a parent within
1.4 ps of flat timing over the drivers and loads that a router uses.
Release 1.0's views read the inputs up to 45.8 ps optimistic, and release
1.0.1's read the outputs up to 25.9 ps optimistic to a router flop, so
neither must be used. Every figure below names its run, as numbered in the
run table (Runs), or the view it was read from.

.. image:: pictures/mrl_top_routed.png
   :width: 320
   :alt: The routed engine of run 39, with the four partitions and the spine band

Outline and layers
------------------

The die is 306.45 um square (run 39). The partitions, 147.312 x 129.6 um
each (run 38), fill the four quadrants, and the 47.25 um spine band runs from
the west edge to the east edge between them (plan, section Die outline at
RTL freeze). The plain channels between the partition columns, north and
south of the band, are 11.784 um wide and hold wires only (run 39). Signals
use M2 to M7 and the supply mesh uses M8 and M9. The abstract blocks M1 to
M9 over the whole outline, so no router wire can cross the block.

Pins
----

Every signal pin lies on the west, east or south edge, and none on the north
edge. The table gives each port group with its layer and the span of its pin
centres, measured along the edge from the die's south-west corner (from the
south-east corner on the east edge, which gives the same heights). Positions
are those of the abstract ``build/handoff/mrl_top/mrl_top.lef``, written from
run 39's layout, and every pin of each group is listed in section Pin
positions at the end.

=====  ==========================  ====  =====  ========================
edge   ports                       pins  layer  span of pin centres (um)
=====  ==========================  ====  =====  ========================
west   ``w_req_data[55:0]``        56    M4     130.668 to 175.788
west   ``w_req_valid``             1     M4     131.052
west   ``w_req_credit``            1     M4     140.364
east   ``e_res_data[33:0]``        34    M4     130.668 to 138.540
east   ``e_res_valid``             1     M4     132.876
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

The west data pins fall in two clusters, 39 bits between 130.668 and 137.388
um and 17 bits between 170.796 and 175.788 um, and the east data pins in
two, 24 bits between 130.668 and 133.356 um and 10 bits between 136.044 and
138.540 um. The west and east pins are on M4 and the south pins on M5, each
0.024 um wide and 0.084 um deep, with neighbours at least 0.096 um apart. The
layout uses no other pin layer.

The layout flow places the pins inside fixed spans, 1 um inside the band on
the west and east edges (130.600 to 175.850 um) and about 1 um inside the
mouth of the south channel on the south edge (148.312 to 158.138 um, in a
channel that runs from 147.312 to 159.096 um). ``make handoff`` checks every
pin of the abstract against these edges, layers and spans. Within a span the
order follows the wiring inside the block and moves with every layout (it
changed again between runs 33 and 39), so the positions must always be taken
from the abstract that is handed over.

Clocks and port timing
----------------------

===============  ==================  ===========  =========================
port             func and bist       scan shift   pin capacitance (TT view)
===============  ==================  ===========  =========================
``clk``          1.25 GHz            200 MHz      15.9 fF
``ring_clk``     250 MHz             200 MHz      18.4 fF
===============  ==================  ===========  =========================

The pin capacitance changes little with the corner, 15.8 to 16.0 fF on
``clk`` and 18.4 to 18.5 fF on ``ring_clk`` from SS to FF. The two clocks are
asynchronous. ``clk`` runs from its south pin up the south channel to the
centre of the band, where the top's tree starts, and on into the four
partitions' own trees.

Insertion delay
~~~~~~~~~~~~~~~

The timing views carry the block's clock trees as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs on the two clock pins, counted from the
pin. The parent adds the delay of whatever drives the pin. Each arc is a
table over the clock pin's transition (release 1.2.1, section Hand-off
views): with any clock driver from BUFx4_ASAP7_75t_R to BUFx24_ASAP7_75t_R,
the parent's arrival at the pin, read into the pin's lumped capacitance,
plus the arcs at the pin's transition give the early and late arrival at
the reference register that flat timing gives with the same buffer driving
the pin's wire inside the block. The table gives the arcs at a 20 ps
transition, then what the fitting parent reads with a BUFx4_ASAP7_75t_R on
the pin (its pin arrival, early and late, plus the two arcs at its
transition), beside the figures that the port budgets rest on.

The hand-off's clock arrival table
(``build/handoff/mrl_top/mrl_top_clock_arrival.txt``) gives, from flat timing
of the engine with its partitions in place, the early and late arrival at
each clock's reference register and the mean arrival over all registers, at
every corner. The last column is the mean that the sign-off command
measured in the top alone in run 39. Both are timed with the block's
constraints, which put a BUFx4_ASAP7_75t_R on the clock pin and derate early
paths by 0.95 and late ones by 1.05. All figures are in ps.

============  ======  ============  =============  =============  ========  ========
clock         corner  views at      parent, with   reference,     mean,     mean,
                      20 ps         the buffer     early to late  flat      run 39
============  ======  ============  =============  =============  ========  ========
``clk``       SS      281.7-332.7   313.2-367.7    313.0-367.7    340.4     336.6
``clk``       TT      208.7-243.8   226.7-263.7    226.6-263.7    245.2     241.3
``clk``       FF      164.7-193.5   176.6-206.9    176.6-206.9    191.8     188.1
``ring_clk``  SS      138.0-166.7   179.6-212.8    179.5-212.8    196.1     196.1
``ring_clk``  TT      103.7-123.7   126.4-149.0    126.4-149.0    137.7     137.7
``ring_clk``  FF      82.1-97.7     96.5-113.7     96.5-113.7     105.1     105.1
============  ======  ============  =============  =============  ========  ========

The figures are those of the release run of 1.2.1 (run 86); the clock
arrival table is the same file as in release 1.2. The parent's reading
lies within 0.2 ps of the reference register's early and late arrival at
every corner. The hand-off is built only if the parent's reading spans the
mean arrival, as it does at every corner. On ``ring_clk`` at SS the parent
reads 179.6 to 212.8 ps around the sign-off command's 196.1 ps.

The reference register is the one nearest the mean arrival. Flat timing
chooses it at each corner among all registers, so in the hand-off of
release 1.1's ECO top it is ``u_input.g_store[6].data_q[8]`` on ``clk`` at
SS, ``u_input.g_store[1].data_q[50]`` at TT and a partition's register at FF
(``u_level4/u_stash.g_entry[15].tag[14]``), and
``u_control.u_ring_node.payload_q[78]`` on ``ring_clk`` at SS. The
stand-alone SDC files are the block's own constraints resolved in the top
alone with all three corners loaded, and name the register that suits every
corner there in every port delay but the resets' (``-reference_pin``):
``u_key.key_fs_select[11]`` on ``clk``, 311.8 to 361.0 ps at SS, and
``u_control.u_ring_node.u_xfer.data_q[45]`` on ``ring_clk``. The sign-off
command also times the top alone, one corner at a time, and chooses the
register at each. In run 39 the 107 registers on ``clk`` port paths lie
within 10.2 ps of their mean at every corner (10.1 ps at SS), and the 21 on
``ring_clk`` port paths within 1.0 ps.

Port budgets
~~~~~~~~~~~~

Every port delay in the block's constraints is counted from the clock's
arrival at the reference register, which lies at the mean arrival of the
clock at the block's registers, not from the clock pin (the constraints take
it with ``at_mean_arrival``). The outside figures below therefore hold when
the router's flops at the other end of each port see the clock edge at the
same moment as the block's registers. In other words, the router's tree must
reach the block's ``clk`` pin one insertion delay earlier than it reaches the
parser's and the replication engine's flops. From the pin that delay is 282
to 333 ps at SS in the views at a 20 ps clock transition, and flat timing's
means, which also count the buffer driving the pin, are 340 ps at SS, 245
ps at TT and 192 ps at FF. The views' clock tree arcs carry this delay for a
clock tree tool that reads them.

A tree balanced to the clock pin instead would leave the block's registers
late by the whole insertion delay. The east outputs and ``w_req_credit``
would then leave 282 to 333 ps later at SS, so only 27 to 78 ps of the 360
ps east budget would be left. The west inputs must hold for up to 255 ps
after the edge at the pin at SS (147 ps at FF, in the views), which a short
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
setup, SS, func and bist           +34.5 ps, ``w_req_data[30]`` to     39
                                   its input flop
hold, FF, every mode               +10.1 ps, ``w_req_data[15]`` to     39
                                   its input flop
output setup, SS                   +98.7 ps, ``w_req_credit``          39
output hold, FF                    +59.5 ps, ``w_req_credit``          39
setup, SS, shift                   +463.9 ps                           39
flat setup, func and bist          +29.2 ps at SS, +136.9 ps at FF     40
flat setup, shift                  +463.9 ps at SS, +638.0 ps at FF    40
flat hold, every mode              +27.6 ps at SS, +11.6 ps at FF      40
=================================  ==================================  ======

The worst flat setup path is the west input ``w_req_data[30]`` to its flop,
as in the top's own run.

Port arcs of the views
~~~~~~~~~~~~~~~~~~~~~~

The views time each port from the edge at the clock pin, so their arcs
contain the insertion delay. That is why the west setup times are negative.
Every setup, hold and clock-to-output arc is taken from flat timing of the
engine (section Hand-off views), so it carries the derate that flat timing
applies to data and clock alike, and a parent must time the engine's arcs
without a derate of its own::

    set_timing_derate -cell_delay -early 1.0 [get_cells u_engine]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_engine]

The clock-to-output arcs carry no common clock path credit. The block's own
constraints count the output budgets from the reference register, so the
top's sign-off and flat timing give a launching register the credit for the
part of the tree that it shares with that register. A router flop that
captures an output shares the engine's clock only above the clock pin, so
the arcs leave that credit out, and the router may count only the credit of
its own clock path above the pin. The input arcs never carried a credit and
are as before.

The table gives the worst of each group at a 20 ps transition on clock and
data and a 10 fF load, in release 1.2.1's views (run 86). The early clock
to output times stand in the timing groups with an ``sdf_cond``, as the
views' header says.

======================  ==========================  ========  ========  ========
ports                   arc                         SS (ps)   TT (ps)   FF (ps)
======================  ==========================  ========  ========  ========
west inputs             setup                       -116.6    -98.2     -79.1
west inputs             hold                        255.2     188.3     147.2
``w_req_credit``        clock to output, late       484.6     346.2     266.0
``w_req_credit``        clock to output, early      413.2     297.8     230.2
east outputs            clock to output, late       612.2     431.6     328.7
east outputs            clock to output, early      421.2     305.5     238.3
``s_ring_in``           setup                       440.5     286.4     206.0
``s_ring_in``           hold                        87.7      64.9      52.6
``s_ring_out``          clock to output, late       384.9     273.4     209.3
``s_ring_out``          clock to output, early      299.8     212.8     161.5
======================  ==========================  ========  ========  ========

``scripts/liberty_views.py table`` writes this table from a view.

The outputs' slack as a router reads it is that of the read-back's reference
parent at its fitting point (section Read-back in a parent), timed flat. The
table sets it beside flat timing with the block's constraints (run 40), which
counts the credit as sign-off does, and gives the credit itself, the
difference between that flat timing with and without it. The parent's flops
capture at the clock's mean arrival under the parent's own derate, 323.4 ps
early and 357.4 ps late on ``clk`` at SS, where the reference register
arrives at 313.0 and 367.7 ps, so the parent wins back 10.4 ps of the
credit in setup and 10.3 ps in hold. A router whose flops arrive otherwise
reads the slack without credit plus its own offset. All figures are in ps.

=====  ======  ==================  ========  ======  ========  ======  ==============
mode   corner  ports               sign-off  parent  sign-off  parent  credit, setup
                                   setup     setup   hold      hold    and hold
=====  ======  ==================  ========  ======  ========  ======  ==============
func   SS      ``w_req_credit``    75.1      59.6    94.9      79.3    25.8, 25.9
func   SS      east outputs        105.7     90.2    110.2     94.6    25.8, 25.9
func   SS      ``s_ring_out``      2112.8    2100.3  168.5     156.1   19.4, 19.3
func   FF      ``w_req_credit``    160.5     158.7   34.6      32.8    7.4, 7.4
func   FF      east outputs        257.0     255.2   46.8      45.0    7.4, 7.4
func   FF      ``s_ring_out``      2229.8    2223.1  89.2      82.5    10.1, 10.1
shift  SS      ``scan_out``        2614.3    2611.0  145.5     129.9   13.6, 25.8
shift  FF      ``scan_out``        2773.6    2771.8  71.0      69.2    7.4, 7.4
=====  ======  ==================  ========  ======  ========  ======  ==============

Every output meets its budget in the parent. The thinnest is ``w_req_credit``
at SS, 59.6 ps of setup.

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
in the views that leaves 4,000 - 363.8 - 409.3 = 3,227 ps for the wire, the
``ring_clk`` skew between the two pins and the router's uncertainty and
derate. For hold at FF, the earliest output (167.7 ps) exceeds the largest
hold (41.3 ps) by 126.4 ps, less the skew. The views read the ring input's
setup up to 34.6 ps optimistic against flat timing (section Hand-off views),
which this margin covers many times over. The master's own ports must count
the insertion delay of the first and last engine (section Insertion delay).

Power
-----

The block has one supply, VDD and VSS, with no power switches, and is fed
from above through M9 only. In the abstract of run 39's layout the supply
pins are:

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
points 4 um apart, 312 points for VDD and 292 for VSS. These points are the
supply sources of the top's sign-off (``power.sources``, written by
``scripts/bump_sources.py --die 306.45``). The router must feed the block at
least as densely, because a sparser array raises the drop inside it.

The static drop budget is 3% per rail, counted from the bumps and shared out
as 2.0% for the top (from the bumps to the partition pins and the band's
cells) and 1.0% inside a partition. Drops are at TT (0.70 V) with the
workload's activity. Any drop above the bumps belongs to the router.

======================  ================  ================  ======  ===============
level                   VDD               VSS               share   run
======================  ================  ================  ======  ===============
top                     1.304%, 9.12 mV   1.577%, 11.04 mV  2.0%    39
partition               0.272%, 1.90 mV   0.282%, 1.98 mV   1.0%    38
both, summed per rail   1.575%            1.860%            3.0%    ``make ir-sum``
======================  ================  ================  ======  ===============

The top's worst VDD point lies in ``u_level3`` (73.656, 65.84 um) and its
worst VSS point in ``u_level2`` (232.752, 242.85 um). The engine draws 188.1
mW in the workload at TT (run 39), of which each partition counts the 34.7
mW of its own run (38). Both power and drop rest on 5.5 mW for each SRAM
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
start frame to the first reply that shows ``BIST_DONE`` (the bench of runs 38
and 39). The start writes of all eight engines can go out back to back, since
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
budgets), and the relative phase of the two clocks is free. The shift check
drove the inputs 2.0 ns after the ``clk`` edge, ran ``ring_clk`` 1.25 ns
behind ``clk`` and shifted all 32 chains of the routed netlists of runs 38
and 39 without fault. A chain with an odd number of inversions gives out the
complement of what was shifted in.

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

Each partition is 147.312 x 129.6 um (run 38). In its abstract
(``build/handoff/mrl_level/mrl_level.lef``) its 151 signal pins lie on M5
along its south edge, with centres from 93.900 to 108.300 um from its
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
partition's delays count from the clock's arrival at a reference register
near the mean arrival at its own registers.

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
mean ``clk`` arrival, SS, TT, FF   195.4, 135.3 and 101.5 ps         38
setup, SS                          +40.8 ps                          38
hold, FF                           +11.7 ps                          38
utilisation                        52.75%                            38
power, workload, TT                34.7 mW                           38
=================================  ================================  ======

The top's band stands at 51.62% (run 39).

Spare cells
-----------

Each level carries 24 clusters of spare gates for metal-only fixes, each of
two NAND2x1, two NOR2x1, two INVx1 and one BUFx2 with a TIELOx1 that ties
their inputs low (plan, section Spare cells). They are named
``spare_N_*`` (for example ``spare_7_nor2x1_2`` and its tie cell
``spare_7_tie``) and stand in both netlists of the hand-off with their
outputs open. They are part of the engine and must be kept. A metal-only fix
wires them in, so it changes the metal of the GDS, the netlists and the
timing views, and the engine is then handed over again.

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
partition's layout of run 38 and the ECO top of runs 50 and 51, with their
sign-off runs (run 53 for release 1.1), in one folder per level
(``build/handoff/mrl_top/`` and ``build/handoff/mrl_level/``). Each level has
13 files, named after the level, and ``build/handoff/MANIFEST`` lists all 26
with their size and checksum.

=========================  ==============================  ===============================================
view                       files of ``mrl_top``            content
=========================  ==============================  ===============================================
GDS                        ``mrl_top.gds``                 the whole engine with the four partitions
                                                           merged in and the SRAMs as empty cells,
                                                           written without a date, so that a rebuild
                                                           gives the same checksum
LEF                        ``mrl_top.lef``                 outline, pins, and obstructions on M1 to M9
Liberty                    ``mrl_top_SS.lib``,             timing models at SS (0.63 V, 100 C), TT
                           ``mrl_top_TT.lib``,             (0.70 V, 25 C) and FF (0.77 V, 0 C), whose
                           ``mrl_top_FF.lib``              port arcs give flat timing's slack, derate
                                                           included
netlist                    ``mrl_top.v``                   Verilog as routed, as the sign-off run
                                                           exported it
netlist with supplies      ``mrl_top.pg.v``                the same with every instance's VDD and VSS
                                                           joined
SPEF                       ``mrl_top.max.spef``,           the sign-off run's extraction at max RC and at
                           ``mrl_top.min.spef``            min RC
SDC                        ``mrl_top_func.sdc``,           one standalone file per mode, every budget
                           ``mrl_top_bist.sdc``,           as a number and counted from the reference
                           ``mrl_top_shift.sdc``           register's clock pin
clock arrival              ``mrl_top_clock_arrival.txt``   each clock's reference register, its early
                                                           and late arrival and the mean arrival over
                                                           all registers, at SS, TT and FF, from flat
                                                           timing
=========================  ==============================  ===============================================

The partition's folder holds the same views of ``mrl_level``, its SDC files
with its own budgets and its clock arrival table from its own registers.
The netlists and SPEF files are those that the sign-off runs exported and
extracted (runs 38 and 51), and flat timing reads them too. Summed over its
nets, the ECO top's SPEF holds 22.97 pF (22.86 pF before the ECO) and the
partition's 31.19 pF. ASAP7 has
one set of extraction rules, so the max-RC and min-RC files of a level are
one extraction with the same checksum, and the corners' spread comes from
the constraints' derates. Flat timing of the engine from these netlists and
SPEF files alone, with the block's constraints, repeats the flat timing
step's figures (run 52 for the ECO top) in every mode at SS and FF, and the
read-back checks that it does. The SDC files read no other file, and each was read back at all
three corners with the same slack and no new warning.

The timing views are written one corner a session from the sign-off
parasitics, with the constraints' derate, which the view writer folds into
the setup and hold arcs. The partition's views are the ones on which the
top's sign-off times the four copies. The top applies its own derate to
their clock-to-output arcs, as a parent does to any cell.

The engine's views then take their port arcs from flat timing, over the
range of drivers and loads that a router puts on the pins (release 1.2.1;
the trace that led to it is in Timing views against flat timing, section
Release 1.2.1). The reference parent of section Read-back in a parent is
timed flat and on the first views at twenty points in func and shift mode
at each corner, with the block's constraints but without the common clock
path credit. A point puts one RVT buffer on every data input (BUFx2, BUFx4,
BUFx6f or BUFx12f), one on both clock pins (BUFx2, BUFx4, BUFx6f, BUFx10 or
BUFx24) and one load on every output (2, 10, 20 or 40 fF). The method
follows from three facts:

* Table points. A setup or hold arc depends only on the clock pin's and the
  data pin's transition, and a clock-to-output arc only on the clock pin's
  transition and the load, so each becomes a table over those two, and
  twenty points that pair every data driver with every clock driver and
  every clock driver with every load fill every entry. The index points are
  the transitions that the parent computes at the pins with those drivers
  (setup at the clock's early transition, hold at its late one), so the
  range's ends are index points and the tables never extrapolate inside it.
  An entry is the first view's value moved by the port's error at its
  point, so the views read flat timing exactly at every index point. Clock
  transitions closer than 2 ps would make the tables steep between them, so
  BUFx16f, whose edge at SS is within 0.6 ps of BUFx24's, is no index point.
* Pin capacitance. A parent charges ``clk`` and ``ring_clk`` as one lumped
  capacitance, where flat timing sees the 150 um wire's far end shielded by
  its resistance, and no single capacitance matches both for every driver
  (BUFx24 gains 24.7 ps on BUFx4 into the lump and 16.9 ps into the wire at
  SS). The views keep the whole wire and first buffer, 15.8 to 16.0 fF on
  ``clk`` and 18.4 to 18.5 fF on ``ring_clk``, so that the parent's clock
  transition orders the drivers as flat timing does, and the tables, indexed
  by that transition, carry the difference at each driver. The clock tree
  arcs are tables over the same transition that take the parent from its
  pin arrival to flat timing's arrival at the reference register.
* Derate. Flat timing derates data and clock by 1.05 late and 0.95 early,
  and the arcs are fitted to it, so they carry the derate and a parent sets
  1.0 on the engine's instance. A derate of its own on top would count it
  twice.

The hand-off is built only if the views then read every port at every one
of the twenty points within 0.1 ps of flat timing, at every corner and in
both modes, and the fitting parent (the engine with every pin brought out
and the outside flops on virtual clocks at the reference register's
arrival) reads every port at the fitting point (a BUFx4_ASAP7_75t_R on
every input and clock pin, 10 fF on every output) within 0.5 ps of flat
timing. The read-back checks the views between the index points and in
bist mode.

Read-back in a parent
~~~~~~~~~~~~~~~~~~~~~

``make readback`` checks every file against the manifest and writes a parent
design, ``mrl_parent``, with one instance of the engine (``u_engine``) and
each of its 180 signal pins brought out to a parent port of the same name.
For each allowed orientation it then runs these steps.

1. It places the abstract in a parent outline 40 um larger on every side
   (386.45 um square), with its origin on the parent's tracks, so that the
   west and east pins fall on M4 tracks and the south pins on M5 tracks
   (both on a 0.048 um pitch). R0 stands at (39.984, 39.984) um, a whole
   number of pitches. In MX the mirrored y axis moves the pins by the
   block's height, which is no whole number of pitches, so the script raises
   the origin by what that leaves over the pitch, 6 nm, and MX stands at
   (39.984, 39.990) um.
2. It checks that every pin faces the parent's side that the pin table gives
   its group. The west pins face left and the east pins right in both
   orientations, and the south pins face the bottom in R0 and the top in MX.
3. It places the parent's pins on those sides (M4 on the left and right, M5
   on the bottom and top) and routes globally on M2 to M7. Every net must
   stay in the margin on its pin's side, reaching at most 2 um into the
   engine's outline, so every pin is reached straight from its own edge.
4. It routes in detail to every pin, which must end without a violation
   against the engine's obstructions or between the parent's wires.
5. It builds a supply grid in the parent like the engine's own, M8 and M9
   straps 2 um wide every 10 um, and the same straps on the pad layer above,
   with vias from the pad layer to the parent's M9 and down to the engine's
   M9 straps. The engine's M9 obstruction leaves its straps reachable only
   from above, as the bumps reach them. VDD and VSS of the engine are joined
   to these nets and the grid is checked for shapes cut off.

Only R0 and MX are allowed. Both keep the west inputs and the east outputs
on their sides, and MX turns the south pins north, so that two engines can
share one channel. MY and R180 would put the requests on the east edge and
the results on the west, and the read-back covers neither them nor any
rotation. Both allowed orientations passed:

::

    readback R0: 180 pins on their sides and routed from there without violations, VDD and VSS joined
    readback MX: 180 pins on their sides and routed from there without violations, VDD and VSS joined

Flat timing of the engine is then run from the hand-off's netlists and SPEF
files, with the block's constraints, and must give the flat timing step's
figures in every mode at SS and FF. It did:

::

    flat func SS setup 29.2 ps (TNS 0.0) hold 27.6 ps (TNS 0.0)
    flat func FF setup 137.0 ps (TNS 0.0) hold 11.6 ps (TNS 0.0)
    flat shift SS setup 463.9 ps (TNS 0.0) hold 27.6 ps (TNS 0.0)
    flat shift FF setup 638.0 ps (TNS 0.0) hold 11.6 ps (TNS 0.0)

and bist as func. The ports are then timed in a reference parent, in func,
bist and shift mode at SS, TT and FF, with the budgets of section Port budgets and
the constraints' uncertainty and derates. The parent brings every pin of the
engine out to a port of its own and holds four flops of its own, one
launching and one capturing on each clock, and every budget counts from the
clock pin of one of them, as the block's constraints count from the
reference register. Each clock has a second source port, which feeds the
flops through one buffer, so the parent's branch splits from the engine's
above the driver of the engine's clock pin and the two share no clock path.
The buffer's delay is set to the clock's mean arrival from the clock arrival
table (340.4 ps for ``clk`` at SS), and the parent's derate spreads it like
any other cell's.

The parent is timed flat, with the hand-off's netlists and SPEF files in
place as flat timing reads them, and on the views, with no derate on the
engine's arcs. In flat timing the engine's port nets are nets of the parent.
Read under the instance path alone, their networks would be dropped and the
timer would take each as a lumped capacitance, so the read-back also reads
them from the engine's SPEF renamed for the parent
(``scripts/boundary_spef.py``). At the fitting point the flat run must give
the engine's reference registers the arrival of the clock arrival table,
which it does to 0.1 ps. The parent has no wires of its own, so one run
serves both orientations. Each session times all sixteen points of the
table below at one mode and corner, and three sessions run side by side.
A point puts one RVT buffer on every data input, one on both clock pins
and one load on every output:

=====================  ===============  ===============  ===========
point                  data inputs      ``clk``,         output load
                                        ``ring_clk``
=====================  ===============  ===============  ===========
fitting                BUFx4            BUFx4            10 fF
range corners (8)      BUFx2, BUFx12f   BUFx4, BUFx24    2, 40 fF
release 1.2's weak     BUFx2            BUFx2            30 fF
release 1.2's strong   BUFx6f           BUFx6f           2 fF
strong clock           BUFx12           BUFx12           2 fF
between index points   BUFx3            BUFx8            30 fF
between index points   BUFx5            BUFx12           5 fF
between index points   BUFx8            BUFx16f          15 fF
between index points   BUFx12f          BUFx5            5 fF
=====================  ===============  ===============  ===========

The comparison fails where a group's slack on the views lies more than 3 ps
above flat timing's or more than 10 ps below it at any point, or where the
views miss a budget at the fitting point. The other points are off the
budgets' driver and load, and a slack below zero there is only reported.
At release 1.2's weak point ``w_req_credit`` misses its budget at SS by
11.5 ps in flat timing; that is the port's own timing with a weaker driver
and a heavier load than the budgets assume, not the views' error. The
comparison found no fault. The views hold over the range of data drivers
BUFx2_ASAP7_75t_R to BUFx12f_ASAP7_75t_R, clock drivers BUFx4_ASAP7_75t_R to
BUFx24_ASAP7_75t_R and loads of 2 to 40 fF, at SS, TT and FF in every mode.
The table gives each group's error over all sixteen points, the views'
slack less the flat one, lowest and highest over setup and hold, every mode
and corner, in ps (run 86, the release run of 1.2.1, as run 77 in the
working checkout):

==================  ============
ports               error
==================  ============
west inputs         -0.5 to +0.6
``w_req_credit``    -0.4 to +0.3
east outputs        -0.4 to +0.6
``s_ring_in``       -1.2 to +1.2
``s_ring_out``      -0.4 to +0.3
``scan_in``         -1.4 to +1.2
``scan_out``        -0.4 to +0.3
==================  ============

The largest errors fall between index points, where the tables
interpolate. Release 1.2's views read up to 4.4 ps above flat timing with
BUFx12 on the clock pins and 6.1 ps with BUFx24, and the notes then asked
for a clock driver no stronger than BUFx6f; that limit is gone.

At the fitting point, in func and shift mode at SS and FF, every figure
is (run 86, release 1.2.1's views):

=====  ======  ==================  ======  ======  ======  ======  ======  ======
mode   corner  ports               setup   flat    error   hold    flat    error
=====  ======  ==================  ======  ======  ======  ======  ======  ======
func   SS      west inputs         39.5    39.5    0.0     37.9    37.9    0.0
func   SS      ``w_req_credit``    59.6    59.6    0.0     79.3    79.3    0.0
func   SS      east outputs        90.2    90.2    0.0     94.6    94.6    0.0
func   SS      ``s_ring_in``       1736.7  1736.7  0.0     73.9    73.9    0.0
func   SS      ``s_ring_out``      2100.3  2100.3  0.0     156.1   156.1   0.0
func   FF      west inputs         142.5   142.5   0.0     17.5    17.5    0.0
func   FF      ``w_req_credit``    158.7   158.7   0.0     32.8    32.8    0.0
func   FF      east outputs        255.2   255.2   0.0     45.0    45.0    0.0
func   FF      ``s_ring_in``       2060.5  2060.5  0.0     34.2    34.2    0.0
func   FF      ``s_ring_out``      2223.1  2223.1  0.0     82.5    82.5    0.0
shift  SS      ``scan_in``         2599.9  2599.9  0.0     43.2    43.2    0.0
shift  SS      ``scan_out``        2611.0  2611.0  0.0     129.9   129.9   0.0
shift  FF      ``scan_in``         2779.3  2779.3  0.0     28.0    28.0    0.0
shift  FF      ``scan_out``        2771.8  2771.8  0.0     69.2    69.2    0.0
=====  ======  ==================  ======  ======  ======  ======  ======  ======

``scan_en`` is held by case analysis in shift and has no figure. The west
inputs read 10.3 ps more setup and hold here than in sign-off, because the
parent's flops launch at 323.4 to 357.4 ps where the reference register
arrives at 313.0 to 367.7 ps. Release 1.2.1's views read flat timing there
to the 0.1 ps shown, since the fitting point is one of their tables' index
points. Release 1.1's read it to 0.1 ps at the fitting point, although
their arcs were fitted in the other parent, and to within 3.6 ps below and
2.5 ps above it at the weak and strong points.
Release 1.0.1's views read the outputs 25.9 ps above flat timing at SS at
the fitting point and up to 29.3 ps above it at the weak point, and release
1.0's read the west inputs 34.5 ps above flat timing at SS, the scan inputs
45.8 ps, and the outputs 11.5 to 38.7 ps below (Timing views against flat
timing).

The partition's views are read the same way, from the hand-off alone. The
engine's netlist, SPEF and stand-alone constraints are timed with the four
copies on the partition's views, as the top's sign-off times them, and flat
with the partition's netlist and SPEF. Each figure is the worst slack of the
paths through that group of pins of any copy, and the error is again the
views' slack less the flat one, which must lie within the same bounds.

=====  ======  ======================  ======  ======  ======  ======  ======  ======
mode   corner  partition pins          setup   flat    error   hold    flat    error
=====  ======  ======================  ======  ======  ======  ======  ======  ======
func   SS      ``lk_*`` inputs         162.0   168.4   -6.4    147.5   149.2   -1.7
func   SS      ``lr_*`` outputs        253.0   255.8   -2.8    109.0   107.4   +1.6
func   SS      ``bist_start``          409.1   409.3   -0.2    186.6   186.5   +0.1
func   SS      ``bist_*`` outputs      322.3   325.2   -2.9    144.4   142.3   +2.1
func   FF      ``lk_*`` inputs         476.1   480.8   -4.7    60.7    61.2    -0.5
func   FF      ``lr_*`` outputs        521.4   523.2   -1.8    46.6    45.9    +0.7
func   FF      ``bist_start``          604.2   604.8   -0.6    79.2    78.7    +0.5
func   FF      ``bist_*`` outputs      544.6   546.3   -1.7    67.8    66.6    +1.2
shift  SS      ``scan_in``             2597.8  2596.4  +1.4    115.9   117.8   -1.9
shift  SS      ``scan_out``            2611.0  2613.1  -2.1    184.2   182.8   +1.4
shift  FF      ``scan_in``             2779.5  2778.8  +0.7    62.6    63.4    -0.8
shift  FF      ``scan_out``            2777.0  2777.8  -0.8    100.1   99.4    +0.7
=====  ======  ======================  ======  ======  ======  ======  ======  ======

The partition's arcs are not fitted to flat timing. Each is the view
writer's worst over the paths behind a pin, so the views read 6.4 ps less
than flat at most and 2.1 ps more at most.

The 1333 MHz grade
------------------

Release 1.2 adds a speed grade of the engine that runs the core clock at
0.75 ns (1.333 GHz). It has release 1.1's function, ports, outline and pin
positions, so a router swaps its views for 1.1's and keeps its floorplan
(``make lef-pins-1333`` compares the two abstracts pin by pin and shape by
shape). Its hand-off views are built the same way into
``build/g1333/handoff/`` from the grade's layouts (runs 62 and 64), and
every section above holds for them except where this one says otherwise.

What differs from release 1.1:

* ``clk`` runs at 750 ps in func and bist. ``ring_clk`` stays at 4.0 ns and
  scan shift at 5.0 ns for both clocks.
* The outside budgets of the west and east ports stay in absolute time, so
  the block's share of the cycle shrinks (table below).
* The bound on the wires from the reset pins and across the ring crossings
  follows the core period, 750 ps.
* Each SRAM is assumed to draw 2.14 mW, so power and IR drop are higher.
* The gates differ. The grade was synthesised at 0.75 ns, and its
  partition's netlist and GDS are not 1.1's. The partition's pins stand
  where they did.

=========================  ============  ===============================  =============
ports                      clock         outside the block, max           inside
=========================  ============  ===============================  =============
west inputs                ``clk``       520 ps, clock to pin             206 ps
``w_req_credit``           ``clk``       520 ps, pin to the parser's      206 ps
                                         flop
east outputs               ``clk``       360 ps, pin to the receiving     366 ps
                                         flop
``s_ring_in``              ``ring_clk``  1.6 ns, clock to pin             2,376 ps
``s_ring_out``             ``ring_clk``  1.6 ns, pin to the next          2,376 ps
                                         engine's flop
every pin in scan shift    both          2.0 ns, 40% of 5.0 ns            2,976 ps
=========================  ============  ===============================  =============

As in 1.1, the budgets count from the clock's arrival at the block's
reference register, so the router's tree must reach ``clk`` one insertion
delay before its own flops. The grade's clock arrival table
(``build/g1333/handoff/mrl_top/mrl_top_clock_arrival.txt``) gives it:

============  ======  =============  ========  =============  ========
clock         corner  reference,     mean,     reference,     mean,
                      early to late  grade     early to late  1.1
============  ======  =============  ========  =============  ========
``clk``       SS      316.1-370.5    343.3     313.0-367.7    340.4
``clk``       TT      224.7-263.2    244.0     226.6-263.7    245.2
``clk``       FF      173.7-202.5    188.1     176.6-206.9    191.8
``ring_clk``  SS      207.0-243.1    225.1     179.5-212.8    196.1
``ring_clk``  TT      145.7-171.3    158.5     126.4-149.0    137.7
``ring_clk``  FF      111.3-130.5    120.9     96.5-113.7     105.1
============  ======  =============  ========  =============  ========

All figures are in ps, from flat timing of the engine with its partitions in
place (run 65 for the grade; for 1.1 the hand-off of run 86). The grade's
reference register on ``clk`` is a partition's at every corner
(``u_level3/read_tag[22]`` at SS). The
``ring_clk`` tree is about 29 ps longer at SS than 1.1's.

``make readback-1333`` reads the grade's hand-off as section Read-back in a
parent describes, at 0.75 ns. R0 and MX pass (180 pins on their sides and
routed without violations, VDD and VSS joined), flat timing from the
hand-off repeats run 65 in every mode at SS and FF, and the partition's
views read flat timing within -3.9 and +1.8 ps. In the reference parent at
the fitting point (a BUFx4_ASAP7_75t_R on every input and clock pin, 10 fF
on every output) the ports read, in ps (run 87, release 1.2.1's views; the
flat columns are those of run 66):

=====  ======  ==================  ======  ======  ======  ======  ======  ======
mode   corner  ports               setup   flat    error   hold    flat    error
=====  ======  ==================  ======  ======  ======  ======  ======  ======
func   SS      west inputs         15.6    15.6    0.0     43.6    43.6    0.0
func   SS      ``w_req_credit``    47.5    47.5    0.0     48.1    48.1    0.0
func   SS      east outputs        114.9   114.9   0.0     54.3    54.3    0.0
func   SS      ``s_ring_in``       1777.6  1777.6  0.0     75.0    75.0    0.0
func   SS      ``s_ring_out``      2085.8  2085.9  -0.1    153.2   153.2   0.0
func   FF      west inputs         97.1    97.1    0.0     21.3    21.3    0.0
func   FF      ``w_req_credit``    126.0   126.0   0.0     20.5    20.5    0.0
func   FF      east outputs        244.2   244.2   0.0     19.0    19.0    0.0
func   FF      ``s_ring_in``       2074.8  2074.8  0.0     36.3    36.3    0.0
func   FF      ``s_ring_out``      2227.4  2227.4  0.0     79.6    79.6    0.0
shift  SS      ``scan_in``         2635.3  2635.3  0.0     45.2    45.2    0.0
shift  SS      ``scan_out``        2611.2  2611.2  0.0     124.7   124.7   0.0
shift  FF      ``scan_in``         2789.9  2789.9  0.0     21.8    21.8    0.0
shift  FF      ``scan_out``        2778.0  2778.0  0.0     59.9    59.9    0.0
=====  ======  ==================  ======  ======  ======  ======  ======  ======

These are the figures that a router reads at the budgets' driver and load.
The west inputs keep 15.6 ps of setup in a 206 ps share and ``w_req_credit``
47.5 ps. Over the range of section Read-back in a parent, at all sixteen
points in every mode at SS, TT and FF, release 1.2.1's views read each
group within these errors, in ps (run 87, the release run of 1.2.1, as
run 78 in the working checkout):

==================  ============
ports               error
==================  ============
west inputs         -0.4 to +0.5
``w_req_credit``    -0.4 to +0.4
east outputs        -0.4 to +0.5
``s_ring_in``       -1.3 to +1.2
``s_ring_out``      -0.4 to +0.4
``scan_in``         -0.8 to +1.1
``scan_out``        -0.4 to +0.4
==================  ============

Release 1.2's views read the hold of ``s_ring_in`` at SS at the weak point
(BUFx2_ASAP7_75t_R on every pin, 30 fF) 3.8 ps above flat timing, and
``make readback-1333`` failed there; it passes now. The port's own timing
off the budgets' driver and load is unchanged, since it is flat timing's:
at that weak point ``w_req_credit`` misses its budget at SS by 33.7 ps in
flat timing, the east outputs by 2.8 ps and the west inputs' hold by
2.8 ps, and the ring input keeps 52.2 ps of hold. At BUFx6f_ASAP7_75t_R
with 2 fF the west inputs' setup at SS is 0.1 ps in flat timing. So a
router that drives the grade's pins from weaker cells or loads its outputs
beyond 10 fF must budget those ports for it.

Open items
----------

Nothing is pending at sign-off. Both whole sign-off runs end SIGNOFF PASS
(runs 38 and 39), and flat timing meets setup and hold in every mode (run
40). The west inputs' hold is no longer thin. After a hold ECO on the routed
database of each level it is +10.1 ps at FF in the top's run (39,
``w_req_data[15]``), and flat hold is +11.6 ps at FF over all paths (40).
These items remain open.

* The SRAM views are typical only, so paths through the SRAMs, power and IR
  drop are estimates (section SRAM views).
* Power and IR drop count each SRAM at its Liberty power plus 2 mW, 5.5 mW in
  the workload, against the 2 mW that the requirements assume.
* The DRC deck ran on a sample of windows, as the sign-off command draws
  them, on 193 of the die's 961 windows at the top (run 39) and on 39 of 195
  in the partition (run 38). The other windows were not checked.
* ASAP7 has no LVS deck and no antenna rules. Sign-off traced the GDS's
  metal and vias to the cells' pins and extracted no device, and at the top
  it traced the partitions to their pins without looking inside them.
* The kit's SRAMs have no layout. The GDS holds ``fakeram_256x64`` and
  ``fakeram7_64x256`` as empty cells, and DRC and LVS took them as their LEF
  pins.
* The engine's views hold over data drivers BUFx2_ASAP7_75t_R to
  BUFx12f_ASAP7_75t_R, clock drivers BUFx4_ASAP7_75t_R to BUFx24_ASAP7_75t_R
  and loads of 2 to 40 fF at SS, TT and FF in every mode, each port group
  within 1.4 ps of flat timing (section Read-back in a parent). Outside
  that range, with drivers that differ between pins of one group or
  between ``clk`` and ``ring_clk``, and with cells other than the RVT
  buffers, they were not read back.
* The TT view rests on flat timing at TT, which no sign-off run judges.
  The read-back compares it with flat timing at TT, and that is all that
  checks it.
* The top's sign-off and flat timing count the outputs' common clock path
  credit against the reference register, up to 25.9 ps at SS, and their
  output slacks are that much above what a router reads (section Port arcs
  of the views). The views leave it out.
* The stand-alone SDC files count the port budgets from the top's own
  reference register (``u_key.key_fs_select[11]``), and the clock arrival
  table and the views from flat timing's (section Insertion delay). At SS
  the two arrive 1.2 ps (early) and 6.7 ps (late) apart.
* The top's layout was built on the partition's first views, written from
  the layout flow's extraction without derate, which read hold up to
  17.8 ps above flat timing. The top's sign-off on the present views (run 44)
  and flat timing (run 40) meet hold in every mode.
* The max-RC and min-RC SPEF files are equal, since the kit has one set of
  extraction rules (section Hand-off views).
* The ECO of release 1.1 took its spares by wire length, not by timing, and
  one gate stands 72.8 um from its farthest input. The path through the
  spares keeps +48.3 ps at SS by the router's timer (run 50), and the
  top's slack is unchanged (run 51). The router also moved one net that the
  patch did not touch, and nothing held the others' wires but the router's
  own incremental mode (``runs/eco.rst``).
* The bench tests ``rpf_any`` in all four route-table SRAMs only in its
  ``ops`` run; the workload's routes sit in the first. A route entry with
  bits [31:25] set is neither tested nor modelled.
* Mutant verdicts depend on the machine's load: under load a mutant can time
  out and count as caught. One run of the ECO top's mutants counted 29 of
  30; replayed by hand, its extra catch passed every bench run. Two more
  runs, run 51 among them, counted 28 of 30 and 18 of 20, with the frozen
  top's survivors.
* In the grade, flat timing takes a partition's register as the reference
  and reads the west inputs' setup about 16 ps below the top alone. Their
  hold is padded only to 3 ps in the top alone for that reason, so the top
  alone keeps +5.4 ps of hold and flat timing +5.6 ps of setup (runs 64
  and 65). The grade's SRAM views, DRC sampling and SPEF are as in 1.1.
* Six mutants survive. The partition's run caught 30 of 30 mutants and 18
  of 20 control mutants (run 38), the top's 28 of 30 and 18 of 20 (run 39).
  No test through the ports in legal operation tells any survivor apart, and
  each reason is given in Bench and mutant runs (the list of survivors at
  its end).

Pin positions
-------------

Pin centres in the abstract ``build/handoff/mrl_top/mrl_top.lef`` (run 39's
layout), along the edge from the south-west corner (from the south-east
corner on the east edge). The lists were read from the abstract's pin
shapes, one rectangle per pin.

West edge, M4
~~~~~~~~~~~~~

========  ==================  =====
y (um)    port                layer
========  ==================  =====
130.668   ``w_req_data[33]``  M4
130.764   ``w_req_data[23]``  M4
130.860   ``w_req_data[20]``  M4
130.956   ``w_req_data[7]``   M4
131.052   ``w_req_valid``     M4
131.148   ``w_req_data[1]``   M4
131.244   ``w_req_data[8]``   M4
131.340   ``w_req_data[9]``   M4
131.436   ``w_req_data[19]``  M4
131.532   ``w_req_data[10]``  M4
131.628   ``w_req_data[24]``  M4
131.724   ``w_req_data[36]``  M4
131.820   ``w_req_data[37]``  M4
131.916   ``w_req_data[16]``  M4
132.012   ``w_req_data[3]``   M4
132.108   ``w_req_data[5]``   M4
132.204   ``w_req_data[45]``  M4
132.300   ``w_req_data[35]``  M4
132.396   ``w_req_data[17]``  M4
132.492   ``w_req_data[22]``  M4
132.588   ``w_req_data[14]``  M4
132.684   ``w_req_data[32]``  M4
132.780   ``w_req_data[49]``  M4
132.876   ``w_req_data[6]``   M4
132.972   ``w_req_data[0]``   M4
133.068   ``w_req_data[15]``  M4
133.260   ``w_req_data[13]``  M4
133.356   ``w_req_data[28]``  M4
133.452   ``w_req_data[11]``  M4
133.644   ``w_req_data[26]``  M4
134.220   ``w_req_data[44]``  M4
134.700   ``w_req_data[12]``  M4
135.084   ``w_req_data[25]``  M4
135.180   ``w_req_data[27]``  M4
135.276   ``w_req_data[42]``  M4
135.564   ``w_req_data[31]``  M4
135.852   ``w_req_data[21]``  M4
135.948   ``w_req_data[4]``   M4
136.140   ``w_req_data[2]``   M4
137.388   ``w_req_data[18]``  M4
140.364   ``w_req_credit``    M4
170.796   ``w_req_data[54]``  M4
170.988   ``w_req_data[46]``  M4
171.084   ``w_req_data[30]``  M4
171.468   ``w_req_data[55]``  M4
172.332   ``w_req_data[39]``  M4
174.156   ``w_req_data[50]``  M4
174.252   ``w_req_data[48]``  M4
174.636   ``w_req_data[47]``  M4
175.020   ``w_req_data[38]``  M4
175.116   ``w_req_data[53]``  M4
175.212   ``w_req_data[43]``  M4
175.308   ``w_req_data[29]``  M4
175.404   ``w_req_data[34]``  M4
175.500   ``w_req_data[41]``  M4
175.596   ``w_req_data[52]``  M4
175.692   ``w_req_data[51]``  M4
175.788   ``w_req_data[40]``  M4
========  ==================  =====

East edge, M4
~~~~~~~~~~~~~

========  ==================  =====
y (um)    port                layer
========  ==================  =====
130.668   ``e_res_data[10]``  M4
130.764   ``e_res_data[2]``   M4
130.860   ``e_res_data[12]``  M4
130.956   ``e_res_data[7]``   M4
131.052   ``e_res_data[20]``  M4
131.148   ``e_res_data[1]``   M4
131.244   ``e_res_data[22]``  M4
131.340   ``e_res_data[30]``  M4
131.532   ``e_res_data[8]``   M4
131.628   ``e_res_data[16]``  M4
131.724   ``e_res_data[23]``  M4
131.916   ``e_res_data[3]``   M4
132.012   ``e_res_data[14]``  M4
132.108   ``e_res_data[9]``   M4
132.204   ``e_res_data[0]``   M4
132.300   ``e_res_data[15]``  M4
132.396   ``e_res_data[27]``  M4
132.492   ``e_res_data[24]``  M4
132.588   ``e_res_data[25]``  M4
132.684   ``e_res_data[31]``  M4
132.780   ``e_res_data[5]``   M4
132.876   ``e_res_valid``     M4
132.972   ``e_res_data[6]``   M4
133.068   ``e_res_data[4]``   M4
133.356   ``e_res_data[11]``  M4
136.044   ``e_res_data[28]``  M4
136.716   ``e_res_data[26]``  M4
136.812   ``e_res_data[17]``  M4
136.908   ``e_res_data[19]``  M4
137.292   ``e_res_data[33]``  M4
137.580   ``e_res_data[13]``  M4
137.868   ``e_res_data[21]``  M4
137.964   ``e_res_data[32]``  M4
138.060   ``e_res_data[29]``  M4
138.540   ``e_res_data[18]``  M4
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
155.340   ``scan_out[26]``   M5
155.436   ``scan_out[27]``   M5
155.532   ``scan_out[1]``    M5
155.628   ``scan_out[4]``    M5
155.724   ``scan_out[3]``    M5
155.820   ``scan_out[6]``    M5
155.916   ``scan_out[7]``    M5
156.012   ``scan_out[0]``    M5
156.108   ``scan_out[2]``    M5
156.204   ``scan_out[28]``   M5
156.300   ``scan_out[5]``    M5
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
