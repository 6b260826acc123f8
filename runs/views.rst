Timing views against flat timing
================================

Release 1.0 handed over Liberty views of the engine that a parent timed with
up to 45.8 ps more slack than flat timing at the inputs and up to 38.7 ps
less at the outputs. This record covers runs 44 to 46, which found the
cause, and the views that replace them, then release 1.1's outputs (run
53) and release 1.2.1's views over a router's drivers and loads (runs 76
to 78). The layout, the RTL and the
sign-off configurations are those of runs 38 and 39. Two later sections
cover release 1.1, whose output arcs leave out the common clock path credit
that release 1.0.1's carried, and release 1.2.1, whose arcs are tables over
the drivers and loads that a router uses.

Cause
-----

Run 45 took one west input and one east output, the worst of each in flat
timing at SS and FF, and timed them in flat timing (run 40's netlists,
parasitics and constraints), in the reference parent on release 1.0's views
(the read-back's constraints, which derated the views' arcs), and in the top
alone as the view writer timed it, with the flow's parasitics, with
sign-off's, and with sign-off's and the derate. The command, on release
1.0's hand-off folder and that release's parent constraints::

    make view-terms-fitting VIEW_TERMS_HANDOFF=<release 1.0 hand-off> \
        VIEW_TERMS_PARENT_SDC=<v1.0:flow/handoff/parent_func.sdc> VIEW_TERMS_OPTIONS=--parent-derates

``scripts/view_terms.py`` reads the path reports and splits the view's
slack less the flat one into terms that add up to it. Positive terms make
the view optimistic. All figures are in ps.

====================================  ========  ========  ========  ========  ========  ========  ========  ========
term                                  SS west   SS west   SS east   SS east   FF west   FF west   FF east   FF east
                                      setup     hold      setup     hold      setup     hold      setup     hold
====================================  ========  ========  ========  ========  ========  ========  ========  ========
reference register arrival            +7.6      -3.2      -3.2      +7.6      +11.7     -7.6      -7.6      +11.7
input driver                          -0.5      +0.9      n/a       n/a       -0.1      +0.8      n/a       n/a
clock pin driver                      +10.9     -12.4     -12.4     +10.9     +6.9      -7.8      -7.8      +6.9
extraction, flow against sign-off     -8.2      +8.7      +6.6      -6.5      -4.4      +6.4      +6.2      -6.1
derate on data and clock              +21.3     +19.3     -1.3      -1.7      +11.3     +11.4     -0.3      -0.5
common clock path credit              0.0       0.0       -25.8     -25.8     0.0       0.0       -7.4      -7.4
model tables and the rest             +3.4      -1.3      -2.0      +4.1      0.0       +1.3      +1.4      -0.2
**view less flat**                    +34.5     +12.0     -38.1     -11.4     +25.4     +4.5      -15.5     +4.4
====================================  ========  ========  ========  ========  ========  ========  ========  ========

The paths are ``w_req_data[30]`` (``w_req_valid`` at FF) and
``w_req_data[15]`` into their input flops, and ``e_res_valid`` and
``e_res_data[19]`` from their output flops.

At the inputs the missing derate is the largest term. The view writer folds
the clock insertion into the setup and hold arcs, and with no derate in the
views' constraints those arcs carried neither the late data nor the early
capture clock. The parent's derate reaches only its own wires and the views'
clock-to-output arcs, never a check arc. At SS that is 21.3 ps of the 34.5,
about 5% of the data delay plus 5% of the 312 ps capture clock.

At the outputs the derate is not the cause (-1.3 ps), since the parent does
derate the clock-to-output arcs. The largest term is the common clock path
credit. The port budgets count from a reference register inside the engine,
so flat timing removes the derate on the clock path that the launching
register shares with that register (``clk`` through ``clkbuf_2_0__f_clk``,
25.8 ps at SS). The parent's outside flops sit on a virtual clock and share
nothing with the views.

Three smaller terms act on both sides. The parent drives the clock pin's
lumped 16.5 fF with its BUFx4_ASAP7_75t_R in 28.5 to 32.0 ps at SS, where in
flat timing the same driver sees the pin's 150 um wire shielded by its
resistance and takes 17.6 to 19.6 ps. The clock arrival table came from the
top alone on the flow's parasitics, while flat timing picks its reference
register among all registers, the partitions' included (367.7 ps late at SS
against the table's 360.1). And the views and their SPEF came from the
flow's extraction, 24.65 pF at the top and 33.28 pF in the partition, where
sign-off extracted 22.86 and 31.19 pF. On that partition SPEF, flat timing
of the hand-off read 27.0 ps of setup at SS instead of 29.2.

Fix
---

The views are now written from what flat timing reads
(``flow/handoff.mk``).

* Parasitics and netlists. The hand-off takes each level's SPEF (date line
  blanked) and netlist from its sign-off run, after checking that the run
  passed on the same DEF. Flat timing from the hand-off alone repeats the
  flat timing step in every mode at SS and FF, and the read-back fails
  otherwise.
* The partition. Its views are written one corner a session from its
  sign-off parasitics with ``constraints/mrl_level/derate.sdc``. The view
  writer folds that derate into the setup and hold arcs and leaves the
  clock-to-output arcs plain, which the top's constraints derate, as
  before. The top's sign-off times the four copies on these views
  (``views-level-signoff``). The top's layout keeps the views it was built
  on (``build/level/final/layout/``), with the same recipe, so it rebuilds
  byte for byte.
* The engine. A base view is written the same way. Then the reference parent
  times every port on it, flat timing times every port at SS, TT and FF in
  func and shift mode, and each setup, hold and clock-to-output arc is moved
  by the difference (``scripts/view_shifts.py``, ``scripts/liberty_views.py``).
  The arcs so carry the derate, the common clock path credit and the clock
  pin's wire, and a parent leaves its own derate off the engine's instance.
  The clock arrival table is flat timing's. The clock tree arcs are moved so
  that the parent's pin arrival plus the arc at the parent's transition
  gives the top's arrival at its reference register, and the hand-off fails
  unless the pin arrival and the two arcs span the table's mean arrival.
  Where an output's early arc would end later than its late one, the two
  would meet half way. No output needed that.

After
-----

Run 44 timed the top with sign-off's ``--only timing`` on the partition's new
views (``-D level=``): setup +34.477 ps and hold +10.065 ps, as in run 39,
since the top's worst paths are its own west inputs. Run 46 built the hand-off
and the read-back from runs 38 to 40 with the new views.

================  ======  =========  ========  ===========  ===========
ports             corner  1.0 setup  1.0 hold  1.0.1 setup  1.0.1 hold
================  ======  =========  ========  ===========  ===========
west inputs       SS      +34.5      +12.0     0.0          0.0
``w_req_credit``  SS      -38.7      -10.2     0.0          -0.1
east outputs      SS      -38.1      -11.4     0.0          0.0
``s_ring_in``     SS      +34.6      +16.5     0.0          0.0
``s_ring_out``    SS      -25.1      -12.5     0.0          0.0
``scan_in``       SS      +45.8      +17.7     0.0          0.0
``scan_out``      SS      -24.2      -12.2     0.0          0.0
west inputs       FF      +25.1      +4.5      0.0          0.0
``w_req_credit``  FF      -15.8      +4.7      0.0          0.0
east outputs      FF      -15.5      +4.4      0.0          0.0
``s_ring_in``     FF      +20.6      +8.6      0.0          0.0
``s_ring_out``    FF      -11.5      -7.6      -0.1         0.0
``scan_in``       FF      +28.9      +2.9      0.0          0.0
``scan_out``      FF      -11.9      +1.4      0.0          0.0
================  ======  =========  ========  ===========  ===========

The table gives the view's slack less flat timing's for each port group
(read-back, ``build/h_handoff/readback/ports.txt``). Release 1.0's figures
are kept in ``tests/cases/handoff/views_1_0``, and ``make test-readback``
shows the comparison failing on them. The engine's new figures are zero by
construction, since its arcs are taken from flat timing at the read-back's
conditions. The partition's views are not fitted to anything, and the
read-back times them in the top (hand-off netlist, SPEF and stand-alone SDC)
against flat timing of the paths through the copies' port groups:

=====  ======  =====================  =========  ========  =========  ========
mode   corner  group                  1.0 setup  1.0 hold  new setup  new hold
=====  ======  =====================  =========  ========  =========  ========
func   SS      ``lk_*`` in            +0.8       +12.6     -6.4       -1.7
func   SS      ``lr_*`` out           -10.5      +6.0      -2.8       +1.6
func   SS      ``bist_start`` in      +10.6      +17.8     -0.2       +0.1
func   SS      ``bist_*`` out         -12.9      +7.0      -2.9       +2.1
func   FF      ``lk_*`` in            -1.1       +7.2      -4.7       -0.5
func   FF      ``lr_*`` out           -3.2       +1.4      -1.8       +0.7
func   FF      ``bist_start`` in      +5.3       +10.0     -0.6       +0.5
func   FF      ``bist_*`` out         -3.8       +2.7      -1.7       +1.2
shift  SS      ``scan_in`` in         +17.4      +13.3     +1.4       -1.9
shift  SS      ``scan_out`` out       -6.9       +5.6      -2.1       +1.4
shift  FF      ``scan_in`` in         +8.2       +7.7      +0.7       -0.8
shift  FF      ``scan_out`` out       -2.9       +1.9      -0.8       +0.7
=====  ======  =====================  =========  ========  =========  ========

The 1.0 columns are the layout views, on which the top's layout was built
and which release 1.0 handed over. The new ones lie within -6.4 and +2.1 ps
of flat timing, inside the bounds of -10 and +3 ps. The rest is the view
writer's own: each arc is the worst over the paths behind a pin, taken at
zero transition and load.

``ring_clk`` at SS, read by the parent as its pin arrival (31.6 to 35.2 ps
through the BUFx4 at a 74 ps transition) plus the clock tree arcs, spans
186.1 to 205.7 ps around flat timing's and sign-off's mean of 196.1 ps.
Release 1.0's arcs alone gave 144.3 to 160.3 ps at a 20 ps transition and
left both the driver and the transition to the parent.

What was not checked
--------------------

* The engine's arcs are exact at the read-back's conditions only: a
  BUFx4_ASAP7_75t_R on every input and clock pin, 10 fF on every output and
  the parent's derate off the engine. Elsewhere they follow the view
  writer's tables around that point, and no other drive or load was timed.
* The TT view's arcs come from flat timing at TT, which no sign-off run
  judges.
* The outputs' arcs include the common clock path credit against the
  reference register, up to 25.8 ps at SS, as the block's own constraints
  and sign-off count it. The router's flops share the engine's tree only
  above the ``clk`` pin.
* The top's layout was built and repaired on the partition's layout views,
  which read hold up to 17.8 ps above flat timing. Sign-off on the new views
  (run 44) and flat timing (run 40) meet hold in every mode.
* The stand-alone SDC files count the port budgets from the top's own
  reference register, and the clock arrival table from flat timing's.

Release 1.1: outputs without the clock path credit
--------------------------------------------------

Release 1.0.1's output arcs were fitted to flat timing with the block's own
constraints, whose output budgets count from the reference register inside
the engine. Flat timing there credits a launching register with the derate
on the part of the tree that it shares with that register, up to 25.9 ps at
SS at the east outputs and 25.8 ps at ``scan_out`` in shift. A router flop
that captures an output shares the engine's clock only above the ``clk``
pin, so it read those outputs optimistic by the whole credit. The read-back
could not show it, because its parent clocked its outside flops on virtual
clocks at the reference register's arrival, exactly the conditions that the
arcs had been fitted at.

Fix
~~~

* Flat timing of the ports for the arcs now runs without the credit
  (``flow/handoff/flat_ports.tcl``), so every clock-to-output arc moved by
  the credit of its port. The input arcs had no credit to lose, and their
  target slacks are unchanged at every corner and mode.
* The view writer leaves the clock-to-output tables without the derate, and
  a constant shift adds it at the fitting point only. The tables are now
  scaled by 1.05 (late) and 0.95 (early) about their value at the fitting
  point before the shift (``scripts/liberty_views.py shift --derate``). The
  fit itself is unchanged. At 30 fF this removed 3.2 ps of optimism at the
  east outputs' setup at SS.
* The read-back times a reference parent with four flops of its own on its
  own branches of both clocks, flat and on the views, at three drivers and
  loads (integration notes, section Read-back in a parent). Its flat run
  reads the engine's port nets from the engine's SPEF renamed for the
  parent. Without it they lost their RC networks, and the 150 um wire from
  the ``clk`` pin to the first clock buffer, 23.2 ps in flat timing at SS,
  read 0.0 ps.
* The former comparison of the fitting parent (the reference parent of
  runs 44 to 46) against flat timing is gone from the read-back. Against
  flat timing with the credit it would now fail by design, and the hand-off
  build still checks the fit port by port within 0.5 ps.

What was run
~~~~~~~~~~~~

The views were first built and read back from the layouts of runs 38 and
39 and their sign-off runs, in work folders of their own, with the layouts
and the partition's layout views taken as they stand::

    make handoff readback test-readback test-handoff \
        HANDOFF=build/hv/handoff HANDOFF_WORK=build/hv/work \
        HANDOFF_TOP_DIR=build/top HANDOFF_TOP_SIGNOFF=build/signoff/mrl_top \
        HANDOFF_FLAT_SUMMARY=build/flat \
        -o build/top/final/mrl_top.def -o build/level/final/mrl_level.def \
        -o build/level/final/layout/mrl_level_SS.lib

Run 53 then built the hand-off of release 1.1 from the ECO top (runs 50 and
51) and the partition of run 38 with ``make handoff readback``, whose
defaults now name the ECO top, and ``make test-readback test-handoff`` on
it. Its figures lie within 0.1 ps of the first build's, group by group, and
the integration notes give run 53's.

The hand-off build's own check of the fit::

    SS: 350 port slacks, the view within 0.02 ps of flat timing; 0 outputs with joined arcs, gaps up to 0.00 ps
    TT: 350 port slacks, the view within 0.01 ps of flat timing; 0 outputs with joined arcs, gaps up to 0.00 ps
    FF: 350 port slacks, the view within 0.01 ps of flat timing; 0 outputs with joined arcs, gaps up to 0.00 ps

Release 1.0.1's engine views were timed on the same reference parent by the
read-back's view sessions, with a folder holding those views, their abstract
and their clock arrival table in place of the hand-off. The port slacks are
kept in ``tests/cases/handoff/views_1_0_1``, and ``make test-readback``
shows the comparison failing on them at every point, for example at the
fitting point::

    FAULT func SS east_out setup: the view reads 25.9 ps above flat timing
    FAULT func SS credit_out hold: the view reads 25.8 ps above flat timing
    FAULT shift SS scan_out hold: the view reads 25.9 ps above flat timing

Before and after
~~~~~~~~~~~~~~~~

The views' slack less flat timing's in the reference parent, the worst
above flat timing over setup and hold at SS and FF, in ps. Below flat timing
neither release came within 6 ps of the bound of 10 ps.

==================  =======  =======  =======  =======  =======  =======
ports               1.0.1    1.0.1    1.0.1    1.1      1.1      1.1
                    fitting  weak     strong   fitting  weak     strong
==================  =======  =======  =======  =======  =======  =======
west inputs         +0.1     +2.2     +2.0     +0.1     +2.2     +2.0
``w_req_credit``    +25.9    +27.9    +26.9    0.0      +2.5     +2.0
east outputs        +25.9    +29.3    +27.1    0.0      +2.4     +1.9
``s_ring_in``       0.0      +2.1     +0.6     0.0      +2.1     +0.6
``s_ring_out``      +19.3    +24.4    +18.7    0.0      +2.2     +1.0
``scan_in``         +0.1     +2.0     +0.8     +0.1     +2.0     +0.8
``scan_out``        +25.9    +28.1    +23.3    +0.1     +2.4     +2.1
==================  =======  =======  =======  =======  =======  =======

The fitting point has a BUFx4_ASAP7_75t_R on every input and clock pin and
10 fF on every output, the weak one BUFx2_ASAP7_75t_R and 30 fF, the strong
one BUFx6f_ASAP7_75t_R and 2 fF. The bound above flat timing is 3 ps.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* Drivers stronger than BUFx6f on the clock pins. Timed by hand at SS in
  func mode with 2 fF loads, BUFx8_ASAP7_75t_R read the outputs' setup
  3.2 ps above flat timing and BUFx12_ASAP7_75t_R 4.5 ps, and the west
  inputs' hold 3.0 and 4.3 ps. The parent sees the clock pin's wire as one
  lumped capacitance, and no single Liberty capacitance matches a shielded
  wire for every driver. The read-back does not time those drivers.
* Mixed points, such as a weak driver with a light load, and drivers that
  differ between the clock and the data pins.
* TT and bist mode, which the reference parent does not time.
* The parent's branch is one buffer with its delay set, derated like any
  cell. A router's real tree arrives with its own spread, and the outputs'
  slack moves with it (integration notes, section Port arcs of the views).

Release 1.2.1: views over a router's drivers and loads
------------------------------------------------------

Release 1.2's engine views were fitted at one point, a BUFx4_ASAP7_75t_R on
every input and clock pin and 10 fF on every output, and read back at two
more. Two faults stood in the integration notes: the grade's read-back
failed at the weak point (BUFx2_ASAP7_75t_R, 30 fF), where the views read
the hold of ``s_ring_in`` at SS 3.8 ps above flat timing, and a clock pin
driven harder than BUFx6f read release 1.1's views optimistic, up to
4.5 ps with BUFx12_ASAP7_75t_R. The layouts, the RTL and the sign-off
configurations are those of release 1.2.

Cause
~~~~~

Run 76 traced both faults term by term on release 1.2's hand-offs, as
release 1.2's release run built them, with ``make view-terms``
(``flow/handoff/terms.mk``). A case names a point of the reference parent,
a mode, a corner, a port group and a check. The worst port of the group in
flat timing at that point is timed flat and on the views, at the point and
at the fitting point, and ``scripts/point_terms.py`` splits the change of
the views' error from the fitting point to the case's point into terms
that add up to it. The terms are: the driver of the data or clock pin (the
parent's cell delay into the pin's lumped capacitance on the views, into
the shielded wire in flat timing), the pin's wire up to the first leaf
input or clock buffer in flat timing, the engine's clock tree and data path
in flat timing, the output stage and its load in flat timing, and the view's
arc looked up at the new transition or load index. Positive terms make the
views optimistic. Only func mode at SS was traced. The commands::

    make view-terms VIEW_TERMS_CASES="BUFx12_BUFx12_2:func:SS:east_out:setup \
        BUFx12_BUFx12_2:func:SS:west_in:hold BUFx12f_BUFx24_2:func:SS:east_out:setup \
        BUFx12f_BUFx24_2:func:SS:west_in:hold"
    make view-terms HANDOFF=build/g1333/handoff HANDOFF_WORK=build/g1333/h_handoff \
        VIEW_TERMS_SDC=flow/handoff/reference_func_1333.sdc \
        VIEW_TERMS_CASES=BUFx2_BUFx2_30:func:SS:ring_in:hold

The grade's weak point, ``s_ring_in`` hold at SS, +3.8 ps:

=============================================  ========
term (from the fitting point to BUFx2, 30 fF)  ps
=============================================  ========
clock pin driver, views against flat           -1.21
clock pin wire, flat                           +1.17
``ring_clk`` tree in flat timing against the   +2.46
hold arc's clock transition index
data side: lumped 17.3 fF against the          +2.41
shielded data pin in flat timing
data side: engine data path in flat timing     -6.61
data side: hold arc's data transition index    +6.46
data side: the rest                            -0.85
**change of the error**                        **+3.82**
=============================================  ========

The figures are rounded to 0.01 ps, and the data side's rest is the
remainder of its total (+1.41 ps) after the three rows above it.

The clock side gives +2.41 ps. The BUFx2 on ``ring_clk`` drives the pin at
a 135 ps transition. In flat timing the tree then reaches the capturing flop
16.16 ps later than at the fitting point, while the ``hold_rising`` arc's
``fall_constraint`` table, looked up at that transition, moves by only
13.70 ps: one table of the cell's checks cannot follow the tree's own
slowing down. The driver's and the wire's terms nearly cancel. The data
side gives +1.41 ps, mostly the BUFx2 on ``s_ring_in`` into the pin's
lumped 17.3 fF, which delays the data in the parent by 2.41 ps more than
flat timing's shielded wire does. Its effect on the path and the table's
data index cancel within 0.15 ps.

Release 1.1's views with a strong clock driver and 2 fF on the outputs, the
east outputs' setup at SS, in ps:

=============================================  ===================  ====================
term (from the fitting point)                  BUFx12 on the clock  BUFx24 on the clock
=============================================  ===================  ====================
clock pin driver, views against flat           +4.84                +7.83
clock pin wire, flat                           -2.35                -3.41
engine clock tree, flat                        -6.56                -8.62
clock-to-output arc, clock transition index    +8.48                +10.23
clock-to-output arc, load index                +9.35                +9.35
output stage and its load, flat                -9.80                -9.80
**change of the error**                        **+3.96**            **+5.58**
=============================================  ===================  ====================

The parent charges the clock pin's lumped 15.9 fF, so a BUFx12 gains 18.4 ps
on the BUFx4 there and a BUFx24 24.7 ps, where in flat timing, against the
shielded 150 um wire, they gain only 13.5 and 16.9 ps. The wire itself is
faster with the sharper edge (26.3 ps at the fitting point, 24.0 and
22.9 ps), and so is the tree. The view's clock-to-output table, extrapolated
below its fitting transition, gains 8.5 and 10.2 ps where the wire and tree
together gain 8.9 and 12.0 ps, and its load index gains 0.45 ps less than
the output stage. The views were fitted with a single lumped capacitance
and a single clock transition, and the error grows with the distance from
that point. The west inputs' hold moved by +4.30 and +6.02 ps the same
way, and each group's worst port read 4.4 ps (BUFx12) and 6.0 to 6.1 ps
(BUFx24) above flat timing.

Both faults therefore come from the same source: the views carry the
engine's clock pin, its wire and its tree as one lumped capacitance and
tables fitted at one transition, and no single pin capacitance or single
derate can make the arcs follow flat timing away from that point.

Fix
~~~

The views are now fitted over the range instead of at one point
(``scripts/range_views.py``, ``flow/handoff.mk``).

* The reference parent is timed flat and on the base views at twenty points
  that pair every data driver of BUFx2, BUFx4, BUFx6f and BUFx12f with every
  clock driver of BUFx2, BUFx4, BUFx6f, BUFx10 and BUFx24, with loads of 2,
  10, 20 and 40 fF taken in turn, in func and shift mode at each corner.
  Data drivers act on the inputs' arcs alone and loads on the outputs'
  alone, so twenty points give every pair that an arc depends on.
* Each setup and hold arc becomes a table over the clock pin's transition
  (setup at the early transition, hold at the late one) and the data pin's
  transition. Each clock-to-output arc becomes a table over the clock pin's
  transition and the output load. An entry is the base view's value at that
  transition and load, moved by the port's error at the point, so the view
  reads flat timing there. Data transitions within 0.5 ps make one index
  point. Clock transitions must stand at least 2 ps apart, so BUFx16f, whose
  edge at the pin is within 0.6 ps of BUFx24's at SS, is not an index point.
* The clock tree arcs become tables over the clock pin's transition that take
  the parent from its pin arrival to flat timing's arrival at the reference
  register.
* The pin capacitance of ``clk`` and ``ring_clk`` stays the whole wire and
  first buffer, 15.8 to 16.0 fF and 18.4 to 18.5 fF: the tables carry the
  difference between that lumped load and the shielded wire at each driver,
  and any smaller capacitance would only move that difference into other
  entries. The derate stays inside the arcs, and a parent still sets 1.0 on
  the engine.
* The hand-off build fails unless the new view reads every port at every
  fitting point within 0.1 ps of flat timing and the fitting parent reads
  every port at the fitting point within 0.5 ps of flat timing alone.

Only the engine's Liberty views changed. Runs 77 and 78 built the hand-offs
of release 1.1 and of the grade with them in the working checkout: their
manifests differ from release 1.2's only in ``mrl_top/mrl_top_SS.lib``,
``mrl_top/mrl_top_TT.lib`` and ``mrl_top/mrl_top_FF.lib``. The views were
within 0.04 ps of flat timing at every fitting point, and the fitting
parent within 0.05 ps at the fitting point. ``make view-terms`` on the new
views at the traced cases read errors of 0.0 ps.

Read-back over the range
~~~~~~~~~~~~~~~~~~~~~~~~

``make readback`` and ``make readback-1333`` now time the reference parent
at sixteen points, in func, bist and shift mode at SS, TT and FF, three
sessions side by side at a fixed thread count, and fail where a group's
views read more than 3 ps above or 10 ps below flat timing at any point
(``flow/handoff/range_summary.py`` writes the worst per group). The points
are the fitting point, the eight corners of the range (BUFx2 or BUFx12f on
the data pins, BUFx4 or BUFx24 on the clock pins, 2 or 40 fF), the points
where release 1.2's views erred (BUFx2 with 30 fF, and BUFx12 with 2 fF),
BUFx6f with 2 fF, and four points between the tables' index points: BUFx3
data with BUFx8 clock and 30 fF, BUFx5 with BUFx12 and 5 fF, BUFx8 with
BUFx16f and 15 fF, and BUFx12f with BUFx5 and 5 fF.

Both passed (runs 77 and 78). The views' error, lowest and highest over the
sixteen points, setup and hold, every mode and corner, in ps:

==================  ============  ============
ports               1.1 (run 77)  grade (78)
==================  ============  ============
west inputs         -0.5 to +0.6  -0.4 to +0.5
``w_req_credit``    -0.4 to +0.3  -0.4 to +0.4
east outputs        -0.4 to +0.6  -0.4 to +0.5
``s_ring_in``       -1.2 to +1.2  -1.3 to +1.2
``s_ring_out``      -0.4 to +0.3  -0.4 to +0.4
``scan_in``         -1.4 to +1.2  -0.8 to +1.1
``scan_out``        -0.4 to +0.3  -0.4 to +0.4
==================  ============  ============

The largest errors fall at the points between index points, where the
tables interpolate. ``make test-readback`` now also times a view whose
tables have their transition index flattened (``tests/cases/handoff/flatten_view.py``):
it reads the fitting point as the real view does and fails elsewhere, for
example ``s_ring_in`` setup 8.8 ps above flat timing.

The release run of 1.2.1, from a fresh clone of its release commit with an
empty build folder (runs 79 to 87, ``release.rst``), repeated both columns
of the table figure for figure (runs 86 and 87). Its manifests, set against
release 1.2's hand-offs built from 1.2's release commit on the same
layouts, differ in the same three files.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The trace covered func mode at SS only; the read-back covers every mode and
  corner but reads slacks, not terms.
* Loads above 40 fF, data drivers stronger than BUFx12f, clock drivers
  weaker than BUFx2, and cells other than the RVT buffers.
* Points where the drivers differ between the data pins, or between
  ``clk`` and ``ring_clk``.
* The parent's branch is one buffer with its delay set, as before. A router's
  tree arrives with its own spread.


Release 1.2.1's figures, before the clock entry buffers
-------------------------------------------------------

Release 1.3 puts a clock entry buffer behind ``clk`` and ``ring_clk`` of
both tops (integration notes, section Clocks), which moves the engine's
clock arrival and every port arc of its views. The integration notes now
give only release 1.3's figures, and the figures that they gave for release
1.2.1's hand-offs stand here. The layouts are release 1.1's (runs 38, 39,
50 and 51) and the grade's (runs 62 and 64).

Clock arrival
~~~~~~~~~~~~~

Without the entry buffer the router's driver charged the clock pin's whole
wire up to the first tree buffer, 15.9 fF on ``clk`` and 18.4 fF on
``ring_clk`` in the TT view. The table gives the views' clock tree arcs at
a 20 ps transition, what the fitting parent read with a BUFx4_ASAP7_75t_R
on the pin (its pin arrival, early and late, plus the two arcs at its
transition), the reference register's early and late arrival and the mean
over all registers in flat timing, and the mean that the sign-off command
measured in the top alone in run 39. The figures are those of the release
run of 1.2.1 (run 86), in ps, and the clock arrival table is the same file
as in release 1.2.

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

The parent's reading lay within 0.2 ps of the reference register's early
and late arrival at every corner. The reference register on ``clk`` was
``u_input.g_store[6].data_q[8]`` at SS, ``u_input.g_store[1].data_q[50]``
at TT and a partition's register at FF
(``u_level4/u_stash.g_entry[15].tag[14]``), and
``u_control.u_ring_node.payload_q[78]`` on ``ring_clk`` at SS. The
stand-alone SDC files' register on ``clk``, ``u_key.key_fs_select[11]``,
arrives at 311.8 to 361.0 ps at SS.

From the pin the insertion delay was 282 to 333 ps at SS in the views, and
flat timing's means, which also count the buffer driving the pin, were
340 ps at SS, 245 ps at TT and 192 ps at FF. A tree balanced to the clock
pin would have sent the east outputs and ``w_req_credit`` out 282 to 333 ps
later at SS, leaving only 27 to 78 ps of the 360 ps east budget, and the
west inputs would have had to hold for up to 255 ps after the edge at the
pin at SS (147 ps at FF, in the views).

The grade's arrival beside release 1.1's, in ps, from flat timing (run 65
for the grade, the hand-off of run 86 for 1.1). The grade's reference
register on ``clk`` is a partition's at every corner
(``u_level3/read_tag[22]`` at SS).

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

Port arcs
~~~~~~~~~

The worst arc of each group at a 20 ps transition on clock and data and a
10 fF load, in release 1.2.1's views of 1.1 (run 86):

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

The outputs' slack as a router reads it is that of the reference parent at
its fitting point, timed flat. The table sets it beside flat timing with
the block's constraints (run 40), which counts the common clock path credit
as sign-off does, and gives the credit itself. The parent's flops captured
at the clock's mean arrival under the parent's own derate, 323.4 ps early
and 357.4 ps late on ``clk`` at SS, where the reference register arrived at
313.0 and 367.7 ps, so the parent won back 10.4 ps of the credit in setup
and 10.3 ps in hold. All figures are in ps.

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

Every output met its budget in the parent, the thinnest being
``w_req_credit`` at SS with 59.6 ps of setup. Summed over its nets, the ECO
top's SPEF holds 22.97 pF (22.86 pF before the ECO) and the partition's
31.19 pF.

The fitting point
~~~~~~~~~~~~~~~~~

Every figure at the fitting point, in func and shift mode at SS and FF
(run 86, release 1.2.1's views of 1.1):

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

The west inputs read 10.3 ps more setup and hold here than in sign-off,
because the parent's flops launch at 323.4 to 357.4 ps where the reference
register arrives at 313.0 to 367.7 ps. Release 1.1's views read the
fitting point to 0.1 ps too, and the weak and strong points within 3.6 ps
below and 2.5 ps above flat timing. At release 1.2's weak point
``w_req_credit`` missed its budget at SS by 11.5 ps in flat timing, which
is the port's own timing with a weaker driver and a heavier load than the
budgets assume.

The grade at the fitting point (run 87, release 1.2.1's views; the flat
columns are those of run 66):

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

The west inputs kept 15.6 ps of setup in a 206 ps share and
``w_req_credit`` 47.5 ps. At the weak point (BUFx2_ASAP7_75t_R on every
pin, 30 fF) ``w_req_credit`` missed its budget at SS by 33.7 ps in flat
timing, the east outputs by 2.8 ps and the west inputs' hold by 2.8 ps,
and the ring input kept 52.2 ps of hold. With BUFx6f_ASAP7_75t_R and 2 fF
the west inputs' setup at SS was 0.1 ps in flat timing.

The ring link
~~~~~~~~~~~~~

The notes gave the link between two engines from release 1.0's views: at
SS it left 4,000 - 363.8 - 409.3 = 3,227 ps of the ring period for the
wire, the ``ring_clk`` skew between the two pins and the router's
uncertainty and derate, and for hold at FF the earliest output (167.7 ps)
exceeded the largest hold (41.3 ps) by 126.4 ps, less the skew. Those views
read the ring input's setup up to 34.6 ps optimistic, which that margin
covers many times over.
