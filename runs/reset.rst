Core reset hold
===============

A register read or a ``CONTROL`` write that met a short core reset could
leave the path from the ring to the core hung for good. The core's side of
both handshakes took only the ring reset as its peer's reset, so the core
took a transfer and raised its reply's req as soon as its own reset ended,
while the ring side still saw the core in reset for the 16-cycle hold of the
core's level and its two-flop crossing. The ring side then dropped and
counted its copy and disarmed its reply receiver, and the core's reply
sender kept req high for good. The mend takes the core's own level as the
peer's reset too, on the core's side of both handshakes
(``eco/core_reset_rtl.patch``), and goes into release 1.3's routed tops of
both grades as a metal-only ECO. This record covers the sweep bench before
and after the mend (run 108), the sign-off runs of every earlier level with
``scan_en`` timed in shift (runs 109 to 115), the ECO stages and sign-off
runs of both new tops (runs 116 and 117), their flat timing (runs 118 and
119) and their hand-offs (runs 120 and 121). The same runs also carry two
changes of the checks: flat timing now fails on a negative slack, and
``scan_en`` is timed in shift.

Sweep
-----

``tb/mrl_core_reset_tb.sv`` (``make bench-core-reset``, in ``make ci``)
sends a read of ``ID`` or a ``CONTROL`` write to engine 0 and pulses
``rst_n`` low for 4 to 12 core cycles so that the first core edge of the
reset falls from 2 edges after to 8 edges before the last core edge at or
before the ring edge that samples the check byte. After each point it reads
``RING_STATUS`` until 0 and ``CORE_DROPS``, and then requires a read of
``ID`` to be answered within 24 ring cycles and a ``CONTROL`` write to act.
A transfer that ``CORE_DROPS`` counts must not act after the reset. Both
resets are held for 6 ring cycles before every point. Run 108, at 0.8 and
0.75 ns:

==================  ======================  ======================
RTL                 read of ``ID``          ``CONTROL`` write
==================  ======================  ======================
release 1.1's ECO   21 of 99 fail, each     21 of 99 fail, each
                    period: core            period: counted and
                    unreachable             acted after the reset
mended              99 of 99 pass           99 of 99 pass
==================  ======================  ======================

The failing points are the same at both periods: reset lengths 4 to 9 with
the reset starting 1 to 6 core edges before the sampling edge (fewer as the
reset lengthens). ``make test-core-reset`` runs the bench on release 1.1's
ECO RTL and passes only when it fails with the core unreachable. On the
mended RTL every swept transfer was dropped and counted, so the bench does
not reach a carried transfer inside the window. It uses engine 0 alone,
without lookups or other ring traffic, and the sampling ring edge stands at
one place in the core cycle for each period (0.4 ns after a core edge at
0.8 ns, 0.35 ns at 0.75 ns).

The mend does not rest on the hold being longer than the ring side's view
of it. The core's receiver arms only after it has seen req low while its
own level is low and the ring is out of reset, so a req that the ring side
raised before it saw the reset is never taken, even where it is still high
when the level falls. At 0.75 ns the level lasts at least 20 core cycles
(15 ns), more than three ring periods, so the ring side always sees it and
drops what it holds.

The ECO
-------

Synthesis of the patched RTL at each grade's period changes the cones of
132 registers, the core's handshake registers (``u_regs.u_xfer`` and
``u_regs.u_reply``), and each gains ``core_reset_level_q`` alone
(``make reset-cone``, ``reset-cone-1333``; ``make test-reset-cone`` fails
on a list without the reply's req register). In both routed tops every one
of them reads the ring level through the inverter on QN of
``u_ring_level_sync``'s second flop, so ``flow/reset/core_reset.tcl`` moves
that inverter's loads to a spare inverter behind a spare NAND2, which takes
the old inverter's output and the level's QN. No cell is added, moved or
resized, and five nets are routed again: the old inverter's output, the
level's QN net, the two new nets and the spares' tie net::

    [INFO FLW-0974] ring_ok _04062_ has 3 loads: _13350_/A, _13325_/A1, _09587_/C
    [INFO FLW-0978] nand2 spare spare_5_nand2x1_0, 9.5 um from the pins' centre
    [INFO FLW-0978] inv spare spare_5_invx1_4, 10.4 um from the pins' centre
    [INFO FLW-0979] 5 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The grade's top takes ``spare_5_nand2x1_0`` and ``spare_5_invx1_5``, 14.0
and 14.8 um from its pins' centre. The router's own timer, on the
extraction that the stage makes (ps):

=====  ======================  ==========================  ==========================
top    stage                   worst setup SS through the  whole design setup SS,
                               changed net                 hold FF
=====  ======================  ==========================  ==========================
1.1    before                  +99.6                       +24.1, +11.9
1.1    after                   +23.1                       +23.1, +11.9
grade  before                  +181.8                      +21.1, +4.3
grade  after                   +108.4                      +21.1, +4.3
=====  ======================  ==========================  ==========================

In 1.1's top the changed net now carries the design's worst path in the
flow's constraints, from the ring level's synchroniser to the transfer
word's enable.

.. image:: ../doc/pictures/mrl_top_reset.png
   :width: 480
   :alt: The spare NAND2 and inverter of the core reset hold and their nets selected

The picture (``make picture-reset``) shows 24 by 20 um of release 1.1's new
top around the two spares and the handshake logic, with the five nets
selected and the other signal nets hidden.

Checks
------

``scripts/check_flat_slack.py`` now bounds the flat timing step: it reads
the summary of every mode and corner and fails on a negative setup or hold
slack, a missing summary or a line it cannot read. ``make test-flat-timing``
shows it failing on a core clock of 400 ps (setup) and on 400 ps of hold
uncertainty in bist (hold), beside the partition SPEF without its nets.

The shift constraints of both levels and both grades no longer hold
``scan_en`` at 1. It is timed from its 40% input delay to every SE pin of a
scan flop or clock gate, and the functional paths are then timed at 5 ns
too. At the top it has a delay against each clock, and a bound of 5 ns where
one clock's delay meets the other clock's flops, which would otherwise fall
under the crossing bound of 800 ps. The first top runs with the delay against
``clk`` alone failed there (-2.78 ns at SS, 311 ring-domain SE pins), and
their crossing check listed the reset pins' synchronisers in shift, which
the configurations now name in that mode too. ``flow/common/scan_enable.tcl``
(``make scan-enable``) lists every SE pin and fails unless each is timed from
``scan_en`` and meets setup and hold. ``make test-scan-enable`` shows it
failing with ``scan_en`` held at 1.

Every earlier level was signed off again with these constraints and
``--record`` (runs 109 to 115), all with SIGNOFF PASS and the same func and
bist slacks as before. In shift the partition's setup slack is now
+2,582.0 ps at SS (grade +2,614.1 ps), and its shift hold equals the
functional modes', since the functional paths are timed too. The tops'
timed endpoints rose from 17,618 to 19,995 and their excepted endpoints from
816 to 7,947, and the recorded longest ``set_max_delay`` is the 5 ns bound.

Sign-off
--------

Each new top has its own configuration, ``signoff/mrl_top_reset.toml`` and
``signoff/mrl_top_1333_reset.toml``, with the same locked limits, a
``[frozen]`` table against release 1.3's routed top that keeps ports, pins,
pin order, outline, placement, base layers and clock tree, and goals set
before the runs: no cell added, removed, resized or moved, and at most eight
nets routed again. Runs 116 and 117::

    PASS  frozen       7 of 7 items passed
    SIGNOFF PASS mrl_top-reset: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mrl_top_1333-reset: 30 passed; not applicable: antenna, rebuilt, faults, record

Both proved all 2,365 registers' next states and 1,080 macro inputs equal
to the synthesised patched RTL, and both rerouted exactly five nets. The
slacks, in ps, against release 1.3's tops (runs 112 and 115):

=====  ======  ===============  ===============  ===============  ===============
top    mode    setup SS before  setup SS after   hold FF before   hold FF after
=====  ======  ===============  ===============  ===============  ===============
1.1    func    +32.4            +31.5            +8.6             +8.6
1.1    bist    +32.4            +31.5            +8.6             +8.6
1.1    shift   +463.9           +463.9           +8.6             +8.6
grade  func    +23.3            +23.3            +4.3             +4.1
grade  bist    +23.3            +23.3            +4.3             +4.1
grade  shift   +413.2           +413.2           +4.3             +4.1
=====  ======  ===============  ===============  ===============  ===============

In 1.1's top the new gates take 0.9 ps off the worst setup path. The
grade's worst hold path is still ``w_req_data[53]`` to its input flop, which
lost 0.2 ps though none of its nets was routed again. No repair was made,
since every check passes.

Flat timing across both levels (runs 118 and 119, ``make
flat-timing-reset`` and ``flat-timing-reset-1333``), in ps:

=====  ======  ===============  ===============  ===============  ===============
top    mode    setup SS before  setup SS after   hold FF before   hold FF after
=====  ======  ===============  ===============  ===============  ===============
1.1    func    +27.2            +27.2            +10.4            +10.4
1.1    bist    +27.2            +27.2            +10.4            +10.4
1.1    shift   +463.9           +463.9           +10.4            +10.4
grade  func    +4.3             +4.3             +11.0            +11.0
grade  bist    +4.3             +4.3             +11.0            +11.0
grade  shift   +413.3           +413.3           +11.0            +11.0
=====  ======  ===============  ===============  ===============  ===============

``scan_en`` in shift (``make scan-enable-reset`` and its grade twin), with
every SE pin timed (1,895 in the partition, 9,953 flat), in ps:

=========================  ==============  ==============  ==============  ==============
design                     setup SS        hold SS         setup FF        hold FF
=========================  ==============  ==============  ==============  ==============
partition                  +2,581.6        +32.6           +2,764.4        +21.4
1.1 flat (run 118)         +1,548.7        +73.4           +2,263.9        +37.0
grade partition            +2,614.4        +30.9           +2,788.3        +18.2
grade flat (run 119)       +1,324.0        +95.8           +2,142.4        +60.3
=========================  ==============  ==============  ==============  ==============

The worst paths take ``scan_en`` from its pin to the farthest SE pin in
1.1 ns in 1.1's top and 1.5 ns in the grade's at SS, so a change at 40% of
the period leaves more than 1.3 ns to spare before the next edge. Scan shift
passes through all 32 chains of both new netlists, the four-state reset
check passes on the patched RTL, the IR sums are unchanged (1.1: VDD
1.575%, VSS 1.860%; grade: VDD 1.871%, VSS 2.007%), and the floorplan
targets and the clock entry check pass on both routed DEFs.

Hand-off
--------

The hand-offs of both new tops (runs 120 and 121, ``make handoff readback
test-handoff test-readback`` and ``make handoff-1333 readback-1333
lef-pins-1333 test-lef-pins``) are built by release 1.2.1's method. The
reference parent and the fitting parent now leave ``scan_en`` free in
shift, with a delay against each clock, and pair one clock's delay with the
other domain's flops a period later, as the engine's shift constraints do.
The first hand-off of 1.1's top kept the two clocks apart in those parents,
and its check of the views against flat timing failed on ``scan_en``
(view +1,721.7 ps, flat +1,548.7 ps at SS), since only flat timing paired
``clk``'s delay with the ring domain's flops. Both hand-offs then passed.
The views read every port within 0.07 ps of flat timing at the twenty
fitting points, and the read-back's worst error per group over its sixteen
points, every mode and SS, TT and FF, in ps:

============  ==============  ==============
group         1.1 (run 120)   grade (121)
============  ==============  ==============
west_in       -0.3 to +0.3    -0.1 to +0.1
credit_out    -0.5 to +0.4    -0.2 to +0.2
east_out      -0.2 to +0.6    -0.3 to +0.2
ring_in       -0.9 to +0.8    -1.0 to +0.9
ring_out      -0.1 to +0.1    -0.2 to +0.1
scan_in       -1.2 to +1.0    -0.5 to +0.7
scan_en       -0.5 to +0.5    -0.8 to +0.8
scan_out      -0.2 to +0.1    -0.2 to +0.1
============  ==============  ==============

``scan_en`` is read back for the first time, and the read-back's summary
now fails on a group that it does not know. The partitions' views read as
before, -6.4 to +2.1 ps and -3.9 to +1.8 ps, and the two abstracts have the
same pins. ``make clock-drivers DRIVER_MAX_SPREAD=3`` and its grade twin
gave the arrival table of release 1.3 (run 93 and 94) again, except on
``ring_clk`` at TT, where the arrivals moved by up to 0.2 ps (1.1:
127.3-150.4 ps with a BUFx2). Every spread is still at most 1.0 ps.
