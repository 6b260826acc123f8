Top placement
=============

The top is placed through detailed placement with the four partitions as
hardened blocks (an early abstract made from the partition's global
placement), BIST muxes moved to their SRAM pins, eight chains stitched by
location, the ``scan_en`` tree and one round of repair, then timed at SS in
each mode (``make place-top timing-top``, 6 threads, about 25 s).

First placement (run 5)
-----------------------

========  ===========  ===========
mode      setup WNS    setup TNS
========  ===========  ===========
func      -38.1 ps     -38.1 ps
bist      -49.3 ps     -87.4 ps
shift     +433.7 ps    0
========  ===========  ===========

Three paths were too long in the RTL:

* ``u_result.sram_10_q[1]`` to ``result_11_q[0]`` (func, -38.1 ps): the route
  SRAM and half select fanned out to the entry mux and the RPF compare sat
  behind it. Edge 10 now registers a one-hot entry select and compares
  ``in_port`` with all eight candidate RPF ports in parallel.
* ``u_bist.u_engine.expected[3]`` to ``fail[2]`` (bist, -49.3 ps): the
  expected pattern fanned out to 512 XOR gates ahead of a 64-bit OR into the
  fail bit. The engine now registers a mismatch bit per byte and ORs the
  bytes one edge later.
* ``head_valid_q`` to ``credit_q`` (up to -50.9 ps in an earlier run): the
  owed-credit arithmetic. Owed credits are now a thermometer code, and the
  credit port comes from a flop with no arithmetic in front.

Second placement (run 6)
------------------------

With those changes, func and bist were at -25.9 ps on one path::

    Startpoint: u_key.key_fs_sram[1]$_DFF_P_
    Endpoint: u_delay.fs_valid_q[0]$_DFF_P_
      key_fs_sram[1]/QN         152.8   fanout 8
      _13062_/Y (NOR2x1)        301.5   fanout 12, slew 225 ps
      _13073_/Y (AO332x1)       577.7
      _13078_/Y (OR5x1)         703.2
      fs_valid_q[0]/D           727.5   required 701.5
                                -25.9   slack (VIOLATED)

The first-stride SRAM and lane select decoded behind weak cells ahead of the
SRAM data. The key station now registers a 16-bit one-hot of SRAM and lane,
and the entry is an AND-OR of the sixteen candidates.

Third placement (run 7) and with the stash-16 partition (run 10)
----------------------------------------------------------------

========================  ===========  =============
figure                    run 7        run 10
========================  ===========  =============
die (um, square)          301.6        305.9
utilisation (own script)  51.5%        50.8%
plain channels            11.93 um     11.93 um
func and bist setup WNS   +47.4 ps     +3.7 ps
shift setup WNS           +383.9 ps    +370.2 ps
hold WNS (ideal clock)    +21.8 ps     +22.1 ps
SLVT share                2.2%         2.0%
chains                    8, at most   8, at most
                          311 flops    311 flops
farthest BIST mux         3.6 um       3.6 um
========================  ===========  =============

In run 10 the worst path is inside the spine's BIST engine, from its address
register through the end-of-element decode to the next data pattern::

    Startpoint: u_bist.u_engine.test_addr[0]$_DFFE_PP_
    Endpoint: u_bist.u_engine.pattern[5]$_DFFE_PP_
      test_addr[0]/QN           105.9
      _08943_/Y (OR4x2)         355.7   last-address decode
      _12054_/Y (AO21x2)        593.5   fanout 8
      pattern[5]/D              729.8   required 733.5
                                  3.7   slack (MET)

It met, but with too little margin for the clock tree and routing. The
engine now decodes its data pattern from the registered background, element
and step, so the next-state logic ends at the state registers (run 12).

Run 12
------

The top meets setup at SS in every mode: +14.6 ps in func and bist, +453.0
ps in shift, hold +22.5 ps with ideal clocks, utilisation 50.7%, 9,299
placed cells. The worst path now runs from the spine engine's expected
pattern register, through a buffer tree of fanout 18 and 13, into the byte
compare registers (``byte_mismatch_q``). A copy of the expected register for
each SRAM pair would cut that fanout if the routed top needs it.

Runs 13 and 15
--------------

Moving the partition's pin field to within 60 um of the die's centre line
(run 13) left func at +59.0 ps but showed a bist-mode miss of -10.9 ps (TNS
-142.4 ps): with the pattern now decoded from the state registers, the
decode sat in the write-data path, from the engine's element register
through a buffer tree across the band to ``u_fs0``'s ``wd_in[6]``. The
engine's test outputs (enable, write, address and pattern) now leave
through a stage of output registers.

Run 15 is the current top: setup +5.5 ps in func and bist and +445.0 ps in
shift, hold +21.2 ps with ideal clocks, 9,266 placed cells, utilisation
50.7%, SLVT 1.7%, plain channels of 11.93 um, eight chains of 292 to 311
flops, and the farthest BIST mux 3.8 um from its pin. Its worst path runs
from the core reset synchroniser's output, through the reset's buffer tree
(fanout 13, 38 and 23), into the 16-bit ``OP_COUNT`` increment::

    Startpoint: u_control.u_core_reset_sync.second_stage$_DFF_P_
    Endpoint: u_control.u_update.op_count_q[15]$_SDFFE_PP0P_
      second_stage/QN           126.8
      rebuffer1005/Y (fanout 38) 276.2
      _09850_/Y (NAND2x1)       402.9
      _09901_/Y (OR2x2)         680.1   carry chain
      op_count_q[15]/D          730.1   required 735.6
                                  5.5   slack (MET)

The slack moves by about 20 to 40 ps between runs as the placement changes,
so the clock tree and routing must be judged on their own runs. The picture
is ``doc/pictures/mrl_top_placed.png``.

Not checked yet: the clock tree (with the partitions' own latency), routing
on M1 to M7, hold at FF and flat timing across both levels.
