Runs
====

Every layout run that decided something, in order. Slacks are at SS with
placement parasitics and ideal clocks, 5% OCV, 10% on the SRAMs and 24 ps of
setup uncertainty, so they are estimates until the clock tree and routing
exist. The top's runs use an early abstract of the placed partition. No run
has reached detailed routing yet, so overflow and DRC counts are not
available (n/a).

====  ===========================  ===========  =========  ========  =========  ========  =====  =============================
#     run                          stage        WNS (ps)   TNS (ps)  hold (ps)  overflow  DRC    area
====  ===========================  ===========  =========  ========  =========  ========  =====  =============================
1     level, first synthesis       synthesis    met        0         n/a        n/a       n/a    6,331 cells (stash 8, flat)
2     level, stash sweep           synthesis    met        0         n/a        n/a       n/a    6,943 to 9,020 cells
3     level, tall outline          global pl.   -76        n/a       n/a        n/a       n/a    129.6 x 142.6 um die
4     level, stash 8               global pl.   +59.4      0         +23.5      n/a       n/a    144.7 x 127.4 um, 51.5%
5     top, first placement         detail pl.   -49.3      -87.4     +23.0      n/a       n/a    331.6 um square, 47.0%
6     top, after route fixes       detail pl.   -25.9      -25.9     +22.7      n/a       n/a    301.6 um square
7     top, one-hot lane select     detail pl.   +47.4      0         +21.8      n/a       n/a    301.6 um square, 51.5%
8     level, stash 16, old core    global pl.   +60.1      0         n/a        n/a       n/a    53.6% (over 53%)
9     level, stash 16              global pl.   +37.5      0         +17.6      n/a       n/a    146.9 x 129.6 um, 51.9%
10    top, stash-16 partition      detail pl.   +3.7       0         +22.1      n/a       n/a    305.9 um square, 50.8%
11    level, BIST pattern decode   global pl.   +50.5      0         +20.8      n/a       n/a    146.9 x 129.6 um, 51.7%
12    top, BIST pattern decode     detail pl.   +14.6      0         +22.5      n/a       n/a    305.9 um square, 50.7%
13    top, pin field moved         detail pl.   -10.9      -142.4    +21.9      n/a       n/a    305.9 um square
14    level, BIST output stage     global pl.   +38.7      0         +20.6      n/a       n/a    146.9 x 129.6 um, 51.9%
15    top, BIST output stage       detail pl.   +5.5       0         +21.2      n/a       n/a    305.9 um square, 50.7%
====  ===========================  ===========  =========  ========  =========  ========  =====  =============================

The top's WNS is the worse of func and bist; shift had at least +370 ps in
every top run. Records: ``level_size.rst`` (runs 1, 2, 8, 9),
``level_place.rst`` (runs 3, 4, 9, 11, 14), ``top_place.rst`` (runs 5 to
7, 10, 12, 13 and 15). Runs 14 and 15 are the current layouts.
Bench and mutant runs that changed the design or the bench are in
``bench.rst``.
