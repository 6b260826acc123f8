Rhyolite-MRL integration notes
==============================

Rhyolite-MRL is the multicast route lookup engine of one ingress pipeline. The
router holds eight copies of it, one per pipeline, linked by a register ring.
Each copy is a hard block of 306.45 x 306.45 um in ASAP7 and is placed
unchanged. It takes parser requests on its west edge, gives results to the
replication engine on its east edge, and has the ring, scan, clocks and resets
on its south edge. Ports, frames and registers are specified in the interface
specification (Rhyolite-MRL interface), and the floorplan and budgets are
derived in the plan (Rhyolite-MRL plan).

Hand-off
--------

The block is handed over as the views below, each built from the committed
files by the target named.

==================  ==================================================  ===============================
view                content                                             built by
==================  ==================================================  ===============================
GDS                 the whole engine, with the four level partitions    ``make final-top``
                    merged in
netlist             Verilog of ``mrl_top`` and of ``mrl_level``         ``make final-top``,
                                                                        ``make final-level``
LEF abstract        outline, pins, and blockages of the layers in use   ``make views-top``
Liberty             timing model at SS (0.63 V, 100 C), TT (0.70 V,     ``make views-top``
                    25 C) and FF (0.77 V, 0 C)
SDC                 one set per mode: ``func``, ``bist``, ``shift``     ``constraints/mrl_top/``
SPEF                extracted parasitics of the top and the partition   ``make final-top``,
                                                                        ``make final-level``
partition budgets   the plan, section Port budgets                      written
==================  ==================================================  ===============================

The files land in ``build/top/final/`` and ``build/level/final/``. Both
levels are signed off by the sign-off command (``runs/routing.rst``).

The SRAMs have a typical-only timing view, which the block's constraints
derate by 10%. The SRAM arcs in every Liberty corner will therefore be
estimates.

Pins and edges
--------------

The block uses every layer from M1 to M9, with signals on M1 to M7 and the
supply mesh on M8 and M9, so no router wire can cross it.

=====  =============================================  ======  ==============================
edge   ports                                          pins    place
=====  =============================================  ======  ==============================
west   ``w_req_valid``, ``w_req_data[55:0]``,         58      the spine band's 46 um, at
       ``w_req_credit``                                       mid-height, on M4 and M6
east   ``e_res_valid``, ``e_res_data[33:0]``          35      the spine band's 46 um, at
                                                              mid-height, on M4 and M6
south  ``s_ring_in[8:0]``, ``s_ring_out[8:0]``,       87      the 12 um mouth of the south
       ``scan_en``, ``scan_in[31:0]``,                        channel, at mid-width, on M3
       ``scan_out[31:0]``, ``clk``, ``ring_clk``,             and M5
       ``rst_n``, ``ring_rst_n``
=====  =============================================  ======  ==============================

Port delays are given against the mean arrival of the block's internal clock,
not against its clock pin, so the router's clock tree should be balanced to
the insertion delay that the Liberty model gives. The router must meet these
budgets outside the block.

=========================  ============  ==========================================
ports                      clock         outside the block, max
=========================  ============  ==========================================
west inputs                ``clk``       520 ps from the clock to the pin
``w_req_credit``           ``clk``       520 ps from the pin to the parser's flop
east outputs               ``clk``       360 ps from the pin to the receiving flop
``s_ring_in``              ``ring_clk``  1.6 ns from the clock to the pin
``s_ring_out``             ``ring_clk``  1.6 ns from the pin to the next engine's flop
scan pins, shift mode      both          2.0 ns, 40% of the 5.0 ns period
=========================  ============  ==========================================

Every minimum delay is 0. The budgets assume a BUFx4_ASAP7_75t_R driving each
input and 10 fF on each output.

Clocks and resets
-----------------

===============  ==========================  ============  ==========================
port             function and BIST modes     scan shift    note
===============  ==========================  ============  ==========================
``clk``          1.25 GHz                    200 MHz       core
``ring_clk``     250 MHz                     200 MHz       ring, asynchronous to
                                                           ``clk``
``rst_n``        active low                                core reset, asynchronous
                                                           at the pin
``ring_rst_n``   active low                                ring reset, asynchronous
                                                           at the pin
===============  ==========================  ============  ==========================

The clock of a domain must run for at least four cycles while its reset is
low. The logic leaves reset two or three cycles after the pin rises. The
parser must clear its credit count with the same ``rst_n`` as the block,
because the block owes all 8 credits after a core reset and issues them only
once lookups are enabled again. A core reset also leaves the SRAM contents out
of step with the stashes, so the control plane must run BIST and reload the
tables before it enables lookups. The interface specification (section Resets
of one domain alone) gives the full behaviour.

Every crossing inside the block is one of the kinds below, chosen after the
reference "Zweistufiger Synchronisierer vs. Toggle-Synchronisierer vs.
Handshake vs. asynchrones FIFO" (a two-flop synchroniser for one-bit levels, a
handshake for occasional multi-bit words). The block's SDC constrains them,
and the router needs no crossing constraint of its own.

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

The engines are identical and have no address pins. The master reaches engine
n by setting the hop count in the frame's first byte to n. An engine takes a
frame that arrives with hop 0 and passes any other request frame on with the
hop count one lower. Replies pass unchanged back to the master. Because the
hop field is left out of the CRC, the check byte stays valid at every hop. The
interface specification (section Frames) gives the format and a worked read of
engine 3.

The master must follow two rules:

* After a register read it sends nothing until the reply has come back, or
  until 256 ring cycles have passed since the read's last byte.
* Writes and operations are not acknowledged. It paces them by reading
  ``STATUS`` (``QUEUE_LEVEL`` and ``OP_BUSY``), and it may send operation
  frames back to back.

A ring reset of one engine makes it drive idle bytes, and a frame cut short by
it fails its check byte downstream and is counted in that engine's
``FRAME_ERRORS``. Frames for engines beyond it are lost while it is in reset.

Between two engines the link takes what is left of the 4.0 ns period after the
sending engine's output path and the receiving engine's input path, as the
Liberty model gives them, less the ``ring_clk`` skew between the two. Both
paths are short, because the ring is registered at the pins.

Power
-----

The block has one supply, VDD and VSS, with no power switches. An M8 and M9
mesh covers the whole block, 2 um straps of each rail every 10 um, and is fed
from the router's bump array. M7 straps of 0.544 um under the M9 straps take
it down to the partitions' M6 supply pins and to the M5 and M6 straps of the
spine band.

The block's drop is analysed with the router's bumps in a checkerboard of
VDD and VSS at a 40 um pitch, each on a 16 um pad that touches the M9 straps
of its rail under it (``signoff/mrl_top_bumps.toml``, written by
``scripts/bump_sources.py``). The router must feed the block at least that
densely; a sparser array raises the drop inside the block.

The static drop budget is 3% per rail, counted from the bumps. It is shared
out as 2.0% for the top (14 mV at the TT corner's 0.70 V, from the bumps to
the partition pins and the band's cells) and 1.0% inside a partition (7 mV).
Any drop above the bumps belongs to the router. Each SRAM is assumed to draw
2 mW. The runs that measured the drop and the power are in
``runs/routing.rst``.

Test
----

The 32 scan chains are reached from the south pins, with ``scan_en`` high and
both clocks at 5.0 ns. Chain 7 holds the ring domain's flops and the others
the core's. Memory BIST is started over the ring by writing ``BIST_CMD`` and
read back from ``BIST_RESULT``. It takes about 10,300 core cycles and clears
every table.

Open items
----------

The block is not signed off at this point. No sign-off run has been made on
the partition or on the top, and the hand-off views listed above have not
been built. Until they are, every figure in these notes is a first-cut value
from the plan, and the pin places, the port timing and the power are subject
to change with the first layout.
