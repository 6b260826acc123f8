Closure runs
============

These runs follow the first full pass (runs 26, 33 and 34). They trace the
west inputs' hold, add the SRAM supply vias that the grid left out and the
spare cells, and end with both levels signed off again at the derived
outline.

The west inputs' hold
---------------------

Run 33 signed off with hold at FF of +1.5 ps on ``w_req_data[37]`` to
``u_input.in_data_q[37]``, while the flow's hold repair at global route had
reported +10.0 ps with its 10 ps margin. We timed that path on run 33's
databases in the router's timer under each condition in turn, to find where
the two part.

============================================  ==================  ===========
condition (FF, func)                          reference pin       hold (ps)
============================================  ==================  ===========
global route database, global-route estimate  frozen at the tree  +13.8
global route database, placement estimate     frozen at the tree  +3.7
routed database, the flow's extraction        frozen at the tree  +3.7
routed database, the flow's extraction        chosen again        +3.1
routed database, sign-off's extraction        chosen again        +4.1
sign-off command, run 33                      its own choice      +1.5
============================================  ==================  ===========

The reference pin of the port delays, which the constraints take at the
mean clock arrival, made no difference (+3.7 ps with the pin chosen when the
tree was built, +3.1 ps with the pin chosen on the routed layout), and
neither did loading one corner or two. The parasitics did: the global-route
estimate put 27 ps more on the clock to the capture flop and 15 ps more on
the data path than extraction, and the net effect was 10 ps of optimism in
hold. Hold repair at global route therefore stopped at +10 ps of estimated
slack, and about 3 ps were left once the wires were extracted.

The capture flops' clock was not the cause. In the router's timer the 57
west input flops arrived within 3 ps of the mean of all 2,062 registers at
both corners (FF 193.3 ps against 191.5 ps, SS 342.9 ps against 343.3 ps,
on run 33's extraction), so no leaf was moved or delayed. Nor was the
window: per bit it spans 47 to 83 ps. The bits tight in setup
(``w_req_data[41]``, ``[39]``, ``[47]``, ``[40]``, +26 to +28 ps at SS in the
router's timer) had +21 ps of hold at FF, and the bit tight in hold
(``w_req_data[37]``, +4.1 ps) had +79.5 ps of setup. Only the precision of
hold repair was at fault.

The fix is a timing ECO on the routed database of each level
(``flow/common/eco_hold.tcl``, stages ``eco-level`` and ``eco-top``). It
extracts the routed layout with the platform's rules, reads the parasitics
into both corners, and repairs only the ends under the hold margin. New and
resized cells are legalised with every other cell locked, and only their
nets are routed again. Replayed on run 33's database, it found the same
+1.53 ps as sign-off, and 13 hold buffers lifted it to +10.7 ps without
changing setup (+25.3 ps in the router's timer).

On the same parasitics the sign-off timer read hold up to 2.6 ps below the
router's (run 33, ``w_req_data[37]``), so the ECO aims at 12 ps, 2 ps past
the flow's margin. Trial builds with the SRAMs moved off the straps' edges
(next section), timed by ``signoff run --only slack,electrical``:

=====  =======================  =============  =============  =============
run    level                    flow hold, FF  sign-off hold  sign-off setup
=====  =======================  =============  =============  =============
33     top, before              +10.0 (grt)    +1.5           +32.0
36     partition, ECO at 12 ps  +12.6          +11.9          +42.1
37     top, ECO at 12 ps        +12.1          +12.3          +39.6
=====  =======================  =============  =============  =============

The flow's hold figure and sign-off's now agree within 0.7 ps, and sign-off
keeps the flow's margin. On the top the ECO added 33 hold buffers and took
the router's setup figure from +63.7 to +45.2 ps. The worst setup end in
run 37 is ``w_req_data[52]`` at +39.5 ps, and the worst west input in hold is
``w_req_data[0]`` at +12.6 ps.

Supply vias at the band SRAMs
-----------------------------

The record of run 29 counts 110 vias left out between band SRAMs' M4 supply
stripes and the M5 straps (``PDN-0110``), and the first full pass counted
55. In the floorplan log of run 33's layout all 55 were at the first-stride
SRAM ``u_fs0``, whose west stripe ends lay under the VSS strap at
x = 10.8 um: the strap overlapped them by 12 nm, too little for a cut, so
the grid generator left those crossings out, and the SRAM was fed through
its other straps only.

The band's straps keep a fixed pitch (2.16 um for a VDD and VSS pair), and
the macro script now moves each band SRAM east until both ends of its
stripes fall in the middle of a gap between straps, from the pitch and the
stripes' extent read off the macro (``clear_of_straps`` in the top's macro
script). Their west edges now lie at x = 11.08, 39.16, 56.44 and 84.52 um
(first stride) and 204.40, 232.48, 249.76 and 277.84 um (route tables), all
at y = 132.048 um. The floorplan log of the new
layout has neither ``PDN-0110`` nor ``PDN-0195``, at the top or in the
partition.

The drop at ``u_fs0``, read from the sign-off command's static IR analysis
of the top (one value per macro, at TT, 0.70 V), changed little, because the
SRAM had been fed through its other straps. Run 39 also carries the spares
and the hold ECO, so part of the change is theirs.

==========  ============  ============
rail        run 33        run 39
==========  ============  ============
VDD         3.49 mV       3.43 mV
VSS         2.67 mV       2.55 mV
==========  ============  ============

In run 39 the eight band SRAMs see 2.48 to 4.64 mV on VDD and 2.55 to
4.98 mV on VSS, and the four partitions 6.8 to 9.1 mV and 10.5 to 11.0 mV.

Spare cells
-----------

Each level carries 24 clusters of spare gates, two NAND2, two NOR2, two
inverters and one buffer with a tie cell each, 192 cells and 13.3 um2 per
level (plan, section Spare cells, which derives the count and the pitch).
All 192 stand in the routed DEF of runs 38 and 39, with their inputs tied.
They take 0.07 points of utilisation in the partition and 0.09 in the band,
and both levels stay within their limits. The routed figures also move with
repair and the clock tree, so the band's rose by only 0.05 points between
runs 33 and 39, and the partition's not at all at two decimals.

============================  ==========  ==============  ==============
figure                        limit       runs 26 and 33  runs 38 and 39
============================  ==========  ==============  ==============
partition, routed             53%         52.75%          52.75%
top band, routed              52%         51.57%          51.62%
plain channels                12 um       11.78 um        11.784 um
die, partition (um2)          19,092      19,092          19,092
die, top (um2)                93,912      93,912          93,912
============================  ==========  ==============  ==============

The utilisation figures are those of the project's floorplan target check
on the routed DEF. The sign-off command judged the goals on
``die_area_um2`` in both runs (``goals`` passed, 1 item at the partition
and 4 at the top).

Surviving mutants
-----------------

The bench changes and the draw's counts before and after are in
``bench.rst``. The sign-off runs on the closed layouts gave the same
counts: 30 of 30 and 18 of 20 control mutants at the partition (run 38),
28 of 30 and 18 of 20 at the top (run 39). Six survivors remain, each with
its reason in ``bench.rst``.

Both levels signed off again
----------------------------

``make signoff`` rebuilt both levels from synthesis in an empty build
folder and ran both whole sign-offs, partition first, then the top on the
partition's GDS, then the scan shift through all 32 chains, the four-state
reset check, flat timing in every mode at SS and FF, and the IR sum. Every
step passed::

    SIGNOFF PASS mrl_level: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mrl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat func SS setup 29.2 ps (TNS 0.0) hold 27.6 ps (TNS 0.0)
    flat func FF setup 136.9 ps (TNS 0.0) hold 11.6 ps (TNS 0.0)
    VDD: 1.304 (mrl_top) + 0.272 (mrl_level) = 1.575 % of the supply (at most 3.0) PASS
    VSS: 1.577 (mrl_top) + 0.282 (mrl_level) = 1.860 % of the supply (at most 3.0) PASS

The ECO stages found little to do on these layouts. At the partition the
router's timer read hold at FF of +9.3 ps on the extracted layout before the
ECO and +12.2 ps after, with 6 cells added or resized. At the top it read
+9.5 ps before and +12.1 ps after, with 5 cells, and setup stayed at
+26.1 ps. Sign-off then read +11.7 ps at the partition and +10.1 ps at the
top, within 2 ps of the router.

=============================  ============================  ============================
figure                         before (runs 26, 33, 34)      after (runs 38, 39, 40)
=============================  ============================  ============================
partition setup SS, hold FF    +42.1 ps, +9.5 ps             +40.8 ps, +11.7 ps
top setup SS                   +32.0 ps, ``w_req_data[41]``  +34.5 ps, ``w_req_data[30]``
top hold FF                    +1.5 ps, ``w_req_data[37]``   +10.1 ps, ``w_req_data[15]``
flat setup SS, hold FF         +32.5 ps, +1.1 ps             +29.2 ps, +11.6 ps
SLVT share, partition and top  3.0%, 3.7%                    2.58%, 5.47%
IR sum, VDD and VSS            1.68%, 1.91%                  1.575%, 1.860%
=============================  ============================  ============================

Both edges of the west window are now on west inputs, setup +34.5 ps at SS
on ``w_req_data[30]`` and hold +10.1 ps at FF on ``w_req_data[15]``
(``w_req_data[37]`` reads +11.1 ps). The hold path in run 39, as the
sign-off command reports it at FF::

    0.1748 ^ u_input.in_data_q[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)   reference of the input delay
    0.1810 v w_req_data[15] (in)
    0.2080 v load_slew3950/Y (BUFx2_ASAP7_75t_SL)
    0.2172 v input51/Y (BUFx2_ASAP7_75t_SL)
    0.2254 v hold2097/Y (BUFx3_ASAP7_75t_SL)
    0.2255   data arrival time
    0.2025 ^ u_input.in_data_q[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.2154   data required time
    0.0101   slack (MET)

The capture flop is clocked 27.7 ps after the reference register here, and
the data path carries one hold buffer. The SLVT share at the top rose from
3.7% to 5.47%, which we did not trace to its cells, and stays far below the
35% limit. No row stands in ``signoff/pending``. The checks not applicable
are those of the earlier runs (nothing is frozen, the kit has no antenna
rules, no view is listed for a rebuild and no fault is planted), and the
DRC deck ran on the windows that the sign-off command draws, 39 of the
partition's 195 and 193 of the top's 961. The other windows were not
checked.
