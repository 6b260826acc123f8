Rhyolite-MRL results
====================

The engine matches the longest group prefix of {VRF, group} through a 12-bit
first stride and four 5-bit trie levels held in hashed d-left tables, reads
the route, checks the reverse-path port and returns the result in order 12
cycles later. Tables are written and tested over a daisy-chained register
ring on its own 250 MHz clock. The top level ``mrl_top`` holds the spine
logic and four copies of the level partition ``mrl_level``, with 32 SRAMs,
memory BIST and scan.

Targets and measured results
----------------------------

The figures are those of release 1.1, the top with the ECO that adds
any-port RPF routes (Any-port RPF routes: metal-only ECO on the spares),
from the release run of 1.1 (Release run): the partition's whole sign-off
run (run 54), the ECO top's (run 56), flat timing across both levels (run
57) and the ECO's bench. Runs 38, 51 and 52 gave the same figures. The
SRAMs have typical-only timing views with a 10% derate, so every path
through them is an estimate, and so are power and IR drop, which rest on
the SRAMs' Liberty power and 2 mW each.

=======================================  ======================  =======================  =================
target                                   bound                   measured                 run
=======================================  ======================  =======================  =================
lookups per 1,000 cycles, with updates   at least 968            977.3                    bench ``workload``
latency without contention               at most 14 cycles       12                       bench ``latency``
BIST over all 32 SRAMs                   under 50,000 cycles     10,420                   bench ``bist``
partition setup slack, SS, func/bist     at least 0              +40.8 ps                 54
partition hold slack, FF                 at least 0              +11.7 ps                 54
top setup slack, SS, func/bist           at least 0              +34.5 ps                 56
top hold slack, FF                       at least 0              +10.1 ps                 56
flat setup SS, hold FF, every mode       at least 0              +29.2 ps, +11.6 ps       57
partition utilisation                    53%                     52.75%                   54
top utilisation (band)                   52%                     51.62%                   56
plain channels                           at most 12 um           11.78 um                 56
partition die                            at most 19,092 um2      147.31 x 129.6 um        54
top die, square                          at most 93,912 um2      306.45 um, 93,912 um2    56
static IR drop, top (its 2% share)       at most 2%              VDD 1.30%, VSS 1.58%     56
static IR drop per rail, both levels     at most 3%              VDD 1.58%, VSS 1.86%     ``make ir-sum-eco``
SLVT share, partition and top            at most 35%             2.6%, 5.5%               54, 56
scan chains, 32 of at most 700 flops     shift through each      32 pass, 292 to 313      ``scan-shift-eco``
BIST mux distance from its SRAM pin      at most 10 um           7.8 um, 3.5 um           54, 56
line and branch coverage                 90%                     100% and 100%, each      54, 56
mutants caught, partition and top        26 of 30, 14 of 20      30 and 28 of 30,         54, 56
                                                                 18 and 18 of 20
ECO: cells added, removed, resized,      0                       0                        56
moved
ECO: nets routed again                   at most 48              45                       56
=======================================  ======================  =======================  =================

The ECO uses 18 of the top's 168 spare gates (15 NAND2, 2 NOR2, one INV)
and leaves every cell where it stood. The partition is release 1.0's, and
its GDS has 1.0's SHA-256.

The 1333 MHz grade
~~~~~~~~~~~~~~~~~~

Release 1.2 adds the 1333 MHz grade, the same function, test, outlines and
engine pins with the core clock at 0.75 ns (run record The 1333 MHz
grade). Its
figures that differ from those above, from the grade's whole sign-off runs
(62 for the partition, 64 for the top) and flat timing (65):

=======================================  ======================  =======================  =================
target at 0.75 ns                        bound                   measured                 run
=======================================  ======================  =======================  =================
lookups per 1,000 cycles, with updates   at least 968            978.7                    62, 64
partition setup slack, SS, func/bist     at least 0              +38.4 ps                 62
partition hold slack, FF                 at least 0              +9.2 ps                  62
top setup slack, SS, func/bist           at least 0              +24.7 ps                 64
top hold slack, FF                       at least 0              +5.4 ps                  64
flat setup SS, hold FF, every mode       at least 0              +5.6 ps, +11.0 ps        65
static IR drop per rail, both levels     at most 3%              VDD 1.87%, VSS 2.01%     ``make ir-sum-1333``
SLVT share, partition and top            at most 35%             3.9%, 8.9%               62, 64
BIST mux distance from its SRAM pin      at most 10 um           7.4 um, 4.1 um           62, 64
engine pins against release 1.1          equal                   180 signal pins equal    ``make lef-pins-1333``
=======================================  ======================  =======================  =================

Clock entry buffers
~~~~~~~~~~~~~~~~~~~

Release 1.3 sets two targets for its clock entry buffers: the engine's own
clock arrival from each clock pin to its reference register moves by at
most 3 ps between a BUFx2 and a BUFx24 driver on the pin, and the pin's
load is one buffer input with at most 10 um of wire. The integration notes
give the figures (sections Clocks and Insertion delay).

Core reset hold
~~~~~~~~~~~~~~~

Release 1.4 keeps the core's handshakes idle while the core's own reset
level is high, as a metal-only ECO on release 1.3's tops of both grades
(run record Core reset hold). Its targets and the figures of its own
sign-off runs (116 and 117), flat timing (118 and 119) and sweep bench
(108):

=======================================  ======================  =======================  =================
target                                   bound                   measured                 run
=======================================  ======================  =======================  =================
reads answered and writes acting after   every point             396 of 396 points, both  108
a core reset of 4 to 12 cycles                                   periods
counted transfers that act after it      none                    none                     108
ECO: cells added, removed, resized,      0                       0, both grades           116, 117
moved
ECO: nets routed again                   at most 8               5, both grades           116, 117
top setup SS, hold FF                    at least 0              +31.5 ps, +8.6 ps        116
at 0.75 ns: top setup SS, hold FF        at least 0              +23.3 ps, +4.1 ps        117
flat setup SS, hold FF, every mode       at least 0              +27.2 ps, +10.4 ps       118
at 0.75 ns: flat setup SS, hold FF       at least 0              +4.3 ps, +11.0 ps        119
flat ``scan_en`` in shift, setup SS,     at least 0              +1,548.7 ps, +37.0 ps    118
hold FF
at 0.75 ns: flat ``scan_en``             at least 0              +1,324.0 ps, +60.3 ps    119
=======================================  ======================  =======================  =================

Status
------

The partition, the top of release 1.0.1 and the ECO top each end their
whole sign-off run with SIGNOFF PASS, with nothing pending, in the release
run of 1.1 (runs 54, 55 and 56) as before it (runs 38, 39 and 51). The
project's own checks of the routed designs pass on both tops: scan shift
through all 32 chains, the four-state reset check, flat timing in every
mode at SS and FF, the IR sum of both levels and the floorplan targets.
Both levels of the 1333 MHz grade end their whole sign-off runs with
SIGNOFF PASS (runs 62 and 64), and the same own checks pass on them, with
the SLVT share and the BIST mux distance added to the targets. The release
run of 1.2.1 repeated all five sign-off runs and both hand-offs (runs 79 to
87).

Three more items stay open from release 1.1's function change and its
checks:

* The ECO of release 1.1 took its spares by wire length, not by timing, and
  one gate stands 72.8 um from its farthest input. The path through the
  spares keeps +48.3 ps at SS by the router's timer (run 50), and the top's
  slack is unchanged (run 51). The router also moved one net that the patch
  did not touch, and nothing held the others' wires but the router's own
  incremental mode (Any-port RPF routes: metal-only ECO on the spares).
* The bench tests ``rpf_any`` in all four route-table SRAMs only in its
  ``ops`` run, and the workload's routes sit in the first. A route entry
  with bits [31:25] set is neither tested nor modelled.
* Mutant verdicts depend on the machine's load: under load a mutant can
  time out and count as caught. One run of the ECO top's mutants counted 29
  of 30, and its extra catch passed every bench run when replayed by hand.
  Two more runs, run 51 among them, counted 28 of 30 and 18 of 20, with the
  frozen top's survivors.

Open in 1.1, with the detail in the integration notes (section Open items):
the SRAMs' typical-only views and their 5.5 mW against 2 mW, DRC on the
sampled windows only, no SRAM layout in the GDS, equal max and min SPEF,
and the mutants that survive with their reasons (Bench and mutant runs).
These stay open in 1.2 and 1.2.1, and the grade adds the items in the
integration notes' section on it. The engine's views are read back only
over the range of drivers and loads that the integration notes give.

Level partition
---------------

The router does not touch the partition, and it is described here for the
record. Each partition is 147.312 x 129.6 um (run 38). In its abstract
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
near the mean arrival at its own registers. Every minimum delay is 0, with
a BUFx4_ASAP7_75t_R on each input and 10 fF on each output (plan, section
Port budgets).

================================  ======================  ========================
ports                             func and bist           scan shift
================================  ======================  ========================
spine inputs and outputs          388 ps                  2.0 ns
scan pins                         320 ps (40%)            2.0 ns (40%)
================================  ======================  ========================

=================================  ================================  ======
result                             figure                            run
=================================  ================================  ======
mean ``clk`` arrival, SS, TT, FF   195.4, 135.3 and 101.5 ps         38
setup, SS                          +40.8 ps                          38
hold, FF                           +11.7 ps                          38
utilisation                        52.75%                            38
power, workload, TT                34.7 mW                           38
=================================  ================================  ======

Each level carries 24 clusters of spare gates for metal-only fixes, each of
two NAND2x1, two NOR2x1, two INVx1 and one BUFx2 with a TIELOx1 that ties
their inputs low (plan, section Spare cells), named ``spare_N_*`` (for
example ``spare_7_nor2x1_2`` and its tie cell ``spare_7_tie``).

Releases
--------

Each release is named by its commit.

* Release 1.0, commit 960760a: both levels signed off, flat timing met in
  every mode, hand-off views built and read back.
* Release 1.0.1, commit 552f10d: new timing views only. The views of 1.0
  read the inputs up to 45.8 ps optimistic against flat timing, because
  their check arcs lacked the derate (Timing views against flat timing).
  The layout, RTL and sign-off configurations are those of 1.0.
* Release 1.1, commit aaa789d: any-port RPF routes (bit 24 of a route
  entry, ``rpf_any``) as a metal-only ECO on the spares of the routed top,
  signed off by its own configuration (``signoff/mrl_top_eco.toml``), and
  engine output arcs without the common clock path credit, which made
  1.0.1's outputs up to 25.9 ps optimistic to a router's flop. The
  read-back times a parent with its own flops at three drivers and loads.
* Release 1.2, commit 1fb7091: the 1333 MHz grade beside release 1.1,
  signed off by its own configurations (``signoff/mrl_level_1333.toml``,
  ``signoff/mrl_top_1333.toml``) with the locked limits at 0.75 ns. The RTL,
  floorplans and engine pins are 1.1's. The grade's partition holds the
  buffers before two SRAM inputs in its BIST mux bands, and its top pads
  the west inputs' hold in SLVT, with every pin placed where 1.1's
  abstract has it (run record The 1333 MHz grade). Release 1.1 builds and
  signs off as before, and its GDS files keep their SHA-256 (release run,
  runs 67 to 75). Open in 1.2: the grade's read-back misses at its weak point, where the views
  read the hold of ``s_ring_in`` 3.8 ps above flat timing (+3 ps allowed),
  and its west inputs keep +5.4 ps of hold alone and +5.6 ps of setup in
  flat timing.
* Release 1.2.1, commit a51c1f0: the engine's timing views of 1.1 and of
  the grade as tables over a router's drivers and loads (BUFx2 to BUFx12f
  on the data pins, BUFx4 to BUFx24 on the clock pins, 2 to 40 fF), read
  back at sixteen points in every mode at SS, TT and FF within 1.4 ps of
  flat timing (Timing views against flat timing). The grade's read-back
  passes, and the limit on the clock driver is gone. Only the engine's
  Liberty files change: the release run (runs 79 to 87) signed off every
  level as in 1.2, the GDS files keep their SHA-256, and both hand-offs'
  manifests differ from 1.2's only in ``mrl_top_{SS,TT,FF}.lib``.
* Release 1.3, commit 230243c: one clock entry
  buffer at ``clk`` and at ``ring_clk`` of release 1.1's ECO top and of the
  grade's top, as an ECO on both routed tops. Each buffer stands within
  10 um of its pin, is the pin's only load and drives the trunk up the
  south channel, so that the engine's own clock arrival from the pin moves
  by at most 3 ps between a BUFx2 and a BUFx24 clock driver (integration
  notes, sections Clocks and Insertion delay).
* Release 1.4, commit 82abda3: the core's handshakes stay idle while the
  core's own reset level is high, as a metal-only ECO on release 1.3's tops
  of both grades, so that a short core reset no longer hangs the path from
  the ring to the core (run record Core reset hold). ``scan_en`` is timed in
  shift at every level and read back, and flat timing fails on any
  negative slack. The release run (runs 122 to 134) repeated every figure,
  and every earlier layout keeps its SHA-256.
