Release run
===========

Release 1.0 is commit 960760a. The release run built it
from nothing and signed it off: a fresh clone of that commit with an empty
build folder, then, in that clone, these commands one after the other::

    make signoff SIGNOFF_RUN=--release
    make handoff readback

The first built both levels from synthesis to GDS and ran both whole
sign-off runs with ``--release`` and without ``--record``, so that the
check ``record`` compared every main figure with ``signoff.csv`` as
committed from runs 38 and 39. It took 1 h 25 min on the build machine, of
which the top's sign-off run took about 55 min, most of it in DRC. In the run
table the partition's run is 41, the top's 42 and their flat timing 43.

Verdicts
--------

::

    signoff run signoff/mrl_level.toml -j 6 --release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mrl_level: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    signoff run signoff/mrl_top.toml -j 6 --release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

    trace: 32 chains, 0 faults, 6.8 s
    RESET-X PASS
    flat func SS setup 29.2 ps (TNS 0.0) hold 27.6 ps (TNS 0.0)
    flat func FF setup 136.9 ps (TNS 0.0) hold 11.6 ps (TNS 0.0)
    flat shift SS setup 463.9 ps (TNS 0.0) hold 27.6 ps (TNS 0.0)
    VDD: 1.304 (mrl_top) + 0.272 (mrl_level) = 1.575 % of the supply (at most 3.0) PASS
    VSS: 1.577 (mrl_top) + 0.282 (mrl_level) = 1.860 % of the supply (at most 3.0) PASS
    sign-off steps passed

Both reports carry ``"release": true`` and the verdict PASS. The check
``lock`` was not applicable in the clone, because the locked limits that it
compares the project with are kept beside the working checkout only. The
limit files in the release commit are those that runs 38 and 39 passed the
check with, and ``signoff lock`` in the working checkout passed after the
release run (``LOCK PASS``, 0 of 2 locked files missing or changed).

Repeatability
-------------

Every figure in both reports equals that of runs 38 and 39, except the
simulator's run time (19.5 s against 19.6 s at the partition, 18.6 s
against 20.4 s at the top). Flat timing, the IR sum, the scan trace and the
read-back's port table are the same as well. The flow runs at a fixed thread
count (8 for the partition, 4 for the top), and with it the layouts repeat
exactly.

Hand-off
--------

``make handoff`` wrote 26 files into ``build/handoff/``, and every one has
the same size and SHA-256 in the manifest as the hand-off built from runs 38
and 39 in another folder. The GDS files, written without a date:

=============  ===========  ================================================================
file           bytes        SHA-256
=============  ===========  ================================================================
mrl_top.gds    45,863,722   609542297359ac3b088e0141473b10f14d81f44e9478b8c22a932a86562defe7
mrl_level.gds  24,003,392   84cf30753160440008ad0a35954c746e38c62b01a06fa7587994ea97ae9d8b2d
=============  ===========  ================================================================

The read-back placed the engine in both allowed orientations::

    readback R0: 180 pins on their sides and routed from there without violations, VDD and VSS joined
    readback MX: 180 pins on their sides and routed from there without violations, VDD and VSS joined

and its port table, the Liberty views against flat timing, is the one given
in the integration notes (section Read-back in a parent).

What the release leaves open
----------------------------

Nothing is pending at sign-off. These items stand, as the integration notes
(section Open items) give them: the SRAMs' typical-only views, on which
SRAM timing, power and IR drop rest; the SRAM power assumed at 5.5 mW in
the workload against the requirements' 2 mW; DRC on the windows that the
sign-off command draws (39 of 195 at the partition, 193 of 961 at the top);
the kit's SRAMs without layout in the GDS; the Liberty views' error against
flat timing; SPEF at maximum and minimum RC that are one extraction; and
six surviving mutants.

Release 1.0.1
-------------

Release 1.0.1 is commit 552f10d. It changes the timing
views, their parasitics and netlists and the read-back (``views.rst``), and
leaves the layout, the RTL and the sign-off configurations as in 1.0. The
release run was made as for 1.0, but in a fresh clone beside the working
checkout, so that the check ``lock`` found the locked limits, with an empty
build folder::

    make signoff SIGNOFF_RUN=--release
    make handoff readback

The first took 78 min. In the run table the partition's run is 47, the
top's 48 and their flat timing 49. The top's run timed the four copies on
the partition's new views.

::

    signoff run signoff/mrl_level.toml -j 6 --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mrl_level: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/mrl_top.toml -j 6 --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    trace: 32 chains, 0 faults, 5.2 s
    RESET-X PASS
    flat func SS setup 29.2 ps (TNS 0.0) hold 27.6 ps (TNS 0.0)
    flat func FF setup 136.9 ps (TNS 0.0) hold 11.6 ps (TNS 0.0)
    VDD: 1.304 (mrl_top) + 0.272 (mrl_level) = 1.575 % of the supply (at most 3.0) PASS
    VSS: 1.577 (mrl_top) + 0.282 (mrl_level) = 1.860 % of the supply (at most 3.0) PASS
    sign-off steps passed

Both reports carry ``"release": true``, the verdict PASS and no check left
out. Of the 98 figures of the partition's report and the 109 of the top's,
every one equals release 1.0's (runs 41 and 42) except the simulator's run
time (20.7 s against 19.5 s at the partition, 17.7 s against 18.6 s at the
top) and the top's power, which moved in the sixth digit (188.1354 mW
against 188.1357 mW): the copies' new views give their outputs slightly
different transitions. Flat timing, the scan trace, the reset check and the
IR sum are those of 1.0. The engine's GDS, written without a date, has 1.0's
SHA-256, ``609542297359ac3b088e0141473b10f14d81f44e9478b8c22a932a86562defe7``,
and the top's DEF is byte for byte the one that runs 39 and 42 judged.

``make handoff`` wrote 26 files, and each has the size and SHA-256 of the
hand-off built in the working checkout from runs 38 to 40 (run 46). The
engine's views read every port in the parent within 0.01 ps of flat timing
at SS, TT and FF, and the parent's pin arrival and clock tree arcs span flat
timing's mean arrival at every corner (``ring_clk`` at SS: 186.1 to 205.7 ps
around 196.1 ps). ``make readback`` placed and routed the engine in R0 and
MX as before, repeated flat timing from the hand-off in every mode at SS and
FF, and gave the port tables of the integration notes (section Read-back in
a parent): the engine's groups within 0.1 ps of flat timing, the
partition's within -6.4 and +2.1 ps. It found no fault.

What this release leaves open is listed in the integration notes (section
Open items): the items of 1.0 but the views' error, and the limits of the
new views (exact at the read-back's conditions only, the outputs' common
clock path credit, the two reference registers, the top's layout built on
the partition's first views).

Release 1.1
-----------

Release 1.1 is commit aaa789d. It adds any-port RPF routes as a metal-only
ECO on the spares of the routed top (``eco.rst``), signed off by its own
configuration, and writes the engine's output arcs without the common clock
path credit, read back in a reference parent (``views.rst``). The partition
and the top of 1.0.1 are built and signed off as before. The release run
was made as for 1.0.1, in a fresh clone of that commit beside the working
checkout with an empty build folder::

    make signoff SIGNOFF_RUN=--release
    make handoff readback

The first took 89 min and the second 3 min. ``make signoff`` built the
partition and the top of 1.0.1 from synthesis to GDS, made the patched copy
of the sources, synthesised it, applied the ECO to the routed top, and ran
the three whole sign-off runs with ``--release``, so that the check
``record`` compared every main figure with ``signoff.csv`` as committed
from runs 38, 39 and 51. In the run table the partition's run is 54, the
top of 1.0.1's 55, the ECO top's 56, flat timing of both tops 57 and the
hand-off 58.

::

    signoff run signoff/mrl_level.toml -j 6 --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mrl_level: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/mrl_top.toml -j 6 --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    signoff run signoff/mrl_top_eco.toml -j 6 --release
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 68 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

    trace: 32 chains, 0 faults, 4.3 s          (top of 1.0.1; 32 passed)
    trace: 32 chains, 0 faults, 4.2 s          (ECO top; 32 passed)
    RESET-X PASS                               (frozen and patched sources, top and partition)
    flat func SS setup 29.2 ps (TNS 0.0) hold 27.6 ps (TNS 0.0)     (both tops)
    flat func FF setup 137.0 ps (TNS 0.0) hold 11.6 ps (TNS 0.0)    (ECO top; 136.9 ps with the top of 1.0.1)
    VDD: 1.304 (mrl_top-eco) + 0.272 (mrl_level) = 1.575 % of the supply (at most 3.0) PASS
    VSS: 1.577 (mrl_top-eco) + 0.282 (mrl_level) = 1.860 % of the supply (at most 3.0) PASS
    check-targets on the ECO top's DEF: PASS (51.62%, channels 11.784 um, 8 chains of the top)
    sign-off steps passed

All three reports carry ``"release": true``, the verdict PASS and no check
left out. The ECO top's goals read 0 cells added, removed, resized and
moved, and 45 nets routed again (at most 48); ``frozen`` found no change in
ports, pins, pin order, outline, placement, base layers or clock tree
against the routed top of 1.0.1. The mutants are as in runs 38, 39 and 51:
30 and 18 of 30 and 20 at the partition, 28 and 18 at both tops, with the
survivors listed in ``bench.rst``. Flat timing in every mode at SS and FF
(func, bist and shift) gives the figures of run 52 for the ECO top and of
run 40 for the top of 1.0.1. The SLVT share and the BIST mux distance, which
``make signoff`` does not run, were checked afterwards on the release run's
DEFs with ``scripts/check_slvt.py`` and ``scripts/check_bist_mux.py``: 2.58%
and 5.47% SLVT at the partition and the ECO top, and the farthest mux
7.79 um and 3.46 um from its SRAM pin, as in runs 38 and 39.

The GDS files of the hand-off, written without a date:

=======================  ===========  ================================================================
file                     bytes        SHA-256
=======================  ===========  ================================================================
mrl_top.gds (ECO top)    45,895,174   e23230c873f28203cda853d00249513df2b3039c80eaa9c021b777c9891236b1
mrl_level.gds            24,003,392   84cf30753160440008ad0a35954c746e38c62b01a06fa7587994ea97ae9d8b2d
=======================  ===========  ================================================================

The partition's GDS is byte for byte that of releases 1.0 and 1.0.1. The
top's is new, and the ECO stage's own GDS
(``build/eco/top/final/mrl_top.gds``) has the SHA-256
``760a2808d53489e64b4cdf773af6730cb4265dc81818043631ebd5e0d39a6fc2``, the
same as the ECO stage gave in the working checkout before the release.

``make readback`` placed the engine in R0 and MX (180 pins on their sides,
routed without violations, VDD and VSS joined) and timed the reference
parent flat and on the views at the three drivers and loads, in func and
shift mode at SS and FF. Its rows at the fitting point and the
partition's rows are those of run 53 that the integration notes give
(section Read-back in a parent), number for number, and so are the error
ranges that they give at the weak and strong points: every port group within
-0.1 and +0.1 ps of flat timing at the fitting point and within -3.6 and
+2.5 ps at the other two (the comparison allows -10 to +3 ps). At SS with
BUFx2_ASAP7_75t_R and 30 fF, off the budgets' driver and load,
``w_req_credit`` misses its budget by 11.5 ps in flat timing and by
11.7 ps on the views.

``signoff lock`` in the working checkout passed after the release run
(``LOCK PASS``, 0 of 2 locked files missing or changed). What this release
leaves open is listed in the integration notes (section Open items).

Release 1.2
-----------

Release 1.2 is commit 1fb7091. It adds the 1333 MHz grade of both levels
beside release 1.1 (``grade.rst``), signed off by its own configurations,
and builds and signs off release 1.0.1's top and 1.1's ECO top as before.
The release run was made in a fresh clone of that commit beside the working
checkout with an empty build folder::

    make signoff SIGNOFF_RUN=--release
    make handoff readback
    make handoff-1333 readback-1333 lef-pins-1333 test-lef-pins

``make signoff`` ran release 1.1's steps and the grade's side by side, each
with its own log, and took 115 min. The five whole sign-off runs ran
with ``--release``, so that the check ``record`` compared every main figure
with ``signoff.csv`` as committed from runs 54 to 56 (1.1) and 62 and 64
(the grade). In the run table the partition of 1.1 is run 67, the top of
1.0.1 run 68, the ECO top run 69, the grade's partition run 70 and top run
71, flat timing of 1.1 and the grade runs 72 and 73, and the hand-offs runs
74 and 75.

::

    signoff run signoff/mrl_level.toml -j 6 --release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mrl_level: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/mrl_top.toml -j 6 --release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/mrl_top_eco.toml -j 6 --release
    PASS  frozen       7 of 7 items passed, 79 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff run signoff/mrl_level_1333.toml -j 6 --release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mrl_level_1333: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/mrl_top_1333.toml -j 6 --release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top_1333: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release 1.1: exit 0, grade 1333: exit 0 (logs in build/logs)

Every run passed ``lock``. Release 1.1's own checks repeated run 57's
figures: scan shift through all 32 chains of both tops, the four-state
reset check on the frozen and the patched sources, flat timing with +29.2
ps setup at SS and +11.6 ps hold at FF (+137.0 ps setup at FF with the ECO
top, 136.9 ps with the top of 1.0.1), the IR sum at 1.575% and 1.860%, and
the ECO top's floorplan targets. ``make handoff readback`` took 4 min 52 s
and passed as in run 58. The GDS files of release 1.1 keep their SHA-256:
the partition's ``84cf30753160440008ad0a35954c746e38c62b01a06fa7587994ea97ae9d8b2d``,
the ECO top's hand-off ``e23230c873f28203cda853d00249513df2b3039c80eaa9c021b777c9891236b1``
and the ECO stage's ``760a2808d53489e64b4cdf773af6730cb4265dc81818043631ebd5e0d39a6fc2``.

``make lef-pins-1333`` compared the grade engine's abstract with the
release run's own 1.1 abstract (``LEF pins equal: 182 pins, 1,115 shapes,
size 306.45 x 306.45 um``), and ``make test-lef-pins`` showed the
comparison failing on a moved, a removed and a renamed pin and on a cut
file, and passing on the abstract itself and on one with grown
obstructions.

The grade's sign-off runs repeated runs 62 and 64 figure for figure
(``record`` 17 of 17 and 18 of 18), and so did its own checks: flat timing
in every mode at SS and FF gives run 65's +5.6 ps setup at SS and +11.0 ps
hold at FF, scan shift passes through the partition's 6 chains and all 32,
the IR sum is 1.871% on VDD and 2.007% on VSS, and the floorplan targets
pass with 52.64% and 51.57% utilisation, 3.85% and 8.91% SLVT and the
farthest BIST mux 7.36 um and 4.05 um from its pin. The path classes are
those of ``grade.rst``, number for number.

``make handoff-1333`` wrote 26 files, and the manifest is byte for byte
that of run 66. ``make readback-1333`` placed and routed the engine in R0
and MX, repeated flat timing from the hand-off and read the partition's
views within -3.9 and +1.8 ps, and then failed as run 66 did, on the same
single fault at the weak point::

    FAULT func SS ring_in hold: the view reads 3.8 ps above flat timing

The grade's GDS files, written without a date:

=======================  ===========  ================================================================
file                     bytes        SHA-256
=======================  ===========  ================================================================
mrl_top.gds (grade)      45,832,566   90bc6bf17900d08c9596eb8547805017eca83c3249e84c1537f006fe6f9c112d
mrl_level.gds (grade)    24,184,452   4f445f503f3424d9afa2eb76096f1382afaf613c713429171176b35eec8f7f64
=======================  ===========  ================================================================

``signoff lock`` in the working checkout passed after the release run
(``LOCK PASS``). What this release leaves open is listed in the integration
notes (section Open items).

Release 1.2.1
-------------

Release 1.2.1 is commit a51c1f0. It changes only the engine's timing views
of release 1.1 and of the grade, which become tables over a router's
drivers and loads (``views.rst``, section Release 1.2.1); the layouts, their
sign-off and every other hand-off file are 1.2's. The release run was made
in a fresh clone of that commit beside the working checkout with an empty
build folder::

    make signoff SIGNOFF_RUN=--release
    make handoff readback test-handoff test-readback
    make handoff-1333 readback-1333 lef-pins-1333 test-lef-pins

A first release run, from commit 99017d8, passed every step of ``make
signoff`` and both hand-offs and read-backs, and then failed
``test-readback`` on its last line: it printed the flattened view's faults
through ``head``, which closed the pipe, and under ``pipefail`` the grep's
SIGPIPE (exit 141) failed the target. Commit a51c1f0 prints them without a
pipe, and the release run was made again from it, from the start. Its
figures are those below. The first run's sign-off lines (in another order,
since checks run side by side), manifests and read-back figures were the
same.

``make signoff`` took 113 min. The five whole sign-off runs ran with
``--release``, so that the check ``record`` compared every main figure
with ``signoff.csv`` as committed. In the run table the partition of 1.1 is
run 79, the top of 1.0.1 run 80, the ECO top run 81, the grade's partition
run 82 and top run 83, flat timing of 1.1 and the grade runs 84 and 85, and
the hand-offs runs 86 and 87.

::

    signoff run signoff/mrl_level.toml -j 6 --release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mrl_level: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/mrl_top.toml -j 6 --release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/mrl_top_eco.toml -j 6 --release
    PASS  frozen       7 of 7 items passed, 98 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff run signoff/mrl_level_1333.toml -j 6 --release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mrl_level_1333: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/mrl_top_1333.toml -j 6 --release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top_1333: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release 1.1: exit 0, grade 1333: exit 0 (logs in build/logs)

Every run passed ``lock``. Release 1.1's own checks repeated run 57's and
run 72's figures: scan shift through all 32 chains of both tops, the
four-state reset check on the frozen and the patched sources, flat timing
with +29.2 ps setup at SS and +11.6 ps hold at FF (+137.0 ps setup at FF
with the ECO top, 136.9 ps with the top of 1.0.1), the IR sum at 1.575% on
VDD and 1.860% on VSS, and the ECO top's floorplan targets (51.62%
utilisation). The grade's own checks repeated run 73's: flat timing with
+5.6 ps setup at SS and +11.0 ps hold at FF, scan shift through the
partition's 6 chains and all 32, the floorplan targets with 52.64% and
51.57% utilisation and 3.85% and 8.91% SLVT, the farthest BIST mux 7.36 um and 4.05 um from its
pin, and the path classes of ``grade.rst``.

``make handoff readback test-handoff test-readback`` took 6 min 38 s and
passed. The read-back placed and routed the engine in R0 and MX (180 pins
on their sides and routed without violations, VDD and VSS joined),
repeated flat timing from the hand-off, read the partition's views within
-6.4 and +2.1 ps of flat timing as in run 74 (the grade's within -3.9 and
+1.8 ps, as in run 75), and timed the reference parent at all sixteen points in func,
bist and shift at SS, TT and FF without a fault. ``make handoff-1333
readback-1333 lef-pins-1333 test-lef-pins`` took 6 min 24 s and passed the
same way; the grade's engine keeps 1.1's pins (``LEF pins equal: 182 pins,
1,115 shapes, size 306.45 x 306.45 um``). The views' error over the
sixteen points, lowest and highest over setup and hold, every mode and
corner, in ps:

==================  ============  ============
ports               1.1 (run 86)  grade (87)
==================  ============  ============
west inputs         -0.5 to +0.6  -0.4 to +0.5
``w_req_credit``    -0.4 to +0.3  -0.4 to +0.4
east outputs        -0.4 to +0.6  -0.4 to +0.5
``s_ring_in``       -1.2 to +1.2  -1.3 to +1.2
``s_ring_out``      -0.4 to +0.3  -0.4 to +0.4
``scan_in``         -1.4 to +1.2  -0.8 to +1.1
``scan_out``        -0.4 to +0.3  -0.4 to +0.4
==================  ============  ============

These are runs 77's and 78's figures, to the tenth. At the fitting point
every port reads flat timing to 0.1 ps in both hand-offs.

Both manifests were set against release 1.2's. Those were rebuilt for the
comparison in a clone of 1.2's release commit, 1fb7091, with a copy of this
run's build folder (its layouts and sign-off runs, without the hand-offs)
and the clone's files dated before the copy's, so that ``make handoff
handoff-1333`` built the hand-offs alone. Each manifest lists 26 files, and
in both only the engine's Liberty views differ:

===========  ==========================  ============  ==============
hand-off     file                        bytes, 1.2    bytes, 1.2.1
===========  ==========================  ============  ==============
1.1          ``mrl_top/mrl_top_SS.lib``  488,587       453,654
1.1          ``mrl_top/mrl_top_TT.lib``  479,565       444,378
1.1          ``mrl_top/mrl_top_FF.lib``  478,628       442,414
grade        ``mrl_top/mrl_top_SS.lib``  494,170       454,160
grade        ``mrl_top/mrl_top_TT.lib``  487,642       446,272
grade        ``mrl_top/mrl_top_FF.lib``  487,556       437,759
===========  ==========================  ============  ==============

The three files are the views that this release changes. The partition's
views, GDS, LEF, netlists, SPEF, SDC and clock arrival tables are byte for
byte 1.2's.

The GDS files keep their SHA-256 values:

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
mrl_level.gds (1.1)         24,003,392   84cf30753160440008ad0a35954c746e38c62b01a06fa7587994ea97ae9d8b2d
mrl_top.gds (1.1 hand-off)  45,895,174   e23230c873f28203cda853d00249513df2b3039c80eaa9c021b777c9891236b1
mrl_top.gds (ECO stage)     45,895,174   760a2808d53489e64b4cdf773af6730cb4265dc81818043631ebd5e0d39a6fc2
mrl_top.gds (grade)         45,832,566   90bc6bf17900d08c9596eb8547805017eca83c3249e84c1537f006fe6f9c112d
mrl_level.gds (grade)       24,184,452   4f445f503f3424d9afa2eb76096f1382afaf613c713429171176b35eec8f7f64
==========================  ===========  ================================================================

``signoff lock`` in the working checkout passed after the release run
(``LOCK PASS``). What this release leaves open is listed in the integration
notes (section Open items).

Release 1.3
-----------

Release 1.3 is commit 230243c. It adds one clock entry buffer at each clock
pin of release 1.1's ECO top and of the grade's top, as an ECO on both
routed tops (``entry.rst``), and hands both engines over from the new tops.
The release run was made in a fresh clone of that commit beside the working
checkout with an empty build folder::

    make signoff SIGNOFF_RUN=--release
    make handoff readback test-handoff test-readback
    make handoff-1333 readback-1333 lef-pins-1333 test-lef-pins
    make clock-drivers DRIVER_MAX_SPREAD=3
    make clock-drivers-1333 DRIVER_MAX_SPREAD=3
    make test-clock-entry test-entry-foot

``make signoff`` took 113 min (6,785 s), the hand-offs 6 min 9 s and
5 min 11 s, and the arrival over drivers 7 s and 5 s; the whole run took
2 h 5 min (7,477 s). For 18 of the first 60 minutes the continuous
integration of the same commit ran beside it on the same machine (it
passed). The entry check's and the channel foot's tests, which need the
routed tops and so are not part of CI, passed after the run. The seven
whole sign-off runs ran with ``--release``, so that the check ``record``
compared every main figure with ``signoff.csv`` as committed. In the run
table the partition of 1.1 is run 95, the top of 1.0.1 run 96, the ECO top
run 97, the new top of 1.1 run 98, the grade's partition run 99, its top
run 100 and its new top run 101, flat timing of the ECO top, the new top,
the grade's top and its new top runs 102 to 105, and the hand-offs runs 106
and 107. The ECO top and the new top of 1.1 were judged side by side::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mrl_level: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 169 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       5 of 5 items passed, 156 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top-entry: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mrl_level_1333: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top_1333: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       5 of 5 items passed, 160 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top_1333-entry: 31 passed; not applicable: antenna, rebuilt, faults
    sign-off steps passed

Every run passed ``lock``. The own checks repeated runs 84, 85, 91 and 92:
scan shift through all 32 chains of every top and the grade partition's 6,
the four-state reset check on the frozen and the patched sources, the IR
sums (1.1: VDD 1.575%, VSS 1.860%; grade: VDD 1.871%, VSS 2.007%, for both
tops of each), the floorplan targets and the clock entry check of both new
tops, the grade's SLVT shares, BIST mux distances and path classes, and
flat timing, in ps:

==================  ==========  ==========  ==========  ==========
top                 setup SS    hold SS     setup FF    hold FF
==================  ==========  ==========  ==========  ==========
1.1 ECO top         +29.2       +27.6       +137.0      +11.6
1.1 new top         +27.2       +25.5       +135.5      +10.4
grade top           +5.6        +32.5       +92.1       +11.0
grade new top       +4.3        +32.2       +90.5       +11.0
==================  ==========  ==========  ==========  ==========

(func and bist alike; shift +463.9 and +413.3 ps of setup at SS.) Both
hand-offs passed with their tests. The read-back placed and routed the
engine in R0 and MX without violations and joined its supply, repeated flat
timing from the hand-off, read the partitions' views within -6.4 and +2.1
ps (grade -3.9 and +1.8 ps) and the reference parent at all sixteen points
in every mode and corner without a fault. The grade engine keeps 1.1's
pins. The views' worst error per group over the sixteen points, every mode,
SS, TT and FF, in ps:

==================  ============  ============
ports               1.1 (106)     grade (107)
==================  ============  ============
west inputs         -0.3 to +0.3  -0.1 to +0.1
``w_req_credit``    -0.5 to +0.4  -0.2 to +0.2
east outputs        -0.2 to +0.6  -0.3 to +0.2
``s_ring_in``       -0.9 to +0.8  -1.0 to +0.9
``s_ring_out``      -0.1 to +0.1  -0.2 to +0.1
``scan_in``         -1.2 to +1.0  -0.5 to +0.7
``scan_out``        -0.2 to +0.1  -0.2 to +0.1
==================  ============  ============

The arrival from each clock pin to its reference register moved by at most
0.7 ps early and 1.0 ps late between BUFx2 and BUFx24 at SS, 0.6 ps at TT and
0.4 ps at FF, on both clocks of both engines, to the tenth as in runs 93 and
94 (the table is in ``entry.rst``). The hand-offs' manifests have the
SHA-256 values da70c2fbbbe09f15495a275d7412bc8d3cf590d073f0c41beef264c46f5e97b8
(1.1) and aef5ad91197e3f87b4d6a7a704a67a7e7c1f6858ee6c13987773e46bc247bf14
(grade). They were not compared file for file with those of runs 93 and
94 or of release 1.2.1, whose build folders are no longer at hand; their
GDS entries are those of the table below, and the partitions' GDS files
there are 1.2.1's.

The GDS files of the partitions and of the two frozen tops keep their
SHA-256 values, and the two new tops gave the same bytes as in runs 89
and 90:

==============================  ===========  ================================================================
file                            bytes        SHA-256
==============================  ===========  ================================================================
mrl_level.gds (1.1 hand-off)    24,003,392   84cf30753160440008ad0a35954c746e38c62b01a06fa7587994ea97ae9d8b2d
mrl_level.gds (grade hand-off)  24,184,452   4f445f503f3424d9afa2eb76096f1382afaf613c713429171176b35eec8f7f64
mrl_top.gds (1.1 ECO stage)     45,895,174   760a2808d53489e64b4cdf773af6730cb4265dc81818043631ebd5e0d39a6fc2
mrl_top.gds (grade top stage)   45,832,566   73cf36b05928abb9ca8237ed24630e7b294f1dc88aca07eb5f356d98411b884e
mrl_top.gds (1.1 new top)       45,901,340   a555a4c81aac1f1966d798bfe1b48b639256bb937c7ac2d7f588b66fb17d2584
mrl_top.gds (grade new top)     45,837,768   cc45473ef6d642e6272db66b4669dfdd56922ce0f32555287bb4ffc5619ad712
mrl_top.gds (1.1 hand-off)      45,901,340   1ccc6ce30ef21045191d9e4a5b49e3ba8e5dfbee175c27cde3b618d65e097125
mrl_top.gds (grade hand-off)    45,837,768   5697c893b42c00ec0d3428061f4dd22c1577d2ed6c8301d1b6a97c224bbcb2f7
==============================  ===========  ================================================================

The partitions' stage GDS files (``build/level/final``,
``build/g1333/level/final``) also equal 1.2.1's (16db0d44... and
e920f0a9...). ``signoff lock`` in the working checkout passed after the
release run (``LOCK PASS``). What this release leaves open is listed in the
integration notes (section Open items).

Release 1.4
-----------

Release 1.4 is commit 82abda3. It adds the core reset hold to release 1.3's
tops of both grades as a metal-only ECO (``reset.rst``), times ``scan_en``
in shift at every level, bounds the flat timing step, and hands both
engines over from the new tops. The release run was made in a fresh clone
of that commit with an empty build folder, with the commands of release
1.3's run and ``make picture-reset picture-reset-1333`` after them.

``make signoff`` took 79 min (4,751 s), the hand-offs 2 min 51 s and
2 min 34 s, and the arrival over drivers 4 s and 3 s; the whole run took
1 h 25 min (5,095 s). For its first 11 minutes the continuous integration
of the same commit ran beside it (it passed). The nine whole sign-off runs
ran with ``--release``, so that ``record`` compared every main figure with
``signoff.csv`` as committed. The clone stood outside the project's
folder, where the locked files are not, so ``lock`` had nothing to compare
there; ``signoff lock`` passed in the working checkout. In the run table the
partition of 1.1 is run 122, the top of 1.0.1 run 123, the ECO top run 124,
the 1.3 top run 125 and the 1.4 top run 126, the grade's partition run 127,
its top run 128, its 1.3 top run 129 and its 1.4 top run 130, flat timing
of the two 1.4 tops runs 131 and 132, and the hand-offs runs 133 and 134::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mrl_level: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mrl_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS mrl_top-entry: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 38 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mrl_top-reset: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS mrl_level_1333: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrl_top_1333: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mrl_top_1333-entry: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 34 s
    SIGNOFF PASS mrl_top_1333-reset: 30 passed; not applicable: lock, antenna, rebuilt, faults
    sign-off steps passed

Every run's ``record`` passed. The own checks repeated those of runs 109
to 121: scan shift through all 32 chains of every top and the partitions'
6, the four-state reset check on the frozen, the patched and the mended
sources, the IR sums (1.1: VDD 1.575%, VSS 1.860%; grade: VDD 1.871%, VSS
2.007%, for every top), the floorplan targets and the clock entry check,
the grade's SLVT shares, BIST mux distances and path classes, the tests of
the flat timing bound, the ``scan_en`` check and the cone check on their
bad inputs, and flat timing with its bound, in ps:

==================  ==========  ==========  ==========  ==========
top                 setup SS    hold SS     setup FF    hold FF
==================  ==========  ==========  ==========  ==========
1.1 top 1.0.1       +29.2       +27.6       +136.9      +11.6
1.1 ECO top         +29.2       +27.6       +137.0      +11.6
1.1 top 1.3         +27.2       +25.5       +135.5      +10.4
1.1 top 1.4         +27.2       +25.5       +135.5      +10.4
grade top           +5.6        +32.5       +92.1       +11.0
grade top 1.3       +4.3        +32.2       +90.5       +11.0
grade top 1.4       +4.3        +32.2       +90.5       +11.0
==================  ==========  ==========  ==========  ==========

(func and bist alike; shift +463.9 and +413.3 ps of setup at SS.)
``scan_en`` met in shift as in runs 118 and 119, with every SE pin timed:
+1,548.7 ps setup at SS and +37.0 ps hold at FF flat in 1.1, +1,324.0 and
+60.3 ps in the grade. Both hand-offs passed with their tests and read
every group as runs 120 and 121, ``scan_en`` within -0.5 and +0.5 ps (grade
-0.8 and +0.8 ps), the partitions' views within -6.4 and +2.1 ps (grade
-3.9 and +1.8 ps), and gave the same arrival over drivers, to the tenth.
Each hand-off's ``MANIFEST`` equals that of runs 120 and 121, byte for
byte.

GDS SHA-256, first eight digits:

===========================  ==========  ==========
layout                       1.1         grade
===========================  ==========  ==========
partition (stage)            16db0d44    e920f0a9
partition (hand-off)         84cf3075    4f445f50
ECO top, or grade top        760a2808    73cf36b0
top 1.3                      a555a4c8    cc45473e
top 1.4                      ff3b2d77    f1bfeef5
engine (hand-off)            7d69597d    742ebfcc
``MANIFEST``                 d204535b    671b87b5
===========================  ==========  ==========

Every layout that release 1.3 made keeps its SHA-256, and the 1.4 tops
equal runs 116 and 117.
