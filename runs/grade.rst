The 1333 MHz grade
==================

Release 1.2 adds a speed grade of the engine with the core clock at 0.75 ns.
It is release 1.1's function (the RTL with the ECO's patch, synthesised
directly), on the same outlines and engine pins, with the constraints of
``constraints/mrl_level_1333`` and ``constraints/mrl_top_1333`` (plan,
section Budgets at the 1333 MHz grade). Both levels run the scripts of
release 1.1 with their own settings files (``flow/level_1333``,
``flow/top_1333``) through ``make grade-TARGET``, into ``build/g1333``.
These runs are numbered 59 to 66 in the run table.

Paths by class
--------------

Subtracting 50 ps from release 1.1's slacks gave the grade's expected
starting point. ``make path-classes-1333`` times the worst setup path of each
class at SS in func, with OCV and uncertainty in, on the routed layout and
the sign-off run's parasitics (``flow/common/path_classes.tcl``, classes in
``flow/grade/classes_*.txt``). The same script on release 1.1's layouts
(runs 54 and 56) gives the first column. The partition's port classes lose
only 25 ps, since its budgets are half the period each side. The worst of
the top's other spine paths was the RPF compare into the result register
in release 1.1 and in run 60, and a scan input into a partition, timed in
func mode, in run 64. The results back to the spine are led by a partition's
scan output. The
class script's figures can lie up to 1.8 ps from the sign-off command's
(run 64's west inputs: +22.9 ps here, +24.7 ps in sign-off).

=================  ==========  ===========  ============  ============
class              1.1 (ps)    estimate     first run     released
                   runs 54/56  at 0.75 ns   59/60 (ps)    62/64 (ps)
=================  ==========  ===========  ============  ============
partition
hash to subtable   +43.1       -6.9         +48.4         +50.6
address
subtable read to   +40.1       -9.9         +46.6         +62.5
tag compare and
select
popcount           +43.9       -6.1         +37.2         +113.9
leaf address       +85.0       +35.0        +48.2         +42.4
stash and update   +45.7       -4.3         +59.2         +38.1
decision
key inputs         +112.9      +87.9        +83.5         +103.1
result outputs     +120.5      +95.5        +96.9         +102.5
BIST engines       +125.8      +75.8        +67.2         +81.1
top
west inputs        +34.3       -15.7        +6.5          +22.9
``w_req_credit``   +78.6       +28.6        +31.2         +50.3
key broadcast to   +162.0      +112.0       +117.9        +131.1
the partitions
results back to    +90.1       +40.1        +79.7         +49.0
the spine
east outputs       +103.5      +53.5        +95.7         +111.9
other spine paths  +55.0       +5.0         +61.5         +94.1
control and ring   +107.0      +57.0        +87.0         +117.5
BIST engine        +143.1      +93.1        +89.1         +94.5
=================  ==========  ===========  ============  ============

No class failed in the first placed and routed run. Synthesis at 0.75 ns
gave the partition 8,725 cells against 9,036 at 0.8 ns and the top 7,820
against 7,875, and layout repair worked to the new period from placement
on. Together they closed what the estimate had short. We did not trace
which change closed which class. No class needed a fix of its own for
setup, so the RTL, floorplans and pins are those of release 1.1. The west
inputs' window between setup and hold is the exception that the next
section is about, and the BIST muxes are a floorplan target that the first
run missed.

The west inputs
---------------

A west input path is a wire from the pin through hold buffers and the input
buffer into its flop. Its budget counts from the reference register, the
register nearest the mean clock arrival. Setup and hold of such a path
share one window, which the budget, the two uncertainties, the flop's setup
and hold times, the clock's arrival at the flop against the reference at SS
and at FF, and the spread of the data path's delay between SS and FF all
narrow. In run 60 the window was 11 ps (+6.7 ps setup and +4.4 ps hold,
``w_req_data[31]`` and ``[0]``), and the path showed where it went:

::

    reference register clock at SS, late      361.8 ps
    in_data_q[31] clock at SS, early          311.0 ps  (51 ps before it)
    reference register clock at FF, early     169.3 ps
    in_data_q[0] clock at FF, late            194.3 ps  (25 ps after it)
    w_req_data[31] to its flop at SS          133 ps through 3 hold buffers

The west flops' branch (two heavily loaded buffers driving long wires to the
west edge) scales from FF to SS by about 1.6, the gated branches of the
input buffer where the reference register sits by 2.2 to 2.6. So the flops
arrive early at SS and late at FF, and hold needs buffers, each of which
costs about 1.9 ps at SS for every ps it gives at FF in RVT. A later clock
on these flops, as the estimate suggested, would buy setup at SS but cost
more in hold buffers than it gives, and the sign-off check on port
registers holds them within 37.5 ps of the mean arrival in any case.

Run 63 rebuilt the top on run 62's partition, with the same scripts and
settings. Its tree put the reference register on a gated branch at both
corners, and the routed ECO, which keeps 10 ps of setup, could not mend hold
(router's timer, flow extraction):

::

    [INFO FLW-0970] before: setup WNS 10.9 ps at slow, hold WNS -2.9 ps at fast
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0970] after: setup WNS 10.9 ps at slow, hold WNS -2.9 ps at fast

One RVT buffer adds about 12 ps at FF and 28 ps at SS, more than the setup
these bits had to give. The same ECO with the setup margin at 0 and a hold
margin of 3 ps reached +2.2 ps and +0.3 ps, too thin to sign off. The fix
follows the ratio. In SLVT a BUFx2 gives 12.5 ps at FF for 20.8 ps at SS
(1.67), in RVT 16.7 ps for 31.6 ps (1.90), at 10 ps slew and 2.9 fF. The
grade top's ECO (``flow/top_1333/west_inputs.tcl``, run before hold repair)
makes every buffer between the west pins and their flops SLVT and lets
hold repair add SLVT buffers only:

::

    [INFO FLW-1110] west input buffers made SLVT: 211
    [INFO RSZ-0032] Inserted 125 hold buffers.
    [INFO FLW-0971] 336 cells added or resized
    [INFO FLW-0972] 401 nets routed again
    [INFO FLW-0970] after: setup WNS 11.2 ps at slow, hold WNS 12.1 ps at fast

With hold padded to the flow's 12 ps, the top alone met setup and hold, but
flat timing missed setup on the west inputs at SS by 1.3 ps (``w_req_data[47]``,
TNS -5.7 ps). Flat timing takes its reference register among all registers,
and there it is a partition's (``u_level2/u_stash.g_entry[2].bitmap[29]``,
377.0 ps late at SS), whose tree runs later than the top's own registers. So
flat timing reads the west inputs' setup 12 to 16 ps below the top alone and
their hold some ps above it, and the grade top's ECO pads hold no further
than the top alone needs (``ECO_HOLD_SLACK_MARGIN`` in
``flow/top_1333/config.mk``). A margin of 6 ps served on that build. On the
build with release 1.1's pins (next section) flat setup fell to +0.2 ps with
6 ps, and the margin became 3 ps.

=======================================  =========  =========  =========  =========
top build and hold padding of its ECO    top setup  top hold   flat       flat hold
                                         SS         FF         setup SS   FF
=======================================  =========  =========  =========  =========
run 63, RVT buffers, 12 ps               +10.9 eco  -2.9 eco   n/a        n/a
same, SLVT buffers, 12 ps                +11.2 eco  +12.1 eco  -1.3       +11.2
same, SLVT buffers, 6 ps                 +16.0      +8.7       +7.3       +10.9
1.1's pins, SLVT buffers, 6 ps           +16.3      +8.6       +0.2       +11.0
1.1's pins, SLVT buffers, 3 ps (64, 65)  +24.7      +5.4       +5.6       +11.0
=======================================  =========  =========  =========  =========

The top's figures are the sign-off command's, from ``--only slack``, except
where marked eco, which are the router's timer on the flow's extraction.
The build with 6 ps and its own pins went through a whole sign-off run too
(SIGNOFF PASS, 29 passed) before its pins were found to differ. In flat
timing the worst hold at FF is then a path inside the top's key stage, not
a west input.

The engine's pins
-----------------

The abstract of the build above with 6 ps differed from release 1.1's in 157
of its 180 signal pins (``make lef-pins-1333``: 314 shapes). The top's pin
script gives each group of ports its edge and span and lets the pin placer
order them along it, and the placer ordered the grade's netlist differently.
The grade's top therefore places every signal pin with ``place_pin`` where
release 1.1's abstract has it (``flow/top_1333/pins.tcl``), from a list that
``scripts/pin_placement.py`` writes from that abstract
(``flow/top_1333/pins_release_1_1.tcl``, ``make pins-1333``). The floorplan
of the next build had all 180 pins on 1.1's layers and rectangles, and the
released abstract compares equal (section Sign-off and own checks). The
partition's abstract compares equal to release 1.1's as it stood, since its
pin script places its pins in a fixed order.

The BIST muxes
--------------

In run 59 the BIST mux of ``u_subtable3``'s ``addr_in[5]`` stood 61.9 um
from its pin, and that of ``u_leaf0``'s ``ce_in`` 17.9 um (the plan allows
10 um). The floorplan's stock repair, run on ideal clocks after synthesis,
had put a hold buffer (HB1xp67) between each of these muxes and its pin, so
the band script held the buffer, and placement then took the buffer out and
left the mux free. The grade's band script (``flow/level_1333``) follows the
driver of each SRAM input back through buffers and holds the buffers and
the mux. Run 62 placed the farthest mux 7.4 um from its pin.

Sign-off and own checks
-----------------------

=====================================  ==================  ==================  =========
figure                                 release 1.1         grade               runs
=====================================  ==================  ==================  =========
partition setup, SS                    +40.8 ps            +38.4 ps            54, 62
partition hold, FF                     +11.7 ps            +9.2 ps             54, 62
top setup, SS, func and bist           +34.5 ps            +24.7 ps            56, 64
top hold, FF                           +10.1 ps            +5.4 ps             56, 64
flat setup SS, hold FF                 +29.2, +11.6 ps     +5.6, +11.0 ps      57, 65
partition cells, synthesis             9,036               8,725               54, 62
partition cells, routed                12,010              11,712              54, 62
top cells, synthesis                   7,875               7,820               56, 64
top cells, routed                      11,884              11,768              56, 64
SLVT share, partition and top          2.58%, 5.47%        3.85%, 8.91%        54/56, 62/64
leakage at TT, partition, top alone    0.782, 1.042 mW     0.784, 1.047 mW     54/56, 62/64
workload power at TT, partition        34.7 mW             36.9 mW             54, 62
workload power at TT, engine           188.1 mW            200.4 mW            56, 64
static IR drop, partition              0.28%               0.48%               54, 62
IR drop per rail, both levels          1.58%, 1.86%        1.87%, 2.01%        56/54, 64/62
farthest BIST mux, partition and top   7.8 um, 3.5 um      7.4 um, 4.1 um      54/56, 62/64
=====================================  ==================  ==================  =========

The power figures count each SRAM at its Liberty power plus the limits'
assumption (2 mW in 1.1, 2.14 mW in the grade), at the workload's activity.
The leakage is the cells' alone, at TT, without the SRAMs.

Runs 62 and 64 end SIGNOFF PASS with 28 and 29 checks passed and nothing
pending, mutants at 30 of 30 and 18 of 20 in the partition and 28 of 30 and
18 of 20 at the top, the survivors of release 1.1. Both recorded their
figures in ``signoff.csv``. The own checks on the same layouts:

::

    scan shift: 6 passed, 0 failed (partition); 32 passed, 0 failed (top)
    flat func SS setup 5.6 ps (TNS 0.0) hold 32.5 ps (TNS 0.0)
    flat func FF setup 92.1 ps (TNS 0.0) hold 11.0 ps (TNS 0.0)
    flat shift SS setup 413.3 ps (TNS 0.0) hold 32.5 ps (TNS 0.0)
    VDD: 1.387 (mrl_top_1333) + 0.484 (mrl_level_1333) = 1.871 % of the supply (at most 3.0) PASS
    VSS: 1.678 (mrl_top_1333) + 0.329 (mrl_level_1333) = 2.007 % of the supply (at most 3.0) PASS
    check-targets-1333: utilisation 52.64% and 51.57%, channels 11.784 um, 6 and 8 chains,
      SLVT 3.85% and 8.91%, farthest BIST mux 7.36 um and 4.05 um: PASS

and bist as func. The four-state reset check runs on the patched sources,
which are the grade's as they are release 1.1's (``make reset-x-eco``).

Run 66 is the grade's hand-off (``make handoff-1333``, 26 files) and its
read-back (``make readback-1333``). The engine's abstract compares equal to
release 1.1's (``LEF pins equal: 182 pins, 1,115 shapes, size 306.45 x
306.45 um``), and so does the partition's (153 pins, 207 shapes). The views
read flat timing within 0.1 ps at the fitting point and within -2.8 and
+2.5 ps at the weak and strong points, except the hold of ``s_ring_in`` at
SS at the weak point, 3.8 ps above flat timing against the +3 ps allowed.
The read-back therefore fails, and the miss stands in the integration notes'
open items. Its cause was not traced. The figures a router reads are in the
integration notes (section The 1333 MHz grade).
