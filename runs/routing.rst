Clock trees, routing and sign-off
=================================

Partition
---------

The partition went from global placement through the clock tree, repair,
global and detailed routing, antenna repair, fill, extraction and GDS in
about three minutes on 8 threads, and then through two whole runs of the
sign-off command (about 11 minutes each, ``-j 6``).

Run 16: first detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The subtables of each column stood edge to edge, as they had at placement.
Detailed routing left four markers, all on M4 at the facing corners::

    violation type: Short
        srcs: net:_02262_ inst:u_subtable1.u_macro
        bbox = (35.3650, 49.0080) - (35.4100, 49.0320) on Layer M4

The lowest and highest pins of a subtable lie 48 nm from its edge, so a wire
to the top pin of the lower SRAM runs into the obstruction of the upper one.
The two SRAMs of a column now stand 2.16 um apart (``flow/level/macros.tcl``),
and every later route of the partition closed with no marker.

Run 17: first sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SIGNOFF FAIL, with 24 checks passed and three failed::

    FAIL  placement  legal: check_placement: region placement (418): _16270_, _16271_ and 416 more
    FAIL  slack      hold/bist/FF: -0.020295 ns, u_bist_leaf.test_ce$_SDFF_PP0_/QN to u_leaf1.u_macro/ce_in;
                     137 of 4975 endpoints miss, by 1.323 ns in all
    FAIL  clocks     slew/func/TT: 156.15 ps (at most 60), u_bist_leaf.test_addr[6]$_DFF_P_/CLK; 52 of 1877 pins over
                     port_skew/func/SS/clk: 0.058747 ns (at most 0.04), lr_leaf[8]$_DFF_P_/CLK at 0.2513, mean 0.1926

Three causes, each fixed in the flow:

* The BIST mux bands are regions in the database. The router's own check
  takes them as guides that other cells may enter, but a reader of the DEF
  takes them as fences. They guided placement only, so they are removed
  before the final report (``flow/level/final.tcl``).
* The flow repaired against the functional constraints, where case analysis
  on ``scan_en`` and the BIST select hides the BIST engines' paths to the
  SRAM pins, which need 50 ps of hold. The flow now reads ``flow.sdc``: the
  functional constraints with both left free, so that repair sees the paths
  of every mode.
* The SRAM clock pins had joined the leaf net of their nearest register. Two
  SRAM clock pins on one leaf slowed its edge to 156 ps at TT and made the
  port registers on that leaf 59 ps late. Each SRAM now has a buffer of its
  own beside that leaf buffer, driven from the leaf buffer's input
  (``flow/common/cts_after.tcl``).

A trial build with these fixes passed slack, clocks, electrical and
placement (``--only``, run 18), and was then rebuilt at the committed thread
count.

Runs 18 and 19: second sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 19 ended SIGNOFF PASS, with all 27 checks that apply passed::

    SIGNOFF PASS mrl_level: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  =============  =============
figure                      run 17         run 19
==========================  =============  =============
setup slack, SS             +38.1 ps       +38.3 ps
hold slack, FF              -20.3 ps       +10.8 ps
clock slew at TT            156 ps         25.6 ps
port register skew, SS      58.7 ps        8.2 ps
utilisation                 n/a            52.75%
cells placed (with fill)    n/a            11,409
router markers, DRC         0, 0           0, 0
IR drop, VDD and VSS        0.34%, 0.27%   0.31%, 0.29%
power (workload, TT)        34.6 mW        34.7 mW
mutants caught              30/30, 17/20   30/30, 17/20
line and branch coverage    100%, 100%     100%, 100%
==========================  =============  =============

The worst setup path runs from a subtable's read data to the update engine's
slot choice (``u_subtable1.u_macro/rd_out[159]`` to
``u_update.target_slot[2]``), the macro-to-logic path that the plan
expected. Hold is tightest on an input port's flop (``lk_data[55]``). Of the
power, 33.0 mW is the SRAMs' (their Liberty and the 2 mW each assumed).
Timing through the SRAMs rests on their typical-only views with 10% derate,
so those paths are estimates.

Top
---

The top reads the routed partition's abstract, its SS and FF timing views
for the slow and fast corners, and its GDS. From the netlist to GDS it takes
about four minutes on 4 threads. Runs 20 to 25 stood at the first outline
(305.91 um); the trials among them ran the sign-off command with ``--only``.

Run 20: first route on the partition's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repaired against the functional constraints, the top routed with no marker
and met setup at global route (+32.9 ps against the 10 ps margin). The
partition's first sign-off had shown that the flow must repair the paths of
every mode, so this layout went no further.

Run 21: scan_en free in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``scan_en`` and the BIST select free in the top's flow constraints, as
in the partition, the clock tree stage ended at -152.7 ps::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_control.u_ring_node.crc_q[1]$_SDFFE_PP1P_ (clocked by ring_clk)
      320.0  730.2 v input external delay
              900.8   data arrival time
      800.0  800.0   max_delay
     -155.0   slack (VIOLATED)

The scan enable's buffer tree spans the 306 um die, and free of its case
analysis it was held to the core clock and to the ring crossing's bound. Its
paths are signed off in the shift mode at 5 ns, which is what makes the
exception safe, so the top's flow constraints now check only their hold
(``set_false_path -setup -from [get_ports scan_en]`` in
``constraints/mrl_top/flow.sdc``, which no sign-off mode reads). The next
build met setup after the tree (+22.7 ps with the margin).

Runs 22 to 25: static IR drop from the bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fed over all of its M9 straps, the default, a grid shows little, so the top
is fed at the router's bump array (``signoff/mrl_top_bumps.toml``). The
trials passed slack, clocks, electrical, routing and power in every mode and
corner and failed ir each time:

=====  ================================================  =========  =========
run    grid                                              VDD        VSS
=====  ================================================  =========  =========
22     mesh 1.6 um every 20 um, one point per bump;      2.59%      2.96%
       partitions counted at no power (their run had
       not finished)
23     as 22, partitions at 34.7 mW; wider band straps   5.12%      5.73%
       (0.216 and 0.544 um)
24     mesh 2 um every 10 um, bumps as 16 um pads        3.21%      2.38%
25     as 24, band straps at half pitch                  not run    not run
=====  ================================================  =========  =========

The currents in the solver's segments put the drop in the M8 and M9 mesh
between bumps 40 um apart, at the 0.4 ohm a square that sign-off takes for
those layers, and at the M5-M6 crossings of the band. The first try at wider
band straps used 0.24 um on M5, which the grid generator refused
(``PDN-0114 ... not a valid width``) while the flow went on without those
straps; every layout stage now stops on an error line in its logs. The
widths that the technology allows, 0.216 and 0.544 um, then stopped the
grid generator's channel repair (``PDN-0179``) once the mesh changed too,
and a mesh pitch of 6.4 um left cells unfed (a 19.5 V drop in the solver)
and put a bump's feed point off the die. The grid kept is run 25's.

Run 25 also showed the top's band at 52.18% once routed, over its 52%. Its
cells, taps and SRAMs took 7,456 um2, the figure from which the outline was
derived again (``doc/plan.rst``, Die outline at RTL freeze).

Runs 26 and 27: both levels at the derived outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition grew by 0.43 um to 147.31 x 129.6 um and the die to 306.18 um
square. The partition's whole sign-off ended SIGNOFF PASS again (run 26)::

    SIGNOFF PASS mrl_level: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's first whole sign-off at that outline (run 27) ended SIGNOFF FAIL,
with 26 checks passed::

    FAIL  crossings  unlisted/func: 134 crossings with no [[crossing]] entry: u_control.core_reset_level_q (clk)
                     to u_control.u_core_level_sync.first_stage (ring_clk), ...
    FAIL  ir         drop/VDD: 2.8357 % (at most 2), 19.8 mV at u_level3 (73.656, 65.84)
                     drop/VSS: 2.3806 % (at most 2), 16.7 mV at u_level1 (73.656, 242.58)
    FAIL  drc        rule/M7.W.2: 710 of 'Max. horizontal width of M7 : 640nm'; stock blocks have none
                     rule/V6.S.1-2-3: 8957 of 'Min. spacing between V6 : 45nm'; stock blocks have none

Slack, clocks, electrical, routing, LVS, power, bench, coverage (100% of
lines and branches), mutants (27 of 30, 18 of 20), equivalence, levels and
goals passed: setup +34.5 ps at SS, hold +6.4 ps, 188.0 mW in the
workload, of which each partition counts the 34.7 mW of its own run.

* Crossings: the ring and core domains exchange register transfers by
  four-phase handshakes, which had no entry yet. The requests, acknowledges
  and the core reset level enter two-flop synchronisers, the ring's reset
  reaches the core through the core's own synchroniser, and the handshake
  words are qualified by the synchronised request. With these entries in
  ``signoff/mrl_top.toml`` a crossings-only run passes (9 of 9 items).
* DRC: the vias from the band's and the partitions' M6 straight up to the
  2 um M9 straps left M7 pads 2 um wide and V6 cuts 34 nm apart.
* IR drop: the trials of runs 22 to 24 had read the solver's currents as a
  drop in the mesh between the bumps. Run 30 shows that most of it lay in
  those same via stacks, whose V6 arrays held a single row of cuts under the
  0.288 um M6 straps.

Each SRAM counts its Liberty power in the workload (3.5 mW) plus the 2 mW of
the limits, 5.5 mW, where the requirements assume 2 mW per macro; in a
partition the SRAMs are 33.0 of its 34.7 mW. The drop figures below are
therefore on the high side, and estimates, as the SRAMs' views are.

Run 28: flat timing of run 27
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` linked run 27's top netlist with four copies of run
26's partition netlist, read the SPEF of each level that its sign-off run
extracted (the partition's under each instance path), and timed every mode
with the top's constraints and the partitions' own case analysis and SRAM
derates. Every loaded net carried parasitics.

=====  ======  ==============  ===============  ===============================
mode   corner  flat setup      flat hold        worst path
=====  ======  ==============  ===============  ===============================
func   SS      +24.4 ps        +16.0 ps         ``w_req_data[40]`` to its input
                                                flop
bist   SS      +24.4 ps        +16.0 ps         the same
shift  SS      +476.8 ps       +16.0 ps         ring reset synchroniser into the
                                                core's level synchroniser
func   FF      +137.4 ps       +9.0 ps          hold: ``u_delay.fs_route_q`` to
                                                its neighbour
bist   FF      +137.4 ps       +9.0 ps          the same
shift  FF      +644.4 ps       +9.0 ps          the same
=====  ======  ==============  ===============  ===============================

The top's own sign-off read +34.5 ps of setup and +6.4 ps of hold. Flat,
setup is 10 ps lower on the west input ports: the port delays count from the
mean clock arrival at the registers, and flat that mean takes in the
partitions' registers, whose clock arrives later, behind their own trees
(the top's trees report latencies from about 177 to 370 ps for ``clk`` with the
partitions' insertion delay counted). The partitions' own paths stay above those figures flat (the
worst inside a copy is a scan path at +9.5 ps hold, against +9.5 ps in the
partition's own run).

Runs 29 to 32: M7 straps and the top's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 29 put 0.544 um M7 straps under the M9 straps and joined M6 to them at
a cut pitch of 0.078 um and M7 to M8 at 0.114 um, so that each partition pin
and band strap meets the mesh at many small crossings rather than through a
few stacks. The grid generator left 110 vias out between the M4 supply
stripes of two band SRAMs and the nearest M5 strap (``PDN-0110``); those
SRAMs reach the grid through their other straps, and the grid check passes.
The layout routed with no marker and met setup at global route (+48.9 ps
with the margin).

The whole sign-off of that layout (run 30) passed every check but ir, which
failed only on the pending rows written for run 27: the drop itself passed.
With the rows removed, run 31 signed off the same layout::

    SIGNOFF PASS mrl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  =============  =============
figure                      run 27         run 31
==========================  =============  =============
setup slack, SS             +34.5 ps       +47.4 ps
hold slack, FF              +6.4 ps        +6.8 ps
IR drop, VDD and VSS        2.84%, 2.38%   1.31%, 1.58%
IR drop with the partition  3.21%, 2.70%   1.68%, 1.90%
(``make ir-sum``)
DRC markers, judged rules   9,667          0
crossings without entry     134            0
band utilisation            51.82%         52.05%
top logic cells             n/a            7,896
power (workload, TT)        188.0 mW       188.2 mW
==========================  =============  =============

The DRC deck ran on 193 of the die's 961 windows, as the sign-off command
draws them; the other windows were not checked. Hold is tightest on a west
input's flop (``w_req_data[1]``), setup at SS on the partitions' paths as
the views give them.

Flat timing of runs 26 and 31 (run 32), as in run 28:

=====  ======  ==============  ===============  ===============================
mode   corner  flat setup      flat hold        worst path
=====  ======  ==============  ===============  ===============================
func   SS      +40.8 ps        +12.6 ps         setup inside a partition copy,
                                                ``select_stride[0]`` to
                                                ``count_ones[3]``
bist   SS      +40.8 ps        +12.6 ps         the same
shift  SS      +468.9 ps       +12.6 ps         ring reset synchroniser into the
                                                core's level synchroniser
func   FF      +149.1 ps       +6.5 ps          hold: ``w_req_data[1]`` to its
                                                input flop
bist   FF      +149.1 ps       +6.5 ps          the same
shift  FF      +641.6 ps       +6.5 ps          the same
=====  ======  ==============  ===============  ===============================

Flat, the worst setup lies inside a partition copy at +40.8 ps, 1.3 ps under
the partition's own +42.1 ps, and hold at +6.5 ps, against +6.8 ps in the
top's own run. Flat timing was run at SS and FF only; TT was not run.

Runs 33 and 34: the outline again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M7 straps changed the top's repairs, and run 31's band came to 52.05%
(7,488 um2 of cells, taps and SRAMs over 14,384 um2) in the project's own
utilisation check, over its 52%, while the sign-off command passed. The
outline was derived again from run 31 (``doc/plan.rst``): the band needs
14,400 um2, and the die grows from 306.18 to 306.45 um square, with the
partitions unchanged and the channel at 11.83 um.

The rebuilt top (run 33) reads 51.57% in the band and a channel of
11.78 um, and its whole sign-off ended SIGNOFF PASS::

    SIGNOFF PASS mrl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  =============  =============
figure                      run 31         run 33
==========================  =============  =============
die side                    306.18 um      306.45 um
band utilisation            52.05%         51.57%
setup slack, SS             +47.4 ps       +32.0 ps
hold slack, FF              +6.8 ps        +1.5 ps
IR drop, VDD and VSS        1.31%, 1.58%   1.31%, 1.59%
IR drop with the partition  1.68%, 1.90%   1.68%, 1.91%
DRC markers, judged rules   0              0
mutants caught              27/30, 18/20   27/30, 18/20
==========================  =============  =============

Setup and hold are tightest on the west inputs (``w_req_data[41]`` and
``w_req_data[37]`` to their input flops), whose port budget leaves 280 ps
from the pins at SS; hold at FF keeps only 1.5 ps there, less than the
flow's 10 ps margin, which the flow judged on its own parasitics before
detailed routing; the difference was not traced further. The scan shift check passed all 32
chains on run 33's netlists, and the band's BIST muxes lie at most 4.0 um
from their SRAM pins.

Flat timing of runs 26 and 33 (run 34): setup +32.5 ps at SS (the west
input above), +449.2 ps in shift; hold +1.1 ps at FF on the same input and
+10.9 ps at SS, in every mode. The flat hold is 0.4 ps under the top's own
figure, on a path inside the top.
