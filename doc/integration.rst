Rhyolite-MRL integration notes
==============================

Rhyolite-MRL is the multicast route lookup engine of one ingress pipeline.
The router holds eight copies of it, one per pipeline, linked by a register
ring. Each copy is a hard block of 306.45 x 306.45 um in ASAP7 and is placed
unchanged. Inside it, the top level ``mrl_top`` holds the spine band across
the middle and four copies of the hardened level partition ``mrl_level`` in
the quadrants. Requests enter on the west edge, results leave on the east
edge, and the ring, scan, clocks and resets use the south edge. Ports, frames
and registers are specified in the interface specification (Rhyolite-MRL
interface), and the floorplan and budgets are derived in the plan
(Rhyolite-MRL plan).

These notes describe the engine of release 1.4, in two grades with the
same function, pins and outline: release 1.1's engine with its core clock at
1.25 GHz, and the 1333 MHz grade. Release 1.3 put one clock entry buffer
behind each clock pin of both, and release 1.4 keeps the core's handshakes
idle while the core's own reset level is high, each as an ECO on the routed
tops (runs 116 and 117). The layouts are otherwise
release 1.1's (partition run 38, top run 39 with the any-port RPF routes of
runs 50 and 51) and the grade's (runs 62 and 64), since the buffers add
only their own row and split the two clock nets, and the reset hold rewires
one net through two spare gates. Every figure names its
run in the run table (Runs) or the view it was read from.

.. image:: pictures/mrl_top_routed.png
   :width: 320
   :alt: The routed engine of run 39, with the four partitions and the spine band

Outline and layers
------------------

The die is 306.45 um square (run 39). The partitions, 147.312 x 129.6 um
each (run 38), fill the four quadrants, and the 47.25 um spine band runs
from the west edge to the east edge between them. The plain channels between
the partition columns, north and south of the band, are 11.784 um wide (run
39). They hold wires only, except at the foot of the south channel, where
release 1.3 adds the standard-cell rows of the two clock entry buffers.
Signals use M2 to M7 and the supply mesh uses M8 and M9. The abstract blocks
M1 to M9 over the whole outline, so no router wire can cross the block.

Pins
----

Every signal pin lies on the west, east or south edge. The table gives the
span of each group's pin centres in the abstract
``build/handoff/mrl_top/mrl_top.lef``, along the edge from the south-west
corner (the south-east corner on the east edge). Rhyolite-MRL pin positions
lists every pin.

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

Each pin is 0.024 um wide and 0.084 um deep, with neighbours at least
0.096 um apart. The pins stay inside fixed spans, 1 um inside the band on
the west and east edges (130.600 to 175.850 um) and about 1 um inside the
mouth of the south channel (148.312 to 158.138 um, in a channel from
147.312 to 159.096 um), which ``make handoff`` checks. Within a span the
order moves with every layout, so the positions must always be taken from
the abstract that is handed over.

Clocks
------

==============  ===========================  ==========  ==========================
port            func and bist                scan shift  pin capacitance, SS to FF
==============  ===========================  ==========  ==========================
``clk``         1.25 GHz (grade 1.333 GHz)   200 MHz     0.99 to 1.14 fF
``ring_clk``    250 MHz                      200 MHz     0.98 to 1.13 fF
==============  ===========================  ==========  ==========================

The two clocks are asynchronous. Each clock pin drives one clock entry
buffer and nothing else. The buffer stands within 10 um of its pin, in the
standard-cell rows at the foot of the south channel, and drives the
existing trunk, about 130 um of wire up the south channel, to the first
buffer of the top's tree (``clkbuf_0_clk``, ``clkbuf_0_ring_clk``). ``clk``
then spreads from the centre of the band and goes on into the four
partitions' own trees.

The router thus drives one gate input through a few um of wire, and the
buffer sets the edge on the trunk whatever drives the pin. The target is an
arrival from the pin that moves by at most 3 ps between a BUFx2 and a BUFx24
driver (section Insertion delay).

Insertion delay
~~~~~~~~~~~~~~~

The timing views carry the block's clock trees, the entry buffer included,
as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the two
clock pins, as tables over the pin's transition. The parent's arrival at
the pin plus the arcs give the early and late arrival at the reference
register that flat timing gives with the same driver.

The reference register is the register nearest the clock's mean arrival,
chosen by flat timing at each corner among all registers of the engine. The
hand-off's clock arrival table (``mrl_top/mrl_top_clock_arrival.txt``) names
it and gives its early and late arrival and the mean arrival at SS, TT and
FF, with a BUFx4_ASAP7_75t_R on the clock pin and the block's derates (0.95
early, 1.05 late).

The table gives the arrival from the clock pin to the reference register of
release 1.1's engine, early to late, in ps, with one driver on both clock
pins, from flat timing of the reference parent (section Read-back in a
parent, run 120, ``make clock-drivers``).

============  ======  ===========  ===========  ===========  ===========  ========
clock         corner  BUFx2        BUFx4        BUFx12       BUFx24       spread
============  ======  ===========  ===========  ===========  ===========  ========
``clk``       SS      325.7-382.0  326.3-382.4  325.6-381.4  325.6-381.4  0.7, 1.0
``clk``       TT      237.3-278.3  237.7-278.6  237.2-278.0  237.2-278.0  0.4, 0.6
``clk``       FF      186.7-218.3  186.9-218.5  186.6-218.1  186.7-218.2  0.3, 0.4
``ring_clk``  SS      175.4-209.0  176.0-209.3  175.3-208.4  175.3-208.4  0.7, 1.0
``ring_clk``  TT      127.3-150.4  127.7-150.7  127.3-150.2  127.3-150.2  0.4, 0.6
``ring_clk``  FF      99.3-117.2   99.6-117.4   99.3-117.0   99.4-117.1   0.3, 0.4
============  ======  ===========  ===========  ===========  ===========  ========

The spread is that of the early and the late arrival over the four
drivers. The arrival moves with the pin's transition alone, 6 to 15 ps from
any driver, so the clock tree arcs vary by less than 3 ps. Drivers that give
a pin transitions within 0.5 ps of each other share one index point.

The router's tree must deliver the edge to the engine's clock pin this much
earlier than to its own flops (section Port budgets). The stand-alone SDC
files count the port delays from a reference register that suits every
corner in the top alone (``u_key.key_fs_select[11]`` on ``clk``,
``u_control.u_ring_node.u_xfer.data_q[45]`` on ``ring_clk``; in the grade
``u_result.done_q[2]`` and ``u_control.u_ring_node.u_xfer.data_q[34]``).

Port budgets
~~~~~~~~~~~~

Every port delay in the block's constraints is counted from the clock's
arrival at the reference register, not from the clock pin (the constraints
take it with ``at_mean_arrival``). The outside figures below hold when the
router's flops at the other end of each port see the clock edge at the same
moment as the block's registers, so the router's tree must reach the
block's ``clk`` pin one insertion delay before the parser's and the
replication engine's flops. A tree balanced to the clock pin would send the
east outputs out that much later, which takes most of the 360 ps east
budget, and the west inputs would have to hold that long after the edge.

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
and 10 fF on each output. A router that drives the pins from weaker cells
or loads the outputs beyond 10 fF must budget those ports for it. The block
meets its share in the top's sign-off and in flat timing (release 1.4):

=================================  ==================================  ======
result                             figure                              run
=================================  ==================================  ======
setup, SS, func and bist           +32.4 ps, ``w_req_data[30]`` to     116
                                   its input flop
hold, FF, every mode               +8.6 ps, ``w_req_data[15]`` to      116
                                   its input flop
output setup, SS                   +98.7 ps, ``w_req_credit``          116
output hold, FF                    +59.5 ps, ``w_req_credit``          116
setup, SS, shift                   +463.9 ps                           116
flat setup, func and bist          +27.2 ps at SS, +135.5 ps at FF     118
flat setup, shift                  +463.9 ps at SS, +637.9 ps at FF    118
flat hold, every mode              +25.5 ps at SS, +10.4 ps at FF      118
flat ``scan_en``, shift            +1,548.7 ps setup at SS, +37.0 ps   118
                                   hold at FF
=================================  ==================================  ======

Port arcs of the views
~~~~~~~~~~~~~~~~~~~~~~

The views time each port from the edge at the clock pin, so their arcs
contain the insertion delay, and the west setup times are negative. Every
arc is taken from flat timing (section Hand-off views) and carries its
derate, so a parent must time the engine without a derate of its own::

    set_timing_derate -cell_delay -early 1.0 [get_cells u_engine]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_engine]

The clock-to-output arcs carry no common clock path credit, because a
router flop that captures an output shares the engine's clock only above
the clock pin. The early clock-to-output times stand in the timing groups
with an ``sdf_cond``, as the views' header says, and
``scripts/liberty_views.py table`` writes the worst arc of each group.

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

Each reset enters its own domain through a two-flop synchroniser, and the
clock of a domain must run for at least four cycles while its reset is low.
The two resets may be released in either order. From power-up the control
plane brings an engine up as follows:

1. Run both clocks, and hold ``rst_n`` and ``ring_rst_n`` low for at least
   four cycles of their own clock.
2. Release both resets. The parser must clear its credit count with the same
   ``rst_n``.
3. Read ``RING_STATUS`` until bit 0 is low, which shows that the ring side
   sees the core out of reset.
4. Run BIST (section Test), which clears every SRAM and stash.
5. Load the tables and set ``LOOKUP_EN``. The engine then issues its 8
   credits, one a cycle.

A later core reset needs steps 3 to 5 again, and the parser's credit count
must be cleared with it (interface specification, section Resets of one
domain alone). A ring reset alone keeps the core's tables and state in use.
It may lose, without a count, a write or operation whose check byte came less
than 8 ring cycles before ``ring_rst_n`` fell, so the control plane sends such
frames again, which leaves the same state. One whose check byte came earlier
has been acted on. Every crossing between the two clocks inside the block is a
two-flop synchroniser or a four-phase handshake, which the block's
constraints cover, so the router needs no crossing constraint of its own.

Register ring
-------------

The ring master and the eight engines form one chain, from the master's
ring output through engines 0 to 7 and back to its ring input. Each engine
registers ``s_ring_in`` once and drives ``s_ring_out``, so every engine adds
one ring cycle.

The engines have no address pins. The master reaches engine n with the hop
count n in the frame's first byte, and after a register read it waits for
the reply or 256 ring cycles (interface specification, sections Frames and
Reads and the master's pacing).

Since all engines have the same insertion delay, ``ring_clk`` can be
balanced at the engines' pins. A link between two engines then has the 4.0
ns period less the sender's clock to output and the receiver's setup, as
the views give them, for the wire, the ``ring_clk`` skew between the two
pins and the router's uncertainty and derate. The master's own ports must
count the insertion delay of the first and last engine (section Insertion
delay).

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

Small shapes of the pins on M1, M2, M6 and M8 at the west and east edges
need no connection.

The drop is analysed with 64 bumps in a checkerboard of VDD and VSS at a
40 um pitch, centred at 20 um + 40 um x i from the south-west corner in
each direction with a VDD bump at that corner. Each is a 16 um pad that
feeds the M9 straps of its rail under it at points 4 um apart
(``scripts/bump_sources.py --die 306.45``). The router must feed the block
at least as densely, because a sparser array raises the drop inside it.

The static drop budget is 3% per rail, counted from the bumps and shared out
as 2.0% for the top and 1.0% inside a partition, at TT (0.70 V) with the
workload's activity. Any drop above the bumps belongs to the router.

======================  ================  ================  ======  ===============
level                   VDD               VSS               share   run
======================  ================  ================  ======  ===============
top                     1.304%, 9.12 mV   1.577%, 11.04 mV  2.0%    39
partition               0.272%, 1.90 mV   0.282%, 1.98 mV   1.0%    38
both, summed per rail   1.575%            1.860%            3.0%    ``make ir-sum``
======================  ================  ================  ======  ===============

The engine draws 188.1 mW in the workload at TT (run 39), of which each
partition counts the 34.7 mW of its own run (38). Both power and drop rest
on 5.5 mW for each SRAM (section Inside the block).

Test
----

BIST tests all 32 SRAMs of an engine at once, at speed, over the ring. The
master writes 1 to ``BIST_CMD``, reads ``STATUS`` until ``BIST_DONE`` is
set, reads the fail bits in ``BIST_RESULT``, reloads the tables and sets
``LOOKUP_EN`` again (interface specification, section Memory BIST). The
bench measured 10,420 cycles (8.3 us at 1.25 GHz) from the start frame to
the first reply that shows ``BIST_DONE`` (runs 38 and 39). The start writes
of all eight engines can go out back to back.

There are 32 scan chains, on ``scan_in[31:0]`` and ``scan_out[31:0]``, with
``scan_en`` enabling shift in all of them. Chains 0 to 7 are the top's own,
and chain 8 + 6(k-1) + c is chain c of partition k. To shift, hold
``scan_en`` high and both resets high, and run both clocks at 200 MHz with
any relative phase. The tester drives and strobes every pin within 40% of
the period. ``scan_en`` changes between shift and capture. It reaches every
scan flop and clock gate within 1.1 ns of its pin at SS (1.5 ns in the
grade, runs 118 and 119), and the constraints time it from 2.0 ns after an
edge of either clock to the next edge of both, which holds while the clocks
run in phase or stand still. The shift check passed through all 32 chains
of the routed netlists of runs 38 and 116. A chain with an odd number of inversions gives
out the complement of what was shifted in.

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

Only the shift path has been checked, and no capture patterns come with the
block.

Inside the block
----------------

The router does not touch the four partitions (``u_level1`` to
``u_level4``, 147.312 x 129.6 um each, run 38), whose own views stand in the
hand-off for the record. Each level carries 24 clusters of spare gates
(``spare_N_*``), which stand in both netlists with their outputs open and
must be kept. A metal-only fix wires them in, and the engine is then handed
over again.

The kit gives the SRAMs a typical-only view, which every mode's constraints
derate by 10% either way. Every port is registered at the block's edge, so
no port arc of the views passes through an SRAM. Power counts each SRAM at
its Liberty power in the workload (3.5 mW) plus 2 mW, where the
requirements assume 2 mW, and the IR drop follows from that power.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``, one folder per
level (``mrl_top/``, ``mrl_level/``), from the routed layouts and their
sign-off runs, and ``MANIFEST`` lists all 26 files with size and SHA-256.

==============  ==============================  ======================================
view            files of ``mrl_top``            content
==============  ==============================  ======================================
GDS             ``mrl_top.gds``                 the engine with the partitions merged
                                                in, SRAMs as empty cells, no date
LEF             ``mrl_top.lef``                 outline, pins, obstructions M1 to M9
Liberty         ``mrl_top_SS.lib``,             SS (0.63 V, 100 C), TT (0.70 V, 25 C)
                ``mrl_top_TT.lib``,             and FF (0.77 V, 0 C), port arcs from
                ``mrl_top_FF.lib``              flat timing, derate included
netlist         ``mrl_top.v``,                  as signed off, without and with VDD
                ``mrl_top.pg.v``                and VSS
SPEF            ``mrl_top.max.spef``,           the sign-off run's extraction
                ``mrl_top.min.spef``
SDC             ``mrl_top_func.sdc``,           one stand-alone file per mode, every
                ``mrl_top_bist.sdc``,           budget as a number from the reference
                ``mrl_top_shift.sdc``           register's clock pin
clock arrival   ``mrl_top_clock_arrival.txt``   reference register and mean arrival
                                                per clock and corner
==============  ==============================  ======================================

The partition's folder holds the same views of ``mrl_level``, and the
grade's hand-off the same files in ``build/g1333/handoff/``. Flat timing from the hand-off alone repeats
the flat timing step in every mode at SS and FF.

The engine's port arcs are fitted to flat timing of a reference parent at
twenty points in func and shift mode at each corner. A point puts one RVT
buffer on every data input (BUFx2, BUFx4, BUFx6f or BUFx12f), one on both
clock pins (BUFx2, BUFx4, BUFx6f, BUFx10 or BUFx24) and one load on every
output (2, 10, 20 or 40 fF). A setup or hold arc becomes a table over the
clock and data pins' transitions, and a clock-to-output arc a table over the
clock pin's transition and the load. The hand-off is built only if the views
read every port within 0.1 ps of flat timing at each of the twenty points,
and only if the parent's reading of each clock spans the mean arrival of the
clock arrival table.

Read-back in a parent
~~~~~~~~~~~~~~~~~~~~~

``make readback`` reads only the hand-off folder and the kit. It checks
every file against the manifest and writes a parent with one instance
``u_engine`` and its 180 signal pins brought out to ports. In R0 and MX, the
two allowed orientations, it places the abstract with its origin on the
parent's tracks (MX 6 nm higher than R0, since the mirrored height is no
whole number of pitches), routes every pin from its own edge without a
violation, and joins VDD and VSS to a parent grid through the M9 straps from
above. MX turns the south pins north, so that two engines can share one
channel. MY, R180 and the rotations would swap requests and results or turn
the block, and are not allowed.

It then repeats flat timing from the hand-off and times the ports in a
reference parent in func, bist and shift mode at SS, TT and FF, with the
budgets of section Port budgets. The parent has a launching and a capturing
flop on each clock, on a branch that splits from the engine's above the
driver of its clock pin. It is timed flat, with the engine's port nets read
from its SPEF renamed for the parent, and on the views with no derate on the
engine, at sixteen points:

=====================  ===============  ===============  ===========
point                  data inputs      ``clk``,         output load
                                        ``ring_clk``
=====================  ===============  ===============  ===========
fitting                BUFx4            BUFx4            10 fF
range corners (8)      BUFx2, BUFx12f   BUFx2, BUFx24    2, 40 fF
weak                   BUFx2            BUFx2            30 fF
strong                 BUFx6f           BUFx6f           2 fF
strong clock           BUFx12           BUFx12           2 fF
between index points   BUFx3            BUFx8            30 fF
between index points   BUFx5            BUFx12           5 fF
between index points   BUFx8            BUFx16f          15 fF
between index points   BUFx12f          BUFx5            5 fF
=====================  ===============  ===============  ===========

The read-back fails where a port group's slack on the views lies more than
3 ps above flat timing's or more than 10 ps below it at any point, or where
the views miss a budget at the fitting point. Off the fitting point a
negative slack is the port's own timing with that driver and load, and is
only reported. Release 1.4's views read every group within -1.2 and +1.0 ps of
flat timing (run 120), and the grade's within -1.0 and +0.9 ps (run 121).

The partition's views are read the same way, with the four copies on their
views against flat timing of the partition's netlist and SPEF. They are
not fitted, and read within -6.4 and +2.1 ps of flat timing (run 120; the
grade's within -3.9 and +1.8 ps, run 121).

The 1333 MHz grade
------------------

The grade runs the core clock at 0.75 ns (1.333 GHz) with release 1.1's
function, ports, outline and pin positions, so a router swaps its views for
1.1's and keeps its floorplan (``make lef-pins-1333`` compares the two
abstracts shape by shape). Its hand-off is built the same way into
``build/g1333/handoff/`` from the grade's layouts (runs 62 and 64) and read
back by ``make readback-1333``. Every section above holds for it, except
that ``clk`` runs at 750 ps in func and bist, each SRAM is assumed to draw
2.14 mW, and the west and east budgets stay in absolute time, so the
block's share shrinks:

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

The budgets count from the clock's arrival at the block's reference
register, which flat timing takes from a partition at every corner in the
grade. The grade's ``ring_clk`` tree is about 29 ps longer at SS than 1.1's.
Its arrival from the pin to the reference register, as in section
Insertion delay, is 321.0-376.3 ps with a BUFx2 and 320.9-375.7 ps with a BUFx24 on ``clk`` at SS, and 212.6-249.8 ps with a BUFx2 and 212.5-249.3 ps with a BUFx24 on ``ring_clk`` at SS, and moves by at most 1.0 ps
over the four drivers at any corner (run 121).

Open items
----------

Nothing is pending at sign-off, and these items remain open.

* The SRAM views are typical only, so paths through the SRAMs, power and IR
  drop are estimates (section Inside the block).
* The DRC deck ran on a sample of windows, as the sign-off command draws
  them, on 193 of the die's 961 windows at the top (runs 39 and 116) and on
  39 of 195 in the partition (run 38). The other windows were not checked.
* ASAP7 has no LVS deck and no antenna rules. Sign-off traced the GDS's
  metal and vias to the cells' pins and extracted no device.
* The kit's SRAMs have no layout. The GDS holds ``fakeram_256x64`` and
  ``fakeram7_64x256`` as empty cells.
* The max-RC and min-RC SPEF files are equal, since the kit has one set of
  extraction rules.
* The engine's views hold over data drivers BUFx2_ASAP7_75t_R to
  BUFx12f_ASAP7_75t_R, clock drivers BUFx2_ASAP7_75t_R to
  BUFx24_ASAP7_75t_R and loads of 2 to 40 fF, at SS, TT and FF in every
  mode. Outside that range, with drivers that differ between pins of one
  group or between ``clk`` and ``ring_clk``, and with cells other than the
  RVT buffers, they were not read back.
* The TT view rests on flat timing at TT, which no sign-off run judges.
* The top's sign-off and flat timing count the outputs' common clock path
  credit against the reference register, up to 25.9 ps at SS, so their
  output slacks lie that much above what a router reads. The views leave
  it out.
* The stand-alone SDC files count the port budgets from the top's own
  reference register, and the clock arrival table and the views from flat
  timing's, which arrive a few ps apart (6.7 ps late at SS in release 1.1).
* Release 1.1's ECO, the bench and the mutants leave the items listed in
  Rhyolite-MRL results (section Status).
* The core reset sweep (``make bench-core-reset``) drives engine 0 alone,
  without lookups or other ring traffic, and every transfer in its window
  was dropped and counted, so it reaches no transfer carried across a
  short core reset.
* In the grade, flat timing takes a partition's register as the reference
  and reads the west inputs' setup about 16 ps below the top alone. Their
  hold is padded only to 3 ps in the top alone for that reason, so the top
  alone keeps +4.1 ps of hold and flat timing +4.3 ps of setup (runs 117
  and 119).
