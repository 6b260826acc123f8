Bench and mutant runs
=====================

Core reset during a register read
---------------------------------

The first complete bench had eleven of its twelve runs passing. Run
``core_reset`` with seed 2 failed: a read of ``OP_COUNT`` ended its check
byte at ring cycle 6786, ``rst_n`` fell 10 ns later, and the engine sent
``180 082 000 000 000 000 000 070``, a well-formed reply for address 0x00
with data 0. The interface specification allows a whole reply for address
0x06 or none.

The core's side of the reply handshake cleared its held word on its own
reset, while the ring side had already seen req and took the word in the
next ring cycles, before the core's reset level reached it. The held word
now has no reset and is loaded only with req, so the ring side takes either
the whole word or nothing. After the change all twelve runs passed, and so
did ``core_reset`` and ``ring_reset`` with seeds 3, 7, 10 and 11.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules (26
must be caught) and 20 more in control logic (14).

=============  ==================  ==================
level          before              after
=============  ==================  ==================
``mrl_level``  24 of 30, 18 of 20  29 of 30, 19 of 20
``mrl_top``    23 of 30, 18 of 20  28 of 30, 19 of 20
=============  ==================  ==================

The survivors before were a hash index bit stuck (lookups still find their
nodes, only bucket loads change), a stash-full decision stuck at one level,
a stash entry's clock gate enable inverted, a stash bitmap bit stuck, the
fail bit of one SRAM of a BIST engine never set, BIST result bits not
cleared at a new start, and a leaf data bit stuck at one level. The bench
then gained, without any change to the design:

* an ops run that fills every level until an insert fails, reading and
  checking ``LAST_OP`` after each operation, so that a wrong hash bit or a
  wrong stash state shows as another outcome code, then deletes, replaces
  and inserts again and looks up every stashed node at all 32 stride values
  with bitmaps and leaf bases that toggle every bit;
* BIST runs with stuck bits in every kind of SRAM, the readout checked bit
  for bit, a core reset that must clear it, and a second BIST after the
  fault ends that must read clean;
* table loads whose entries toggle every index bit in every SRAM and lane.

The BIST engine has changed since (a registered byte compare, the pattern
decoded from its state, an output stage), which moves part of the draw. A
later draw showed one more survivor that a test could reach: one bit of the
leaf engine's data pattern held at 1 hid a stuck-at-1 fault at that bit,
because every stuck bit of the run sat at the same place in a byte. The
SRAM models now take ``+stuck_spread``, which moves each selected SRAM's
stuck bit by its place among SRAMs of its kind, and the run with faults in
all 32 SRAMs uses it; a copy of that mutant made by hand fails the run
(``BIST_RESULT`` 7fffff7f, expected ffffffff).

At commit f518a5e (stash 16) the draw gives 30 of 30 and 17 of 20 at the
partition, and 27 of 30 and 18 of 20 at the top. This record first gave 28
of 30 for the top, a count taken before the BIST engine's output stage
(commit fc60964). The draw follows each expression's text, and the stage's
new ``test_pattern`` register took slot 27 from an input flop bit of level 1,
which the bench catches. The count did not move on the same RTL. Two mutant
runs of the top with the same settings, both at commit 8ceffff, found the
same mutants caught, survived and equivalent. Only the run named as the
catching one differs, because the runs are tried in another order. Every
bench run is fixed by the design and its plusargs: the sign-off command
starts each with a fixed Verilator seed and reset value, the bench seeds its
own random numbers from ``+seed``, and no run reads the wall clock or has
timed out. The survivors that remain are listed at the end of this record.

Stash depth 16
--------------

With the stash set to 16 entries, the generator's stash cases follow the
new depth (the stress fills 16 entries per level before an insert fails),
and all twelve runs pass. The first before-and-after figures were taken at a
depth of 8; ``make ci`` at commit 30f7966, with a depth of 16, gave the same
counts. CI measures them again at every landing.

Decoder faults, the reset hold and a table readback
---------------------------------------------------

Of the eight survivors of that draw, three could be told apart from the
design. Each now has a check of its own in the bench, with the design and the
draw unchanged.

The SRAM models now also take an address-decoder fault, selected like the
stuck bits (``+decoder=IN/AT,...`` or ``+decoder_in`` and ``+decoder_at``).
A write to row ``+decoder_row`` then also writes row ``+decoder_also``,
until ``+stuck_until_ns``. When the extra row lies below, March C- finds the
fault only going down, where ``down(r0,w1)`` writes the upper row before it
reads the lower one. The first ``bist_stuck`` run now carries such a fault in
subtable 1 of level 1 (row 4 also writes row 2) besides its stuck bit, and
``BIST_RESULT`` must read 00400200, which names exactly those two SRAMs. With
one address bit inverted in the subtable engine's decrement, the descending
elements visit only rows 7, 2, 5 and 0 of the last eight and never write
row 4. A copy of that mutant made by hand in a scratch RTL tree fails the
run (``BIST_RESULT`` 00400000, expected 00400200) and passes it without the
decoder fault.

The interface specification now says when ``RING_STATUS`` changes after a
core reset and which ring edge a read of it samples. Each core reset release
in the bench is placed on a falling ``clk`` edge such that the core's level
drops, 18 rising edges later, at least 0.3 ns from any ring edge. A read of
``RING_STATUS`` goes out behind idle bytes so that its check byte is sampled
either at the ring edge before the synchroniser shows the drop, where it must
read 1, or at that edge, where it must read 0. The two cases take turns, so
each ``core_reset`` run checks both twice and every ``bist_stuck`` run checks
the first. A copy of the top's survivor (bit 3 of the hold counter's
increment inverted, which ends the hold after 8 cycles) fails both
``core_reset`` runs and all three ``bist_stuck`` runs, for example::

  BENCH FAIL bist_stuck: RING_STATUS reads 00000000 at 16.1 ns after rst_n
  rose, before the end of the core's 16-cycle hold (core cycle 11034, ring
  cycle 2206, time 8827000)

The ring has no command that reads a table, so after BIST only what lookups
and operation outcomes show can be read back. That is the valid bit of
first-stride entries, leaves and bucket slots, and the group index and RPF
port of route entries. With ``+readback`` (the third ``bist_stuck`` run), the
first BIST that finds no fault is followed by four first-stride words that
point to route entries in every route SRAM and half, by one node in each
level with a full bitmap over leaves 1008 to 1039, which span both leaf SRAMs
and were not written, and by 4,224 lookups over every first-stride entry and
every stride of the four nodes. The first insert of each level must go into a
bucket (code 1), the node lookups must miss, and the written entries must hit
with group index 0 and ``rpf_pass`` only for ``in_port`` 0. A core reset and
a second BIST then leave the engine as the case script expects it. A copy
with bit 3 of the spine engine's pattern inverted fails only this run (result
02022, expected 00003). The drawn survivor, bit 2 of the level 4 leaf
engine's pattern, still passes. It sets route index bits 2 and 10 of leaves
whose valid bit stays clear, and a write from the ring always replaces a
whole leaf word.

The mutant check before and after, with the same draw:

=============  ==================  ==================
level          before              after
=============  ==================  ==================
``mrl_level``  30 of 30, 17 of 20  30 of 30, 18 of 20
``mrl_top``    27 of 30, 18 of 20  28 of 30, 18 of 20
=============  ==================  ==================

The new checks add up to 0.4 s to the twelve runs, which took 7.2 to 7.3 s
before and 7.3 to 7.6 s after, run one after the other on the same machine.
On a quiet machine the mutant step took 155 s at the partition and 208 s at
the top with 4 jobs. The steps before the change ran side by side and took
188 s and 327 s, and the same steps after the change, also side by side,
245 s and 325 s, so the load on the shared machine moves these times far
more than the bench does. The quick bench script and the four-state bench
pass all twelve runs.

The survivors that remain, and why no test catches them:

==========================================  ===============================================
survivor                                    reason
==========================================  ===============================================
subtable BIST engine, ``finishing_out``     the subtable engine then reports done early,
inverted (partition)                        but the partition's ``bist_done`` waits for the
                                            leaf engine, which runs four times longer
leaf SRAM enable on an idle word write      adds idle leaf reads whose data is masked
(partition)                                 without a match
read-reply accept held high (top)           needs two reads outstanding, which the ring
                                            master must never send
level 4 leaf engine, one pattern bit        leaves the leaf words after BIST with route
inverted (top)                              index bits 2 and 10 set and the valid bit
                                            clear, which no lookup shows, and the ring
                                            has no command that reads a table
level 3 leaf engine, ``op_ce`` held in      finishing is then raised by the final state
the finishing term (top)                    alone, which happens in the same cycle
operation queue entry reset (top)           entries are always written before they are read
==========================================  ===============================================
