Rhyolite-MRL design review
==========================

Before any design work the plan was reviewed by engineers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it, looking for one kind of failure: normal operation, limits,
errors and mode changes, or the budgets. They recomputed the budgets and
reported only faults that they could show with a failing case. All ten
findings were fixed in the plan. A second review then read the plan and the
requirements again, without running anything, and found five more cases. These
are now settled in the interface specification (Rhyolite-MRL interface), and
the table marks them as the second review.

The last column names the check that covers each fix: a testbench run (by its
``+test=`` name), a self-test of the reference model, or a layout run or
project script. Every bench run named here passes in ``make bench`` at the
commit that the README's figures come from.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 8 28 23

   * - no.
     - review
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - first
     - The 256x64 SRAMs have no write mask. Writing one first-stride entry
       writes the whole 64-bit word and clears the three other entries in
       it, so their lookups miss. Leaves (four a word) and routes (two a
       word) fail the same way. The kit's model ORs a write into the word,
       which hides the fault and would also fail March C- at a w0 after w1.
     - high
     - First-stride, leaf and route writes carry a whole word in one bubble,
       and the control plane keeps the word images. The project's own SRAM
       models overwrite.
     - ``latency`` (one word of each table rewritten, then keys in that
       word and the neighbouring words looked up), ``bist`` on the project's models,
       model test ``WordWrites``
   * - 2
     - first
     - Lookups accepted shortly before ``bist_start`` still read the leaf and
       route-table SRAMs after the BIST muxes have switched, and leave on the
       east port with BIST data.
     - high
     - The controller stops popping requests, issuing credits and
       granting new bubbles, and raises ``bist_start`` only after the last
       popped lookup has left the east port. Requests in the buffer wait.
     - ``bist`` (BIST started under full traffic, every result checked
       against the model)
   * - 3
     - first
     - A stash entry survives BIST. After the reload its leaves belong to
       another node, and a lookup under the old tag returns that node's
       route with ``hit`` = 1. An insert whose read came before BIST writes
       its held bucket into the cleared subtable.
     - high
     - ``bist_start`` clears the stash valid bits and the held bucket, and
       BIST waits for the operation in flight.
     - ``bist`` (stash filled, BIST, reload with other nodes on the old
       leaves), model test ``Bist.test_bist_empties_everything``
   * - 4
     - first
     - The core acknowledges an insert and ``rst_n`` pulses before the ack
       reaches the ring side. The ring side still holds req, so the core
       runs the insert twice or both sides wait forever. Frames for the core
       are also taken while it is in reset.
     - high
     - Each domain's reset state crosses to the other as a level through two
       flops, and the core holds its level for 16 core cycles. A side that
       sees the other in reset drops and counts what it holds for it, takes
       nothing for it, and takes only a req that rises after both resets
       have ended.
     - ``core_reset`` and ``ring_reset`` (each reset alone in mid-traffic,
       with an operation or a read crossing, and an access in the first
       cycle after the reset ends)
   * - 5
     - first
     - A core reset clears the stash but not the SRAMs, so a group under a
       stashed node matches a shorter prefix with ``hit`` = 1.
     - medium
     - A core reset clears ``LOOKUP_EN``, and no credit is issued while it is
       clear. The control plane runs BIST and reloads before enabling
       lookups.
     - ``core_reset`` (no credit until BIST, reload and ``LOOKUP_EN``), model
       test ``Updates.test_stash_lookup_and_core_reset``
   * - 6
     - first
     - Engine 3's ring reset falls while a route write for engine 5 passes.
       Engine 3 drives idle bytes, and engine 5 takes them as the rest of
       the frame and writes zeros over a live entry.
     - medium
     - Every frame ends with a CRC-8 check byte. An engine acts only on a
       frame whose check passes and counts the others in ``FRAME_ERRORS``.
     - ``ring_reset`` and ``ring`` (a frame cut short upstream, its tail idle
       bytes, has no effect and is counted), model test
       ``Framing.test_bad_frames_counted``
   * - 7
     - first
     - The first stride was said to resolve 12-bit prefixes, but one entry
       {vrf, group[27:20]} is shared by 16 different /12 prefixes. A node
       without bitmap bit 0 gives leaf base - 1 for a low stride value and
       reads another node's leaf.
     - medium
     - The first stride holds /0 to /8, and levels 1 to 4 hold /9 to /13,
       /14 to /18, /19 to /23 and /24 to /28. Bit 0 of a valid node's bitmap
       is always set.
     - ``latency`` (a /8, /12, /17, /23 and /28 in one VRF, stride values 0
       and 31 at every level), model test
       ``Lookup.test_nested_prefixes_at_stride_ends``
   * - 8
     - first
     - The update order was stated at acceptance. Lookups waiting in the
       buffer behind a bubble see the new state although they were accepted
       before it.
     - medium
     - Order is defined where requests leave the buffer. At the ports, a
       lookup accepted while an operation is pending may see either state,
       and one accepted after ``OP_BUSY`` is read low sees it.
     - ``workload``, ``ops`` and ``bist`` (every result is judged by this
       rule)
   * - 9
     - first
     - At SS with RVT cells, clock-to-Q, mask, 32-bit count, 11-bit add,
       BIST mux and wire come to about 925 ps, against 726 ps left after
       uncertainty and SRAM setup. The insert's least-loaded choice with a
       capture of 256 bits needs about 860 ps.
     - medium
     - The popcount is registered at its own edge (latency 12). An insert
       takes three bubbles: read the four candidates, read the chosen
       bucket into a holding register, write it back.
     - Placed timing of the partition at SS with scan flops, clock gates,
       OCV and uncertainty (run 14 in ``runs/runs.rst``: +38.7 ps, func
       mode, placement estimate), and the SLVT share from
       ``scripts/check_slvt.py`` (4.9%). The three bubbles are exercised by
       ``ops``.
   * - 10
     - first
     - One address counter and comparator stepping through the spine's eight
       SRAMs in turn takes 8 x 10,240 = 81,920 cycles, over the 50,000
       allowed.
     - medium
     - Every engine tests all its SRAMs at once, with a comparator each.
     - ``bist`` (prints ``bist_cycles`` and fails at 50,000),
       ``bist_stuck`` (a stuck bit reported for the right SRAM)
   * - 11
     - second
     - BIST is started while a node insert or delete is between its bubbles.
       Bubbles stop at once while the operation still needs two, so the
       engine waits for it forever.
     - high
     - The operation in flight is finished, with its bubbles still granted,
       before BIST stops the pipeline.
     - ``bist`` (BIST started while the second of two inserts is in flight)
   * - 12
     - second
     - A node sits in the stash, a slot in one of its buckets frees up, and
       the node is inserted again. It goes into the bucket and is now held
       twice, and its later delete clears only one copy.
     - high
     - The first bubble compares the tag with the stash too. A stashed node
       is replaced or cleared in place, and no bucket is written.
     - ``ops`` (slot freed, stashed node inserted again and deleted twice),
       model test ``Updates.test_stash_outcomes``
   * - 13
     - second
     - Requests held in the buffer during BIST are popped as soon as BIST
       ends and are looked up in the empty tables, so they return false
       misses.
     - high
     - A BIST start clears ``LOOKUP_EN``, and nothing is popped until it is
       written again after the reload. Only the credits still owed are then
       issued.
     - ``bist`` (requests held through BIST and looked up in the reloaded
       tables, no credit beyond the buffer depth)
   * - 14
     - second
     - Each engine decrements the hop count, so a check byte computed over
       byte 0 fails at every engine after the first, and no engine but
       engine 0 can be written.
     - high
     - The CRC is computed with the hop field taken as zero, starting from
       0xFF.
     - ``ring`` (frames for hops 1, 2, 7 and 127 passed on with the same
       check byte), model test ``Framing.test_check_byte_survives_hops``
   * - 15
     - second
     - An engine sends a read reply while another frame passes through it
       on the ring, and the two collide.
     - medium
     - Engines send nothing but read replies. The master sends nothing after
       a read until the reply is back or 256 ring cycles have passed.
     - ``ring`` (a frame sent into a reply is lost and counted), and the
       testbench's ring master keeps the 256-cycle rule in every run
   * - 16
     - project
     - The core is reset while a register read's reply crosses to the ring.
       The core's side clears its held word, but the ring side has already
       seen req and takes the cleared word, so it sends a well-formed reply
       for address 0 with data 0.
     - medium
     - The held word of each handshake has no reset and is loaded only
       with req, so the far side takes the whole word or nothing.
     - ``core_reset`` seed 2 (failed before the fix), and seeds 3, 7, 10 and
       11 run by hand
   * - 17
     - project
     - A register read sent right behind another frame for the same engine
       finds the ring side's handshake still busy and is dropped.
     - low
     - The interface specification requires the check bytes of two frames
       taken by one engine to be at least 8 ring cycles apart.
     - ``ring`` (a read 4 ring cycles behind a write is dropped with no
       reply and counted in ``CORE_DROPS``, and answered with four idle
       bytes in front)

Later findings
--------------

Findings made after the first review are listed here and carry a row in the
table above.

* Second review, case 11: BIST entry during a node operation.
* Second review, case 12: a stashed node inserted again.
* Second review, case 13: requests held in the buffer through BIST.
* Second review, case 14: the check byte and the hop count.
* Second review, case 15: a read reply colliding with a forwarded frame.
* Found by the bench, case 16: a core reset while a read reply crosses.
* Found in the unit checks of the ring node, case 17: frames for one engine
  closer than the handshake allows.
