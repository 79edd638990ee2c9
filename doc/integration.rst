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
delivered as six levels. The base, the ECO revision with the clip guard and
the second ECO revision share the outline, pins, clock tree and power grid
(section 9). The compact derivative, the speed grade and the derivative with
2048x64 buffers are described in sections 12 to 14. The behaviour at the
ports is defined in the turtledove_exc interface, and the outline and pin
order in the turtledove_exc specification, section 7.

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
of the pin. Each must stay low for at least one core_clk period (9.708 ns), so
that its assertion clears every synchronizer whatever the delays of the reset
buffers. A shorter pulse may clear one side of a FIFO and not the other. The
converter reset reaches the core side of the converter port through a reset
synchronizer and a two-flop synchronizer on core_clk, at the second or third
core_clk edge after conv_rst_n falls (interface, section 15).

scan_en and scan_mode must be held at 0 in functional operation. In mode shift
scan_mode is 1, and chains 0 to 6 shift on core_clk and chain 7 on conv_clk, so
the tester must drive both clocks during shift. The chain lengths of the
layouts at this revision are listed below. They include the 16 spare registers
of the base, which the stitching step places in the nearest chain like any
other register (the specification, section 11.5). The five CLIP_GUARD
registers of the ECO revision lengthen chains 3 and 4. The second ECO revision
uses two spare registers in place, so its chains are the ECO revision's.

=====  ==========  ============  ============  ==============
Chain  Clock       Base          ECO revision  Spare registers
=====  ==========  ============  ============  ==============
0      core_clk    978           978           0
1      core_clk    978           978           0
2      core_clk    978           978           0
3      core_clk    979           982           5
4      core_clk    978           980           5
5      core_clk    978           978           4
6      core_clk    978           978           2
7      conv_clk    311           311           0
=====  ==========  ============  ============  ==============

8 Hand-off views
================

Each level is handed over as the views below, in its views folder
(build/flow/views for the base, build/eco/views, build/eco2/views,
build/compact/views, build/fast/views and build/mem/views). ``make views``
writes the base's, and ``make eco-views``, ``make eco2-views``,
``make compact-views``, ``make fast-views`` and ``make mem-views`` the
others'. How each view was checked against the routed block is given in
section 15.

=============  ================================================================
View           Content
=============  ================================================================
GDS            merged layout of the routed block
LEF            abstract with outline, pins, supply straps and obstructions
               over all other metal from Metal1 to TopMetal1, each pin cut
               out of the obstruction of its layer
Liberty        timing models of mode func (NAME_slow.lib, NAME_typ.lib,
               NAME_fast.lib) and of mode shift (NAME_shift_slow.lib and so
               on), each written in a session of its own with one corner
               loaded, from constraints without driving cells
netlist        routed Verilog netlist, with and without supply pins
SPEF           parasitics of the routed block at slow, typical and fast
SDC            turtledove_exc_func.sdc and turtledove_exc_shift.sdc, the
               block's constraints of each mode written out of the routed
               session, which read with the other views alone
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
record run (run 87), with the maximum from the project's clock check on the
same layout.

==================  ==============  ==============
Corner              core_clk mean   core_clk max
==================  ==============  ==============
slow_1p08V_125C     2.002 ns        2.200 ns
fast_1p32V_m40C     0.917 ns        -
==================  ==============  ==============

The slack that each interface kept against its budget in that run is listed
below, in ns, for mode func. The tightest are the symbol inputs' setup,
+0.002 ns at slow, the status input's setup, +0.083 ns at slow, and
sym_ready's hold at fast, +0.190 ns. In mode shift the symbol inputs' hold
at fast is the tightest check of the level: sign-off reads +0.009 ns in runs
87 and 88, and the port report +0.007 ns, since it times the layout with the
project's own constraints and the layout tool's timer.

===============  ========  ========  ========  ========
Interface        Setup     Setup     Hold      Hold
                 slow      fast      slow      fast
===============  ========  ========  ========  ========
sym\_ inputs     +0.002    +2.127    +2.266    +0.878
sym_ready        +2.626    +3.212    +0.522    +0.190
sts_ready        +0.083    +2.463    +2.800    +1.079
sts\_ outputs    +1.605    +3.224    +1.356    +0.461
dac\_ outputs    +16.885   +18.094   +1.225    +0.487
fb\_ inputs      +16.041   +16.733   +0.598    +0.204
scan_in          +1.786    +3.610    +1.056    +0.336
scan_out         +1.027    +3.105    +2.790    +1.171
===============  ========  ========  ========  ========

Power at 120.96 MHz with the workload's activity, typical corner, is
29.388 mW on the record run (limit 33.0 mW). The scan chains hold 979 or 980
flip-flops on core_clk (18 spare registers among them) and 311 on conv_clk.
The speed grade has hand-off views of its own (section 8), built by
``make fast-views`` into build/fast/views/. Its SDC of each mode carries the
8.267 ns period and the 8.26 ns bounds.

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
views (section 8) are built by ``make mem-views`` into build/mem/views/. Its
functional SDC holds the two-cycle read from the buffer SRAMs to their read
registers, which the chip top must keep when it times the block flat.

15 Hand-off views against the routed layouts
============================================

The chip top times each level by its timing model and routes to it by its
abstract. Sign-off does not judge either against the layout, so the project's
own view checks compare them with the routed block before they are handed
over. ``make view-checks`` runs them for one level, and ``make signoff`` runs
them among the own checks of all six. Every figure in this section comes
from release 1.6's release run (run 61), on the routed DEFs of release 1.5.

15.1 Timing models by mode
--------------------------

Each level has three models of mode func (core_clk at its period, conv_clk at
30.24 MHz) and three of mode shift (both clocks at 40 ns). Each is written in
a session of its own, with one corner's libraries and parasitics loaded,
from the mode's constraints with the driving cells removed. A model written
with the slow corner loaded beside the fast one carries the slow minimum
periods (8.930 ns for core_clk at fast, against 3.77 ns), which the model
check below rejects.

The scan ports that each mode's models hold are listed below. Mode func
holds scan_en and scan_mode at 0 by case analysis, so the func models have
no arcs for them. The scan flops' SCD checks and the last flop of each
chain are timed in every mode, so scan_in and scan_out keep their arcs in
func as well. The shift models leave scan_mode free, because the chip's test
controller drives it and its path through the reset bypass must be timed
once. The block's own shift constraints, which sign-off uses, still hold it
at 1.

=============  ==============================  ==============================
Port           func models                     shift models
=============  ==============================  ==============================
scan_in[6:0]   setup and hold on core_clk      setup and hold on core_clk
scan_in[7]     setup and hold on conv_clk      setup and hold on conv_clk
scan_out[6:0]  clock to output from core_clk   clock to output from core_clk
scan_out[7]    clock to output from conv_clk   clock to output from conv_clk
scan_en        none (held at 0)                setup and hold on both clocks
scan_mode      none (held at 0)                setup and hold on both clocks
=============  ==============================  ==============================

15.2 Variation derates
----------------------

The block is timed with 5% derates, late and early, on cell and net delays.
The model writer applies them to the check arcs (setup, hold, recovery) and
not to the delay arcs (clock to output and the clock-tree paths), which it
writes at nominal. The chip must therefore set its own 5% cell-delay derates
on the block's instance as on any cell (set_timing_derate -early 0.95 and
-late 1.05 with -cell_delay), and no cell-check derate on it. The derates
are then applied once on every path. For example, sts_data[0] of the base at
slow leaves the block 4.345 ns late and 3.731 ns early after the clock edge
in flat timing. The model gives 4.346 and 3.732 ns with the chip's derate,
and 4.140 and 3.928 ns without it, 0.2 ns optimistic on both sides.

15.3 Hand-off constraints
-------------------------

The symbol and status budgets count from the mean core_clk arrival at the
block's registers. The block's own constraints find that arrival with the
sign-off package. The handed-over SDC of each mode is written out of the
routed session with the three corners loaded, so each budget names the
register whose clock arrival lies nearest the mean at all three corners as
its reference pin. It reads with the netlist, the SPEF and the kit's
libraries alone, sources no file and names no library, so a session of any
corner takes the driving cells from its own library. In the closure run
(run 88) the chosen core_clk register lies at most 1.0 ps from the mean at
any corner on the base, and 1.9 ps on the compact derivative.

The parasitics of the views are read as sign-off reads the layout: every
via with the technology LEF's resistance, and the slow corner with the
maximum RC and the fast with the minimum (capacitance 12% above and below
nominal). The base's mean core_clk arrival at slow is then 1.892 ns in the
views, against 1.910 ns in the port report of its sign-off run (run 88).

A chip that references the budgets to the block's clock pin instead takes
the figures below. Inputs arrive the mean arrival later and outputs must be
captured that much earlier, so the maximum input delay is the budget plus
the mean, the minimum the mean, and for outputs the budget less the mean and
minus the mean. The table gives maximum and minimum in ns, from the views
of the closure run (run 88).

======================  ======  =====  =============  ==============  =============  ==============
Level                   Corner  Mean   sym\_ inputs   sym_ready       sts_ready      sts\_ outputs
======================  ======  =====  =============  ==============  =============  ==============
turtledove_exc          slow    1.892  6.292 / 1.892  2.508 / -1.892  5.792 / 1.892  2.008 / -1.892
                        typ     1.225  5.625 / 1.225  3.175 / -1.225  5.125 / 1.225  2.675 / -1.225
                        fast    0.843  5.243 / 0.843  3.557 / -0.843  4.743 / 0.843  3.057 / -0.843
turtledove_exc_eco      slow    1.893  6.293 / 1.893  2.507 / -1.893  5.793 / 1.893  2.007 / -1.893
                        typ     1.226  5.626 / 1.226  3.174 / -1.226  5.126 / 1.226  2.674 / -1.226
                        fast    0.844  5.244 / 0.844  3.556 / -0.844  4.744 / 0.844  3.056 / -0.844
turtledove_exc_eco2     slow    1.893  6.293 / 1.893  2.507 / -1.893  5.793 / 1.893  2.007 / -1.893
                        typ     1.226  5.626 / 1.226  3.174 / -1.226  5.126 / 1.226  2.674 / -1.226
                        fast    0.844  5.244 / 0.844  3.556 / -0.844  4.744 / 0.844  3.056 / -0.844
turtledove_exc_compact  slow    1.748  6.148 / 1.748  2.652 / -1.748  5.648 / 1.748  2.152 / -1.748
                        typ     1.138  5.538 / 1.138  3.262 / -1.138  5.038 / 1.138  2.762 / -1.138
                        fast    0.789  5.189 / 0.789  3.611 / -0.789  4.689 / 0.789  3.111 / -0.789
turtledove_exc_fast     slow    1.981  6.381 / 1.981  2.419 / -1.981  5.881 / 1.981  1.919 / -1.981
                        typ     1.278  5.678 / 1.278  3.122 / -1.278  5.178 / 1.278  2.622 / -1.278
                        fast    0.876  5.276 / 0.876  3.524 / -0.876  4.776 / 0.876  3.024 / -0.876
turtledove_exc_mem      slow    1.771  6.171 / 1.771  2.629 / -1.771  5.671 / 1.771  2.129 / -1.771
                        typ     1.131  5.531 / 1.131  3.269 / -1.131  5.031 / 1.131  2.769 / -1.131
                        fast    0.770  5.170 / 0.770  3.630 / -0.770  4.670 / 0.770  3.130 / -0.770
======================  ======  =====  =============  ==============  =============  ==============

The DAC, feedback and scan budgets already count from the clock pin and are
the same in both forms.

15.4 Port correction of the models
----------------------------------

The model's arcs start at its pins and hold each port net's wire, as the
writer sees it from an ideal source at the pin. The chip drives the pin
into the port net's whole capacitance as one load, so its driving cell is
slower, and the net's loads see another transition, than on the routed net.
The error grows with the port net. It is small on the stream and converter
ports, whose nets end at a buffer beside the pin, and reaches 0.1 ns on the
scan inputs, whose nets run up to about 1 mm to their first cell.

For each level, mode and corner, the view scripts time the routed block
twice under the same port constraints: as routed with the hand-off driving
cells (buf_2 on the streams, buf_4 on the pad-ring and scan ports and the
resets, buf_8 on the clocks), and as the chip sees it, with no driving cells
and with the delay and transition that those cells give at the model's pins.
The difference of each port's slack on each clock, of each output's late and
early arrival, and of each clock's latest and earliest sink is taken out of
the model's arcs of that port or clock. Where the model, timed at the chip,
still has more slack than the block as the chip sees it, the difference is
added as margin. Where it has less, the model keeps that pessimism. Each
correction is bounded by what its cause can explain, the drive and wire
delays of the port nets involved and 3 ps, and a larger one stops the views.

On scan_in[3] of the base at slow, for example, the block keeps 4.006 ns of
setup and 0.818 ns of hold slack. Seen as the chip sees it, the port keeps
3.914 and 0.869 ns, 92 ps less and 51 ps more. The model as written gives
3.942 and 0.867 ns, 27 ps more setup than the chip's view. The setup arcs of
scan_in[3] therefore move by 64 ps and the hold arcs by 51 ps. The pin
capacitance stays the port net's whole load, so the chip's transitions and
its load checks on its drivers are unchanged.

The correction holds for the hand-off driving cells. A chip whose driver at
a port is stronger or weaker changes that port's error. It can rebuild the
models for its own drivers by setting them in constraints/ports.sdc and
running ``make views``.

The reset ports are bounded in the block by a path delay of one core_clk
period that ignores clock latency (9.7 ns, 8.26 ns for the speed grade). A
Liberty model cannot hold such a bound: its recovery arcs count from the
clock pin, so they take the clock tree's latency off the path, 0.7 to 2.0 ns
by corner and level. That difference is put back into the reset pins'
arcs. Each row of these arcs is indexed by the clock pin's transition, with
which the latency grows, so each row also gets back its change from the
transition at the hand-off driver, derated by 0.95 as the chip's capture
clock. The chip must bound the reset ports by the same path delay ignoring
clock latency. A recovery check against the clock pin instead reads them
pessimistic by the block's clock latency.

15.5 Model check
----------------

The check times, for each level, mode and corner, the routed netlist with
that corner's SPEF, flat, and a one-instance wrapper of the model under the
same port constraints moved onto the clock pins, with the same driving cells
and loads and the chip's derates. It compares each port's setup and hold
slack on each clock (every input and output), each output's late and early
arrival after the clock edge, each clock's latest and earliest sink against
the model's clock-tree paths, and each clock's minimum period. A model with
more slack than the block on any check, with an arc that the block lacks or
lacking one that the block has, fails.

The tolerance for pessimism is 10 ps. After the correction, the model keeps
only the pessimism of the writer's tables at the chip's operating point,
where the writer's own modelling of the port nets and its interpolation
between nine transitions err on the safe side. That stayed under 6 ps on
every level. 10 ps is a fifth of the 50 ps hold uncertainty, so a pessimistic
port costs the chip little. The model gives one minimum period for each
clock, which the writer evaluates at the clock pin's max_transition, so the
block is timed with that transition at its clock port for this comparison,
and the model's period may exceed the block's by 20 ps. At the hand-off
driver's transition the model's figure lies above the block's by up to 53 ps
(the compact derivative's conv_clk, slow), because a slow clock edge delays
the long launch branch of the paths into the feedback FIFO's slot gates more
than their short capture branch. The worst difference of each run in the
closure run (run 88) is listed below in ps: the checks compared, the largest
optimism and pessimism, the largest correction of a port's arcs and of a
reset port's arcs, and the largest excess of the minimum periods.

======================  =====  ======  ======  ========  =========  ========  =========  ============================
Level                   Mode   Corner  Checks  Optimism  Pessimism  Port fix  Reset fix  Period
======================  =====  ======  ======  ========  =========  ========  =========  ============================
turtledove_exc          func   slow    333     0.0       4.8        93.1      1941.9     conv_clk +0.1, core_clk +1.1
                        func   typ     333     0.0       1.9        70.8      1251.5
                        func   fast    333     0.0       1.3        48.6      854.3
                        shift  slow    342     0.0       4.8        93.1      1764.1
                        shift  typ     342     0.0       2.0        70.8      1154.6
                        shift  fast    342     0.0       1.3        48.5      813.2
turtledove_exc_eco      func   slow    333     0.0       4.8        93.1      1941.9     conv_clk +4.5, core_clk +0.0
                        func   typ     333     0.0       2.0        70.8      1251.5
                        func   fast    333     0.0       1.3        48.6      854.3
                        shift  slow    342     0.0       4.8        93.1      1764.1
                        shift  typ     342     0.0       2.0        70.8      1154.6
                        shift  fast    342     0.0       1.3        48.6      803.2
turtledove_exc_eco2     func   slow    333     0.0       4.8        93.1      1941.9     conv_clk +1.3, core_clk +0.0
                        func   typ     333     0.0       1.9        70.8      1251.5
                        func   fast    333     0.0       1.3        48.6      854.3
                        shift  slow    342     0.0       4.8        93.1      1764.1
                        shift  typ     342     0.0       1.9        70.8      1154.6
                        shift  fast    342     0.0       1.2        48.6      803.2
turtledove_exc_compact  func   slow    333     0.0       4.9        79.3      1720.2     conv_clk +4.3, core_clk +4.2
                        func   typ     333     0.0       1.6        62.7      1106.0
                        func   fast    333     0.0       0.7        44.0      753.9
                        shift  slow    342     0.0       4.9        79.3      1661.3
                        shift  typ     342     0.0       1.6        62.7      1074.0
                        shift  fast    342     0.0       0.7        44.1      736.2
turtledove_exc_fast     func   slow    333     0.0       2.4        72.7      1880.4     conv_clk +2.9, core_clk +4.4
                        func   typ     333     0.0       2.3        49.2      1203.2
                        func   fast    333     0.0       1.0        31.9      834.1
                        shift  slow    342     0.0       2.4        72.7      1864.3
                        shift  typ     342     0.0       2.3        49.2      1230.8
                        shift  fast    342     0.0       1.0        31.9      857.0
turtledove_exc_mem      func   slow    333     0.0       4.8        89.4      1705.0     conv_clk +4.1, core_clk +2.5
                        func   typ     333     0.0       1.3        68.7      1082.4
                        func   fast    333     0.0       1.1        49.8      733.0
                        shift  slow    342     0.0       4.8        89.4      1676.2
                        shift  typ     342     0.0       1.3        68.7      1069.4
                        shift  fast    342     0.0       1.1        49.8      727.8
======================  =====  ======  ======  ========  =========  ========  =========  ============================

The writer leaves out exceptions with -through or -to. All of them lie
inside the block: the crossing bounds and hold false paths from one clock's
registers to the other clock, and the derivative's two-cycle buffer read
from the three buffer SRAMs to their read registers. None touches a port, so
no port arc changes. The derivative's minimum period of core_clk is 9.095 ns
at slow, that of the block's own register paths with the buffer reads at
their two cycles. Read as one cycle, the buffer reads would need 11.45 ns.
The two-cycle read is internal and sets no requirement at the chip's pins,
so the chip must not read 11.45 ns, or the single-cycle read, as the
block's limit.

15.6 Abstract
-------------

The layout tool writes the abstract with every occupied layer closed over
the whole block, pins included, which left none of the 117 signal pins
reachable. The view scripts cut every pin shape, the TopMetal1 supply straps
included, out of the obstruction of its layer. The abstract check then holds
the abstract to the routed GDS on every level: size equal to the die, each
signal pin equal in layer, place and shape to its GDS pin, no GDS pin that
the abstract lacks, the supply pins on the TopMetal1 straps, every shape of
the flattened layout from Metal1 to TopMetal1 under an obstruction or a pin,
and every signal pin free of obstruction where it meets the die edge.

A trial outline around each level's abstract, built under build/ only,
places the block 30.24 um inside a frame (a multiple of the track pitches,
the site width and the row height, so the block's pins stay on the frame's
tracks), routes each signal pin to a port at the same coordinate on the
frame's edge on Metal2 to Metal5, and builds TopMetal2 straps at the chip's
pitch of 100 um from y = 50 um, VDD first, joined to the block's TopMetal1
pins by the grid generator. Its results are listed below.

======================  =====================  ========  =====  =========  =========
Level                   Frame (um)             Routed    DRC    VDD joins  VSS joins
======================  =====================  ========  =====  =========  =========
turtledove_exc          2596.32 x 2018.52      117/117   0      627/627    646/646
turtledove_exc_eco      2596.32 x 2018.52      117/117   0      627/627    646/646
turtledove_exc_eco2     2596.32 x 2018.52      117/117   0      627/627    646/646
turtledove_exc_compact  2390.40 x 1859.76      117/117   0      540/540    527/527
turtledove_exc_fast     2596.32 x 2018.52      117/117   0      627/627    646/646
turtledove_exc_mem      2542.08 x 1976.94      117/117   0      608/608    627/627
======================  =====================  ========  =====  =========  =========

Every net reached both pins, and each join count equals the level's feed
points at the same places.

15.7 Not checked
----------------

The model is exact only for the hand-off driving cells (15.4), and keeps
the margins of 15.8 with the kit's other buffers and loads. Those were timed
at the slow and fast corners, and not with inverters, delay cells or pad
drivers, nor with weak clock drivers beside light loads. The check
compares worst slacks, not every path, and does not judge the models' slew
and capacitance limits or their conditional arcs. The abstract carries the
routed block's antenna figures as written, which no check compares with the
GDS. The trial routes only the block's own pins, with no other wiring of a
chip around it.

15.8 Models away from the hand-off drivers
------------------------------------------

The port correction (15.4) is fitted, and the model check (15.5) made, at the
hand-off driving cells and loads. ``make model-margins`` times each level at
four other operating points. For both modes at the slow and fast corners it
times the routed netlist with its SPEF and the wrapper of the final model
under the port constraints of 15.5, with only the driving cells and loads
changed, and compares each port's setup and hold slack on each clock and
each output's late and early arrival.

The drivers are the slow library's weakest and strongest plain buffers,
sg13g2_buf_1 and sg13g2_buf_16 (maximum capacitance 0.3 and 4.8 pF), which
the check confirms before each run. An input's slack depends only on its own
driver and the clock's, and an output's arrival only on its own load and the
clock's driver, so the weak drivers are paired with twice the hand-off loads
and the strong drivers with half. The clocks keep sg13g2_buf_8 in the first
two points, so that the data ports are judged on their own, and take the
extreme buffer in the other two, because the reset and clock-tree arcs
follow the clock pin's transition. The points are listed below.

=============  =============  =============  ==============
Point          Data inputs    Clock ports    Output loads
=============  =============  =============  ==============
weak           sg13g2_buf_1   sg13g2_buf_8   twice hand-off
strong         sg13g2_buf_16  sg13g2_buf_8   half hand-off
weak_clocks    sg13g2_buf_1   sg13g2_buf_1   twice hand-off
strong_clocks  sg13g2_buf_16  sg13g2_buf_16  half hand-off
=============  =============  =============  ==============

Optimism (more slack, an earlier late or a later early arrival in the model)
above the 50 ps hold uncertainty fails, unless its port, check, point and
bound are named in MARGIN_ACCEPTED, which is empty. Pessimism is reported
only. A missing report, an unparsed line, a port or arc on one side only, or
a port outside the four groups also fails. A level takes about 25 s on four
cores.

The largest optimism and pessimism of each group on each level, over both
modes, both corners and the four points, are given below in ps.

======================  ===========  ===========  ===========  ===========
Level                   sym\_ sts\_  dac\_ fb\_   scan\_       Resets
======================  ===========  ===========  ===========  ===========
turtledove_exc          0.8 / 1.1    3.3 / 3.2    25.8 / 21.2  6.5 / 0.5
turtledove_exc_eco      0.8 / 1.1    3.3 / 3.2    25.9 / 21.2  6.5 / 0.5
turtledove_exc_eco2     0.8 / 1.2    3.3 / 3.2    25.9 / 21.2  6.5 / 0.6
turtledove_exc_compact  1.1 / 2.1    1.5 / 1.9    45.4 / 29.5  0.4 / 1.4
turtledove_exc_fast     1.0 / 4.6    0.9 / 1.4    47.8 / 33.5  1.5 / 0.6
turtledove_exc_mem      0.6 / 2.1    5.4 / 5.0    34.7 / 23.4  1.0 / 1.7
======================  ===========  ===========  ===========  ===========

The largest figure of each group lies at the slow corner, at the places
below.

=========  ==========  ====  =========================  ========================
Group      Side        ps    Port, clock and check      Level, mode and point
=========  ==========  ====  =========================  ========================
Streams    optimism    1.1   sym_type core_clk setup    compact, shift, strong
           pessimism   4.6   sts_valid core_clk setup   fast, func, weak_clocks
Converter  optimism    5.4   fb_i[0] conv_clk hold      mem, func, weak_clocks
           pessimism   5.0   fb_q[3] conv_clk setup     mem, func, weak_clocks
Scan       optimism    47.8  scan_in[3] core_clk setup  fast, func, strong
           pessimism   33.5  scan_in[3] core_clk hold   fast, func, strong
Resets     optimism    6.5   conv_rst_n conv_clk setup  base, func, weak_clocks
           pessimism   1.7   conv_rst_n conv_clk setup  mem, shift, weak_clocks
=========  ==========  ====  =========================  ========================

The scan inputs keep the largest optimism because their lumped-view
correction is a constant fitted at sg13g2_buf_4, while the error it removes
changes with the driver. On scan_in[3] of the speed grade at slow the chip's
view loses 142 ps of setup slack against the routed block with sg13g2_buf_4,
114 ps with sg13g2_buf_1 and 64 ps with sg13g2_buf_16, so the model keeps
47.8 ps of optimism with the strong driver, 2.2 ps inside the limit. A chip
that drives the long scan nets with a stronger cell than sg13g2_buf_4 must
add that margin to their setup checks, or rebuild the models for its own
drivers.

The reset ports first failed at weak_clocks on every level. The writer takes
the clock tree's latency off their check arcs at every clock transition of
the table (0.47 ns across it for core_clk at slow), and the correction had
put it back at the hand-off transition only. With sg13g2_buf_1 on conv_clk
the pin's transition grows from 0.086 to 0.555 ns and the latency by
0.12 ns, which the model gained. The view scripts now put back the latency's
change row by row (15.4). The model check's figures are unchanged, each port
within 0.1 ps. The largest optimism of the reset ports is listed below in ps.

======================  ======  =====
Level                   Before  After
======================  ======  =====
turtledove_exc          129.5   6.5
turtledove_exc_eco      129.5   6.5
turtledove_exc_eco2     129.5   6.5
turtledove_exc_compact  94.1    0.4
turtledove_exc_fast     67.5    1.5
turtledove_exc_mem      156.9   1.0
======================  ======  =====

16 Power and current for the chip
=================================

The figures of this section come from the release run of release 1.7
(run 63) and, for the leakage, from ``make slow-leakage`` on its folders.
The method is the specification's, section 18.

16.1 Power budget
-----------------

Power in mW: sign-off's figure (typical corner, workload, no glitches), the
same with the glitch power of the whole test (mean of three draws, spread in
brackets), the same with the glitch power of the second frame instead, and
leakage at the slow corner (1.08 V, 125 C). The locked goals are judged on
sign-off's figure only.

======================  ========  ========================  ==========  =============  =====
Level                   Sign-off  With glitches             With frame  Slow leakage   Goal
======================  ========  ========================  ==========  =============  =====
turtledove_exc          27.935    32.955 (32.763-33.222)    32.377      0.090          28.0
turtledove_exc_eco      27.962    32.982 (32.791-33.249)    32.404      0.090          28.0
turtledove_exc_eco2     27.963    32.983 (32.791-33.250)    32.404      0.090          28.0
turtledove_exc_compact  27.063    32.135 (31.926-32.450)    31.703      0.089          28.0
turtledove_exc_fast     29.658    34.618 (34.560-34.699)    33.583      0.093          33.0
turtledove_exc_mem      24.779    29.835 (29.597-30.030)    29.411      0.090          28.0
======================  ========  ========================  ==========  =============  =====

With glitches every level exceeds its goal. Of the base's 5.020 mW of glitch
power, 4.173 mW is combinational, 0.844 sequential, 0.003 clock and none in
the macros; by unit, the root-raised-cosine filter 2.054, the IFFT 1.729, the
half-band filter 0.792 and the predistorter 0.383 mW. The buses with the
most are the IFFT product (1.238 mW, 7,937 cells, depth 52: the twiddle
coefficient arrives late through its ROM and multiplexer), the
root-raised-cosine accumulators acc_i and acc_q (0.919 mW each, a linear
chain of three product rows), and the half-band accumulators (0.344 and
0.322 mW, a linear chain of shifted rows behind the pair multiplexer). A
balanced adder tree in the filters and a coefficient register beside the
IFFT operand with a pipelined product would recover most of it. In the
second frame the header's window costs 4.123 mW and the body's 4.478 mW on
the base. The spare set costs 0.083 mW of sign-off's figure on the base
(0.076 mW internal power at the clock pins of its 17 flip-flops, 0.007 mW of
input load), so the larger figure of the spare plan was its clock tree
(specification, section 11.5).

16.2 Current density
--------------------

Every supply segment and via holds at least the margin below against half
the kit's DC limits at the fast corner's power (sign-off's power gives
larger margins). The clock trees and the 100 busiest nets are given on their
narrowest wire.

======================  =================================  =============  ========  =======
Level                   Supply grid (place, um)            core_clk tree  conv_clk  Busiest
======================  =================================  =============  ========  =======
turtledove_exc          61.8% VSS Metal1 (930.8, 502.5)    66.8%          92.9%     94.8%
turtledove_exc_eco      61.8% same                         66.8%          92.9%     94.8%
turtledove_exc_eco2     61.8% same                         66.8%          92.9%     94.8%
turtledove_exc_compact  70.0% VSS Metal1 (1888.1, 903.4)   60.2%          92.5%     96.0%
turtledove_exc_fast     70.4% VSS Metal1 (1987.0, 979.0)   62.9%          94.6%     96.4%
turtledove_exc_mem      82.7% VSS Metal1 (1901.7, 1129.9)  67.1%          94.4%     96.7%
======================  =================================  =============  ========  =======

Every via and strap from Via1 to TopMetal1 keeps at least 95% margin. The
SRAMs take VDD and VDDARRAY on their VDD! and VDDARRAY! pins and VSS on
VSS!, Metal4 pins 2.81 um wide, fed by Via4 arrays of 4 by 6 cuts, Metal5
straps 2.0 um wide and TopVia1 pairs; on the base their smallest margin is
97.3% (TopVia1 of buf0_ram0, VDD, fast power). Each level's tables by layer,
net and SRAM are in its build folder, checks/current/current.txt.

16.3 Feed points
----------------

Current through the TopMetal1 supply pins under the chip's straps
(section 15.6), in mA, at sign-off's power and at the fast corner's power.
One TopVia2 cut suffices at every feed point by the kit's limit.

======================  ===  ======  =============  ===============  ===============  ====================
Level                   Net  Points  Total          Largest          Mean             Largest at (um)
======================  ===  ======  =============  ===============  ===============  ====================
turtledove_exc          VDD  627     23.28 / 26.32  0.1245 / 0.1372  0.0371 / 0.0420  (968.680, 1450.000)
                        VSS  646     23.28 / 26.32  0.1296 / 0.1431  0.0360 / 0.0407  (930.880, 1500.000)
turtledove_exc_eco      VDD  627     23.30 / 26.34  0.1245 / 0.1372  0.0372 / 0.0420  (968.680, 1450.000)
                        VSS  646     23.30 / 26.34  0.1296 / 0.1431  0.0361 / 0.0408  (930.880, 1500.000)
turtledove_exc_eco2     VDD  627     23.30 / 26.34  0.1245 / 0.1372  0.0372 / 0.0420  (968.680, 1450.000)
                        VSS  646     23.30 / 26.34  0.1296 / 0.1431  0.0361 / 0.0408  (930.880, 1500.000)
turtledove_exc_compact  VDD  540     22.55 / 25.54  0.1524 / 0.1695  0.0418 / 0.0473  (666.280, 1350.000)
                        VSS  527     22.55 / 25.54  0.1649 / 0.1835  0.0428 / 0.0485  (1384.480, 1300.000)
turtledove_exc_fast     VDD  627     24.72 / 27.93  0.1321 / 0.1464  0.0394 / 0.0446  (1497.880, 1450.000)
                        VSS  646     24.72 / 27.93  0.1419 / 0.1570  0.0383 / 0.0432  (1460.080, 1400.000)
turtledove_exc_mem      VDD  608     20.65 / 23.07  0.1278 / 0.1422  0.0340 / 0.0379  (2405.080, 750.000)
                        VSS  627     20.65 / 23.07  0.1728 / 0.1923  0.0329 / 0.0368  (1157.680, 100.000)
======================  ===  ======  =============  ===============  ===============  ====================
