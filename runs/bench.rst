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
partition, and 28 of 30 and 18 of 20 at the top. Later runs of the same draw
at the top gave 27 of 30: the mutant runs and the whole sign-off run of the
top at the derived outline (run 27) counted survivor 27, an inverted bit of
the leaf BIST engine's pattern register in one partition, with the two
others below; the count of 28 was not seen again. The survivors, and why no
test catches them:

==========================================  ===============================================
survivor                                    reason
==========================================  ===============================================
subtable BIST engine, ``finishing_out``     the subtable engine then reports done early,
inverted (partition)                        but the partition's ``bist_done`` waits for the
                                            leaf engine, which runs four times longer
subtable BIST engine, one address bit       the descending elements skip some words; every
inverted in the decrement (partition)       stuck-at fault is still found by the ascending
                                            elements, and the SRAM models have no coupling
                                            or address-decoder fault that would show it
leaf SRAM enable on an idle word write      adds idle leaf reads whose data is masked
(partition)                                 without a match
read-reply accept held high (top)           needs two reads outstanding, which the ring
                                            master must never send
core reset hold counter, bit 3 (top)        shortens the hold to 8 cycles; the ring side
                                            still sees every core reset, and the only
                                            difference is a window under 1 ns that a
                                            robust check cannot reach
level 4 leaf engine, one pattern bit        the March test still writes and reads both
inverted (top)                              values of that bit; only the leaf words after
                                            BIST keep that bit set, with their valid bit
                                            clear, and every leaf is written whole before
                                            a node points to it
level 3 leaf engine, ``op_ce`` held in      finishing is then raised by the final state
the finishing term (top)                    alone, which happens in the same cycle
operation queue entry reset (top)           entries are always written before they are read
==========================================  ===============================================

Stash depth 16
--------------

With the stash set to 16 entries, the generator's stash cases follow the
new depth (the stress fills 16 entries per level before an insert fails),
and all twelve runs pass. The first before-and-after figures were taken at a
depth of 8; ``make ci`` at commit 30f7966, with a depth of 16, gave the same
counts. CI measures them again at every landing.
