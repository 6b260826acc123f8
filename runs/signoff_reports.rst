Sign-off reports
================

The check lines of the whole sign-off runs of the current layouts, as the
sign-off command printed them, without its notes. The full reports are
written to ``build/signoff/NAME/report.json`` by ``make signoff``.

Partition, run 26
-----------------

``signoff run signoff/mrl_level.toml -j 6 --record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 9 s
    PASS  grid         7 of 7 items passed, 14 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  crossings    4 of 4 items passed, 56 s
    PASS  lvs          7 of 7 items passed, 61 s
    PASS  parasitics   3 of 3 items passed, 138 s
    PASS  electrical   19 of 19 items passed, 138 s
    PASS  slack        54 of 54 items passed, 138 s
    PASS  corners      14 of 14 items passed, 138 s
    PASS  routing      6 of 6 items passed, 169 s
    PASS  rtl          7 of 7 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 303 s
    PASS  power        3 of 3 items passed, 304 s
    PASS  clocks       15 of 15 items passed, 319 s
    PASS  constrained  26 of 26 items passed, 320 s
    PASS  exceptions   3 of 3 items passed, 320 s
    PASS  sdc          29 of 29 items passed, 320 s
    PASS  ir           2 of 2 items passed, 347 s
    PASS  macros       11 of 11 items passed, 423 s
    PASS  bench        15 of 15 items passed, 425 s
    PASS  gatesim      24 of 24 items passed, 469 s
    PASS  drc          3 of 3 items passed, 555 s
    PASS  mutants      2 of 2 items passed, 636 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrl_level: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, run 33
-----------

``signoff run signoff/mrl_top.toml -j 8 --record``, after the partition's
run on the same GDS::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  crossings    9 of 9 items passed, 95 s
    PASS  bench        16 of 16 items passed, 213 s
    PASS  parasitics   3 of 3 items passed, 215 s
    PASS  routing      6 of 6 items passed, 219 s
    PASS  electrical   19 of 19 items passed, 233 s
    PASS  slack        54 of 54 items passed, 235 s
    PASS  corners      14 of 14 items passed, 236 s
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  macros       11 of 11 items passed, 294 s
    PASS  power        4 of 4 items passed, 298 s
    PASS  clocks       24 of 24 items passed, 301 s
    PASS  constrained  26 of 26 items passed, 301 s
    PASS  exceptions   3 of 3 items passed, 302 s
    PASS  sdc          30 of 30 items passed, 302 s
    PASS  gatesim      24 of 24 items passed, 333 s
    PASS  lvs          7 of 7 items passed, 369 s
    PASS  ir           2 of 2 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 1015 s
    PASS  drc          3 of 3 items passed, 1290 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
