Building Rhyolite-MRL
=====================

Every level is built by make from the RTL to GDS, and every stage is redone
when the content of its inputs changes. Builds go to ``build/``, which may
be a link to a cache folder.

RTL freeze
----------

The RTL is frozen at commit fc60964, the last change to ``rtl/``. Release
1.1's function change stands as a patch in ``eco/`` that make applies to a
copy under ``build/eco/src``, so that ``rtl/`` and the frozen scripts still
rebuild release 1.0.1's layouts byte for byte. Release 1.4's core reset hold
is a second patch, ``eco/core_reset_rtl.patch``, applied on top of that copy
under ``build/reset/src``.

Testing
-------

The test command, which ``.ci/run`` calls on a clean checkout::

    make ci

It runs the reference model's self-tests, the project's own checks on bad
inputs, the core reset sweep on the mended RTL and on release 1.1's, the
sign-off command's lock, design, bench and coverage checks of
the partition, the top and the ECO top, the bench's twelve runs again in
four states on the frozen and the patched sources, the four-state reset
check, the mutant checks of all three configurations, the partition's flow
through global placement with its equivalence proof and its floorplan and
scan targets, and the early constraint check of both levels. For the 1333
MHz grade it adds the lock and design checks of both configurations, the
grade partition through global placement with its proof, and the early
check of both grade levels.

``make signoff`` builds both levels to GDS from a clean checkout, applies
release 1.1's ECO, release 1.3's clock entry buffers and release 1.4's core
reset hold to the routed top, runs the five whole sign-off runs and the
project's own checks of the routed designs, and beside them does the same
for both levels of the grade and its tops with the entry buffers and the
core reset hold. It runs outside CI.

Make targets
------------

===========================  ============================================================
command                      what it does
===========================  ============================================================
``make bench``               builds the testbench and runs its twelve runs
``make bench-4state``        the same runs in the simulator, in four states
``make synth-level``         synthesises the partition (``synth-top`` the top)
``make place-level``         partition through global placement, with timing at SS
``make place-top``           top through detailed placement (``timing-top`` for all modes)
``make stash-sweep``         partition synthesis at stash depths 4, 8, 12 and 16
``make test-checks``         runs each of the project's own checks on its bad input
``make views-level``         partition to GDS, with its abstract and the layout's views
``make final-top``           top to GDS on the partition's layout views
``make signoff``             both levels to GDS, both sign-off runs and the own checks
``make scan-shift-top``      shift through all 32 chains of the routed netlists
``make reset-x``             four-state check of the control outputs after reset
``make flat-timing``         flat timing of both levels from the sign-off runs' SPEF,
                             which fails on a negative slack
``make scan-enable``         ``scan_en`` in shift to every SE pin, partition and flat
``make ir-sum``              static IR drop of both levels, summed per rail
``make handoff``             the hand-off views of both levels, from the routed layouts
``make readback``            the engine placed in a parent from the hand-off views alone
``make test-handoff``        the hand-off checks on bad views (``test-readback`` likewise)
``make view-terms``          a view error in the reference parent at a point, term by term
                             (``view-terms-fitting``: at the fitting point, top alone)
``make eco-src``             the patched copy of the sources under ``build/eco/src``
``make final-eco``           the ECO on the routed top, to GDS (``signoff-eco`` signs it off)
``make picture-eco``         the rerouted nets of the ECO in the spine's result corner
``make grade-TARGET``        any target above on the 1333 MHz grade, in ``build/g1333``
``make handoff-1333``        the grade's hand-off views (``readback-1333`` reads them back)
``make lef-pins-1333``       the grade engine's pins against release 1.1's abstract
``make entry-choice``        the entry buffer's cell, from the trunk and the tree's root
``make entry-TARGET``        a stage of the entry buffers on release 1.1's top, such as
                             ``entry-final-entry`` (``entry-1333-TARGET`` on the grade's)
``make signoff-entry``       sign-off of release 1.3's top (``signoff-entry-1333``)
``make clock-drivers``       the engine's clock arrival over four router drivers
                             (``clock-drivers-1333`` on the grade)
``make check-clock-entry``   the buffers at the clock pins of a routed DEF
``make bench-core-reset``    the core reset sweep on the mended RTL (``test-core-reset``
                             on release 1.1's, where it must fail)
``make final-reset``         the core reset hold on release 1.3's top, to GDS
                             (``final-reset-1333`` on the grade's)
``make signoff-reset``       sign-off of release 1.4's top (``signoff-reset-1333``)
``make picture-reset``       the spares and rerouted nets of the core reset hold
===========================  ============================================================

Hand-off views
--------------

After ``make signoff``, ``make handoff`` writes the views of the engine
(release 1.1's ECO top with the clock entry buffers and the core reset
hold) and of ``mrl_level`` into ``build/handoff/``, and ``make
handoff-1333`` those of the grade into ``build/g1333/handoff/``. ``make
readback`` and ``readback-1333`` read only that folder and the kit, and
``make lef-pins-1333`` checks that the grade engine's abstract has release
1.1's pins, shape for shape. The integration notes describe the files and
the read-back.

Folders
-------

=====================  =========================================================
folder                 contents
=====================  =========================================================
``rtl/``               SystemVerilog RTL, one module per file
``eco/``               patches of the RTL, model and bench for the ECOs
``tb/``                the testbench and the SRAM simulation models
``model/``             the Python reference model and the bench's case generator
``tests/cases/``       generated bench cases and bad inputs of the own checks
``constraints/``       SDC of each level and mode
``flow/``              floorplan, power grid, placement, scan, ECO and hand-off
                       scripts
``scripts/``           the project's own checks of utilisation, channels, SLVT
                       share, chains and BIST mux distance
``signoff/``           sign-off configurations and the locked limits
``tools/``             every file that names a design tool, with their versions
``doc/``               plan, interface specification, review table, integration
                       notes, results, pin positions and this page
``runs/``              the table of runs and a record of each run that decided
                       something
=====================  =========================================================
