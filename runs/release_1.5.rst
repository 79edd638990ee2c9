..
   ------------------------------------------------------------------------------
   release_1.5.rst    runs and fixes of release 1.5
   ------------------------------------------------------------------------------

##################################
turtledove_exc release 1.5 record
##################################

1 Changes
=========

Release 1.5 adds turtledove_exc_mem, a derivative whose three IFFT buffers
are each one RM_IHPSG13_1P_2048x64_c2_bm_bist instead of two 1024x64
macros, so that it has five SRAMs. It carries the second ECO revision's
function and the base's spare plan at 103 MHz with every target of the base,
in its own outline at 53% of its own first synthesis. The five released
levels keep their release 1.4 layouts. The work went in this order.

- The derivative's limits were copied into signoff/ in their own commit.
- The plan, specification section 16, was written from the macro's Liberty,
  LEF, datasheet and behavioural model and given to one reviewer. The eight
  findings M1 to M8 are in the design review, section 8. The paired RTL was
  written while the review ran. Every finding was fixed in the plan, and
  those that touch the flow or the testbench before the first routed layout.
- The paired frame buffer, position counter, IFFT engine, walker and datapath
  were written as new files of the same module names under rtl/paired, with
  the 2048x64 wrapper, so the base's sources and netlist are untouched
  (section 2).
- The flow takes the SRAM arrangement, the SRAM plan, the clock regions and a
  clock gate move as settings, all off or equal to today's for the released
  levels, and the technology LEF's cut resistance becomes the default, with
  the released levels keeping the platform's. The five released DEFs rebuilt
  identical (e3070b36..., 1e927965..., 16dd053e..., 71375c20...,
  78755017...).
- Runs 51 to 55 closed the derivative at global route and sign-off
  (section 3). Run 56 is its record run (section 4).
- The speed grade's commit race at its nominal clocks got a case of its own
  (section 6).

2 RTL and function
==================

A word holds points n and n + 1890, which differ only in the factor-4
digit. The transform reads and writes whole words, reads on even and writes
on odd cycles of a pass, and a pair of partner groups shares its reads. The
datapath gained a second input bank and snapshot and runs the two groups'
outputs interleaved, so each written word leaves on two consecutive outputs.
Fill writes and drain reads one point an access. A buffer read is captured at
the second edge after it, under a setup multicycle of 2 from the three buffer
macros to their read registers only.

The table lists the function checks of the derivative's sources.

======================================  ==============================================
check                                   result
======================================  ==============================================
paired unit testbench (make mem-unit)   PASS, every pass of the first transform equal
                                        to the model's (0 points differ), transform
                                        22,811 cycles against P = 57,222, 30,240
                                        macro reads at least two edges apart, 12
                                        owner changes with at least 4 edges between
locked top-level bench, 12 runs         BENCH PASS on each at the nominal clocks,
                                        cycles_per_sample 3.000, underruns 0
coverage                                99.36% of lines, 98.52% of branches
mutants (sign-off draw)                 28 of 30 and 19 of 20 caught
targeted mutants (make mem-mutants)     12 of 12 caught
base unit testbenches (make unit)       PASS, unchanged
======================================  ==============================================

The targeted mutants break the pairing six ways (the word bit of d1[0]
inverted or taken from d2, the fill or drain half inverted, the written
halves swapped, the banks swapped), capture the read one edge early, read
on consecutive edges in drain, move a pass's latency by two either way,
change the radix-4 output order, and capture early with the assertion's
load check removed. The last survived the unit testbench at first, because
the behavioural SRAM shows the word at its read edge. The testbench now
forces the SRAM output unknown from 0.5 ns after each read edge until
0.5 ns after the next, and the mutant fails on an unknown word. The
assertion stops the simulation on the bad inputs:

::

  +fault=drain_back_to_back   FATAL: frame_buffer: buf0_ram reads at two consecutive edges
  +fault=early_capture        FATAL: frame_buffer: buf0_ram read register loads with byte
                              enables 11111111, read two edges before 0

Three mutants of the sign-off draw survive, within the bars: a synchronizer
first stage without reset (as in every level), the drain position counter's
restart term in the half select, and the IFFT engine's token valid at stage
3 stuck at 1. The position counter returns to point 0 after the 3780 points
of every drain, so its restart value equals the counted one. A stuck token
reloads the bank entry of the previous word with the same word on the idle
cycle between reads. Both change no output in any run that the design
makes, so no test can catch them.

The first synthesis gave 43,797 cells (7,454 registers) and 715,578 um2 as
the floorplan counts them, against the second revision's 42,919 cells and
694,177 um2, and met the estimate of the layout with 0.11 ns to spare.

3 Attempts at global route
==========================

Each attempt was judged at global route by the overflow by layer, the
congestion map (make congestion-map), the worst path of each class (make
path-classes, the buffer SRAM read under its multicycle among them) and the
clock tree's insertion and skew at placement parasitics. The table gives
them. Attempt A has the settings of run 51 rebuilt with today's RTL, whose
write data is gated by byte (run 51 had one gate for each buffer's write
data, and its database was not kept). Attempt B is run 53 rebuilt, with the
same tree (0.727 ns of skew). Both were rebuilt in folders of their own
(build/mem_a1, build/mem_a2).

=========================  ============  ============  ============
figure                     A (51)        B (53)        final (55)
=========================  ============  ============  ============
clock gates moved          no            60 um         60 um
SRAM clock buffers         no            no            sg13g2_buf_8
SRAM lead                  0.25 ns       0.25 ns       0.15 ns
router overflow            0             0             0
gcells above 100% (map)    4             2             0
gcells above 80% (map)     49            63            42
mean use Metal2 to 5       14.4, 14.0,   14.5, 14.0,   14.4, 13.9,
                           16.5, 9.4%    16.5, 9.5%    16.6, 9.5%
insertion, skew            2.470, 0.772  2.557, 0.727  2.117, 0.386
setup, global route        +0.908 ns     +0.681 ns     +0.521 ns
buffer SRAM read           +8.068 ns     +7.951 ns     +8.186 ns
IFFT datapath              +0.929 ns     +0.856 ns     +0.867 ns
symbol stream input        +0.910 ns     +0.646 ns     +0.500 ns
loop error sign            +0.987 ns     +1.106 ns     +1.101 ns
reset bound, shift         +1.980 ns     +1.851 ns     +1.909 ns
cell area, global route    932,014 um2   928,679 um2   926,393 um2
=========================  ============  ============  ============

Routing was never the limit: no attempt overflowed, and the fullest 4 x 4
gcell window of the final route is 75% used, at the channel's east end
beside buf0's pins (runs/mem_congestion_a1.jpg and
runs/mem_congestion_release.jpg). The clock was.

- Run 51, the first tree, stopped: the channel between buf2 and the north row
  had no register on core_clk, so it got no tap, and buf0's and buf2's clock
  pins found no net to join. Every register there is gated, and the placer
  had drawn the gates east to their enable logic. A tap-less region's SRAM
  now joins the nearest tap. The tree then gave 0.743 ns of skew: buf1's and
  buf2's read registers took their clock 0.7 ns after fb_ram's, on gated nets
  that ran along the whole pin edge.
- Run 52 moved each clock gate standing more than 60 um from its registers'
  centre to that centre before the tree (GATE_REACH), and the channel got a
  tap. The skew rose to 0.844 ns: the 64 write data registers of each buffer
  hung on one gate along 780 um of pin edge. The paired frame buffer now
  gates the write data by byte, as the read registers.
- Run 53 kept 0.727 ns. buf2's clock pin had joined a net driven by an
  sg13g2_buf_1, whose slew rose to 0.67 ns and made the stream registers on
  that net the latest sinks. As in the speed grade, each SRAM clock pin now
  gets an sg13g2_buf_8 of its own and never joins a weak driver's net.
- Run 54 gave 0.556 ns at placement parasitics and was routed with zero
  overflow. Its sign-off timing groups passed (setup +0.384 ns, hold
  +0.099 ns, 24.789 mW), its own clock check measured 0.572 ns of 0.6, and a
  full sign-off run passed every check that ended before it was stopped for
  run 55 (all but DRC).
- Run 55 lowered the SRAM clock lead from 0.25 to 0.15 ns. With 0.25 ns
  ref_ram's clock was the earliest sink, 0.45 ns before the mean. The own
  clock check gives 0.300 ns of skew, and the timing groups setup +0.365 ns,
  hold +0.090 ns and 24.779 mW.

Detailed routing started only on routes with zero overflow (runs 54 and 55).
The last violations needed no repair beyond the flow's post-route stage.

The cell area grew from 871,674 um2 at placement to 916,949 um2 after the
tree and 926,393 um2 at global route (final attempt), against the gate of
935,000 um2 at the tree stage, so the shared write registers of the plan's
fallback were not needed.

4 Record run
============

Run 56 is ``signoff run signoff/turtledove_exc_mem.toml --record -j 6`` on
the layout of run 55 (commit ``c7d2958`` and the record files), 34 min 51 s.
It ended **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults
and record not applicable) and wrote the derivative's 16 figures to
runs/signoff.csv. Its last lines were:

::

  PASS  drc          3 of 3 items passed, 2085 s
  figures: bench_underruns=0 bench_cycles_per_sample=3 synth_cells=43962 die_area_um2=4.7559e+06
    core_area_um2=4.6614e+06 cell_area_um2=9.2645e+05 wire_length_um=3.2772e+06 power_mw=24.779
    period_ns=9.708 setup_slack_ns=0.36483 hold_slack_ns=0.090254 timed_endpoints=49044
    exceptions=11 excepted_endpoints=10938 max_delays_ns=9.7 multicycles=3
  SIGNOFF PASS turtledove_exc_mem: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table compares the derivative's figures with the base's record run and
the limits.

====================================  =============  ===============  ===============
figure                                base (1.2)     derivative       limit
====================================  =============  ===============  ===============
die area                              4,965,276 um2  4,755,887 um2    4,800,000 um2
cell area                             913,968 um2    926,449 um2      940,000 um2
power, typical, workload              27.935 mW      24.779 mW        28.0 mW
setup, func, slow                     +0.573 ns      +0.365 ns        0
hold, fast                            +0.084 ns      +0.090 ns        0
core_clk insertion, own check         2.112 ns       1.894 ns         2.7 ns
core_clk skew, own check              0.453 ns       0.300 ns         0.6 ns
IR drop, VDD and VSS                  0.056, 0.111%  0.050, 0.040%    3%
SRAMs                                 8              5                -
buffer SRAM power                     7.87 mW        5.695 mW         -
cells after synthesis (sign-off)      42,863         43,962           70,000
====================================  =============  ===============  ===============

The own checks on the same layout (make mem-checks) passed: scan shift
through all eight chains (1,022 or 1,023 flip-flops on each core_clk chain,
311 on conv_clk), the four-state reset check on the synthesized and routed
netlists, the clock check (insertion 1.894 ns, skew 0.300 ns, SRAM clock
pins included), the feed check (1,235 feed points), the abstract's 117
signal pins equal to the mapped plan and keeping release 1.0's side, order,
layer and shape, and the spare check (15 dense clusters, 240 um worst
against 250 um; 34 sparse, 265 um worst against 280 um).

The loop report at 9.708 ns holds every loop set with no exception on any
loop path: read select +0.874 ns, error sign and write data +1.180 ns, table
read +1.935 ns, write enable +2.315 ns and the successor paths +4.654 ns at
slow, and hold +0.380 ns (table read) at fast. The only exceptions inside
one clock are the two lines of the two-cycle buffer read, which start at the
three buffer macros and end at their read registers. The worst path of each
check class is listed below (make worst-paths).

================  ========  ================  ==================================================
class             slack ns  corner            start and end
================  ========  ================  ==================================================
func setup        +0.365    slow_1p08V_125C   sym_valid to u_stream_in.slot[28]
func recovery     +2.824    slow_1p08V_125C   u_core_reset.stage2 to u_frame_buffer.read_pending[0]
shift setup       +18.471   slow_1p08V_125C   scan_en to u_converter_port.dac_i[2]
func max delay    +5.859    slow_1p08V_125C   conv_rst_n to the core-side reset synchronizer
shift max delay   +1.846    slow_1p08V_125C   core_rst_n to u_frame_buffer.read_pending[0]
func hold         +0.090    fast_1p32V_m40C   u_frame_buffer.g_data[2].g_byte[0].value[5] to
                                              buf2_ram
func removal      +0.386    fast_1p32V_m40C   conv-side reset synchronizer to a feedback FIFO
                                              word
shift hold        +0.090    fast_1p32V_m40C   as func hold
================  ========  ================  ==================================================

The buffer SRAM read under its multicycle keeps +8.186 ns at global route
(section 3), and the transform takes 22,811 cycles against P = 57,222
cycles with PN420 (64,375 with PN945), from the paired unit testbench.

5 Flow against sign-off on the base
===================================

The base keeps the platform's cut resistance. On its routed database the
flow's extraction reads sign-off's worst path of the base (sym_data[13] to
u_stream_in.slot[35], +0.573 ns at sign-off) at +0.52 ns once the input delay
counts from the same mean clock arrival: the flow's data path is 0.09 ns
shorter (3.80 against 3.89 ns) and its capture clock 0.14 ns earlier (1.72
against 1.86 ns). On this path the two disagree by 0.05 ns, the flow on the
pessimistic side. The IFFT datapath of the speed grade, where the two
disagreed by 0.32 ns, is the case that made the LEF's values the default.

6 Commit race of the speed grade at 4:1
=======================================

At core_clk 8.267 ns and conv_clk 33.068 ns the registers case's commit race
starts after block 2 has ended, because the race waits for a DAC word and
then a fixed number of core cycles, and block 2 ends about 86 words sooner
than at the base's ratio. The bench reads both from the case file. The
vector generator now writes registers_4to1, which waits for word 18,300 and
idles 132 cycles, so commit 9 lands where it does in the registers case.
On the speed grade's sources at its nominal clocks it prints "commit race
at table set 1, 9 of 16 commits ignored from commit 0" and BENCH PASS, in
3.3 s. The design's bench already has the twelve runs that sign-off takes,
so the case runs as an extra bench of the speed grade's configuration, which
coverage and mutants run (CI's fast-function) and a release run does not.
The registers run at the base's ratio stays. Every other case regenerated
byte-identical in all three source trees.

7 Release run
=============

The first release attempt (run 57, ``make signoff THREADS=8`` in a clean
clone of ``e0d2acb``) judged the six levels at once, each on two cores. The
kernel ran out of memory 12 minutes into sign-off and stopped the ECO
revision's run (a sign-off process of 6.4 GB resident, of 47 GB):

::

  Out of memory: Killed process 29512 (python3) total-vm:10462860kB, anon-rss:6465432kB

Its log ends after the grid check with no verdict, which make signoff counts
as a failure. When the attempt was stopped, turtledove_exc and
turtledove_exc_compact had ended SIGNOFF PASS (30 checks each), and the
derivative had passed 27 checks, DRC and LVS among them, with mutants still
running. make signoff now judges three levels at a time on four cores each
(SIGNOFF_PARALLEL), the derivative first.

The release run (run 58) is ``make signoff THREADS=8`` in a clean clone of
``bc42585`` under /work, build/ linked to a new empty folder, with an empty
HOME and the lock compared (``signoff lock``: LOCK PASS). It rebuilt the six
levels from the sources to GDS, pictures and views, judged them with
``signoff run --release`` three at a time on four cores each, and ran the own
checks of all six, in 55 min 13 s. Every level ended SIGNOFF PASS with its
goals judged and the record check within 2% of runs/signoff.csv, and every
own check passed:

::

  turtledove_exc_mem   SIGNOFF PASS turtledove_exc_mem: 30 passed; not applicable: frozen, rebuilt, levels, faults
  turtledove_exc       SIGNOFF PASS turtledove_exc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  turtledove_exc_eco   SIGNOFF PASS turtledove_exc_eco: 32 passed; not applicable: levels, faults
  turtledove_exc_eco2  SIGNOFF PASS turtledove_exc_eco2: 31 passed; not applicable: rebuilt, levels, faults
  turtledove_exc_compact SIGNOFF PASS turtledove_exc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  turtledove_exc_fast  SIGNOFF PASS turtledove_exc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
  own_checks           PASS
  eco_checks           PASS
  eco2_checks          PASS
  compact_checks       PASS
  fast_checks          PASS
  mem_checks           PASS

The routed DEFs of the clone are listed below. The five released levels'
equal release 1.4's, and the derivative's equals the record run's.

==========================  ================================
level                       routed DEF (md5)
==========================  ================================
turtledove_exc              e3070b3640c2981023c3f84cad3566c4
turtledove_exc_eco          1e9279653145b6da307dd97714267b4f
turtledove_exc_eco2         16dd053e5cbed61f09c161300c76916d
turtledove_exc_compact      71375c20ee8ac1f79bc0e00ece681bbc
turtledove_exc_fast         78755017f4d660da145dc999fef2ccc0
turtledove_exc_mem          baa9d9cfa7d67d5ae4975b04949da320
==========================  ================================

The derivative's figures equal its record run's: setup +0.365 ns, hold
+0.090 ns, 24.779 mW, 926,449 um2, die 4,755,887 um2, insertion 1.894 ns and
skew 0.300 ns.

8 CI
====

CI (``.ci/run``, which calls ``make ci``) ran on a clean clone of
``bc42585`` under /work with build/ linked to a new empty folder, an empty
HOME and THREADS=4, on a machine that ran nothing else, after the release
run. No results of earlier runs were present: the build folder was new, and
no tool keeps results between runs on this machine. It passed 23 steps in
15 min 25 s. The derivative adds mem-place (16 s), mem-check (1 s),
mem-equiv (16 s, equivalence EQUIVALENT), mem-early (33 s), mem-unit (12 s),
mem-mutants (116 s) and mem-function, which runs beside the four other
function checks in the functions step (527 s for the five). The speed
grade's registers_4to1 case ran in fast-function's coverage and mutants
("commit race at table set 1, 9 of 16 commits ignored from commit 0").

9 Not checked
=============

- Static timing cannot show that the 2048x64 leaves DOUT unchanged through
  the write or idle edge between a read and its capture, because its Liberty
  arc from the clock to DOUT has no condition. The datasheet's timing diagram
  and the behavioural model show it, and the assertion holds only the access
  pattern.
- The paired unit testbench's forced unknown output models a late read for
  one cycle only. It does not model the 2048x64's real output timing.
- The derivative's top-level coverage and mutants come from the locked bench,
  in which the frame buffer's role changes happen at the bench's own frame
  timing. The owner changes with a read in flight are counted by the unit
  testbench (at least 4 edges at each of 12 changes), not by the top level.
- DRC does not check density, LVS treats the SRAMs as the kit's black boxes,
  and power leaves out glitch power, as for every level.
