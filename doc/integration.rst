..
   ------------------------------------------------------------------------------
   integration.rst    chip-level integration of turtledove_exc
   ------------------------------------------------------------------------------

################################
turtledove_exc integration notes
################################

1 Block
=======

turtledove_exc is a flat hard block in IHP SG13G2 that turns the mapper's
symbol stream into predistorted DAC words for a single-channel DTMB exciter and
adapts its predistorter from the feedback ADC. It abuts the mapper on its west
edge and faces the pad ring for the DAC and the ADC on its east edge. It is
delivered in two revisions, the base and the ECO revision with the clip guard,
which share the outline, pins, clock tree and power grid. The behaviour at the
ports is defined in the turtledove_exc interface, and the outline and pin order
in the turtledove_exc specification, section 7.

2 Ports and budgets
===================

The chip's side of every port path must fit the budgets below. A budget against
mean counts from the mean clock arrival at the block's registers, and a budget
against pin counts from the block's clock pin. Every minimum input delay is
0 ns.

===============  ================================  ==========  ==============================  ========
Interface        Ports                             Clock       Chip's share of the period      Against
===============  ================================  ==========  ==============================  ========
symbol stream    sym_valid, sym_data[19:0],        core_clk    4.4 ns in, 4.4 ns out           mean
                 sym_sof, sym_type, sym_ready
status stream    sts_valid, sts_data[15:0],        core_clk    3.9 ns in, 3.9 ns out           mean
                 sts_ready
DAC              dac_i[13:0], dac_q[13:0]          conv_clk    13.2 ns out                     pin
feedback ADC     fb_i[11:0], fb_q[11:0], fb_ovr    conv_clk    14.9 ns in                      pin
scan             scan_en, scan_mode,               core_clk,   40% of the 40 ns period         pin
                 scan_in[7:0], scan_out[7:0]       conv_clk
===============  ================================  ==========  ==============================  ========

The budgets hold in mode func with core_clk at 103 MHz and conv_clk at
30.24 MHz. In mode shift every port has 40% of the 40 ns period. The block's
timing model, written from the routed database for each corner, carries the
figures that the chip top times against.

The symbol and status budgets count from the block's own clock arrival, so the
mapper's registers and the status receiver must be clocked with a latency that
matches the block's mean core_clk arrival, listed below from the port report
on the release 1.2 record run of the base (the ECO revisions' tree is the
base's). The maximum is the project's clock check on the routed layout.

==================  ==============  ==============
Corner              core_clk mean   core_clk max
==================  ==============  ==============
slow_1p08V_125C     1.990 ns        2.112 ns
fast_1p32V_m40C     0.914 ns        -
==================  ==============  ==============

The slack that each interface kept against its budget in that run is listed
below, in ns, for mode func. The tightest is the symbol input, 0.573 ns at
slow. The three revisions have the same port paths.

===============  ========  ========  ========  ========
Interface        Setup     Setup     Hold      Hold
                 slow      fast      slow      fast
===============  ========  ========  ========  ========
sym\_ inputs     +0.573    +3.192    +2.707    +1.048
sym_ready        +2.746    +4.237    +1.550    +0.478
sts_ready        +0.959    +3.711    +3.189    +1.232
sts\_ outputs    +2.963    +4.635    +1.427    +0.449
dac\_ outputs    +16.931   +18.106   +1.230    +0.489
fb\_ inputs      +16.034   +16.727   +0.626    +0.235
scan_in          +2.288    +4.344    +0.793    +0.217
scan_out         +1.462    +3.828    +2.758    +1.171
===============  ========  ========  ========  ========

3 Pins
======

The pins lie on three edges, in the order of the turtledove_exc specification,
section 7.3. The west edge carries core_clk, core_rst_n and both streams toward
the mapper. The east edge
carries conv_clk, conv_rst_n, the DAC outputs and the feedback inputs toward the
pad ring. The south edge carries the scan ports, and the north edge has none.
The pins on the west and east edges are on Metal3 and those on the south edge on
Metal2. All signal wiring inside the block uses Metal1 to Metal5.

4 Clocks
========

The core_clk pin is placed at the southwest corner of the block, beside the
chip's clock input pad, so that the wire from the pad is short and the block's
tree starts at its root buffer next to the pin. The insertion delay limit of the
block counts from this pin, and the chip's pad path adds to it.

conv_clk enters at the middle of the east edge. The same clock feeds the DAC and
the feedback ADC at the pad ring, and the DAC and feedback budgets count from
the block's conv_clk pin, so the chip's clock path to the converters must be
accounted against it. The two clocks are asynchronous, and the block holds all
crossings between them inside.

5 Power
=======

The block's supply pins are its TopMetal1 straps, 2.2 um wide, which run north
and south as VDD and VSS pairs with one pair every 75.6 um across the block. The
SRAM array supply is joined to VDD inside the block, so there is one supply
pair. TopMetal2 is left to the chip, and the block has no shapes on it.

The chip feeds the block where its TopMetal2 straps cross the TopMetal1 pins.
The chip's TopMetal2 straps must run east and west over the block at a pitch of
at most 100 um and connect through TopVia2 at every crossing with a strap of the
same net. Every TopMetal1 strap is then fed at least every 100 um along its
length.

The static IR-drop limit of 3% per rail covers the whole path from the chip's
supply pads to the cells, so it is shared between the chip and the block, whose
drops add. The block's sign-off feeds the TopMetal1 pins at the 627 VDD and 646
VSS crossings of TopMetal2 straps 100 um apart, and its own drop from those
points is 0.67 mV on VDD and 0.58 mV on VSS (0.056% and 0.048% of 1.2 V) at
27.3 mW in the release 1.1 sign-off run. The chip must keep its own drop up to
those crossings within the remainder of the 3%.

6 Converter-domain ports
========================

dac_i and dac_q are driven from flip-flops on conv_clk and take a new word at
every conv_clk edge. They are 0 while either domain is in reset and in every
cycle in which the DAC FIFO is empty. fb_i, fb_q and fb_ovr are registered on
entry at every conv_clk edge. These ports belong to conv_clk alone, and the chip
times them against it only.

7 Resets and scan
=================

core_rst_n and conv_rst_n are active low. They may be asserted and released
asynchronously, each alone or both together, because each is synchronized
inside the block, where its assertion reaches every synchronizer within 9.7 ns
of the pin.

scan_en and scan_mode must be held at 0 in functional operation. In mode shift
scan_mode is 1, and chains 0 to 6 shift on core_clk and chain 7 on conv_clk, so
the tester must drive both clocks during shift. The chain lengths are listed
below. They include the 17 spare registers of the base, which the stitching
step places in the nearest chain like any other register (the specification,
section 11.5). The five CLIP_GUARD registers of the ECO revision lengthen
chain 4. The second ECO revision uses two spare registers in place, so its
chains are the ECO revision's.

=====  ==========  ============  ============  ==============
Chain  Clock       Base          ECO revision  Spare registers
=====  ==========  ============  ============  ==============
0      core_clk    967           967           0
1      core_clk    967           967           0
2      core_clk    967           967           1
3      core_clk    966           966           2
4      core_clk    967           972           5
5      core_clk    967           967           5
6      core_clk    967           967           4
7      conv_clk    311           311           0
=====  ==========  ============  ============  ==============

8 Hand-off views
================

Each revision is handed over as the views below. ``make views`` writes the
base's into build/flow/views, ``make eco-views`` the ECO revision's into
build/eco/views and ``make eco2-views`` the second ECO revision's into
build/eco2/views.

=============  ================================================================
View           Content
=============  ================================================================
GDS            merged layout of the routed block
LEF            abstract with outline, pins, blockages and supply straps
Liberty        timing model of the block at slow, typical and fast, each
               corner written in a session of its own from an SDC without
               driving cells
netlist        routed Verilog netlist, with and without supply pins
SPEF           parasitics of the routed block at each corner
SDC            constraints of the block in modes func and shift
=============  ================================================================

9 Revisions
===========

The three revisions differ only as listed below. Outline, pins, macros, clock
tree, power grid and port budgets are the same. The ECO revision's sign-off
holds them frozen against the base, and the second ECO revision's holds every
cell and place, the clock tree and the masks from Metal4 up frozen against
the ECO revision.

=====================  ===================  ===================  ===================
Item                   Base                 ECO revision         Second ECO revision
=====================  ===================  ===================  ===================
CLIP_GUARD (0x08)      reads 0, writes      clip guard, bits     clip guard and
                       ignored              4:0, interface 13.6  successor hold, bits
                                                                 5:0
TABLE_WRITES_IGNORED   TBL_Q commits while  also CLIP_GUARD      also CLIP_GUARD
                       adapting             writes while         writes while
                                            adapting             adapting
registers              base, with 17 spare  five more, on        two spare registers
                       registers tied       ungated core_clk     put to use
                                            leaves
scan chain 4           967 flip-flops       972 flip-flops       972 flip-flops
cells                  as placed, 426       175 added, 57        none added, removed
                       spare cells          removed, spares      or moved, 11 spare
                                            untouched            cells connected
masks                  all                  all but TopMetal1    Metal1 to Metal3,
                                            and TopVia1          Via1 and Via2
=====================  ===================  ===================  ===================

10 Release 1.1 against release 1.0
==================================

Release 1.1 drops into a chip top built for release 1.0. The outline and die
area, the pin names, sides, order, layers and shapes, the TopMetal1 straps and
feed points, the SRAM places and orientations, the port budgets, the scan port
names and the number of chains are unchanged. The abstract of each revision
is compared with release 1.0's pin list shape for shape by the own checks. The
items that differ are listed below, for the base, with the ECO revision's
figure where it differs.

===============================  ==================  ==================
Item                             Release 1.0         Release 1.1
===============================  ==================  ==================
power, typical, workload         37.16 mW (ECO       27.28 mW (ECO
                                 37.19 mW)           27.31 mW)
clock gates                      85                  216
scan chains 0 to 6               963 to 964          964 to 965
                                 flip-flops          flip-flops
ECO revision's longer chain      chain 3, 968        chain 4, 969
core_clk mean arrival, slow      2.011 ns            2.010 ns
core_clk insertion and skew,     2.114 ns, 0.413 ns  2.123 ns, 0.524 ns
slow
standard-cell area               914,946 um2         907,492 um2
===============================  ==================  ==================

The symbol and status budgets count from the mean core_clk arrival, so the
chip top's clock latency to the mapper and the status receiver should follow
the release 1.1 figure in section 2. The timing views of release 1.1 replace
those of release 1.0.

11 Release 1.2 against release 1.1
==================================

Release 1.2 drops into a chip top built for release 1.1. The outline and die
area, the pins, the TopMetal1 straps and feed points, the SRAM places and
orientations, the port budgets, the scan port names and the number of chains
are unchanged, and each revision's abstract is compared with release 1.0's pin
list shape for shape by the own checks. The items that differ are listed
below, for the base, with the revisions' figures where they differ.

===============================  ==================  ==================
Item                             Release 1.1         Release 1.2
===============================  ==================  ==================
revisions                        base, ECO           base, ECO, second
                                                     ECO (metal-only)
power, typical, workload         27.28 mW (ECO       27.94 mW (ECO and
                                 27.31 mW)           second ECO 27.96 mW)
spare cells                      none                426, 17 of them
                                                     registers
scan chains 0 to 6               964 to 965          966 to 967
                                 flip-flops          flip-flops
ECO revisions' longer chain      chain 4, 969        chain 4, 972
core_clk mean arrival, slow      2.010 ns            1.990 ns
core_clk mean arrival, fast      0.928 ns            0.914 ns
core_clk insertion and skew,     2.123 ns, 0.524 ns  2.112 ns, 0.453 ns
slow
standard-cell area               907,492 um2         913,968 um2
===============================  ==================  ==================

The symbol and status budgets count from the mean core_clk arrival, so the
chip top's clock latency to the mapper and the status receiver should follow
the release 1.2 figures in section 2. The timing views of release 1.2 replace
those of release 1.1, and the second ECO revision has views of its own.

12 Compact derivative
=====================

turtledove_exc_compact is the base's function, netlist and spare set in a
smaller die, for a cost-reduced chip. Its ports, budgets, clocks, modes, scan
ports and chain count are the base's, and it carries no ECO. The items that
a chip top must take from the derivative instead of the base are listed
below.

================================  ==================================================
Item                              Derivative
================================  ==================================================
die                               2329.92 x 1799.28 um, 4,192,178 um2
core                              10.08, 11.34 to 2319.84, 1787.94 um
SRAMs                             buffer SRAMs at x = 10.08 and 994.56 um, rows at
                                  y = 1447.74 (R0), 721.98 and 128.52 um (MX);
                                  ref_ram at 1903.20, 1447.74 um (R0), fb_ram at
                                  1903.20, 11.34 um (MX)
TopMetal1 straps                  61, 2.2 um wide, VDD and VSS pairs every 75.6 um
                                  from x = 23.68 um, over the full core height
feed points                       1,067 crossings of TopMetal2 straps every 100 um
                                  from y = 50 um (540 VDD, 527 VSS)
scan chains                       core_clk 966 or 967 flip-flops each, conv_clk 311
================================  ==================================================

The pins keep the sides, the order along each edge, the layers and the
shapes of release 1.0. Their positions follow the shorter edges, each pin
staying in the same gap between the macros beside its edge (turtledove_exc
specification, section 14.6). The spans are listed below, and the
derivative's abstract gives every pin.

=====  ==================================================  ===================
Edge   Pins                                                Span (um)
=====  ==================================================  ===================
west   core_clk, core_rst_n                                27.3, 118.0
west   sym\_ and sts\_ ports                               641.8 to 711.5
east   conv_rst_n, DAC and feedback ports, conv_clk at     376.7 to 1357.9
       899.2 um
south  scan ports                                          110.9 to 1892.6
=====  ==================================================  ===================

The mapper's and status receiver's clock latency must follow the
derivative's own mean core_clk arrival, listed below from the port report on
the derivative's record run (release 1.3), with the maximum from the
project's clock check.

==================  ==============  ==============
Corner              core_clk mean   core_clk max
==================  ==============  ==============
slow_1p08V_125C     1.970 ns        2.015 ns
fast_1p32V_m40C     0.927 ns        -
==================  ==============  ==============

The slack that each interface kept against its budget in that run is listed
below, in ns, for mode func. The tightest is again the symbol input, 0.247 ns
at slow, and the scan input's hold at fast, 0.068 ns.

===============  ========  ========  ========  ========
Interface        Setup     Setup     Hold      Hold
                 slow      fast      slow      fast
===============  ========  ========  ========  ========
sym\_ inputs     +0.247    +2.995    +2.514    +1.006
sym_ready        +2.990    +4.317    +1.355    +0.416
sts_ready        +0.931    +3.608    +2.424    +0.971
sts\_ outputs    +3.306    +4.753    +0.825    +0.254
dac\_ outputs    +16.625   +18.007   +1.335    +0.525
fb\_ inputs      +16.115   +16.766   +0.540    +0.191
scan_in          +3.551    +4.898    +0.524    +0.068
scan_out         +1.192    +3.702    +2.745    +1.156
===============  ========  ========  ========  ========

The derivative has hand-off views of its own (GDS, LEF, Liberty for each
corner, netlist, SPEF and SDC), built by ``make compact-views`` into
build/compact/views/, with the base's constraints.

13 Speed grade
==============

turtledove_exc_fast runs core_clk at 120.96 MHz (8.267 ns) with the second
ECO revision's function (CLIP_GUARD bits 5:0). It drops into the base's
slot: the die, core, SRAM places, TopMetal1 straps and feed points, the pins
of release 1.0 (equal shape for shape), the scan ports and the chain count
are the base's. conv_clk stays at 30.24 MHz.

One PLL may feed both clocks at the ratio of four. The block still treats
them as asynchronous: every crossing passes its synchronizers or Gray-coded
FIFO pointers as in the base (section 4), so the chip needs no phase relation
between them, and none may be assumed in timing the top. The reset and
crossing bounds are 8.26 ns in both modes.

The mapper's and status receiver's clock latency must follow the speed
grade's mean core_clk arrival, listed below from the port report on its
record run (run 49), with the maximum from the project's clock check.

==================  ==============  ==============
Corner              core_clk mean   core_clk max
==================  ==============  ==============
slow_1p08V_125C     2.086 ns        2.203 ns
fast_1p32V_m40C     0.956 ns        -
==================  ==============  ==============

The slack that each interface kept against its budget in that run is listed
below, in ns, for mode func. The tightest are the symbol and status inputs,
about 0.1 ns at slow, and the scan input's hold at fast, 0.258 ns.

===============  ========  ========  ========  ========
Interface        Setup     Setup     Hold      Hold
                 slow      fast      slow      fast
===============  ========  ========  ========  ========
sym\_ inputs     +0.103    +2.140    +2.286    +0.896
sym_ready        +2.314    +3.082    +0.820    +0.278
sts_ready        +0.101    +2.444    +2.692    +1.064
sts\_ outputs    +1.780    +3.274    +1.107    +0.342
dac\_ outputs    +16.935   +18.100   +1.285    +0.511
fb\_ inputs      +15.996   +16.724   +0.605    +0.217
scan_in          +2.268    +3.783    +0.789    +0.258
scan_out         +0.654    +2.976    +2.712    +1.137
===============  ========  ========  ========  ========

Power at 120.96 MHz with the workload's activity, typical corner, is
29.658 mW on the record run (limit 33.0 mW). The scan chains hold 968 or 967
flip-flops on core_clk (16 spare registers among them) and 311 on conv_clk. The speed grade
has hand-off views of its own (GDS, LEF, Liberty for each corner, netlist,
SPEF and SDC), built by ``make fast-views`` into build/fast/views/. Its SDC
folder holds the shared mode files and, in fast/, the speed grade's func.sdc
and shift.sdc, which set the period and the bound and source them.

14 Derivative with 2048x64 buffers
==================================

turtledove_exc_mem carries the second ECO revision's function (CLIP_GUARD
bits 5:0) at 103 MHz with five SRAMs: one RM_IHPSG13_1P_2048x64_c2_bm_bist
for each IFFT buffer and the two 1024x32 capture SRAMs. Its ports, budgets,
clocks, modes, resets, scan ports and chain count are the base's. The items
that a chip top must take from the derivative instead of the base are listed
below.

================================  ==================================================
Item                              Derivative
================================  ==================================================
die                               2481.60 x 1916.46 um, 4,755,887 um2 (base
                                  4,965,276 um2)
core                              10.08, 11.34 to 2471.52, 1905.12 um
SRAMs                             buf0_ram at 10.08, 1277.64 um and buf1_ram at
                                  814.56, 1277.64 um (R0); buf2_ram at 10.08,
                                  162.54 um (MX); ref_ram at 2054.88, 1564.92 um
                                  (R0), fb_ram at 2054.88, 11.34 um (MX)
macro list                        3 x RM_IHPSG13_1P_2048x64_c2_bm_bist,
                                  2 x RM_IHPSG13_1P_1024x32_c2_bm_bist (base: 6 x
                                  1024x64 and the same 2 x 1024x32); 1.755 mm2
                                  of macros against 1.864 mm2
TopMetal1 straps                  65, 2.2 um wide, VDD and VSS pairs every 75.6 um
                                  from x = 23.68 um, over the full core height
feed points                       1,235 crossings of TopMetal2 straps every 100 um
                                  from y = 50 um (608 VDD, 627 VSS)
scan chains                       core_clk 1,022 or 1,023 flip-flops each (15
                                  spare registers among them), conv_clk 311
================================  ==================================================

The pins keep the sides, the order along each edge, the layers and the
shapes of release 1.0. Their positions follow the derivative's edges, each
pin mapped piecewise between the macro edges beside it and kept out of the
halos (turtledove_exc specification, section 16.5). The spans are listed
below, and the derivative's abstract gives every pin.

=====  ==================================================  ===================
Edge   Pins                                                Span (um)
=====  ==================================================  ===================
west   core_clk, core_rst_n                                31.9, 151.6
west   sym\_ and sts\_ ports                               1125.6 to 1261.7
east   conv_rst_n, DAC and feedback ports, conv_clk at     379.7 to 1461.6
       958.0 um
south  scan ports                                          110.9 to 2041.0
=====  ==================================================  ===================

The mapper's and status receiver's clock latency must follow the
derivative's own mean core_clk arrival, listed below from the port report on
its record run (run 56), with the maximum from the project's clock check.

==================  ==============  ==============
Corner              core_clk mean   core_clk max
==================  ==============  ==============
slow_1p08V_125C     1.822 ns        1.894 ns
fast_1p32V_m40C     0.824 ns        -
==================  ==============  ==============

The slack that each interface kept against its budget in that run is listed
below, in ns, for mode func. The tightest are the symbol input, 0.365 ns at
slow, and the feedback and scan inputs' hold at fast, 0.233 and 0.231 ns.

===============  ========  ========  ========  ========
Interface        Setup     Setup     Hold      Hold
                 slow      fast      slow      fast
===============  ========  ========  ========  ========
sym\_ inputs     +0.365    +3.101    +2.402    +0.968
sym_ready        +2.903    +4.284    +1.470    +0.479
sts_ready        +0.564    +3.501    +2.968    +1.164
sts\_ outputs    +3.320    +4.744    +1.161    +0.374
dac\_ outputs    +17.179   +18.170   +1.342    +0.534
fb\_ inputs      +16.092   +16.734   +0.589    +0.233
scan_in          +3.638    +4.807    +0.751    +0.231
scan_out         +1.826    +4.024    +2.486    +1.041
===============  ========  ========  ========  ========

Power with the workload's activity, typical corner, is 24.779 mW on the
record run (limit 28.0 mW), 3.16 mW less than the base's 27.935 mW. The
three buffer SRAMs take 5.695 mW against the base's six, 7.87 mW, because
each access moves a word of two points in the transform. The hand-off
views (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC) are built by
``make mem-views`` into build/mem/views/. Its SDC folder holds the shared
mode files and, in mem/, the derivative's func.sdc and shift.sdc with
buffer_reads.sdc, the two-cycle read from the buffer SRAMs to their read
registers, which the chip top must keep when it times the block flat.
