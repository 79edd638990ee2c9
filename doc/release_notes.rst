..
   ------------------------------------------------------------------------------
   release_notes.rst    releases of turtledove_exc and their figures
   ------------------------------------------------------------------------------

############################
turtledove_exc release notes
############################

1 Releases
==========

turtledove_exc is released as one commit for all its levels. The release run of
each release is one ``make signoff THREADS=8`` in a clean clone of that commit,
beside the locked limits so that the lock is compared, with an empty HOME. It
rebuilds every level from the sources to GDS, pictures and views, judges each
with the sign-off command's release bars and then runs the own checks of every
level. Every release stays buildable at its commit, and its records are as they
were. The releases are listed below, with their release runs as numbered in the
run table (turtledove_exc runs).

=======  =========  ===========  ======================================  ========
Release  Commit     Release run  Levels                                  Time
=======  =========  ===========  ======================================  ========
1.0      e772bf2    11           turtledove_exc, turtledove_exc_eco      41 min
1.1      459bf4b    19           turtledove_exc, turtledove_exc_eco      44 min
1.2      46d24d2    28           the above and turtledove_exc_eco2       40 min
1.3      924aa57    38           the above and turtledove_exc_compact    48 min
1.4      cfac5dc    50           the above and turtledove_exc_fast       45 min
1.5      bc42585    58           the above and turtledove_exc_mem        55 min
1.6      d107795    61           the same six levels, views checked      64 min
1.7      738b0e7    63           the same six levels, power and current  154 min
=======  =========  ===========  ======================================  ========

Every release run ended SIGNOFF PASS for each of its levels, and every own
check passed. The routed DEF of each level, as the release runs rebuilt it, is
listed below. A level whose DEF did not change between releases was rebuilt to
the same checksum by each later release run.

======================  ===========  ================================
Level                   Releases     Routed DEF (md5)
======================  ===========  ================================
turtledove_exc          1.0          d885ff9bee8198a5766da82fda6a16f1
turtledove_exc          1.1          114557b12dbc291aa3200ec2d269b036
turtledove_exc          1.2 to 1.6   e3070b3640c2981023c3f84cad3566c4
turtledove_exc_eco      1.0          83323adab245ebdc670258f325f68c96
turtledove_exc_eco      1.1          66932a0ce00be0684406ab243fbc8e66
turtledove_exc_eco      1.2 to 1.6   1e9279653145b6da307dd97714267b4f
turtledove_exc_eco2     1.2 to 1.6   16dd053e5cbed61f09c161300c76916d
turtledove_exc_compact  1.3 to 1.6   71375c20ee8ac1f79bc0e00ece681bbc
turtledove_exc_fast     1.4 to 1.6   78755017f4d660da145dc999fef2ccc0
turtledove_exc_mem      1.5 and 1.6  baa9d9cfa7d67d5ae4975b04949da320
======================  ===========  ================================

Sections 3 to 7 list the figures of each release's new levels. Those of
release 1.1 come from its release run, and the later ones from the record run
of each new level, which the release run reproduced. The limit column holds the
locked limit of that level. Insertion, skew, pin and spare figures come from
the own checks on the record layout, and the others from sign-off, as the
source column names.

2 Release 1.0
=============

Release 1.0 is commit ``e772bf2`` with two levels, the base (turtledove_exc)
and the ECO revision (turtledove_exc_eco), which adds the clip guard
(CLIP_GUARD, interface section 13.6) by a functional ECO on the routed base.
Its release run (run 11) built both revisions, judged them side by side and ran
the own checks of both, in 41 minutes. It ended SIGNOFF PASS for turtledove_exc
(30 checks) and turtledove_exc_eco (32 checks), and every own check passed. Its
figures are in the sign-off record, section 6.

The records of release 1.0 are the sign-off record, the ECO record, the
adaptation loop record, the ports, hold and IR record and rows 1 to 11 of the
run table.

3 Release 1.1
=============

Release 1.1 is commit ``459bf4b``. It recovers power at the outline, pins and
grid of release 1.0 and is a drop-in replacement for it, with the same function
and timing targets. The power plan's 216 clock gates replace release 1.0's 85,
and every signal pin sits at its release 1.0 place.

The release run (run 19) rebuilt both revisions from the sources to GDS,
pictures and views, judged them with the release bars side by side and ran the
own checks of both, in 44 minutes. It ended SIGNOFF PASS for turtledove_exc (30
checks) and turtledove_exc_eco (32 checks), with the power and area goals
judged, and every own check passed. Its figures and routed DEFs equal those of
the record run before it (run 18). Until the work on release 1.2 began, later
commits added records and documents only.

The figures of the release run are listed below. The goals of release 1.1 were
at most 31.6 mW and 916,200 um2 (release 1.1 record, section 3).

===============================  ======================  ==========================  ==========================
Figure                           turtledove_exc          turtledove_exc_eco          Source
===============================  ======================  ==========================  ==========================
power, typical, workload         27.28 mW                27.31 mW                    power, goals
standard-cell area               907,492 um2             908,844 um2                 placement, goals
setup, func, slow                +0.461 ns               +0.463 ns                   slack
reset bound in shift mode        +1.034 ns               +1.038 ns                   slack
hold, fast                       +0.094 ns               +0.088 ns                   slack
loop paths, no exception         -                       guard's write enable        ``make loop-timing``
                                                         +1.129 ns
loop trace, cycle-exact          4,096 pairs             7,168 pairs                 ``make unit``,
                                                                                     ``make eco-unit``
core_clk insertion, slow         2.123 ns                2.123 ns                    ``make clock-check``
core_clk skew, slow              0.524 ns                0.525 ns                    ``make clock-check``
outline and die area             2535.84 x 1958.04 um,   same (frozen)               goals, frozen
                                 4,965,276 um2
pins, sides, order, shapes       equal to release 1.0    equal to release 1.0        ``make lef-pins``
signal layers                    Metal1 to Metal5        Metal1 to Metal5            routing
static IR drop, VDD and VSS      0.056%, 0.048%          0.056%, 0.048%              ir
DRC, LVS                         DRC 0, LVS pass         DRC 0, LVS pass             drc, lvs
underruns                        0                       0                           test=workload
cycles per sample                3.000                   3.000                       test=capacity
coverage, lines and branches     99.3%, 98.5%            99.4%, 98.5%                coverage
mutants, all and control         28 of 30, 18 of 20      28 of 30, 19 of 20          mutants
ECO cells added plus moved       -                       174 added                   frozen, goals
frozen items                     -                       held, with the five new     frozen
                                                         clock sinks and the 57
                                                         removed cells as listed
                                                         exceptions
cells after synthesis            42,871                  +174, -57                   synthesis log
CI (``make ci``), THREADS=4      15 min 19 s for both    (included)                  release 1.1 record,
                                                                                     section 5
===============================  ======================  ==========================  ==========================

The records of release 1.1 are the power record, the release 1.1 record and
rows 12 to 19 of the run table.

4 Release 1.2
=============

Release 1.2 adds spare cells to the base and a third revision,
turtledove_exc_eco2, which makes the clip guard's successor hold a run-time
option (CLIP_GUARD bit 5) by a metal-only change on those spares. The base
carries 17 dense spare clusters around the loop, the gain tables and the
control registers, each with a scan register, and 37 sparse ones over the other
rows. The set was planned in the specification (section 11.5) and reviewed
(design review, section 5) before it was judged.

The base stays a drop-in for release 1.1. The outline, the pins (equal to
release 1.0's, shape for shape), the grid and feed points, the SRAMs and the
port budgets are unchanged, and every timing target holds. The second ECO
revision connects 11 spare cells (two registers, two NAND2, two AOI21, two
inverters, two MUX2 and a NOR2) and reroutes 28 nets on Metal1 to Metal3 only,
so the masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Every cell
and place, the clock tree and Metal4, Via3, Via4, Metal5, TopVia1 and TopMetal1
are held by sign-off's frozen check against the ECO revision.

Release 1.2 is commit ``46d24d2``. Its release run (run 28) rebuilt the three
revisions from the sources to GDS, pictures and views, judged them with the
release bars side by side and ran the own checks of all three, in 40 minutes.
It ended SIGNOFF PASS for turtledove_exc (30 checks), turtledove_exc_eco (32
checks) and turtledove_exc_eco2 (31 checks), with the power and area goals
judged, and every own check passed (release 1.2 record, section 5). Its figures
equal those of the record runs (runs 25 and 26), whose figures the release
commit carries in runs/signoff.csv, and its routed DEFs equal theirs. Until the
work on release 1.3 began, later commits added records, documents and the spare
handling of the own equivalence targets, which ``make signoff`` does not run.

The figures of the three revisions are listed below. Run 25, ``make signoff``
with ``--record`` on the release 1.2 layout, gave the base's and the ECO
revision's. The second ECO revision's come from its own record run (run 26),
after its last change.

===============================  ======================  ========================  ========================  ========================  ======================
Figure                           Limit                   turtledove_exc            turtledove_exc_eco        turtledove_exc_eco2       Source
===============================  ======================  ========================  ========================  ========================  ======================
power, typical, workload         at most 28.0 mW         27.935 mW                 27.962 mW                 27.963 mW                 power, goals
standard-cell area               at most 916,200 um2     913,968 um2               915,347 um2               915,347 um2               placement, goals
setup, func, slow                slack >= 0 at 9.708 ns  +0.573 ns                 +0.572 ns                 +0.505 ns                 slack
reset bound in shift mode        slack >= 0 at 9.7 ns    +0.841 ns                 +0.834 ns                 +0.834 ns                 slack
hold, slow and fast, both modes  slack >= 0              +0.084 ns (fast)          +0.084 ns (fast)          +0.084 ns (fast)          slack
loop paths, no exception         slack >= 0              +1.454 ns setup,          write enable +0.841 ns    write enable +0.504 ns,   ``make loop-timing``
                                                         +0.221 ns hold (fast)                               successor paths           on the record folders
                                                                                                             +4.789 ns setup and
                                                                                                             +0.770 ns hold (fast),
                                                                                                             previous-skip register
                                                                                                             +2.380 ns setup and
                                                                                                             +0.373 ns hold (fast)
loop trace, cycle-exact          every pair at its       4,096 pairs               7,168 pairs               10,240 pairs              CI
                                 cycle                   (``make unit``)           (``make eco-unit``)       (``make eco2-unit``)
core_clk insertion, slow         at most 2.7 ns          2.112 ns                  2.113 ns                  2.113 ns                  ``make clock-check``
core_clk skew, slow              at most 0.6 ns          0.453 ns                  0.453 ns                  0.453 ns                  ``make clock-check``
outline and die area             1.3:1, at most          2535.84 x 1958.04 um,     same (frozen)             same (frozen)             goals, frozen
                                 4,965,300 um2           4,965,276 um2
pins, sides, order, shapes       those of release 1.0    equal                     equal                     equal                     ``make lef-pins``
spare set                        specification 11.5      17 dense (within 250 um   untouched                 11 used, the rest         ``make spare-check``
                                                         of every loop, table and                            untouched
                                                         control register, 236 um
                                                         worst), 37 sparse (every
                                                         row point within 280 um,
                                                         267 um worst)
signal layers                    Metal1 to Metal5        Metal1 to Metal5          Metal1 to Metal5          Metal1 to Metal5, change  routing, frozen
                                                                                                             on Metal1 to Metal3
static IR drop, VDD and VSS      at most 3%              0.056%, 0.111%            0.056%, 0.111%            0.056%, 0.111%            ir
DRC, LVS                         clean                   DRC 0 (density not        same                      same                      drc, lvs
                                                         checked), LVS pass
underruns, nominal clocks        0                       0                         0                         0                         test=workload
cycles per sample                at most 3.4 at          3.000                     3.000                     3.000                     test=capacity
                                 conv_clk 27.8 ns
coverage, lines and branches     at least 90%            99.3%, 98.5%              99.4%, 98.5%              99.4%, 98.5%              coverage
mutants, all and control         26 of 30, 14 of 20      28 of 30, 18 of 20        28 of 30, 19 of 20        28 of 30, 19 of 20        mutants
ECO cells added plus moved       at most 250             -                         175 added, 0 moved (57    0 added, removed, moved   frozen, goals
                                                                                   removed)                  or resized
frozen items                     clock tree, macros,     -                         held, with the five new   every cell and place,     frozen
                                 grid, pins, outline                               clock sinks and 57        clock tree, pins,
                                                                                   removed cells as listed   outline, Metal4 to
                                                                                   exceptions                TopMetal1
cells                            about 35,000 planned    42,863 after synthesis,   +175, -57                 11 spare cells used       synthesis log
                                 (limit 70,000)          426 spare cells
CI (``make ci``), THREADS=4      about 20 minutes        12 min 25 s for all       (included)                (included)                release 1.2 record,
                                                         three                                                                         section 6
===============================  ======================  ========================  ========================  ========================  ======================

The setup figures are at slow_1p08V_125C with 5% OCV and 0.29 ns of
uncertainty, in every table of these notes. The records of release 1.2 are the
release 1.2 record and rows 20 to 28 of the run table.

5 Release 1.3
=============

Release 1.3 adds the compact derivative, turtledove_exc_compact. It is the
base's netlist, function and spare set laid out again in a die of 2329.92 x
1799.28 um (4,192,178 um2, limit 4,200,000 um2) at 1.3:1, for a cost-reduced
chip, with every timing, port, clock, IR-drop, power and cell-area target of
the base. The limits of turtledove_exc_compact equal the base's but for the die
area. Its plan is in the specification (section 14) and was reviewed before
placement (design review, section 6). The same scripts build both outlines. The
compact derivative's settings are in flow/compact.mk, its build folder is
build/compact/, and its pins are the release 1.0 pins mapped onto the shorter
edges in the same order, layers and shapes. The three released revisions
rebuild to the DEFs of release 1.2. Its runs, the floorplan ideas judged at
global route, and the cause of the spare set's clock-tree cost in release 1.2
are in the release 1.3 record, and its layout picture is
runs/compact_layout.jpg.

Release 1.3 is commit ``924aa57``. Its release run (run 38) rebuilt the three
revisions and the compact derivative from the sources to GDS, pictures and
views, judged the four with the release bars side by side and ran the own
checks of all four, in 48 minutes. It ended SIGNOFF PASS for turtledove_exc (30
checks), turtledove_exc_eco (32 checks), turtledove_exc_eco2 (31 checks) and
turtledove_exc_compact (30 checks), with the power, area and die-area goals
judged, and every own check passed (release 1.3 record, section 6). Its figures
equal those of the record runs, and its routed DEFs equal the working tree's,
the three revisions' those of release 1.2 and the compact derivative's that of
its record run. Until the work on release 1.4 began, later commits added
records and documents only.

The figures of turtledove_exc_compact come from its own record run (run 37) and
its own checks on that layout, and are listed below.

===============================  ==========================  ====================================  ==========================
Figure                           Limit                       turtledove_exc_compact                Source
===============================  ==========================  ====================================  ==========================
power, typical, workload         at most 28.0 mW             27.063 mW                             power, goals
standard-cell area               at most 916,200 um2         909,270 um2                           placement, goals
setup, func, slow                slack >= 0 at 9.708 ns      +0.174 ns                             slack
reset bound in shift mode        slack >= 0 at 9.7 ns        +2.300 ns                             slack
hold, slow and fast, both modes  slack >= 0                  +0.068 ns (fast)                      slack
loop paths, no exception         slack >= 0                  +1.472 ns setup, +0.220 ns hold       ``make loop-timing`` on
                                                             (fast)                                the record folder
loop trace, cycle-exact          every pair at its cycle     same netlist as the base              CI
core_clk insertion, slow         at most 2.7 ns              2.015 ns                              ``make clock-check``
core_clk skew, slow              at most 0.6 ns              0.486 ns                              ``make clock-check``
outline and die area             1.3:1, at most              2329.92 x 1799.28 um, 4,192,178 um2   goals
                                 4,200,000 um2
pins, sides, order, shapes       those of release 1.0        sides, order, layers and shapes       ``make lef-pins``
                                                             equal, places mapped onto the
                                                             shorter edges
spare set                        specification 11.5          14 dense (242 um worst), 30 sparse    ``make spare-check``
                                                             (266 um worst)
signal layers                    Metal1 to Metal5            Metal1 to Metal5                      routing
static IR drop, VDD and VSS      at most 3%                  0.060%, 0.059%                        ir
DRC, LVS                         clean                       DRC 0 (density not checked), LVS      drc, lvs
                                                             pass
underruns, nominal clocks        0                           0                                     test=workload
cycles per sample                at most 3.4 at conv_clk     3.000                                 test=capacity
                                 27.8 ns
coverage, lines and branches     at least 90%                99.35%, 98.47%                        coverage
mutants, all and control         26 of 30, 14 of 20          28 of 30, 18 of 20                    mutants
ECO cells added plus moved       at most 250                 - (no ECO)                            -
cells                            about 35,000 planned        42,863 after synthesis, 348 spare     synthesis log
                                 (limit 70,000)              cells
CI (``make ci``), THREADS=4      about 20 minutes            13 min 1 s for all four levels        release 1.3 record,
                                                                                                   section 6
===============================  ==========================  ====================================  ==========================

The records of release 1.3 are the release 1.3 record and rows 29 to 38 of the
run table.

6 Release 1.4
=============

Release 1.4 adds the speed grade, turtledove_exc_fast, with core_clk at
120.96 MHz (8.267 ns, four times the converter clock, so that one PLL can feed
both). It carries the second ECO revision's function and the base's spare plan,
outline, pins, grid and scan ports, and every other target of the base. Its
limits differ from the base's in the period (8.267 ns), the reset and crossing
bounds (8.26 ns), power (at most 33.0 mW) and cell area (at most
1,000,000 um2). No RTL was changed. It is built from the second revision's
sources at the shorter period, with its settings in flow/fast.mk and its build
folder build/fast/. Its plan is in the specification (section 15) and its
review in the design review (section 7).

The record run (run 49, on commit ``054d279``) ended SIGNOFF PASS (29 checks)
with setup +0.086 ns, hold +0.047 ns, 29.658 mW and 941,793 um2, and its own
checks passed. The routed speed grade would just close at 8.181 ns. The runs,
the attempts at global route with their congestion maps, and the fixes are in
the release 1.4 record, and its layout picture is runs/fast_layout.jpg. Two
bench runs of the speed grade keep the base's ratio of the clocks, because at
8.267 ns the registers run's commit race no longer straddles its block and the
capacity run's converter no longer outpaces the core (section 9). The four
released levels rebuild to the routed DEFs of release 1.3.

Release 1.4 is commit ``cfac5dc``. Its release run (run 50) rebuilt the five
levels from the sources to GDS, pictures and views, judged them with the
release bars side by side and ran the own checks of all five, in 45 minutes. It
ended SIGNOFF PASS for turtledove_exc (30 checks), turtledove_exc_eco (32),
turtledove_exc_eco2 (31), turtledove_exc_compact (30) and turtledove_exc_fast
(30), with the power, area and die-area goals judged, and every own check
passed (release 1.4 record, section 7). Its figures equal those of the record
runs in runs/signoff.csv, and its routed DEFs equal the working tree's, the
four released levels' those of release 1.3 and the speed grade's that of its
record run. CI (``make ci``, 17 steps) passed in 11 min 39 s on a clean clone
at THREADS=4 with no results of earlier runs at hand. Until the work on
release 1.5 began, later commits added records, documents and a crossing class
in the path-class report.

The figures of turtledove_exc_fast come from its record run (run 49) and its
own checks on that layout, and are listed below.

===============================  ==========================  ====================================  ==========================
Figure                           Limit                       turtledove_exc_fast                   Source
===============================  ==========================  ====================================  ==========================
power, typical, workload         at most 33.0 mW             29.658 mW                             power, goals
standard-cell area               at most 1,000,000 um2       941,793 um2                           placement, goals
setup, func, slow                slack >= 0 at 8.267 ns      +0.086 ns                             slack
reset bound in shift mode        slack >= 0 at 8.26 ns       +0.242 ns                             slack
hold, slow and fast, both modes  slack >= 0                  +0.046 ns (fast, shift)               slack
loop paths, no exception         slack >= 0                  +0.455 ns setup (read select),        ``make loop-timing`` on
                                                             +0.836 ns hold (fast), successor      the record folder
                                                             paths +3.983 ns setup
loop trace, cycle-exact          every pair at its cycle     the second revision's sources         CI
                                                             (``make eco2-unit``)
core_clk insertion, slow         at most 2.7 ns              2.203 ns                              ``make clock-check``
core_clk skew, slow              at most 0.6 ns              0.588 ns                              ``make clock-check``
outline and die area             1.3:1, at most              the base's, 4,965,276 um2             goals
                                 4,965,300 um2
pins, sides, order, shapes       those of release 1.0        equal                                 ``make lef-pins``
spare set                        specification 11.5          16 dense (237 um worst), 38 sparse    ``make spare-check``
                                                             (269 um worst)
signal layers                    Metal1 to Metal5            Metal1 to Metal5                      routing
static IR drop, VDD and VSS      at most 3%                  0.066%, 0.061%                        ir
DRC, LVS                         clean                       DRC 0 (density not checked), LVS      drc, lvs
                                                             pass
underruns, nominal clocks        0                           0                                     test=workload
cycles per sample                at most 3.4                 3.000 (conv_clk 23.674 ns)            test=capacity
coverage, lines and branches     at least 90%                99.36%, 98.50%                        coverage
mutants, all and control         26 of 30, 14 of 20          28 of 30, 19 of 20                    mutants
ECO cells added plus moved       at most 250                 - (no ECO)                            -
cells                            about 35,000 planned        43,523 after synthesis, 420 spare     synthesis log
                                 (limit 70,000)              cells
CI (``make ci``), THREADS=4      about 20 minutes            11 min 39 s for all five levels, on   release 1.4 record,
                                                             a clean clone with no results of      section 6
                                                             earlier runs
===============================  ==========================  ====================================  ==========================

The records of release 1.4 are the release 1.4 record and rows 39 to 50 of the
run table.

7 Release 1.5
=============

Release 1.5 adds the derivative with 2048x64 buffers, turtledove_exc_mem. Each
IFFT buffer is one RM_IHPSG13_1P_2048x64_c2_bm_bist instead of two 1024x64
macros, so the block has five SRAMs, with the second ECO revision's function,
the base's spare plan and every target of the base at 103 MHz. It has its own
outline at 53% of its own first synthesis (2481.60 x 1916.46 um,
4,755,887 um2). Its limits differ from the base's in the die area (at most
4,800,000 um2) and cell area (at most 940,000 um2), and its power is held to at
most 28.0 mW as the base's.

A word holds the points n and n + 1890, and the transform reads and writes
whole words on alternate cycles. A buffer read is captured at the second edge
after it, under a two-cycle multicycle from the three buffer SRAMs to their
read registers, and an assertion in the frame buffer holds that access pattern
in every simulation. The paired units are new files of the same module names in
rtl/paired/, so the base's sources and netlist are untouched. The plan is in
the specification (section 16) and its review in the design review (section 8).
The settings are in flow/mem.mk, and the build folder is build/mem/.

The record run (run 56, on commit ``c7d2958`` with the record files) ended
SIGNOFF PASS (29 checks) with setup +0.365 ns, hold +0.090 ns, 24.779 mW and
926,449 um2, and its own checks passed. The runs and fixes are in the
release 1.5 record, its layout picture is runs/mem_layout.jpg and the
congestion maps of its global routes are runs/mem_congestion_*.jpg. The five
released levels rebuild to the routed DEFs of release 1.4. The speed grade's
commit race at its nominal clocks has a case of its own (section 9).

Release 1.5 is commit ``bc42585``. Its release run (run 58) rebuilt the six
levels from the sources to GDS, pictures and views, judged them with the
release bars three at a time and ran the own checks of all six, in 55 minutes.
It ended SIGNOFF PASS for turtledove_exc (30 checks), turtledove_exc_eco (32),
turtledove_exc_eco2 (31), turtledove_exc_compact (30), turtledove_exc_fast (30)
and turtledove_exc_mem (30), with the power, area and die-area goals judged,
and every own check passed (release 1.5 record, section 7). Its figures equal
those of the record runs in runs/signoff.csv. Its routed DEFs equal the working
tree's, the five released levels' those of release 1.4 and turtledove_exc_mem's
that of its record run. A first attempt that judged the six levels at once ran
the machine out of memory (run 57), so ``make signoff`` now judges three at a
time. CI (``make ci``, 23 steps) passed in 15 min 25 s on a clean clone at
THREADS=4 with no results of earlier runs at hand. Until the work on
release 1.6 began, later commits added records and documents only.

The figures of turtledove_exc_mem come from its record run (run 56) and its own
checks on that layout, and are listed below.

===============================  ==========================  ====================================  ==========================
Figure                           Limit                       turtledove_exc_mem                    Source
===============================  ==========================  ====================================  ==========================
power, typical, workload         at most 28.0 mW             24.779 mW                             power, goals
standard-cell area               at most 940,000 um2         926,449 um2                           placement, goals
setup, func, slow                slack >= 0 at 9.708 ns      +0.365 ns                             slack
reset bound in shift mode        slack >= 0 at 9.7 ns        +1.846 ns                             slack
hold, slow and fast, both modes  slack >= 0                  +0.090 ns (fast)                      slack
loop paths, no exception         slack >= 0                  +0.874 ns setup (read select),        ``make loop-timing`` on
                                                             +0.380 ns hold (fast), successor      the record folder
                                                             paths +4.654 ns setup
loop trace, cycle-exact          every pair at its cycle     the second revision's loop unit,      CI
                                                             unchanged (``make eco2-unit``)
core_clk insertion, slow         at most 2.7 ns              1.894 ns                              ``make clock-check``
core_clk skew, slow              at most 0.6 ns              0.300 ns                              ``make clock-check``
outline and die area             at most 4,800,000 um2       2481.60 x 1916.46 um, 4,755,887 um2   goals
pins, sides, order, shapes       those of release 1.0        sides, order, layers and shapes       ``make lef-pins``
                                                             equal, places mapped onto the new
                                                             edges
spare set                        specification 11.5          15 dense (240 um worst), 34 sparse    ``make spare-check``
                                                             (265 um worst)
signal layers                    Metal1 to Metal5            Metal1 to Metal5                      routing
static IR drop, VDD and VSS      at most 3%                  0.050%, 0.040%                        ir
DRC, LVS                         clean                       DRC 0 (density not checked), LVS      drc, lvs
                                                             pass
underruns, nominal clocks        0                           0                                     test=workload
cycles per sample                at most 3.4 at conv_clk     3.000                                 test=capacity
                                 27.8 ns
coverage, lines and branches     at least 90%                99.36%, 98.52%                        coverage
mutants, all and control         26 of 30, 14 of 20          28 of 30, 19 of 20, and 12 of 12      mutants,
                                                             targeted mutants of the paired units  ``make mem-mutants``
ECO cells added plus moved       at most 250                 - (no ECO)                            -
cells                            about 35,000 planned        43,962 after synthesis (sign-off's    synthesis log
                                 (limit 70,000)              count), 384 spare cells, 5 SRAMs
CI (``make ci``), THREADS=4      about 20 minutes            15 min 25 s for all six levels, on a  release 1.5 record,
                                                             clean clone with no results of        section 8
                                                             earlier runs
===============================  ==========================  ====================================  ==========================

The records of release 1.5 are the release 1.5 record and rows 51 to 58 of the
run table.

8 Release 1.6
=============

Release 1.6 changes no RTL, constraint or layout, so the six levels keep the
routed DEFs of release 1.5. It hands over timing models of mode shift beside
those of mode func at slow, typical and fast, each written in a session of its
own with one corner loaded from constraints without driving cells, and an SDC
of each mode written out of the routed session that reads with the views
alone. The views' parasitics follow sign-off's corners and via resistance. The
abstract's pins are cut out of its obstructions, which had covered all 117 of
them. Each model is compared with its routed block at every corner and mode,
after the chip's lumped view of the port nets and the reset ports' path-delay
bound are taken out of its arcs, and each abstract with its GDS and in a
routed trial outline. The plan is in the specification (section 17), the
figures for the chip in the integration notes (section 15), and the runs and
findings in the release 1.6 record.

The model check found no port on any level, mode or corner where a model has
more slack than its block. The largest pessimism was 5.7 ps
(turtledove_exc_fast, slow), against a tolerance of 10 ps. The abstract check
found every GDS shape from Metal1 to TopMetal1 under an obstruction or a pin,
and the trial outlines routed 117 of 117 nets with no violation and joined the
TopMetal2 straps at every feed point (1,273 on the base's outline, 1,067 on
the compact derivative's and 1,235 on the 2048x64 derivative's).

Release 1.6 is commit ``d107795``. Its release run (run 61) rebuilt the six
levels from the sources to GDS, pictures and views, judged them with the
release bars three at a time and ran the own checks of all six, the view
checks among them, in 64 minutes. It ended SIGNOFF PASS for turtledove_exc
(30 checks), turtledove_exc_eco (32), turtledove_exc_eco2 (31),
turtledove_exc_compact (30), turtledove_exc_fast (30) and turtledove_exc_mem
(30), every own check passed, and the routed DEFs equal release 1.5's
(release 1.6 record, section 6). A first attempt stopped after a minute on a
rule that a clean build reached in the wrong order (run 59), and a second was
stopped by hand to take in a last check (run 60). CI (``make ci``, 23 steps) passed in 14 min 40 s on a clean clone at
THREADS=4 with no results of earlier runs at hand. Later commits add records,
documents and the CI script's install of two Python packages only.

The records of release 1.6 are the release 1.6 record and rows 59 to 61 of the
run table.

9 Open items
============

The items below stay open in release 1.6. Each names the level that it
concerns.

- turtledove_exc_mem's two-cycle buffer read rests on the SRAM's output holding
  through the write or idle edge between a read and its capture, which the
  datasheet's timing diagram and the behavioural model show and which static
  timing cannot check, because the Liberty arc from the clock to DOUT has no
  condition. The assertion in the paired frame buffer holds the access pattern
  in every simulation. Nothing holds the macro itself to it.
- turtledove_exc_mem's narrowest margins are setup +0.365 ns on the symbol
  inputs, hold +0.090 ns at the fast corner on a buffer SRAM's write data and
  0.300 ns of skew. Three sign-off mutants survive in its draw, within the
  bars. They are a synchronizer first stage without reset, the drain position
  counter's restart term and a token stage of the IFFT engine stuck at 1, and
  the last two change nothing in any run that the design makes (release 1.5
  record, section 2).
- turtledove_exc_mem's frame buffer leaves the unreachable drain index 3 free
  for the boost, where turtledove_exc_eco2 names buffer 1 for its metal-only
  comparison.
- At turtledove_exc_fast's nominal clocks the locked bench's registers run
  still fails its own stimulus check ("commit race did not straddle the start
  or end of block 2 (0 of 16 ignored)"), so that run keeps the base's clock
  ratio (conv_clk 28.160 ns). The capacity run does too (23.674 ns), since
  27.8 ns no longer outpaces the core. The registers_4to1 case places the race
  for the nominal clocks and passes (9 of 16 commits ignored). It runs as an
  extra bench, which coverage and mutants run and a release run does not count,
  because the bench list already has the twelve runs that sign-off takes
  (release 1.5 record, section 6).
- turtledove_exc_fast's narrowest margins are 0.588 ns of skew against 0.6 ns,
  hold +0.046 ns on the symbol inputs in shift mode at the fast corner, setup
  +0.086 ns on fb_ram's read and about +0.10 ns on the symbol and status
  inputs, and the reset bound in shift mode +0.242 ns. Its spare distances are
  those derived at 9.708 ns.
- turtledove_exc_compact starts at 62.35% utilization, not the requirements'
  53%, because 53% needs a die of about 4.93 mm2 against its limit of 4.2 mm2
  (design review, finding C3). The base keeps 53%.
- turtledove_exc_compact's narrowest margins are 0.486 ns of skew against
  0.6 ns and +0.068 ns of hold at the fast corner on a scan input. Its global
  route needed a placement margin of 0.15 and its stream inputs a setup repair
  after routing (release 1.3 record, sections 2 and 3).
- The spare registers' clock cost in release 1.2 is explained (release 1.3
  record, section 4). It is 0.076 mW at their clock pins, 0.096 mW for a south
  branch that two spares create, and 0.49 mW because the tree builder, given
  the spares as sinks, settles in its dearer solution. Joining the spares after
  the tree is the fix at the cause, but in turtledove_exc_compact it either
  broke the clock slew limit at the spares or left 0.58 to 0.61 ns of skew, so
  it is not used. It stays a candidate for the base, which did not change in
  release 1.3.
- The power goal of at most 28.0 mW holds by 0.065 mW in turtledove_exc and by
  0.038 and 0.037 mW in turtledove_exc_eco and turtledove_exc_eco2. The spare
  set costs 0.656 mW against the plan's estimate of about 0.1 mW, 0.076 mW at
  the spare registers and about 0.58 mW in a clock tree that the builder
  rebuilt over the changed placement. The same netlist without spares gives
  release 1.1's tree and 27.279 mW (release 1.2 record, section 5).
- The spare set is sized by the cell-area goal, which leaves about 1,000 um2
  after the ECO revision. A change the size of the clip guard (137 logic cells)
  no longer fits on spares, and a change of a few registers and gates near the
  loop, the tables or control does. Sparse clusters have no register, and the
  entry gates, which the tree stage moves after the spares are placed, are held
  to the general 280 um distance only (196 um from a dense cluster in the
  release 1.2 build).
- A spare gate 280 um from its path costs up to 0.97 ns (1.21 ns for a NOR2),
  so a path with less slack than that can take a spare only with a spare buffer
  as well (specification, section 11.5).
- turtledove_exc_eco2's RTL names buffer 1 for frame_boost at the unreachable
  drain index 3, where the RTL leaves the value free, because the metal-only
  change cannot follow a fresh synthesis's other choice.
- turtledove_exc has 42,863 cells after synthesis against about 35,000 planned.
  The SRRC length is at its shortest (49 taps), and the corrected planned size
  is derived in the specification, section 12.
- turtledove_exc_eco adds 137 logic cells, 5 registers and 33 repair buffers
  against the requirement's estimate of about 100 gates (the 250-cell limit is
  met with 175).
- No top-level run of turtledove_exc_eco or turtledove_exc_eco2 skips every
  pair of a block (the header feedback allows at most 1,020 of 1,024). The loop
  unit testbench runs such a block.
- Three mutants survive the top-level testbench in each of the three revisions,
  within the bars. They are a synchronizer first stage without reset, which no
  stimulus can show, and a position-counter restart and a pin-gate enable term,
  which change only a restart that the design never makes or power, and which
  unit testbenches catch. The sign-off mutation run, on the locked top-level
  testbench alone, does not count those.
- A consumed-value gated register can differ from a free-running copy in cycles
  in which nothing reads it. The unit testbenches compare each such group with
  a free copy in every cycle in which it is read.
- Hold at the fast corner keeps 0.084 ns on a buffer SRAM's address input in
  turtledove_exc, turtledove_exc_eco and turtledove_exc_eco2.
- In every level LVS treats the SRAMs as the kit's black boxes, and DRC does
  not check density. The power figure leaves out glitch power (a run without
  cell delays).
- The commit race across the end of a block in test=registers catches one
  mutant only at its present alignment. A retimed design needs a new idle count
  in the vector generator, and the run fails if the race stops straddling the
  block end.
- Each level's timing models match its routed block only for the hand-off
  driving cells (buf_2 on the streams, buf_4 on the pad-ring and scan ports and
  the resets, buf_8 on the clocks). A chip driver of another strength changes
  each port's correction, by up to the 0.1 ns that the correction reaches on
  the scan inputs (integration notes, section 15.4).
- The hand-off parasitics follow sign-off's corners and via resistance but
  are extracted by the flow, so each level's worst setup slack in the views
  differs from its sign-off run's (turtledove_exc +0.551 ns against +0.573 ns,
  turtledove_exc_compact +0.064 ns against +0.174 ns).
- The models' slew and capacitance limits and their conditional arcs, and the
  abstracts' antenna figures, are not compared with the layouts.

10 Release 1.7
==============

Release 1.7 is commit ``738b0e7``. It changes no RTL, constraint or layout;
the six routed DEFs are release 1.6's. It adds the power with glitches, the
current density of the supply grid, clock trees and busiest nets with the
feed-point currents, and the models timed away from the hand-off drivers,
among each level's own checks (specification, section 18; integration
notes, sections 15.8 and 16). Its release run (run 63, ``make signoff
THREADS=8`` in a clean clone, 154 min on this machine) ended SIGNOFF PASS on
all six levels with the release bars, and every own check passed. CI passed
its 23 steps in 38 min 26 s on a clean clone of the same commit. The record
is runs/release_1.7.rst.

Open after release 1.7, in addition to section 9:

- Every level's power with glitches exceeds its goal, which stays judged on
  sign-off's figure: base 32.955 mW, ECO revisions 32.982 and 32.983 mW,
  compact 32.135 mW, 2048x64 derivative 29.835 mW (goal 28.0 mW), speed
  grade 34.618 mW (goal 33.0 mW), from run 63. About 83% of the glitch
  power is combinational, in the shaping filters' accumulators and the IFFT
  product. Recovery, not made in this release: the root-raised-cosine
  accumulator chain as a balanced tree, the IFFT twiddle coefficient
  aligned with its operand and the product pipelined, the half-band
  accumulator chain as a tree, and placement and repair that price glitches.
- The replay's engine books register clock pins at about half of sign-off's
  internal power (3.1 mW on the base); the cause was measured, not removed.
  The SRAM read data is replayed bitwise at counted rates, and each frame
  window rests on one draw.
- The current-density limits at 125 C are half the kit's 105 C limits,
  from Black's law with assumed constants that the kit does not state. Cont,
  TopMetal2 and the chip's side of the joins are not checked.
- The models' scan inputs keep up to 47.8 ps of optimism with the kit's
  strongest buffer as driver (limit 50 ps).
- CI took 38 min 26 s on this machine against about 20 min asked for.

11 Glitch recovery after release 1.7
=====================================

Commit ``df85fb8`` after release 1.7 is not a release. It changes the RTL of the
root-raised-cosine filter, the IFFT (both buffer organizations) and the
half-band filter to cut glitch power (specification, section 18.4), runs
synthesis at high effort, and adds the glitch targets to each level's
glitch check. Its record is runs/glitch_recovery.rst. On the base (run 68),
against release 1.7 (run 64, the same figures as run 63):

===============================  ==========  ==========  ==============
Figure                           Run 64      Run 68      Limit
===============================  ==========  ==========  ==============
Sign-off power                   27.935 mW   27.699 mW   28.0 mW
Cell area                        913,970     910,290     916,200 um2
Glitch power, mean of 3 draws    5.020 mW    3.705 mW    2.510 mW
Sign-off power with glitches     32.955 mW   31.404 mW   30.0 mW
===============================  ==========  ==========  ==============

Open at ``df85fb8``:

- The glitch targets of the base are missed after four attempts (runs 66 to
  69) and stand in tb/pending. The late multiplier operands are gone; the
  rest lies in the sums' carry networks, which synthesis builds in their
  smallest form where the clock leaves time. The other levels' glitch power
  was not measured on the new RTL.
- The clip-guard ECO does not rebuild on the new base: its patch stage
  leaves the 64 table-gate enables wrong and adds 318 cells against the
  limit of 250 added plus moved. The second ECO revision builds on the
  first, so ``make signoff`` stops there, and no level of the head is signed
  off in a release run.
- Full sign-off of the base and the speed grade at the head (runs 70 and
  71) failed sign-off's RTL check, which read the filter's pair registers
  as a memory written on two clocks. The registers were moved into each
  lane, and the base's RTL check then passed (run 72); its other checks
  were not run again. The speed grade also misses
  setup by 0.051 ns on the symbol stream's input paths at 8.267 ns.
- The compact, speed-grade and 2048x64 levels were laid out from the new RTL
  with new spare counts, but their glitch power, own checks and full
  sign-off at the head are not on record except as runs.rst lists.

12 PN headers and converter reset
=================================

The head after ``df85fb8`` is not a release. It repairs the PN420 and PN945
headers to GB 20600-2006 (interface, section 9) and the converter reset's
assertion into the core side (interface, sections 3 and 15), makes the
clip-guard ECO and the second ECO build on the new base, and lays every
level out again. Its record is runs/header_reset_repair.rst.

The second revision takes its read-back gates from the spare cluster nearest
the status multiplexer's gate and joins no net whose driver is at the fanout
limit. The ECO stage repairs setup without margin, so the ECO revisions'
cell area is 916,190 um2, under the 916,200 um2 goal. The model check times
the block's minimum period at the model's clock-pin transition. The design
review of the change (design review, section 10) added the reset-race check
and a unit testbench of the dual-clock FIFO, and made the interface state
which header phases are confirmed.

The speed grade's layout keeps the logic in setup repair at global route,
and trades hold padding against setup pin by pin after routing
(specification, section 15.6). Its record is runs/speed_grade_hold.rst.

The closure run (run 88, clean clone of ``9cb1407``) ended SIGNOFF PASS for
all six levels, the speed grade at +0.002 ns of setup and +0.009 ns of hold
(shift) on the symbol inputs, and every own check passed. The glitch
targets stay open on every level. Every miss stands in tb/pending or in the
records.
