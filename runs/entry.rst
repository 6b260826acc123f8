Clock entry buffers
===================

Up to release 1.2.1 each clock pin of the engine drove about 130 um of
trunk up the south channel to the first buffer of the top's tree, so a
router's clock driver saw 14.7 fF of wire on ``clk`` and 17.8 fF on
``ring_clk``, and the engine's own arrival from its pin to its registers
moved with that driver. Release 1.3 puts one clock buffer at each pin, as an
ECO on the routed tops of release 1.1 (the ECO top) and of the 1333 MHz
grade. The partitions, the pins and the RTL do not change, and the frozen
tops still build as before. This record covers run 88, the arrival over
drivers before the change, runs 89 and 90, the sign-off of the two new tops,
runs 91 and 92, their flat timing, and runs 93 and 94, their hand-offs with
the arrival over drivers after the change.

Before
------

``make clock-drivers`` and ``make clock-drivers-1333`` time the reference
parent of the read-back flat, with the hand-off's netlists and SPEF files, at
four points that differ only in the buffer on both clock pins (BUFx4 on
every data input, 10 fF on every output). Each session gives the early and
late arrival at the clock's reference register, and the time at the clock
port, which is the pin's node in the parent (read on the port row of the
launch path, since the port's own arrival leaves out its driver). The table
gives the register's arrival less the pin's, in ps, on release 1.2.1's
hand-offs (run 88):

============  ========  ======  ===========  ===========  ===========  ===========  ===========
engine        clock     corner  BUFx2        BUFx4        BUFx12       BUFx24       spread
============  ========  ======  ===========  ===========  ===========  ===========  ===========
1.1           clk       SS      306.8-360.9  295.5-348.1  287.4-339.2  284.7-336.1  22.1, 24.8
1.1           clk       TT      223.0-259.8  217.5-253.6  212.8-248.5  211.4-246.8  11.6, 13.0
1.1           clk       FF      174.3-204.3  171.0-200.7  168.2-197.5  167.3-196.5  7.0, 7.8
1.1           ring_clk  SS      169.5-202.0  155.3-186.0  144.7-174.2  141.5-170.6  28.0, 31.3
1.1           ring_clk  TT      119.9-141.9  113.3-134.5  107.6-128.2  105.9-126.3  14.0, 15.6
1.1           ring_clk  FF      92.6-109.3   88.6-105.0   85.4-101.4   84.5-100.4   8.1, 8.9
grade         clk       SS      306.1-359.3  290.7-342.1  279.3-329.5  275.7-325.5  30.4, 33.8
grade         clk       TT      218.3-256.1  211.3-248.3  204.9-241.2  203.0-239.0  15.4, 17.1
grade         clk       FF      169.9-198.3  165.9-193.9  162.4-189.9  161.2-188.7  8.7, 9.7
grade         ring_clk  SS      198.4-233.8  182.9-216.4  171.6-203.9  168.2-200.1  30.1, 33.7
grade         ring_clk  TT      139.9-164.9  132.8-157.0  126.5-150.0  124.7-148.0  15.2, 16.9
grade         ring_clk  FF      107.8-126.6  103.5-121.9  100.1-118.1  99.2-117.0   8.6, 9.6
============  ========  ======  ===========  ===========  ===========  ===========  ===========

The spread is that of the early and of the late arrival over the four
drivers. From BUFx4 to BUFx24 on 1.1's ``clk`` at SS it is 12.0 ps late,
which is the trace's figure in ``views.rst``. Every session also checked that
the parent repeats the hand-off's clock arrival table at the budgets'
BUFx4.

The buffer
----------

The plan (section Clocks, resets and modes) derives the cell with
``make entry-choice`` on release 1.1's signed-off ECO top. The trunk's M5
resistance sets the transition at the root: a BUFx24 on the pin still
leaves 72 ps there at SS. The tree was built and signed off with the
budgets' BUFx4 on the pin, which gives the roots 104.9 and 99.9 ps at SS.
BUFx8_ASAP7_75t_R keeps both roots 20 to 27 ps inside that at every corner
and has the least input capacitance among the candidates that do (0.80 fF
at SS), so the router's driver moves its own delay least, by 0.9 ps early
and 1.3 ps late from BUFx2 to BUFx24 at SS.

The stage
---------

``flow/entry/entry.tcl`` runs on each top's routed database after its own
ECO stages. It finds the south channel between the two partitions on the
die's south edge and the channel's lowest row, where the band begins, and
adds one row, ``ROW_ENTRY``, a copy of it moved down by whole row pairs to
2.16 um, the first place above the point where both rails' M5 straps begin
(2.096 um). The rails and vias of the copied row's two edges (42 shapes:
M1 and M2 followpins, the M1-M2 via arrays and the M2 to M5 stacks on each
strap of the rail's net) and its two end taps are copied down with it. Each
buffer takes the free sites nearest its pin, the pin net keeps the pin and
feeds the buffer, and a new net from the buffer's output takes the root,
with the clock net's non-default rule. Only the two pin nets and the two
trunks lose their wires and are routed again, then fill closes the row::

    [INFO FLW-0985] row ROW_ENTRY at 2.160 um, 178 sites, straps from 2.096 um
    [INFO FLW-0986] 42 rail and via shapes copied to the new row
    [INFO FLW-0992] clk: clkbuf_entry_clk at (152.442, 2.160) um drives clk_entry to clkbuf_0_clk
    [INFO FLW-0992] ring_clk: clkbuf_entry_ring_clk at (148.500, 2.160) um drives ring_clk_entry to clkbuf_0_ring_clk
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DPL-0001] Placed 10 filler instances.

Both tops give the same row and places, since they share the outline and
pins. The stage takes about a minute. The router's own timer, on the
extraction that the stage makes, read (ps):

=====  ======================  ==========================  ==========================
top    stage                   setup SS, FF                hold FF, SS
=====  ======================  ==========================  ==========================
1.1    before                  +26.1, +142.4               +12.1, +30.9
1.1    after                   +24.1, +140.9               +11.9, +30.9
grade  before                  +22.3, +110.9               +5.5, +24.6
grade  after                   +21.1, +109.7               +4.3, +23.3
=====  ======================  ==========================  ==========================

The transition at the roots fell from 95 ps to 61 to 76 ps at SS. No repair
was needed, so no cell other than the buffers, the row's two taps and its
fill was added, and none was moved or resized.

.. image:: ../doc/pictures/mrl_top_entry.png
   :width: 480
   :alt: The foot of the south channel with the entry row, the two buffers and their nets selected

The picture (``make entry-picture-entry``) shows the foot of the south
channel of release 1.1's new top, 18 by 14 um, with the two pin nets and
trunks selected. The pins lie on the south edge below the row.

Sign-off
--------

Each new top has its own configuration, ``signoff/mrl_top_entry.toml``
and ``signoff/mrl_top_1333_entry.toml``, with the same locked limits, a
``[frozen]`` table against the start top's routed DEF and goals set before
the runs: two cells added, none removed, resized or moved, and six nets
routed again (the two pin nets, the two trunks, and VDD and VSS, which take
the new row's rails). The outline is not among the kept items, since the
core is taken as the rows' extent, which the entry row takes down from 129.6
to 2.16 um. The first runs, without ``--record``, failed that item and were
stopped before their end. Runs 89 and 90 then gave::

    PASS  frozen       5 of 5 items passed, 118 s
    SIGNOFF PASS mrl_top-entry: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       5 of 5 items passed, 105 s
    SIGNOFF PASS mrl_top_1333-entry: 30 passed; not applicable: antenna, rebuilt, faults, record

They added two cells, moved none, and rerouted exactly clk, clk_entry,
ring_clk, ring_clk_entry, VDD and VSS (the routed DEFs compared net by
net). The slacks of each mode, in ps, before (runs 81 and 83) and after:

=====  ======  ===============  ===============  ===============  ===============
top    mode    setup SS before  setup SS after   hold FF before   hold FF after
=====  ======  ===============  ===============  ===============  ===============
1.1    func    +34.5            +32.4            +10.1            +8.6
1.1    bist    +34.5            +32.4            +10.1            +8.6
1.1    shift   +463.9           +463.9           +10.1            +8.6
grade  func    +24.7            +23.3            +5.4             +4.3
grade  bist    +24.7            +23.3            +5.4             +4.3
grade  shift   +413.2           +413.2           +5.4             +4.3
=====  ======  ===============  ===============  ===============  ===============

The sign-off command's mean clock arrival, with BUFx4 on the pin, went from
336.6 to 352.5 ps on 1.1's ``clk`` at SS and from 196.1 to 194.5 ps on
``ring_clk``: the buffer adds about 44 ps, and the faster edge on the trunk
takes back most of it.

Flat timing across both levels (runs 91 and 92, ``make flat-timing-entry``
and ``make flat-timing-entry-1333``), in ps:

=====  ======  ===============  ===============  ===============  ===============
top    mode    setup SS before  setup SS after   hold FF before   hold FF after
=====  ======  ===============  ===============  ===============  ===============
1.1    func    +29.2            +27.2            +11.6            +10.4
1.1    bist    +29.2            +27.2            +11.6            +10.4
1.1    shift   +463.9           +463.9           +11.6            +10.4
grade  func    +5.6             +4.3             +11.0            +11.0
grade  bist    +5.6             +4.3             +11.0            +11.0
grade  shift   +413.3           +413.3           +11.0            +11.0
=====  ======  ===============  ===============  ===============  ===============

The before columns are runs 84 and 85. Scan shift passes through all 32
chains of both new netlists, the IR sums are unchanged (1.1: VDD 1.575%,
VSS 1.860%; grade: VDD 1.871%, VSS 2.007%), and the floorplan targets and
the clock entry check pass on both routed DEFs::

    clk: clkbuf_entry_clk (BUFx8_ASAP7_75t_R) on net clk, 2.730 um from the pin
    ring_clk: clkbuf_entry_ring_clk (BUFx8_ASAP7_75t_R) on net ring_clk, 3.204 um from the pin
    PASS

The same check fails on release 1.1's ECO top (``make test-clock-entry``),
where ``clk`` reaches ``clkbuf_0_clk`` 130.8 um from the pin.

After
-----

The hand-offs of both new tops (runs 93 and 94, ``make handoff readback
test-handoff test-readback`` and ``make handoff-1333 readback-1333
lef-pins-1333 test-lef-pins``) are built by release 1.2.1's method, and
``make clock-drivers DRIVER_MAX_SPREAD=3`` and its grade twin then gave, in
ps:

============  ========  ======  ===========  ===========  ===========  ===========  ===========
engine        clock     corner  BUFx2        BUFx4        BUFx12       BUFx24       spread
============  ========  ======  ===========  ===========  ===========  ===========  ===========
1.1           clk       SS      325.7-382.0  326.3-382.4  325.6-381.4  325.6-381.4  0.7, 1.0
1.1           clk       TT      237.3-278.3  237.7-278.6  237.2-278.0  237.2-278.0  0.4, 0.6
1.1           clk       FF      186.7-218.3  186.9-218.5  186.6-218.1  186.7-218.2  0.3, 0.4
1.1           ring_clk  SS      175.4-209.0  176.0-209.3  175.3-208.4  175.3-208.4  0.7, 1.0
1.1           ring_clk  TT      127.2-150.6  127.6-150.9  127.2-150.3  127.2-150.3  0.4, 0.6
1.1           ring_clk  FF      99.3-117.2   99.6-117.4   99.3-117.0   99.4-117.1   0.3, 0.4
grade         clk       SS      321.0-376.3  321.6-376.7  320.9-375.8  320.9-375.7  0.7, 1.0
grade         clk       TT      231.7-271.0  232.2-271.3  231.7-270.7  231.7-270.8  0.4, 0.6
grade         clk       FF      181.0-211.5  181.3-211.7  181.0-211.3  181.0-211.4  0.3, 0.4
grade         ring_clk  SS      212.6-249.8  213.2-250.2  212.5-249.3  212.5-249.3  0.7, 1.0
grade         ring_clk  TT      153.1-179.8  153.5-180.1  153.1-179.5  153.1-179.5  0.4, 0.6
grade         ring_clk  FF      119.1-139.4  119.4-139.5  119.1-139.2  119.2-139.2  0.3, 0.4
============  ========  ======  ===========  ===========  ===========  ===========  ===========

Every spread is at most 1.0 ps, against the 3 ps target, and against 22 to
34 ps before. The buffer now gives the whole arrival, and the router's
driver only sets the transition at the buffer's input. The buffer itself
adds about 44 ps at SS, so the arrival with a BUFx4 lies 21 to 35 ps above
that of release 1.2.1.

The pin capacitance in the views, SS, TT and FF:

=========  ====================  ====================  ==================
engine     ``clk``, fF           ``ring_clk``, fF      release 1.2.1, fF
=========  ====================  ====================  ==================
1.1        1.00, 1.06, 1.14      0.98, 1.04, 1.13      15.8 to 18.5
grade      0.99, 1.05, 1.14      0.98, 1.04, 1.13      15.8 to 18.5
=========  ====================  ====================  ==================

With a pin this small every clock driver gives the pin 6 to 15 ps, and some
drivers lie within 0.2 ps of each other. The views' tables took one index
point for each clock driver, and the hand-off stopped where two lay closer
than 2 ps, so
``scripts/range_views.py`` now lets drivers within 0.5 ps of each other
share one index point, grouped alike for the early and late arcs, and
fails where a table changes faster than 1 ps a ps along the clock axis.
The views then read every port within 0.05 ps of flat timing at the
twenty fitting points. The clock tree arcs vary by at most 2.2 ps over their
table (1.9 ps early on 1.1's ``clk`` at SS), so fewer fitting points along
the clock axis would do. The method keeps the twenty.

The read-back's sixteen points now put BUFx2 instead of BUFx4 on the clock
pins at the eight corners of the range. Its worst error per group, over the
sixteen points, every mode and SS, TT and FF:

============  ==============  ==============
group         1.1 (run 93)    grade (94)
============  ==============  ==============
west_in       -0.3 to +0.3    -0.1 to +0.1
credit_out    -0.5 to +0.4    -0.2 to +0.2
east_out      -0.2 to +0.6    -0.3 to +0.2
ring_in       -0.9 to +0.8    -1.0 to +0.9
ring_out      -0.1 to +0.1    -0.2 to +0.1
scan_in       -1.2 to +1.0    -0.5 to +0.7
scan_out      -0.2 to +0.1    -0.2 to +0.1
============  ==============  ==============

The bounds are those of release 1.2.1 (3 ps above and 10 ps below flat
timing), and release 1.2.1 read -1.4 to +1.2 ps (runs 77 and 78). The
partition's views read as before, -6.4 to +2.1 ps and -3.9 to +1.8 ps.
The pin comparison of the two abstracts passes, and the sign-off runs'
``pins`` and ``pin_order`` items found no change against release 1.1's
routed tops.

Three of the read-back's tests no longer failed on their bad inputs once
the buffers were in, and each got a better one:

- A view flattened along the clock transition, exact at the fitting point,
  now reads every group at SS in func within -2.5 and +2.4 ps at all
  sixteen points, inside the bounds. The test now flattens the views along
  the data transition and the load, and fails by up to 83.1 ps.
- The reference parent without the ``clk`` pin's network in its boundary
  SPEF no longer moves the reference register's arrival by 0.1 ps, since
  the pin's net is 0.2 fF. ``reference_timing.tcl`` now checks that the
  boundary SPEF gives every port net its network, and the test fails on
  that.
- Release 1.0's views still read the west inputs above and
  ``w_req_credit`` below flat timing, by other figures, so those tests
  match the direction rather than the old figure.

What was not checked
--------------------

- The buffers were chosen and judged with ASAP7 RVT buffers on the pins,
  one kind for both clock pins, as the read-back's points put them. Other
  cells and a slower edge than a BUFx2 gives were not read.
- The entry row is the only row in a plain channel. The channel check
  allows cells there within 10 um of the south edge and nowhere else
  (``make test-entry-foot`` shows it failing at 2 um).
- The hold margin at the top alone fell by 1.1 to 1.5 ps in both engines
  (west inputs, +8.6 and +4.3 ps at FF). No repair was made, since every
  check passes.
