..
   ------------------------------------------------------------------------------
   release_1.4.rst    runs and fixes of release 1.4
   ------------------------------------------------------------------------------

##################################
turtledove_exc release 1.4 record
##################################

1 Changes
=========

Release 1.4 adds the speed grade turtledove_exc_fast: core_clk at
120.96 MHz (8.267 ns), the second ECO revision's function, the base's spare
plan, outline, pins, grid and scan ports. The four released levels keep their
release 1.3 layouts. The work went in this order.

- The speed grade's limits were copied into signoff/ in their own commit.
- The level was set up with its own make fragment (flow/fast.mk), constraint
  files that set the period and the bound over the shared ones, and a copy of
  the second revision's sources whose design description carries the period.
  Synthesis now fails on a constraint that it cannot read, which at first left
  a netlist built for area with no path timed.
- The first synthesis, placement and global route at 8.267 ns (run 39) gave
  the budget of specification 15.2. The plan was written from it and given to
  one reviewer. The eight findings F1 to F8 are in the design review,
  section 7, and every one was fixed before the routed layout that the
  release uses.
- Runs 40 to 48 closed the speed grade (sections 2 and 3). No RTL was
  changed. Run 49 is its record run (section 4), and make signoff and CI
  take it as a fifth level.

2 Attempts at placement and global route
========================================

Each idea was judged at placement or global route, and the ones that passed
were routed and judged by sign-off's timing groups (section 3). The table
lists the three attempts whose global route is drawn, rebuilt with today's
scripts in build folders of their own (FAST_DIR=build/fast_a1 and
build/fast_a2 with the settings named; the third is the release build). The
overflow is the router's last count of overflowing gcell edges by layer
(Metal2, Metal3, Metal4, Metal5), the tightest area is the router's own
line, and the worst classes come from ``make path-classes CLASS_STAGE=grt``
(flow's estimate, propagated clocks).

=======================  =========================  ==========  =====================  ===========  ==================================
Attempt                  Settings over the base's   Overflow    Tightest area          Wire length  Worst classes at global route
=======================  =========================  ==========  =====================  ===========  ==================================
run 39, base settings    none (spares 14, 38)       0, 0, 0, 1  979 to 1008 um,        5.105 m      buffer read -0.258, capture read
                                                                1152 to 1181 um                     -0.091, table access -0.068 ns
                                                                (105%)
run 45, port registers,  PORT_REGISTERS_BOX,        9, 0, 1, 0  821 to 850 um,         5.230 m      symbol input -0.056, status input
SRAM clock buffers,      SRAM_CLOCK_BUFFER, lead                1138 to 1166 um                     +0.022, buffer read +0.040 ns
capture and product lag  0.15, SRAM_CAPTURE_LAG,                (110%)
                         CLOCK_LAG_REGISTERS
release (run 48)         as run 45, lead 0.25,      5, 0, 3, 2  821 to 850 um,         5.194 m      symbol input -0.037, status input
                         CUT_RESISTANCE_FROM_LEF,               1138 to 1166 um                     +0.013, capture read +0.073 ns
                         ROUTE_HOLD_TRADE                       (113%)
=======================  =========================  ==========  =====================  ===========  ==================================

The congestion maps below are drawn by ``make congestion-map`` from the
router's guides of the same global route (the worst layer's nets over its
adjusted tracks per 7.2 um gcell, SRAMs in white, the router's overflow in
magenta). Every map has its hot band in the column gap between buf1_ram0 and
buf1_ram1, hottest at its north end, where the read registers of both buffer
SRAMs and the IFFT's operand wires meet. Less than 2% of the gcells are above
80% on their worst layer and at most three above 100%, so detailed routing
was started on each.

.. image:: fast_congestion_a1.jpg

.. image:: fast_congestion_a2.jpg

.. image:: fast_congestion_release.jpg

The other attempts were judged at the tree stage or after routing, and their
global routes were not kept. Their scripts were replaced by the ones that
followed, so no map of them was drawn.

- Run 40 moved the read registers' clock pins to later tree nets (skew
  1.45 ns at the tree stage), to leaf nets only (1.28 ns), and to a branch of
  the SRAM's own clock net (insertion 3.1 ns). Each broke the skew or the
  insertion limit and was dropped for buffers in front of the pins.
- Run 42 held the stream registers in a placement region over channel B
  down to buf2_ram0's pin edge. The region took the place of buf2_ram0's
  read registers, which moved up to 350 um away and missed by 1.19 ns after
  the tree. The registers are now set beside their pins before global
  placement instead.

3 Closure at sign-off
=====================

Each routed attempt was judged with ``signoff run --only
parasitics,slack,clocks,electrical,power`` in an output folder of its own.
The table gives the worst setup slack at slow_1p08V_125C in func, the missing
endpoints and the classes that missed.

===  ==========================================  ==========  =========  ========  ===================================================
Run  Change                                      Setup WNS   Endpoints  TNS       Classes that missed (worst)
===  ==========================================  ==========  =========  ========  ===================================================
41   capture buffers, SRAM join weighted to      -0.201 ns   171        -10.58    symbol input -0.201, buffer read -0.168; SRAM clock
     arrival (step 0.03)                                                          pin slew 0.685 ns over 0.595 ns
43   stream registers beside their pins, weak    -0.145 ns   102        -8.29     table access -0.145, capture read -0.137, symbol
     drivers skipped, capture lag bounded by                                      input -0.095
     the tree
44   SRAM clock buffers of their own             -0.161 ns   65         -2.72     table access -0.161, symbol input -0.081, IFFT
                                                                                  -0.071, capture read -0.059
45   product registers one buffer later          -0.208 ns   32         -2.22     IFFT -0.208, symbol input -0.056, table access
                                                                                  -0.048
46   cut resistance of the technology LEF        -0.223 ns   69         -1.99     capture read -0.223, symbol input -0.114
47   hold cells of failing paths redone after    -0.223 ns   65         -1.71     capture read -0.223, symbol input -0.089
     routing
48   SRAM lead 0.25 ns, rejoin of a missed       +0.086 ns   0          0         none
     SRAM clock
===  ==========================================  ==========  =========  ========  ===================================================

The causes, in order:

- The SRAM read leaves 8.267 - 0.29 - 7.70 - 0.32 = -0.04 ns before wire
  and clock. The tree clocked the gated read registers up to 0.22 ns before
  their SRAM, and a join weighted to arrival hung two SRAM clock pins on
  buf_1 nets, whose 0.69 ns of slew broke the pin's limit and lengthened the
  access. Each SRAM clock pin now has an sg13g2_buf_8 of its own, which
  joins the tree 0.15 ns before the pin's target and is rejoined once when
  the pin misses its target by over 0.05 ns. With the lead at 0.25 ns the
  buffer and capture SRAMs close. The read registers' own lag buffers are
  bounded by the tree's latest register, so in the release build only two of
  fb_ram's groups keep one.
- The symbol stream's registers sat 1,350 um from their pins and the input
  path ran on a 181 fF wire from a buf_1. Set beside their pins, they are
  limited by the hold padding that shift mode needs (about 1.9 ns at the slow
  corner) and by the margins of the earlier hold repairs, 0.4 ns in all.
  Redoing the padding of the failing paths after routing at the ECO margin
  (25 cells taken out and hold repaired again at 0.05 ns) closed them.
- Control's table access into the product registers (42 to 45 cells) was
  left short by sizing, and the products' own paths into the tables keep
  1.0 ns, so the product registers' leaves take one buffer more (20 of 22
  leaf groups, two taken back by the skew bound).
- Run 45 read +0.114 ns in the flow on the IFFT's operand path where sign-off
  read -0.208 ns. Sign-off extracts with the technology LEF's resistance per
  cut (20 ohm on Via1 to Via4), while the platform's wire estimates give a
  tenth of it and the flow's extraction did not apply it. The speed grade
  applies it to both (run 46), and the flow's repairs then fixed the IFFT
  and the table access.

The table below gives the worst setup slack of each class that missed, in
the first routed attempt (run 41) and in run 48, from sign-off's timing of
func at slow_1p08V_125C.

==================  ================  ================
Class               Run 41            Run 48
==================  ================  ================
symbol input        -0.201 ns         +0.103 ns
status input        +0.372 ns         +0.100 ns
buffer SRAM read    -0.168 ns         +0.105 ns
capture SRAM read   -0.000 ns         +0.086 ns
read select         -0.034 ns         +0.455 ns
IFFT datapath       +0.058 ns         +0.566 ns
SRAM clock slew     0.685 ns (fail)   pass
==================  ================  ================

4 Record run
============

Run 49 is ``signoff run signoff/turtledove_exc_fast.toml --record -j 8`` on
the layout of run 48 (commit ``054d279``): SIGNOFF PASS, 29 checks passed,
with frozen, rebuilt, levels, faults and record not applicable, in 46 min. Its
figures are in runs/signoff.csv under turtledove_exc_fast. The table gives
them against the limits.

======================================  =====================  ======================
Figure                                  Limit                  Run 49
======================================  =====================  ======================
setup, func, slow, 8.267 ns             slack >= 0             +0.086 ns
hold, both modes, slow and fast         slack >= 0             +0.047 ns (shift, fast)
reset and crossing bound                8.26 ns                +0.242 ns (shift)
power, typical, workload at 8.267 ns    at most 33.0 mW        29.658 mW
standard-cell area                      at most 1,000,000 um2  941,793 um2
die area                                at most 4,965,300 um2  4,965,276 um2
cycles per DAC word, conv_clk 23.674    at most 3.4            3.000
ns
underruns, nominal clocks               0                      0
coverage, lines and branches            at least 90%           99.36%, 98.50%
mutants, all and control                26 of 30, 14 of 20     28 of 30, 19 of 20
static IR drop, VDD and VSS             at most 3%             0.066%, 0.061%
DRC, LVS                                clean                  0, pass
cells after synthesis                   limit 70,000           43,523
======================================  =====================  ======================

The worst path of each check class, from ``make worst-paths`` on the run's
folder, is listed below.

::

    class              slack  corner           start -> end
    func setup        +0.086  slow_1p08V_125C  u_adapt_engine.fb_ram.u_macro -> u_adapt_engine.raw_y_im[4]$_DFF_PP0_
    func recovery     +0.214  slow_1p08V_125C  u_core_reset.stage2$_DFF_PN0_ -> u_halfband_filter.line_i[21]$_DFF_PP0_
    shift setup      +17.183  slow_1p08V_125C  scan_en -> u_converter_port.u_feedback_fifo.g_slot[2].word[4]$_DFF_PP0_
    func max delay    +4.514  slow_1p08V_125C  u_core_reset.stage2$_DFF_PN0_ -> u_converter_port.u_conv_side_reset.stage1$_DFF_PN0_
    shift max delay   +0.242  slow_1p08V_125C  core_rst_n -> u_converter_port.u_dac_fifo.g_pointer_sync[0].u_read_gray_sync.stage1$_DFF_PP0_
    func hold         +0.086  fast_1p32V_m40C  u_frame_buffer.g_data[0].data[9]$_DFF_P_ -> u_frame_buffer.buf0_ram1.u_macro
    func removal      +0.301  fast_1p32V_m40C  u_converter_port.u_conv_side_reset.stage2$_DFF_PN0_ -> u_converter_port.u_feedback_fifo.g_slot[5].word[0]$_DFF_PP0_
    shift hold        +0.046  fast_1p32V_m40C  sym_valid -> u_stream_in.slot[16]$_DFFE_PP0P_

Shift mode has no recovery or removal path, because scan_mode hands every
register's reset to the ports, which the bound of 8.26 ns covers.

The loop report at 8.267 ns (``make fast-checks``) holds every loop set with
no exception. Its worst paths at slow are: read_select +0.455 ns
(u_adapt_engine.u_loop.loop_read into product0_re[21]), error_sign and
write_data +0.762 ns, table_read +0.975 ns, write_enable +1.631 ns,
forward_read +3.096 ns, successor_state +3.983 ns and successor_enable
+4.410 ns. At fast its worst hold is table_read +0.836 ns.

The speed grade's own checks passed on the routed layout:

- scan shift through the eight chains (968 or 967 flip-flops on core_clk,
  311 on conv_clk, 96 bits checked on each), with the stitching record
  compared;
- the four-state reset check on the synthesized and the routed netlists
  (20,364 samples of the control outputs);
- the clock check: insertion 2.203 ns (limit 2.7 ns), skew 0.588 ns (limit
  0.6 ns) over 6,782 core_clk sinks, the earliest being ref_ram's clock pin;
- the feed check (1,273 feed points), and the abstract against release 1.0
  (119 pins and 184 shapes equal, side, order, layer and shape kept);
- the spare check: 16 dense clusters, 237 um worst from a loop, table or
  control register (limit 250 um), 38 sparse, 269 um worst from a row or pin
  point (limit 280 um), 64 table-entry gates at 259 um from a dense cluster.

With the worst setup slack of +0.086 ns at the slow corner, the routed speed
grade would just close at 8.181 ns (122.2 MHz), with the port budgets held
in nanoseconds. The margin is in the SRAM read of fb_ram, and the symbol and
status inputs keep about 0.1 ns. The hold margin is +0.046 ns on the symbol
inputs in shift mode, where their padding was redone at the ECO margin.

5 Released levels
=================

Every setting that the speed grade adds is off for the other levels, and the
shared constraint files take the speed grade's period and bound only where a
level's own file sets them. After the last flow change, ``make gds eco-gds
eco2-gds compact-gds`` rebuilt the four released levels, and their routed
DEFs equal release 1.3's: base ``e3070b3640c2981023c3f84cad3566c4``, ECO
revision ``1e9279653145b6da307dd97714267b4f``, second ECO revision
``16dd053e5cbed61f09c161300c76916d`` and compact derivative
``71375c20ee8ac1f79bc0e00ece681bbc``.

6 CI
====

CI was timed on a clean clone of commit ``cfac5dc`` under /work, with
build/ linked to a new, empty folder, with an empty HOME, on an idle machine
at THREADS=4: ``.ci/run`` (``make ci``) passed its 17 steps in 698.7 s
(11 min 39 s). No results of earlier runs were present. The build folder
was empty, the project gives no cache folder to synthesis, the simulator or
the equivalence checker (tools/README.rst, section 3), and the machine holds
no cache of those tools. The release 1.3 record said that the tools kept
results of earlier runs. That was not so: the project uses no such cache,
so the 13 min 1 s of release 1.3 was measured without any as well. The speed grade's four steps took 88 s, and its
function checks ran beside the three revisions' within the last step.

::

    model          PASS                      0 s
    unit           PASS                      6 s
    place          PASS                     17 s
    check          PASS                      0 s
    equiv          PASS                     16 s
    early          PASS                     32 s
    compact-place  PASS                     11 s
    compact-check  PASS                      1 s
    compact-equiv  PASS                     18 s
    compact-early  PASS                     37 s
    fast-place     PASS                     29 s
    fast-check     PASS                      2 s
    fast-equiv     PASS                     19 s
    fast-early     PASS                     38 s
    eco-unit       PASS                      1 s
    eco2-unit      PASS                      2 s
    functions      PASS                    469 s
    17 passed, 0 failed

7 Release run
=============

Release 1.4 is commit ``cfac5dc``. One ``make signoff THREADS=8`` in a clean
clone of it under /work (so the lock was compared), with build/ linked to a
new, empty folder and an empty HOME, rebuilt the five levels from the
sources to GDS, pictures and views, ran ``signoff run --release`` on the five
side by side (three threads each), and then the own checks of all five, in
45 min 9 s (run 50). The verdicts:

==========================  ===========================================
Level                       Verdict
==========================  ===========================================
turtledove_exc              SIGNOFF PASS, 30 checks
turtledove_exc_eco          SIGNOFF PASS, 32 checks
turtledove_exc_eco2         SIGNOFF PASS, 31 checks
turtledove_exc_compact      SIGNOFF PASS, 30 checks
turtledove_exc_fast         SIGNOFF PASS, 30 checks
own checks of all five      PASS
==========================  ===========================================

The record check of each level passed against runs/signoff.csv, and the
figures equal those of the record runs (speed grade: 29.658 mW,
941,793 um2, setup +0.086 ns, hold +0.047 ns). The routed DEFs equal the
working tree's: base ``e3070b3640c2981023c3f84cad3566c4``, ECO revision
``1e9279653145b6da307dd97714267b4f``, second ECO revision
``16dd053e5cbed61f09c161300c76916d``, compact derivative
``71375c20ee8ac1f79bc0e00ece681bbc`` (all four equal to release 1.3) and
speed grade ``78755017f4d660da145dc999fef2ccc0`` (equal to its record run).
The own clock checks read 2.112/0.453, 2.113/0.453, 2.113/0.453,
2.015/0.486 and 2.203/0.588 ns of insertion and skew.

8 Not checked or open
=====================

- At the speed grade's nominal clocks, the locked bench's registers run fails
  its own stimulus check: "commit race did not straddle the start or end of
  block 2 (0 of 16 ignored)". The race is placed a fixed number of core
  cycles after a DAC word, and at 8.267 ns it ends before the block that it
  must straddle. The run is kept at the base's ratio of the clocks (conv_clk
  28.160 ns), where it straddles and passes. The design's answer to a commit
  race at the nominal ratio is therefore not shown by the top-level bench.
  The capacity run also drives the base's ratio (conv_clk 23.674 ns),
  because 27.8 ns no longer outpaces the core.
- Narrowest margins: skew 0.588 ns of 0.6 ns (ref_ram's clock pin is the
  earliest sink), hold +0.046 ns on the symbol inputs in shift mode at the
  fast corner, setup +0.086 ns on fb_ram's read, +0.10 ns on the symbol and
  status inputs, and the reset bound in shift mode +0.242 ns.
- The read registers' lag buffers are bounded by the tree's latest register,
  and in the release build only two of fb_ram's groups keep one. The SRAM
  reads close by the SRAM clock buffers and the lead of 0.25 ns. The rejoin
  of a missed SRAM clock finds no earlier net for some east pins.
- The spare distances of specification 11.5 were derived at 9.708 ns and
  are kept. At 8.267 ns the same rule would give about 236 um for the
  general distance.
- The global routes of runs 40 to 47 were not kept, and the scripts of runs
  40 and 42 were replaced, so their congestion maps were not drawn. The map
  of run 45 comes from its settings rebuilt with the release scripts.
- The attempts after run 39 were judged by sign-off's timing groups, not by
  a whole sign-off run. Runs 49 and 50 ran every check.
- The open items of the base and its revisions stand unchanged (README).
