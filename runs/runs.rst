Runs
====

Every layout run that decided something, in order. Up to run 15, slacks are
at SS with placement parasitics and ideal clocks, 5% OCV, 10% on the SRAMs
and 24 ps of setup uncertainty, and the top's runs use an early abstract of
the placed partition. From run 16 the layouts are routed, and the slacks
are the sign-off command's (extracted parasitics, propagated clocks, setup
at SS and hold at the worst of SS, TT and FF), or, where the run was not
signed off, the flow's own at global route (marked grt). Overflow is that of
global routing after repair, and DRC counts the router's markers and the
deck's judged rules. Paths through the SRAMs rest on their typical-only
views.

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
16    level, first route           det. route   +31 grt    0         n/a        0         4      146.9 x 129.6 um
17    level, first sign-off        sign-off     +38.1      0         -20.3      0         0, 0   52.9%; FAIL (3 checks)
18    level, trial of fixes        sign-off     +38.3      0         +10.8      0         n/a    ``--only`` four checks
19    level, second sign-off       sign-off     +38.3      0         +10.8      0         0, 0   52.75%; PASS
20    top, first route             det. route   +32.9 grt  0         +11.7 grt  0         0      305.9 um square
21    top, scan_en free            clock tree   -152.7     -44,165   +10.1      n/a       n/a    305.9 um square
22    top, IR at bumps             sign-off     +53.3      0         +4.8       0         n/a    IR 2.59%, 2.96%
23    top, wider band straps       sign-off     +19.8      0         +10.8      0         n/a    IR 5.12%, 5.73%
24    top, 2 um mesh every 10 um   sign-off     n/a        n/a       n/a        0         n/a    IR 3.21%, 2.38%
25    top, band at half pitch      det. route   +49.4 grt  0         +11.6 grt  0         0      52.18% (over 52%)
26    level, derived outline       sign-off     +42.1      0         +9.5       0         0, 0   147.3 x 129.6 um, 52.75%; PASS
27    top, derived outline         sign-off     +34.5      0         +6.4       0         9667   51.82%; FAIL (3 checks)
28    flat timing of 26 and 27     flat         +24.4      0         +9.0       n/a       n/a    every mode, SS and FF
29    top, M7 straps               det. route   +48.9 grt  0         +10.7 grt  0         0      306.2 um square
30    top, M7 straps, sign-off     sign-off     +47.4      0         +6.8       0         0, 0   FAIL on stale pending rows
31    top, sign-off                sign-off     +47.4      0         +6.8       0         0, 0   52.05% (over 52%); PASS
32    flat timing of 26 and 31     flat         +40.8      0         +6.5       n/a       n/a    every mode, SS and FF
33    top, 306.45 um die           sign-off     +32.0      0         +1.5       0         0, 0   51.57%; PASS
34    flat timing of 26 and 33     flat         +32.5      0         +1.1       n/a       n/a    every mode, SS and FF
35    top, hold ECO on run 33      ECO          +25.3 eco  0         +10.7 eco  n/a       n/a    13 hold buffers
36    level, ECO at 12 ps          sign-off     +42.1      0         +11.9      0         n/a    ``--only`` two checks
37    top, SRAMs off strap edges   sign-off     +39.6      0         +12.3      0         n/a    ``--only`` two checks
38    level, spares, ECO           sign-off     +40.8      0         +11.7      0         0, 0   147.3 x 129.6 um, 52.75%; PASS
39    top, spares, ECO             sign-off     +34.5      0         +10.1      0         0, 0   51.62%; PASS
40    flat timing of 38 and 39     flat         +29.2      0         +11.6      n/a       n/a    every mode, SS and FF
41    level, release run           sign-off     +40.8      0         +11.7      0         0, 0   as run 38; PASS, release
42    top, release run             sign-off     +34.5      0         +10.1      0         0, 0   as run 39; PASS, release
43    flat timing of 41 and 42     flat         +29.2      0         +11.6      n/a       n/a    every mode, SS and FF
44    top, partition views 1.0.1   sign-off     +34.5      0         +10.1      n/a       n/a    ``--only timing``
45    views of 1.0 against flat    views        n/a        n/a       n/a        n/a       n/a    error term by term
46    hand-off with views 1.0.1    views        +29.2      0         +11.6      n/a       n/a    read-back within 0.1 ps
47    level, release run 1.0.1     sign-off     +40.8      0         +11.7      0         0, 0   as run 41; PASS, release
48    top, release run 1.0.1       sign-off     +34.5      0         +10.1      0         0, 0   as run 42; PASS, release
49    flat timing of 47 and 48     flat         +29.2      0         +11.6      n/a       n/a    every mode, SS and FF
50    top, rpf_any ECO on spares   ECO          +26.1 eco  0         +12.1 eco  n/a       0      18 spares, 44 nets
51    top ECO of 50                sign-off     +34.5      0         +10.1      0         0, 0   51.62%; PASS, 45 nets
52    flat timing of 38 and 51     flat         +29.2      0         +11.6      n/a       n/a    every mode, SS and FF
53    hand-off 1.1, ECO top        views        +29.2      0         +11.6      n/a       n/a    parent -3.6 to +2.5 ps
54    level, release run 1.1       sign-off     +40.8      0         +11.7      0         0, 0   as run 38; PASS, release
55    top 1.0.1, release run 1.1   sign-off     +34.5      0         +10.1      0         0, 0   as run 39; PASS, release
56    ECO top, release run 1.1     sign-off     +34.5      0         +10.1      0         0, 0   as run 51; PASS, release
57    flat timing, 54 with 55, 56  flat         +29.2      0         +11.6      n/a       n/a    every mode, SS and FF
58    hand-off 1.1, release run    views        +29.2      0         +11.6      n/a       n/a    as run 53
59    grade level, first run       sign-off     +37.2      0         +10.9      0         0, 0   PASS; BIST mux 61.9 um
60    grade top on 59              sign-off     +6.7       0         +4.4       0         0, 0   PASS; west window 11 ps
61    flat timing of 59 with 60    flat         +8.5       0         +4.2       n/a       n/a    every mode, SS and FF
62    grade level, mux bands       sign-off     +38.4      0         +9.2       0         0, 0   PASS; BIST mux 7.4 um
63    grade top on 62              ECO          +10.9 eco  0         -2.9 eco   0         n/a    west hold, RVT padding
64    grade top, 1.1 pins, SLVT    sign-off     +24.7      0         +5.4       0         0, 0   PASS; 51.57%, 8.91% SLVT
65    flat timing of 62 with 64    flat         +5.6       0         +11.0      n/a       n/a    every mode, SS and FF
66    hand-off 1.2 grade           views        +5.6       0         +11.0      n/a       n/a    weak point 3.8 ps over
67    level, release run 1.2       sign-off     +40.8      0         +11.7      0         0, 0   as run 54; PASS, release
68    top 1.0.1, release run 1.2   sign-off     +34.5      0         +10.1      0         0, 0   as run 55; PASS, release
69    ECO top, release run 1.2     sign-off     +34.5      0         +10.1      0         0, 0   as run 56; PASS, release
70    grade level, release run     sign-off     +38.4      0         +9.2       0         0, 0   as run 62; PASS, release
71    grade top, release run       sign-off     +24.7      0         +5.4       0         0, 0   as run 64; PASS, release
72    flat timing, 67 with 68, 69  flat         +29.2      0         +11.6      n/a       n/a    as run 57
73    flat timing, 70 with 71      flat         +5.6       0         +11.0      n/a       n/a    as run 65
74    hand-off 1.1, release 1.2    views        +29.2      0         +11.6      n/a       n/a    as run 58
75    hand-off 1.2 grade, release  views        +5.6       0         +11.0      n/a       n/a    as run 66
76    trace of 1.2's engine views  views        n/a        n/a       n/a        n/a       n/a    error term by term
77    hand-off 1.1, views 1.2.1    views        +29.2      0         +11.6      n/a       n/a    16 points, -1.4 to +1.2 ps
78    hand-off grade, views 1.2.1  views        +5.6       0         +11.0      n/a       n/a    16 points, -1.3 to +1.2 ps
79    level, release run 1.2.1     sign-off     +40.8      0         +11.7      0         0, 0   as run 54; PASS, release
80    top 1.0.1, release 1.2.1     sign-off     +34.5      0         +10.1      0         0, 0   as run 55; PASS, release
81    ECO top, release run 1.2.1   sign-off     +34.5      0         +10.1      0         0, 0   as run 56; PASS, release
82    grade level, release 1.2.1   sign-off     +38.4      0         +9.2       0         0, 0   as run 62; PASS, release
83    grade top, release 1.2.1     sign-off     +24.7      0         +5.4       0         0, 0   as run 64; PASS, release
84    flat timing, 79 with 80, 81  flat         +29.2      0         +11.6      n/a       n/a    as run 57
85    flat timing, 82 with 83      flat         +5.6       0         +11.0      n/a       n/a    as run 65
86    hand-off 1.1, release 1.2.1  views        +29.2      0         +11.6      n/a       n/a    as run 77
87    hand-off grade, rel. 1.2.1   views        +5.6       0         +11.0      n/a       n/a    as run 78
88    clock arrival over drivers   views        n/a        n/a       n/a        n/a       n/a    spread up to 33.8 ps at SS
89    1.1 top, entry buffers       sign-off     +32.4      0         +8.6       0         0, 0   ECO on run 81; PASS
90    grade top, entry buffers     sign-off     +23.3      0         +4.3       0         0, 0   ECO on run 83; PASS
91    flat timing, 79 with 89      flat         +27.2      0         +10.4      n/a       n/a    every mode
92    flat timing, 82 with 90      flat         +4.3       0         +11.0      n/a       n/a    every mode
93    hand-off 1.3, read-back      views        +27.2      0         +10.4      n/a       n/a    16 points, -1.2 to +1.0 ps
94    hand-off 1.3 grade           views        +4.3       0         +11.0      n/a       n/a    16 points, -1.0 to +0.9 ps
95    level, release run 1.3       sign-off     +40.8      0         +11.7      0         0, 0   as run 79; PASS, release
96    top 1.0.1, release 1.3       sign-off     +34.5      0         +10.1      0         0, 0   as run 80; PASS, release
97    ECO top, release 1.3         sign-off     +34.5      0         +10.1      0         0, 0   as run 81; PASS, release
98    1.1 new top, release 1.3     sign-off     +32.4      0         +8.6       0         0, 0   as run 89; PASS, release
99    grade level, release 1.3     sign-off     +38.4      0         +9.2       0         0, 0   as run 82; PASS, release
100   grade top, release 1.3       sign-off     +24.7      0         +5.4       0         0, 0   as run 83; PASS, release
101   grade new top, release 1.3   sign-off     +23.3      0         +4.3       0         0, 0   as run 90; PASS, release
102   flat timing, 95 with 97      flat         +29.2      0         +11.6      n/a       n/a    as run 84
103   flat timing, 95 with 98      flat         +27.2      0         +10.4      n/a       n/a    as run 91
104   flat timing, 99 with 100     flat         +5.6       0         +11.0      n/a       n/a    as run 85
105   flat timing, 99 with 101     flat         +4.3       0         +11.0      n/a       n/a    as run 92
106   hand-off 1.1, release 1.3    views        +27.2      0         +10.4      n/a       n/a    as run 93
107   hand-off grade, release 1.3  views        +4.3       0         +11.0      n/a       n/a    as run 94
108   core reset sweep             bench        n/a        n/a       n/a        n/a       n/a    396 points: 84 fail, then 0
109   level, scan_en in shift      sign-off     +40.8      0         +11.7      0         0, 0   shift +2,582.0; PASS
110   top 1.0.1, scan_en in shift  sign-off     +34.5      0         +10.1      0         0, 0   shift +463.9; PASS
111   ECO top, scan_en in shift    sign-off     +34.5      0         +10.1      0         0, 0   shift +463.9; PASS
112   1.1 entry top, scan_en       sign-off     +32.4      0         +8.6       0         0, 0   shift +463.9; PASS
113   grade level, scan_en         sign-off     +38.4      0         +9.2       0         0, 0   shift +2,614.1; PASS
114   grade top, scan_en           sign-off     +24.7      0         +5.4       0         0, 0   shift +413.2; PASS
115   grade entry top, scan_en     sign-off     +23.3      0         +4.3       0         0, 0   shift +413.2; PASS
116   1.1 top, core reset hold     sign-off     +31.5      0         +8.6       0         0, 0   ECO on run 112; PASS
117   grade top, core reset hold   sign-off     +23.3      0         +4.1       0         0, 0   ECO on run 115; PASS
118   flat timing, 109 with 116    flat         +27.2      0         +10.4      n/a       n/a    every mode; scan_en
119   flat timing, 113 with 117    flat         +4.3       0         +11.0      n/a       n/a    every mode; scan_en
120   hand-off 1.4, read-back      views        +27.2      0         +10.4      n/a       n/a    16 points, -1.2 to +1.0 ps
121   hand-off 1.4 grade           views        +4.3       0         +11.0      n/a       n/a    16 points, -1.0 to +0.9 ps
122   level, release run 1.4       sign-off     +40.8      0         +11.7      0         0, 0   as run 109; PASS, release
123   top 1.0.1, release 1.4       sign-off     +34.5      0         +10.1      0         0, 0   as run 110; PASS, release
124   ECO top, release 1.4         sign-off     +34.5      0         +10.1      0         0, 0   as run 111; PASS, release
125   1.1 entry top, release 1.4   sign-off     +32.4      0         +8.6       0         0, 0   as run 112; PASS, release
126   1.1 reset top, release 1.4   sign-off     +31.5      0         +8.6       0         0, 0   as run 116; PASS, release
127   grade level, release 1.4     sign-off     +38.4      0         +9.2       0         0, 0   as run 113; PASS, release
128   grade top, release 1.4       sign-off     +24.7      0         +5.4       0         0, 0   as run 114; PASS, release
129   grade entry top, rel. 1.4    sign-off     +23.3      0         +4.3       0         0, 0   as run 115; PASS, release
130   grade reset top, rel. 1.4    sign-off     +23.3      0         +4.1       0         0, 0   as run 117; PASS, release
131   flat timing, 122 with 126    flat         +27.2      0         +10.4      n/a       n/a    as run 118
132   flat timing, 127 with 130    flat         +4.3       0         +11.0      n/a       n/a    as run 119
133   hand-off 1.1, release 1.4    views        +27.2      0         +10.4      n/a       n/a    as run 120
134   hand-off grade, release 1.4  views        +4.3       0         +11.0      n/a       n/a    as run 121
====  ===========================  ===========  =========  ========  =========  ========  =====  =============================

The top's WNS is the worse of func and bist; shift had at least +370 ps in
every top run. Records: ``level_size.rst`` (runs 1, 2, 8, 9),
``level_place.rst`` (runs 3, 4, 9, 11, 14), ``top_place.rst`` (runs 5 to
7, 10, 12, 13 and 15), ``routing.rst`` (runs 16 to 34) and ``closure.rst``
(runs 35 to 40), ``release.rst`` (runs 41 to 43, 47 to 49, 54 to 58, 67
to 75 and 79 to 87), ``eco.rst`` (runs 50 to 52), ``grade.rst`` (runs 59
to 66) and
``views.rst`` (runs 44 to 46, 53 and 76 to 78), with the check lines
of the current layouts' sign-off runs in ``signoff_reports.rst``. Runs 38
and 39 are the current layouts, and run 40 their flat timing. Runs 41 to 43
are the release run of 1.0, which rebuilt them from a clean checkout and
repeated every figure. Run 46's slacks are flat timing's from the hand-off's
netlists and parasitics alone. Runs 47 to 49 are the release run of 1.0.1,
which repeated them again with the partition's new views at the top. Runs
50 to 52 are release 1.1's ECO on run 39's routed top, its sign-off run and
flat timing (``eco.rst``), and run 53 the hand-off of release 1.1 with its
read-back in a reference parent (``views.rst``). Runs 54 to 58 are the release run of 1.1,
which rebuilt the partition, the top of 1.0.1 and the ECO top from a clean
checkout and repeated their figures (``release.rst``). Runs 67 to 75 are
the release run of 1.2 and runs 79 to 87 that of 1.2.1, which repeated
them with the engine's new views. Runs 88 to 94 are release 1.3's clock
entry buffers on both tops: the arrival over the router's clock drivers
before them, the two new tops' sign-off runs, their flat timing and their
hand-offs with the arrival after them (``entry.rst``), and runs 95 to 107
the release run of 1.3, which repeated them and 1.2.1's (``release.rst``).
Runs 108 to 121 are release 1.4's core reset hold: the sweep bench before
and after the mend, every earlier level signed off again with ``scan_en``
timed in shift, the two new tops' sign-off runs, their flat timing and
their hand-offs (``reset.rst``), and runs 122 to 134 the release run of
1.4, which repeated them (``release.rst``). In runs 35 and 50, eco marks
the router's own timer on the extraction that the ECO made. ``signoff.csv`` holds the
figures that each whole sign-off run recorded (written by the sign-off
command's ``--record``).
Bench and mutant runs that changed the design or the bench are in
``bench.rst``.
