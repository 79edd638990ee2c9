..
   ------------------------------------------------------------------------------
   runs.rst    table of the decisive turtledove_exc runs
   ------------------------------------------------------------------------------

#######################
turtledove_exc runs
#######################

Each run that decided something is listed below, in order. Slack is at
slow_1p08V_125C for setup and at slow and fast for hold, in func unless a mode
is named. The records named in the last column give the paths and the cause of
each change.

===  ======================  =========  ==========  ======  ===============  ========  =====  ==============  ==============================
Run  Stage reached           RTL        Setup WNS   TNS     Hold WNS         Overflow  DRC    Cell area       Record
                                                                                                (um2)
===  ======================  =========  ==========  ======  ===============  ========  =====  ==============  ==============================
1    synthesis, placement    65 taps    +0.894 ns   0       -0.534 ns        not run   -      841,437         first synthesis, first
                                                            (ideal clocks)                                    placement
2    global route            49 taps,   repair      -       -                7,879     -      -               route, section 3
                             80 um gap  missed by                            tracks
                                        1.46 ns
3    detailed route, GDS     49 taps,   +0.485 ns   0       +0.270 /         0         0      911,548         clock tree, route
                             200 um                         +0.113 ns
                             gap
4    full sign-off           as run 3   pass        0       pass             -         not    -               sign-off, section 2
                                                                                       run
5    detailed route, GDS     array      +0.531 ns   0       +0.272 /         0         0      914,946         sign-off, section 3
                             names                          +0.121 ns
6    full sign-off           as run 5   +0.513 ns   0       +0.094 ns        -         0      914,946         sign-off, section 3
                                        (shift                (fast)
                                        +0.420)
7    full sign-off,          as run 5   +0.513 ns   0       +0.094 ns        -         0      914,946         sign-off, section 4
     record                             (shift                (fast)
                                        +0.420)
8    full sign-off, clean    as run 5   +0.513 ns   0       +0.094 ns        -         0      914,946         adaptation loop, ports,
     clone of ``03240b4``               (shift                (fast)                                          hold and IR
                                        +0.420)
9    ECO stage, detailed     run 5 and  +0.301 ns   0       +0.272 /         -         0      -               ECO, sections 2 and 3
     route of the ECO        the clip   (flow's               +0.121 ns
     revision                guard      RC)
10   full sign-off of the    as run 9   +0.342 ns   0       +0.094 ns        -         0      916,152         ECO, section 3
     ECO revision, record               (shift                (fast)
                                        +0.177)
11   release run, both       release    +0.513 /    0       +0.094 ns        -         0      914,946 /       sign-off, section 6
     revisions, clean        1.0        +0.342 ns             (fast, both)                    916,152
     clone of ``e772bf2``               (shift
                                        +0.420 /
                                        +0.177)
12   power only, release     release    -           -       -                -         -      -               power, sections 1
     1.0 DEF, clusters of 6  1.0                                                                              and 2
     and of 8
13   GDS, power only         gated      -           -       -                0         -      -               power, section 3
                             filters,
                             frame
                             buffer,
                             IFFT
14   full sign-off,          every      pass        0       pass             0         not    -               power, section 4
     stopped after timing    gate                                                      run
15   GDS, clock check, ECO   gates      +0.315 ns   0       +0.062 ns        0         -      -               power, section 4;
     stage                   split                          (fast)                                            release 1.1, section 2
16   full sign-off but the   as run 15  +0.315 ns   0       +0.062 ns        0         0      -               release 1.1, section 3
     goals                                                  (fast)
17   GDS, both revisions,    as run     +0.461 /    0       +0.094 /         0         -      907,490 /       power, section 3;
     timing, power, frozen   15, pins   +0.463 ns           +0.088 ns                         908,840         release 1.1, section 2
                             of 1.0                         (fast)
18   full sign-off of both   as run 17  +0.461 /    0       +0.094 /         0         0      907,492 /       release 1.1, section 3
     revisions, record                  +0.463 ns           +0.088 ns                         908,844
                                                            (fast)
19   release run, both       release    +0.461 /    0       +0.094 /         0         0      907,492 /       release 1.1, section 3
     revisions, clean        1.1        +0.463 ns           +0.088 ns                         908,844
     clone of ``459bf4b``                                   (fast)
20   base with the reviewed  spares     +0.557 ns   0       +0.124 ns        0         0      915,170         release 1.2, section 2
     spare set, detailed     21 + 43                        (fast)
     route
21   base with 17 dense and  spares     +0.686 ns   0       +0.109 ns        0         0      913,970         release 1.2, sections 2
     37 sparse clusters,     17 + 37                        (fast)                                            and 3
     ECO revision rebuilt
22   second ECO revision,    successor  -0.092 ns   -0.092  +0.084 ns        0         0      915,347         release 1.2, section 4
     first mapping, slack
     and frozen
23   second ECO revision,    as run 22  +0.160 ns   0       +0.084 ns        0         0      915,347         release 1.2, section 4
     remapped, equiv and                                    (fast)
     rtl failed
24   second ECO revision,    boost      +0.160 ns   0       +0.084 ns        0         0      915,347         release 1.2, section 4
     equiv and rtl passed    index 3                        (fast)
                             named
25   full sign-off of three  release    +0.573 /    0       +0.084 ns        0         0      913,968 /       release 1.2, section 5
     revisions, record       1.2        +0.572 /            (fast)                            915,347 /
                                        +0.160 ns                                             915,347
26   second ECO revision,    as run 25  +0.505 ns   0       +0.084 ns        0         0      915,347         release 1.2, sections 4
     own skip from the                                      (fast)                                            and 5
     nearest NAND2, record
27   base without spares,    as run 25  not judged  -       -                0         0      -               release 1.2, section 5
     scratch clone, power
     only (27.279 mW)
28   release run, three      release    +0.573 /    0       +0.084 ns        0         0      913,968 /       release 1.2, section 5
     revisions, clean        1.2        +0.572 /            (fast)                            915,347 /
     clone of ``46d24d2``               +0.505 ns                                             915,347
29   compact derivative,     release    +0.507 ns   0       -                4,        -      908,209         release 1.3, section 2
     margin 0.10, global     1.2        (flow)                               Metal4
     route
30   as 29, blockage beside  as 29      +0.117 ns   0       -                3         -      903,138         release 1.3, section 2
     fb_ram, global route               (flow)
31   margin 0.15, routed,    as 29      -0.134 ns   -0.280  +0.071 ns        0         0      -               release 1.3, sections
     sign-off slack and                                     (fast)                                            2 and 3
     power (27.039 mW)
32   as 31 with the          as 29      +0.593 ns   0       -                2         -      899,460         release 1.3, section 2
     blockage, global route             (flow)
33   spare clocks after the  as 29      +0.350 ns   0       +0.091 ns        0         0      -               release 1.3, sections
     tree, setup repair                                     (fast)                                            3 and 4
     after routing, power
     26.986 mW
34   spare clocks at the     as 29      +0.273 ns   0       +0.113 ns        0         0      -               release 1.3, section 4
     nearest pin, routed                (flow)              (flow)
35   as 34 with leaf copies  as 29      +0.279 ns   0       +0.121 ns        0         0      -               release 1.3, section 4
     beyond 100 um, routed              (flow)              (flow)
36   spare clocks at the     as 29      +0.395 ns   0       +0.120 ns        0         0      -               release 1.3, section 4
     region mean, routed                (flow)              (flow)
37   spares as sinks, setup  as 29      +0.174 ns   0       +0.068 ns        0         0      909,270         release 1.3, section 5
     repair after routing,                                  (fast)
     record run
38   release run, four       release    +0.573 /    0       +0.084 /         0         0      913,968 /       release 1.3, section 6
     levels, clean clone of  1.3        +0.572 /            +0.084 /                          915,347 /
     ``924aa57``                        +0.505 /            +0.084 /                          915,347 /
                                        +0.174 ns           +0.068 ns                         909,270
                                                            (fast)
39   speed grade, first      release    -0.258 ns   -       (tree not        0, 0, 0,  -      -               release 1.4, section 2
     synthesis, placement    1.3 with   (global             judged)          1
     and global route at     ECO        route)
     8.267 ns                patches
40   read registers moved    as 39      -           -       skew 1.28 to     -         -      -               release 1.4, section 2
     to later tree nets,                                    1.45 ns,
     tree stage                                             insertion up to
                                                            3.1 ns
41   capture buffers, SRAM   as 39      -0.201 ns   -10.58  +0.112 ns        not kept  -      -               release 1.4, section 3
     join by arrival,                                       (fast)
     routed
42   placement region for    as 39      -0.879 ns   -27.60  +0.126 ns        not kept  -      -               release 1.4, section 2
     the stream registers,              (flow)              (flow)
     routed
43   stream registers        as 39      -0.145 ns   -8.29   +0.060 ns        not kept  -      -               release 1.4, section 3
     beside pins, capture
     lag bounded, routed
44   SRAM clock buffers,     as 39      -0.161 ns   -2.72   +0.032 ns        not kept  -      -               release 1.4, section 3
     routed
45   product registers'      as 39      -0.208 ns   -2.22   +0.051 ns        9, 0, 1,  -      -               release 1.4, section 3
     clock one buffer                                                        0
     later, routed
46   cut resistance of the   as 39      -0.223 ns   -1.99   +0.091 ns        not kept  -      -               release 1.4, section 3
     LEF in estimates and
     extraction
47   hold cells of failing   as 39      -0.223 ns   -1.71   +0.034 ns        not kept  -      -               release 1.4, section 3
     paths redone after
     routing
48   SRAM lead 0.25 ns with  as 39      +0.086 ns   0       +0.047 ns        5, 0, 3,  0      -               release 1.4, section 3
     rejoin, routed                                                          2
49   record run of the       as 39      +0.086 ns   0       +0.047 ns        5, 0, 3,  0      941,793         release 1.4, section 4
     speed grade, SIGNOFF                                   (fast, shift)    2
     PASS
50   release run, five       release    +0.086 ns   0       +0.047 ns        5, 0, 3,  0      941,793 (speed  release 1.4, section 7
     levels, clean clone of  1.4        (speed              (speed grade)    2                grade)
     ``cfac5dc``                        grade)
51   first tree of the       paired     +0.748 ns   0       +0.149 ns        1 edge    -      -               release 1.5, section 3
     2048x64 derivative                 (global             (fast)
                                        route)
52   clock gates moved to    as 51      -           -       -                0         -      -               release 1.5, section 3
     their registers
53   write data gated by     paired,    +0.681 ns   0       +0.147 ns        0         -      928,679         release 1.5, section 3
     byte                    write      (global             (fast)                            (global route)
                             data by    route)
                             byte
54   SRAM clock buffers,     as 53      +0.384 ns   0       +0.099 ns        0         not    -               release 1.5, section 3
     routed, sign-off                                       (fast)                     run
     stopped before DRC
55   SRAM clock lead         as 53      +0.365 ns   0       +0.090 ns        0         -      -               release 1.5, section 3
     0.15 ns, routed                                        (fast)
56   record run of the       as 53      +0.365 ns   0       +0.090 ns        0         0      926,449         release 1.5, section 4
     2048x64 derivative,                                    (fast)
     SIGNOFF PASS
57   release attempt, six    release    -           -       -                -         -      -               release 1.5, section 7
     levels at once, ECO     1.5
     revision's run stopped  candidate
     out of memory
58   release run, six        release    +0.365 ns   0       +0.090 ns        0         0      926,449         release 1.5, section 7
     levels, clean clone of  1.5        (2048x64)           (2048x64)                         (2048x64)
     ``bc42585``
59   release attempt, six    release    -           -       -                -         -      -               release 1.6, section 6
     levels, stopped after   1.6
     60 s (view rule order)
60   release attempt,        release    -           -       -                -         -      -               release 1.6, section 6
     stopped by hand in      1.6
     layout
61   release run, six        release    +0.573 ns   0       +0.084 ns        0         0      913,968         release 1.6, section 6
     levels with view        1.6        (base)              (base, fast)                      (base)
     checks, clean clone of
     ``d107795``
62   own checks of the six   release    -           -       -                -         -      -               release 1.7, section 2
     levels, development     1.7
     build, views rebuilt
63   release run, six        release    +0.573 ns   0       +0.084 ns        0         0      913,968         release 1.7, section 2
     levels with power and   1.7        (base)              (base, fast)                      (base)
     current checks, clean
     clone of ``738b0e7``
64   GDS, power, glitch      release    not run     -       not run          -         -      913,970         glitch recovery, section 2
     check (fails, as it     1.7
     must), base
65   GDS, power, glitch,     1.7,       not run     -       not run          -         -      923,770         glitch recovery, section 2
     base                    switching
                             priced
66   GDS, power, slack,      new RTL    -0.010 ns   -0.010  +0.085 ns        -         -      919,180         glitch recovery, section 2
     glitch, base
67   the same                new RTL,   +0.446 ns   0       +0.095 ns        -         -      916,940         glitch recovery, section 2
                             switching
                             priced
68   the same                new RTL,   +0.709 ns   0       +0.098 ns        -         -      910,290         glitch recovery, section 2
                             high
                             effort
69   the same                run 67,    +0.017 ns   0       +0.086 ns        -         -      912,740         glitch recovery, section 2
                             high
                             effort,
                             without
                             half-band
                             select
70   full sign-off of the    head       +0.709 ns   0       +0.098 ns        -         0      910,290         glitch recovery, section 7
     base at the head,       (run 68's
     SIGNOFF FAIL on rtl     layout)
71   full sign-off of the    head       -0.051 ns   -0.452  -                -         -      -               glitch recovery, section 7
     speed grade at the
     head, SIGNOFF FAIL on
     rtl and slack
72   GDS, sign-off RTL,      head with  +0.457 ns   0       +0.080 ns        -         -      908,610         glitch recovery, section 7
     power and slack, base   per-lane
                             pairs
73   GDS of six levels,      head with  +0.122 ns   0       +0.092 ns        0         0      914,708         PN and reset repair, section 5
     partial sign-off with   PN and     (base)              (base)                            (base)
     record, glitch checks,  reset
     development build       repairs
74   GDS, base and ECO,      run 73,    +0.354 ns   0       +0.085 ns        0         0      907,270         PN and reset repair, section 4
     slack given for area,   slack for
     not kept                area
75   closure run, six        head       +0.122 ns   0       +0.092 ns        0         0      914,708         PN and reset repair, section 6
     levels, clean clone     0774a1c    (base)              (base)                            (base)
     base, compact, 2048x64
     SIGNOFF PASS
76   full sign-off of the    head,      +0.110 ns,  0,      +0.087 ns        0         0      about 916,200   PN and reset repair, section 6
     two ECO revisions       ECO reset  -0.839 ns   -1.393  (ECO)                             (ECO)
     after the reset fix,    mended
     development build
77   full sign-off of the    head,      +0.109 ns   0       +0.086 ns        0         0      916,203         PN and reset repair, section 7
     second revision,        read-back
     development build       near its
                             gate
78   ECO and second          head, ECO  +0.108 ns   0       +0.086 ns        0         0      916,190         PN and reset repair, section 7
     revision with no ECO    margin 0
     setup margin, partial
     sign-off with record
79   closure run, six        head       +0.122 ns   0       +0.092 ns        0         0      914,708         PN and reset repair, section 8
     levels, clean clone     69fd315    (base)              (base)                            (base)
     five levels SIGNOFF
     PASS, speed grade FAIL
     on slack
80   speed grade and         head       +0.003 ns   -       -0.268 ns        0         -      -               speed grade symbol input
     release 1.7's speed     1369069,   (flow)              (flow, slow)                                      window, sections 1 and 2
     grade rebuilt,          738b0e7
     development build
81   speed grade, logic      logic      -0.038 ns   -       -0.014 ns        0         -      -               speed grade symbol input
     kept at global route,   kept at                        (shift)                                           window, section 4
     partial slack run       global
                             route
82   speed grade, first      hold       -0.022 ns   -       +0.007 ns        0         -      -               speed grade symbol input
     hold trade, partial     trade,                                                                           window, section 4
     slack run               0.05/0.05
83   speed grade, one        0.04/0.03  -0.004 ns   -       +0.012 ns        0         -      -               speed grade symbol input
     change at a time,                                                                                        window, section 4
     partial slack run
84   speed grade, margins    0.07/      +0.017 ns   -       +0.018 ns        0         -      -               speed grade symbol input
     beyond sym_ready's      0.045      (flow)              (flow, fast)                                      window, section 4
     window, not kept
85   speed grade, margins    0.055/     +0.002 ns   0       +0.009 ns        0         -      -               speed grade symbol input
     0.055 / 0.035 ns,       0.035                          (shift)                                           window, section 4
     partial slack run
86   speed grade, hold       hold       +0.010 ns   -       +0.020 ns        0         -      -               speed grade symbol input
     repair to 0 ns, not     repair 0   (flow)              (flow, fast)                                      window, section 4
     kept
87   speed grade, full       82f65a2    +0.002 ns   0       +0.009 ns        0         0      935,053         speed grade symbol input
     sign-off with record,                                  (shift)                                           window, section 5
     SIGNOFF PASS
88   closure run, six        9cb1407    +0.122 ns   0       +0.092 ns        0         0      914,708         speed grade symbol input
     levels, clean clone,               (base),             (base),                           (base),         window, section 5
     all six SIGNOFF PASS               +0.002 ns           +0.009 ns                         935,053
                                        (speed              (speed                            (speed
                                        grade)              grade)                            grade)
===  ======================  =========  ==========  ======  ===============  ========  =====  ==============  ==============================

Run 1 is the flat synthesis at 65 taps with ideal clocks. Run 2 overflowed at
the mouths of the buffer rows and led to the 200 um column gap. Run 4 failed
the crossings check in shift mode and the RTL comparison, on register names of
two-dimensional arrays. Run 5 is the layout after the synthesis naming fix,
run 6 its sign-off, which failed only the record check for lack of the
figures file, and run 7 the same run with ``--record``, which ended SIGNOFF
PASS. Run 8 is the same sign-off in a clean clone of commit ``03240b4``,
on a routed DEF identical to that of run 7. It ended SIGNOFF PASS with the
same figures, and its layout, parasitics and IR outputs are what the
adaptation loop record and the ports, hold and IR record read. Run 9 is the
last of the ECO rounds on the routed base, and run 10 the full sign-off of the
ECO revision with ``--record``, which ended SIGNOFF PASS. Run 11 is the
release run, ``make signoff`` with the release bars on both revisions in a
clean clone, which ended SIGNOFF PASS on both with every own check passing.

Runs 12 to 19 belong to release 1.1, the power recovery. Run 12 measured the
power of release 1.0 and of two clock trees with larger leaf clusters, which
used more power. Run 13 added the first clock gates. Run 14, with every gate,
failed the sign-off RTL reading on arrays written under several gated clocks
and one clock pin's slew, and the project's clock check found 0.609 ns of
skew. Run 15 split the widest gates and took the arrays apart, so the skew
fell to 0.570 ns, but the ECO stage missed setup by 1.76 ns on the guard's
write enable and the IO placer had moved the pins. Run 16 judged that layout
in full, with mutants at 28 of 30 and 18 of 20. Run 17 placed every pin at
its release 1.0 place and rebuilt both revisions with the repaired ECO stage.
Run 18 is ``make signoff`` with ``--record`` on that layout, which ended
SIGNOFF PASS on both revisions with every own check passing. Run 19 is the
release run of release 1.1, ``make signoff`` with the release bars in a clean
clone, which ended SIGNOFF PASS on both with every own check passing.

Runs 20 onward belong to release 1.2, the spare cells and the second ECO
revision. Run 20 placed the spare set as reviewed, whose area left too little
for the ECO revision, and run 21 the smaller set of the release. Runs 22 to 24
mapped the successor hold onto spares: the first mapping missed setup at
sign-off, the second met it but failed the equivalence and RTL comparisons on
a value that the RTL leaves free and on the spare registers' names, and the
third passed both. Run 25 is ``make signoff`` with ``--record`` on the three
revisions, which ended SIGNOFF PASS on each with every own check passing. Run
26 moved the own-skip NAND2 nearer the clip compare and repeated the second
ECO revision's record run. Run 27 built the same netlist without spares in a
scratch clone to measure what the set costs in power. Run 28 is the release
run of release 1.2, ``make signoff`` with the release bars in a clean clone,
which ended SIGNOFF PASS on the three revisions with every own check passing.

Runs 29 onward belong to release 1.3, the compact derivative. Runs 29 to 32
judged the floorplan at global route: the base's placement margin overflowed
beside fb_ram, a partial blockage there moved the overflow to a column gap's
corner, and a margin of 0.15 routed with no overflow. Run 31 missed setup at
sign-off on the stream inputs, which a setup repair after routing fixed in
run 33. Runs 33 to 36 kept the spare registers off the tree builder and
joined them afterwards in three ways, which either broke the clock slew
limit at the spares or left 0.58 to 0.61 ns of skew. Run 37 keeps the spares
as sinks with the setup repair and is the derivative's record run. Run 38
is the release run of release 1.3, ``make signoff`` with the release bars
in a clean clone, which ended SIGNOFF PASS on the four levels with every own
check passing.

Runs 39 onward belong to release 1.4, the speed grade at 8.267 ns. Run 39
gave the budget of the plan. Runs 40 to 42 were dropped: moving the SRAMs'
read registers on the tree broke the skew or the insertion limit, the first
routed attempt broke the SRAM clock pins' slew, and a placement region for
the stream registers displaced buf2_ram0's read registers. Runs 43 to 48 each
kept one fix and were judged by sign-off's timing groups, and run 48 closed
setup. The global routes of runs 41 to 47 were not kept. The overflow of run
45 is that of its settings rebuilt with the scripts of run 48 (record,
section 2). Run 49 is the speed grade's record run. Run 50 is the release
run of release 1.4, ``make signoff`` with the release bars in a clean clone,
which ended SIGNOFF PASS on the five levels with every own check passing.

Runs 51 onward belong to release 1.5, the derivative with 2048x64 buffers.
Runs 51 to 53 judged its clock tree at global route, which never
overflowed: the channel between buf2 and the north row got no tap because
the placer had drawn its clock gates east, the write data registers hung on
one gate each along a whole pin edge, and buf2's clock pin slowed a weak
tree driver's net. Run 54 added the speed grade's SRAM clock buffers and was
routed, and its sign-off passed every check that ended before it was stopped
for run 55, which lowered the SRAM clock lead to 0.15 ns. Run 56 is the
derivative's record run. Run 57, the first release attempt, judged the six
levels at once and ran out of memory. Run 58 is the release run of release
1.5, ``make signoff`` with the release bars in a clean clone, three levels at
a time, which ended SIGNOFF PASS on the six levels with every own check
passing.

Runs 59 onward belong to release 1.6, the hand-off views checked against the
routed layouts, with no layout change. Run 59, the first release attempt,
stopped after a minute because the rule that writes each mode's SDC named the
views' parasitics before the makefile defined them, which only a clean build
shows. Run 60 was stopped by hand to take in the stand-alone SDC check's
derived limit. Run 61 is the release run of release 1.6, ``make signoff``
with the release bars in a clean clone, which ended SIGNOFF PASS on the six
levels with every own check passing, the view checks among them.

Runs 62 onward belong to release 1.7, power with glitches and current
density, with no layout change. Run 62 ran the own checks of the six levels
in a development build, whose stale views were rebuilt before the checks
passed. Run 63 is the release run of release 1.7, ``make signoff`` with the
release bars in a clean clone, which ended SIGNOFF PASS on the six levels
with every own check passing, the current-density check among them.

Runs 64 onward change the RTL of three units to cut glitch power
(specification, section 18.4). Run 64 rebuilt release 1.7 on this machine,
gave its power and glitch figures again and showed the new glitch targets
failing. Runs 65 to 69 are the attempts on the base, of which run 68 is the
head's design. The ECO stage failed on its base, so no release run followed.
Runs 70 and 71 are full sign-off runs of the base and the speed grade at the
head. Both failed sign-off's RTL check on the filter's pair registers, which
the head then changed, and the speed grade also failed setup.

Runs 73 onward repair the PN headers and the converter reset's assertion and
lay every level out again. Run 73 is the development build with sign-off's
partial runs, which wrote the record, and the glitch checks. Run 74 gave
placement's slack back for area, met the ECO revisions' cell-area goal and
broke the second revision's metal-only route, so it was not kept. Run 75 is
``make signoff`` in a clean clone of ``0774a1c``. Run 76 is full sign-off of
the two ECO revisions after their reset source was mended. Run 77 is the
second revision's sign-off after its read-back gates moved, and run 78 the
ECO stage without setup margin, which met the cell-area goal. Run 79 is the
closure run in a clean clone of ``69fd315``.

Runs 80 onward mend the speed grade's symbol inputs, whose layout in runs
73 and 79 missed hold in shift mode. Run 80 rebuilt the speed grade at
``1369069`` and release 1.7's at ``738b0e7`` and found the cause, a cone
that setup repair at global route had rebuilt from the middle of the
symbol valid's hold chain. Runs 81 to 86 were laid out from the tree stage
or global route in the development build. Where a figure is marked flow it
is the flow's after routing, since no sign-off run was made on that layout;
the other figures of runs 81 to 86 are partial sign-off runs of the slack
check, which read no TNS. Run 87 is the speed grade's full sign-off with
``--record`` at ``82f65a2``, and run 88 the closure run, ``make signoff``
with the release bars in a clean clone of ``9cb1407`` with an empty HOME,
in which all six levels ended SIGNOFF PASS.
