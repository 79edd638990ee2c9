..
   ------------------------------------------------------------------------------
   release_1.3.rst    runs and fixes of release 1.3
   ------------------------------------------------------------------------------

##################################
turtledove_exc release 1.3 record
##################################

1 Changes
=========

Release 1.3 adds the compact derivative, turtledove_exc_compact: the base's
netlist, spare set and function in a die of 2329.92 x 1799.28 um
(4,192,178 um2) at 1.3:1, against 2535.84 x 1958.04 um for the base. The
three released revisions keep their release 1.2 layouts. The work went in
this order.

- The derivative's limits were copied into signoff/ in their own commit.
- Its plan was written into the specification (section 14) and reviewed
  before any placement. The seven findings C1 to C7 are in the design review,
  section 6. The high one is that the requirements' 53% starting utilization
  cannot hold at the derivative's die limit (62.35%).
- One set of scripts builds both outlines. The derivative's settings are in
  flow/compact.mk and its build folder is build/compact. Its pins are the
  release 1.0 pins, mapped by flow/pin_map.py onto the new edges. Every new
  setting is off for the base, and the base, ECO and second ECO DEFs rebuild
  identical to release 1.2 (e3070b36, 1e927965 and 16dd053e).
- The floorplan check holds pin order, layer and shape against release 1.0
  and keeps pins out of the macros' halos, and the abstract check does the
  same on the LEF.
- Runs 29 to 37 closed the derivative (sections 2 to 4), and make signoff
  and CI take it as a fourth level. Run 38 is the release run.

2 Floorplan and global route
============================

Every idea was judged at placement and global route, each in a build folder
of its own, with the floorplan of specification 14.2. The table below gives
the global router's overflow by layer after its first pass, the tightest area
that it reports, and the wire length. The setup slack is the flow's own at the
global route stage, with placement parasitics and propagated clocks.

===  ==============================  =====================  ====================  ===========  ==========
Run  Setting                         Overflow (Metal2,      Tightest area         Wire length  Setup at
                                     Metal4), edges         (share of capacity)                global
                                                                                               route
===  ==============================  =====================  ====================  ===========  ==========
29   base margin 0.10 (target        0, 4                   strip beside fb_ram,  4.726 m      +0.507 ns
     0.48)                                                  1800 to 1829 um,
                                                            115 to 144 um (107%)
30   as 29, partial blockage of      2, 1                   gap corner, 778 to    4.749 m      +0.117 ns
     20% on the strip beside                                806 um, 101 to 130
     fb_ram and the south strip                             um (110%)
     below the second column
31   margin 0.15 (target 0.53)       0, 0                   gap corner, 763 to    4.406 m      +0.225 ns
                                                            792 um, 461 to 490
                                                            um (104%)
32   as 31 with the blockage of 30   1, 1                   gap corner, 778 to    4.589 m      +0.593 ns
                                                            806 um, 475 to 504
                                                            um (111%)
===  ==============================  =====================  ====================  ===========  ==========

Run 29 overflowed on Metal4 where the south strip meets the 124 um strip
beside fb_ram. The base's margin gave a target density of 0.48, at which the
east could not hold its own logic. The predistorter's table entries spilled
into the south strip (10,160 um2) and the strip beside fb_ram (11,790 um2),
and every wire from there to the loop and the forward path runs north through
that strip, which is the only way out of the south strip east of the column
gap. The plan had expected the east's logic to spread west into the channels,
whose east ends are open to it, and had left the south strip out of the count.

The blockage of run 30 kept cells off the strip but pushed the south strip's
cells into the corner of the column gap under buf2, which then overflowed.
Run 31 raised the margin instead, so that each region holds its own logic at
a higher density. The spill into the south strip and the strip beside fb_ram
stayed about as large (20,640 um2), but the whole layout's wire fell by 7%,
the demand on every layer fell, and global routing ended with no overflow.
Run 32 combined both and overflowed again at the gap's corner. The
derivative uses run 31's margin of 0.15 without a blockage, and the blockage
setting was taken out of the floorplan script again.

A timing report on each global-route database, with placement parasitics
and the flow's constraints (which release scan_mode so that the reset bypass
is built and timed), names the worst path of each attempt. In runs 30 and 31
it is the reset tree into a register (u_converter_port.underrun_seen_last
at -0.207 ns and u_frame_buffer.u_ifft.pass[2] at -0.160 ns, both reset
recovery from the synchronizer), in run 32 a DAC FIFO word's reset at
+0.441 ns, and the worst clock-gate enable keeps +1.8 to +2.6 ns in each.
Those reset paths are repaired after the tree and at global route, and the
sign-off of run 37 gives them +2.243 ns in func and +2.300 ns against the
shift-mode bound. Run 29's database was rebuilt over and was not reported
this way.

The global router's report of run 31 is listed below.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          417433         82216           19.70%             0 /  0 /  0
   Metal3          568094        113155           19.92%             0 /  0 /  0
   Metal4          496815        116796           23.51%             0 /  0 /  0
   Metal5         1002820        150951           15.05%             0 /  0 /  0
   Total          2485162        463118           18.64%             0 /  0 /  0
   Tightest area (763.2, 460.8) (792.0, 489.6) um: 104% of what detailed routing can fill;
   0.0% of the die is above 100%.

The greedy cover of the spare stage gave 14 dense and 30 sparse clusters on
run 31's placement, as the review's model had predicted (14 and 30), so the
derivative's settings carry those counts. The chains are 966 or 967 flip-flops
long on core_clk and 311 on conv_clk, against 966 to 967 in the base.

3 Routing and timing
====================

Run 31 routed with no DRC violation, and the flow's routed timing read
+0.003 ns of setup. Sign-off failed its slack check, -0.134 ns at
slow_1p08V_125C on three stream input paths, the worst being sym_valid to
u_stream_in.slot[0]. The path has the three terms that the review named in
C5 (lines from the sign-off report):

::

   4.4000    6.4742 ^ input external delay
   1.1337    7.6163 ^ input11209/X (sg13g2_dlygate4sd3_1)      124.7 fF
   0.6104    8.2267 ^ _42641_/X (sg13g2_and2_2)
   0.6311    9.7368 v hold15175/X (sg13g2_dlygate4sd3_1)
   0.6369   10.3737 v hold15176/X (sg13g2_dlygate4sd3_1)
   0.6403   11.0139 v hold15177/X (sg13g2_dlygate4sd3_1)
            11.5113 ^ u_stream_in.slot[0]$_DFFE_PP0P_/CLK      (mean arrival 2.074 ns)
   -0.1345  slack (VIOLATED)

Hold repair had turned the input buffer into a delay cell that drives the
whole wire to the register, and three more delay cells hold the path in shift
mode, where its budget counts from the pin. The capture clock arrives 0.27 ns
before the mean that the budget counts from. The flow's own routed timing
gave these paths about 0.14 ns more slack than sign-off's extraction, so no
stage repaired them. The derivative now repairs setup once more after
routing, on the extracted wires, with a margin of 0.25 ns, by sizing and
buffering only, and the nets of every moved or resized cell are routed
again. Run 33, with this repair and the spare clocks of section 4, met setup
at sign-off by +0.350 ns with power at 26.986 mW.

4 Spare registers and the clock tree
====================================

Release 1.2 measured that the spare set cost 0.656 mW, about 0.58 mW of it in
a clock tree rebuilt over the changed placement, and did not explain it. The
base's trees with and without spares (runs 25 and 27) were compared by
flow/reports/clock_tree_compare.py on the two routed DEFs and sign-off power
tables, and the tree stage was rerun on the released databases with sinks
added and taken away. The accounting is listed below.

==========================================  ==========  ====================
Part                                        Power       Kind
==========================================  ==========  ====================
spare registers' own clock pins (17)        +0.076 mW   follows the set
south branch: a fifth tap, two buf_16,      +0.096 mW   follows the set
1.21 mm of trunk and eight pad buffers for
the two spares in the south strip
the builder's other solution in the four    +0.490 mW   builder's response
other regions (35 more leaves, 11 mm more
clock wire, larger leaf drivers)
hold, repair and other logic                -0.006 mW   noise
total                                       +0.656 mW
==========================================  ==========  ====================

The cause is that the spare registers are sinks when the tree is built. The
placement shift of the spare stage is not it: with the 17 spare clocks held
off the builder, the tree stage returned the tree of the build without
spares cell for cell. The builder settles in one of two solutions, about
0.3 mW apart, and a change of a single sink moved it to the dearer one in 4
of 10 trials (one spare alone in channel A did so), so most of the cost is the
builder's sensitivity to its sink set, set off by the spares, and not a cost
per spare.

The fix at the cause keeps the spare clocks off the builder and joins them
to the built tree afterwards, like the SRAM clocks (setting
SPARE_CLOCKS_AFTER_TREE). On the base's databases it returned the tree
without spares and would save about 0.57 mW (an estimate from placement
wires, not routed). In the derivative it was routed in three forms.

===  ================================  ===============  ==============  ==========
Run  Join                              Skew, insertion  Clock slew at   Power
                                       (own check)      spares, typ
===  ================================  ===============  ==============  ==========
31   spares as sinks of the builder    0.483 ns,        within limit    27.039 mW
                                       2.016 ns
33   nearest leaf driver with room     0.585 ns,        168 ps at four  26.986 mW
                                       2.117 ns         spares (limit
                                                        150 ps)
34   leaf with the nearest pin         0.579 ns,        not judged      not judged
                                       2.114 ns
35   as 34, and a copy of the nearest  0.609 ns,        not judged      not judged
     leaf driver for a spare beyond    2.156 ns
     100 um
36   tree net at the region's mean     0.600 ns,        not judged      not judged
     arrival, least reach (as the      2.144 ns
     SRAM clocks)
37   spares as sinks, with the setup   0.486 ns,        within limit    27.063 mW
     repair of section 3               2.015 ns
===  ================================  ===============  ==============  ==========

The loop, tables and control near the dense clusters sit on gated leaves, so
the ungated leaves with room lie 200 to 460 um from some spares, and the joins
either stretched a leaf past the clock slew limit or made up for the reach
with earlier nets. Independently of the joins, the trees that the builder
made without the 14 spares had 0.1 ns more skew than the one with them, and
the derivative's skew would sit at the 0.6 ns limit. The clock buffers and
inverters took 3.989 mW in run 33 against 4.154 mW in run 31, so the fix was
worth 0.17 mW here, a third of its estimate on the base, because the
derivative's builder had already taken the cheaper solution with the spares.
The derivative keeps the spares as sinks (run 37). The join stays a
candidate for the base, where the south branch alone is worth 0.096 mW, on
condition that its tree keeps the slew and skew limits, which the base was
not rebuilt to show in this release.

The derivative's tree (run 37) against the base's, from ``make
clock-tree-compare`` on the two routed DEFs and power tables, is listed
below. Its clock wire is 25% shorter, and its clock cells, gates included,
take 0.667 mW less, most of it in the narrower centre column.

======================  =========  ==========
Figure (core_clk)       Base       Derivative
======================  =========  ==========
tree cells              2,241      2,015
leaves                  1,472      1,419
sinks per leaf          4.74       4.92
clock wire              291.3 mm   219.0 mm
pad buffers (south)     8          8
clock cell power        5.084 mW   4.417 mW
======================  =========  ==========

5 Sign-off of the derivative
============================

Run 37 is ``signoff run signoff/turtledove_exc_compact.toml --record`` on the
derivative's layout, which ended SIGNOFF PASS with 29 checks passed in
44 minutes, 2,650 s of it DRC. Its figures are in runs/signoff.csv. The own
checks of the derivative (``make compact-checks``) passed on the same layout,
and their main lines are listed below.

::

   chain  clock     length  checked  errors
       0  core_clk     966       96       0
       1  core_clk     967       96       0
       ...
       7  conv_clk     311       96       0
   scan shift passed on 8 chains
   20364 samples of the control outputs from 1.0 to 20000.0 ns       (synthesized and routed netlists)
   core_clk  sinks  6773  insertion  2.015 ns  earliest  1.530 ns  skew  0.486 ns
   VDD   30 straps on TopMetal1,  540 feed points
   VSS   31 straps on TopMetal1,  527 feed points
   PASS ... size and 117 pins with 117 shapes equal to build/compact/floorplan/pins.txt
   PASS ... signal pins keep the side, order, layer and shape of flow/pins_1.0.txt (east 55, south 18, west 44)
   dense points 2069, farthest 242 um from a dense cluster (limit 250)
   row and pin points 5252, farthest 266 um from a cluster (limit 280)
   spare check passed

The worst path of each check class, from ``make worst-paths`` on the record
run, is listed below.

::

   class              slack  corner           start -> end
   func setup        +0.174  slow_1p08V_125C  u_control.tbl_addr[4] -> u_adapt_engine.u_loop.product1_im[22]
   func recovery     +2.243  slow_1p08V_125C  u_core_reset.stage2 -> u_frame_buffer.u_ifft.token_twiddle[2]
   shift setup      +17.591  slow_1p08V_125C  scan_en -> u_converter_port.u_feedback_fifo.g_slot[7].word[6]
   func max delay    +6.640  slow_1p08V_125C  conv_rst_n -> u_converter_port.u_core_side_reset.stage1
   shift max delay   +2.300  slow_1p08V_125C  core_rst_n -> u_frame_buffer.u_ifft.token_twiddle[2]
   func hold         +0.068  fast_1p32V_m40C  scan_in[2] -> u_frame_buffer.u_ifft.u_datapath.product[2][16]
   func removal      +0.303  fast_1p32V_m40C  u_converter_port.u_conv_side_reset.stage2 -> u_converter_port.capture_state[1]
   shift hold        +0.068  fast_1p32V_m40C  scan_in[2] -> u_frame_buffer.u_ifft.u_datapath.product[2][16]

The loop report (``make loop-timing`` on the record run) gives +1.472 ns of
setup on the loop (a table read into the loop's product, 42 cells deep) and
+0.220 ns of hold at fast on the forward read, with no exception on any loop
path. The port path of review finding C5 went from +2.304 ns at the first
placement (ideal clocks) through -0.134 ns in run 31 to +0.247 ns in run 37
(sym_valid to u_stream_in.slot[0]). The repair after routing gave the wire a
driver of its own, so the delay cell at the port drives 15 fF instead of
125 fF, while the capture clock still arrives 0.27 ns before the mean.

The gates of specification 14.8 held. The tree stage ended at 893,295 um2
of cells against its gate of 906,000 um2, and the repairs at global route and
after routing added 15,975 um2, to 909,270 um2 at sign-off. Power was judged
on the first routed layout (run 31, 27.039 mW) before the full runs.

The table below sets the derivative against the base of release 1.2. Both
come from the same netlist and testbench, so the function figures (coverage
99.35% and 98.47%, mutants 28 of 30 and 18 of 20) are the same.

===============================  ===============  ===============
Figure                           Base 1.2         Derivative 1.3
===============================  ===============  ===============
die area                         4,965,276 um2    4,192,178 um2
starting utilization             52.98%           62.35%
standard-cell area               913,968 um2      909,270 um2
wire length (sign-off)           3.94 m           3.42 m
power, typical, workload         27.935 mW        27.063 mW
setup, func, slow                +0.573 ns        +0.174 ns
hold, fast                       +0.084 ns        +0.068 ns
reset bound in shift mode        +0.841 ns        +2.300 ns
core_clk insertion, skew         2.112, 0.453 ns  2.015, 0.486 ns
static IR drop, VDD and VSS      0.056%, 0.111%   0.060%, 0.059%
spare clusters, dense and        17 and 37        14 and 30
sparse
===============================  ===============  ===============

6 Release run
=============

Run 38 is the release run: ``make signoff THREADS=8`` in a clean clone of
commit ``924aa57`` under /work, so that the lock was compared, with an empty
HOME. It rebuilt the four levels from the sources to GDS, pictures and
views, ran ``signoff run --release`` on the four side by side (four threads
each) and then the own checks of all four, in 48 min 24 s. Its last lines
are listed below.

::

   turtledove_exc       SIGNOFF PASS turtledove_exc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   turtledove_exc_eco   SIGNOFF PASS turtledove_exc_eco: 32 passed; not applicable: levels, faults
   turtledove_exc_eco2  SIGNOFF PASS turtledove_exc_eco2: 31 passed; not applicable: rebuilt, levels, faults
   turtledove_exc_compact SIGNOFF PASS turtledove_exc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own_checks           PASS
   eco_checks           PASS
   eco2_checks          PASS
   compact_checks       PASS

The routed DEFs are those of the working tree: the base
(e3070b3640c2981023c3f84cad3566c4), the ECO revision
(1e9279653145b6da307dd97714267b4f) and the second ECO revision
(16dd053e5cbed61f09c161300c76916d) as in release 1.2, and the derivative
(71375c20ee8ac1f79bc0e00ece681bbc) as in run 37. The figures equal the
record runs': power 27.935, 27.962, 27.963 and 27.063 mW, setup +0.573,
+0.572, +0.505 and +0.174 ns, hold +0.084, +0.084, +0.084 and +0.068 ns,
cell area 913,968, 915,347, 915,347 and 909,270 um2.

CI (``.ci/run``, which calls ``make ci``) ran in a clean clone of commit
``0bf2d71`` with an empty HOME on an idle machine at THREADS=4 and passed its
13 steps in 13 min 1 s, the four steps of the derivative taking 76 s of it.
Its summary is listed below. The layout and simulation tools keep results of
identical earlier runs on this machine, so a machine without them takes
longer for the steps before the function checks.

::

   model          PASS                      1 s
   unit           PASS                      9 s
   place          PASS                     24 s
   check          PASS                      1 s
   equiv          PASS                     23 s
   early          PASS                     44 s
   compact-place  PASS                     13 s
   compact-check  PASS                      1 s
   compact-equiv  PASS                     21 s
   compact-early  PASS                     41 s
   eco-unit       PASS                      3 s
   eco2-unit      PASS                      5 s
   functions      PASS                    594 s
   13 passed, 0 failed


7 Not checked, and open
=======================

- The derivative starts at 62.35% utilization, not the requirements' 53%,
  which its die limit cannot hold (review finding C3). The base keeps 53%.
- Joining the spare registers after the tree is not used in the derivative
  (section 4), and the base was not rebuilt with it in this release. Its
  saving on the base (about 0.57 mW) is an estimate from placement wires.
- The tree's skew is 0.486 ns against 0.6 ns and hold at fast keeps 0.068 ns
  on a scan input, the narrowest margins of the derivative.
- The first global routes of runs 29 to 32 count overflow before the
  router's repair. The picture of each run's congestion was not drawn,
  because the viewer cannot read the layout tool's database, so the record
  gives the router's own overflow table and tightest area instead.
- LVS treats the SRAMs as the kit's black boxes, DRC does not check density,
  and the power figure leaves out glitch power, as for the base.
