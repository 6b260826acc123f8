Sign-off reports
================

The check lines of the whole sign-off runs of the layouts that decided
something, as the sign-off command printed them, without its notes. The full reports are
written to ``build/signoff/NAME/report.json`` by ``make signoff``. Both runs
were made by one ``make signoff`` from an empty build folder. The release
run (runs 41 and 42, ``release.rst``) printed the same lines with
``--release``, where ``record`` passed (17 and 18 items) and ``lock`` had
nothing to compare in the clone.

Partition, run 38
-----------------

``signoff run signoff/mrl_level.toml -j 6 --record``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  lvs          7 of 7 items passed, 163 s
    PASS  crossings    4 of 4 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 363 s
    PASS  electrical   19 of 19 items passed, 363 s
    PASS  slack        54 of 54 items passed, 364 s
    PASS  corners      14 of 14 items passed, 364 s
    PASS  rtl          7 of 7 items passed, 375 s
    PASS  equiv        6 of 6 items passed, 443 s
    PASS  power        3 of 3 items passed, 630 s
    PASS  routing      6 of 6 items passed, 686 s
    PASS  exceptions   3 of 3 items passed, 721 s
    PASS  constrained  26 of 26 items passed, 722 s
    PASS  clocks       15 of 15 items passed, 722 s
    PASS  sdc          29 of 29 items passed, 722 s
    PASS  bench        15 of 15 items passed, 731 s
    PASS  coverage     3 of 3 items passed, 812 s
    PASS  ir           2 of 2 items passed, 924 s
    PASS  macros       11 of 11 items passed, 948 s
    PASS  gatesim      24 of 24 items passed, 1191 s
    PASS  drc          3 of 3 items passed, 1285 s
    PASS  mutants      2 of 2 items passed, 1411 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrl_level: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, run 39
-----------

``signoff run signoff/mrl_top.toml -j 6 --record``, after the partition's
run on the same GDS::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  rtl          6 of 6 items passed, 204 s
    PASS  parasitics   3 of 3 items passed, 342 s
    PASS  electrical   19 of 19 items passed, 343 s
    PASS  slack        54 of 54 items passed, 346 s
    PASS  corners      14 of 14 items passed, 346 s
    PASS  crossings    9 of 9 items passed, 348 s
    PASS  routing      6 of 6 items passed, 377 s
    PASS  macros       11 of 11 items passed, 473 s
    PASS  lvs          7 of 7 items passed, 560 s
    PASS  bench        16 of 16 items passed, 562 s
    PASS  power        4 of 4 items passed, 563 s
    PASS  coverage     3 of 3 items passed, 571 s
    PASS  constrained  26 of 26 items passed, 591 s
    PASS  clocks       24 of 24 items passed, 591 s
    PASS  exceptions   3 of 3 items passed, 591 s
    PASS  sdc          30 of 30 items passed, 592 s
    PASS  ir           2 of 2 items passed, 822 s
    PASS  gatesim      24 of 24 items passed, 1110 s
    PASS  mutants      2 of 2 items passed, 2174 s
    PASS  drc          3 of 3 items passed, 3106 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ECO top, run 51
---------------

``signoff run signoff/mrl_top_eco.toml -j 6 --record``, on the ECO of run 50, with
the partition of run 38::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  frozen       7 of 7 items passed, 67 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  crossings    9 of 9 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  rtl          6 of 6 items passed, 97 s
    PASS  macros       11 of 11 items passed, 196 s
    PASS  parasitics   3 of 3 items passed, 256 s
    PASS  electrical   19 of 19 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 284 s
    PASS  corners      14 of 14 items passed, 284 s
    PASS  slack        54 of 54 items passed, 285 s
    PASS  bench        16 of 16 items passed, 289 s
    PASS  routing      6 of 6 items passed, 310 s
    PASS  power        4 of 4 items passed, 388 s
    PASS  lvs          7 of 7 items passed, 496 s
    PASS  exceptions   3 of 3 items passed, 500 s
    PASS  clocks       24 of 24 items passed, 500 s
    PASS  constrained  26 of 26 items passed, 500 s
    PASS  sdc          30 of 30 items passed, 501 s
    PASS  ir           2 of 2 items passed, 597 s
    PASS  gatesim      24 of 24 items passed, 747 s
    PASS  mutants      2 of 2 items passed, 1634 s
    PASS  drc          3 of 3 items passed, 2101 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_lookups_per_kcycle=977.3 bench_lookup_latency_cycles=12 bench_bist_cycles=10420 synth_cells=7875 die_area_um2=93912 core_area_um2=14480 cell_area_um2=1775.6 wire_length_um=1.466e+05 power_mw=188.14 period_ns=0.8 setup_slack_ns=0.034477 hold_slack_ns=0.010065 timed_endpoints=17618 exceptions=23 excepted_endpoints=816 max_delays_ns=0.8
    SIGNOFF PASS mrl_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Top with the core reset hold, run 116
-------------------------------------

``signoff run signoff/mrl_top_reset.toml -j 6 --record``, on the core reset
hold of release 1.3's top (run 112), with the partition of run 38::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  frozen       7 of 7 items passed, 47 s
    PASS  crossings    11 of 11 items passed, 53 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  macros       11 of 11 items passed, 200 s
    PASS  parasitics   3 of 3 items passed, 202 s
    PASS  electrical   19 of 19 items passed, 204 s
    PASS  slack        54 of 54 items passed, 207 s
    PASS  bench        16 of 16 items passed, 208 s
    PASS  corners      14 of 14 items passed, 209 s
    PASS  routing      6 of 6 items passed, 217 s
    PASS  power        4 of 4 items passed, 288 s
    PASS  lvs          7 of 7 items passed, 299 s
    PASS  rtl          6 of 6 items passed, 309 s
    PASS  constrained  26 of 26 items passed, 335 s
    PASS  exceptions   3 of 3 items passed, 335 s
    PASS  clocks       24 of 24 items passed, 335 s
    PASS  sdc          30 of 30 items passed, 335 s
    PASS  ir           2 of 2 items passed, 385 s
    PASS  gatesim      24 of 24 items passed, 427 s
    PASS  mutants      2 of 2 items passed, 916 s
    PASS  drc          3 of 3 items passed, 1192 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_lookups_per_kcycle=977.3 bench_lookup_latency_cycles=12 bench_bist_cycles=10420 synth_cells=7917 die_area_um2=93912 core_area_um2=53534 cell_area_um2=1776 wire_length_um=1.4664e+05 power_mw=188.15 period_ns=0.8 setup_slack_ns=0.031503 hold_slack_ns=0.008627 timed_endpoints=19995 exceptions=24 excepted_endpoints=7947 max_delays_ns=5.8
    SIGNOFF PASS mrl_top-reset: 30 passed; not applicable: antenna, rebuilt, faults, record

Grade top with the core reset hold, run 117
-------------------------------------------

``signoff run signoff/mrl_top_1333_reset.toml -j 6 --record``, on the core
reset hold of the grade's top with its entry buffers (run 115), with the
grade's partition::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  frozen       7 of 7 items passed, 49 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  crossings    11 of 11 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 207 s
    PASS  rtl          6 of 6 items passed, 208 s
    PASS  electrical   19 of 19 items passed, 209 s
    PASS  slack        54 of 54 items passed, 211 s
    PASS  corners      14 of 14 items passed, 213 s
    PASS  bench        16 of 16 items passed, 221 s
    PASS  routing      6 of 6 items passed, 222 s
    PASS  macros       11 of 11 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  power        4 of 4 items passed, 269 s
    PASS  lvs          7 of 7 items passed, 296 s
    PASS  exceptions   3 of 3 items passed, 306 s
    PASS  clocks       24 of 24 items passed, 306 s
    PASS  constrained  26 of 26 items passed, 306 s
    PASS  sdc          30 of 30 items passed, 307 s
    PASS  ir           2 of 2 items passed, 365 s
    PASS  gatesim      24 of 24 items passed, 412 s
    PASS  mutants      2 of 2 items passed, 895 s
    PASS  drc          3 of 3 items passed, 1168 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_lookups_per_kcycle=978.7 bench_lookup_latency_cycles=12 bench_bist_cycles=10405 synth_cells=7849 die_area_um2=93912 core_area_um2=53534 cell_area_um2=1768.2 wire_length_um=1.433e+05 power_mw=200.47 period_ns=0.75 setup_slack_ns=0.023295 hold_slack_ns=0.004118 timed_endpoints=19995 exceptions=24 excepted_endpoints=7947 max_delays_ns=5.75
    SIGNOFF PASS mrl_top_1333-reset: 30 passed; not applicable: antenna, rebuilt, faults, record
