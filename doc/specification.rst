..
   ------------------------------------------------------------------------------
   specification.rst    architecture, floorplan and clocking of turtledove_exc
   ------------------------------------------------------------------------------

############################
turtledove_exc specification
############################

1 Design
========

turtledove_exc is the baseband of a single-channel DTMB exciter, from the
mapper's output to the DAC. Each frame body of 3780 mapped symbols is
transformed by a 3780-point IFFT, and a PN420 or PN945 header is put in front
of it. The symbol stream is shaped by a root-raised-cosine 2x interpolator and
a half-band 2x interpolator to 30.24 MS/s. A two-tap memory-polynomial
predistorter then drives the DAC with 2 x 14-bit words. A feedback path
captures blocks of aligned reference and ADC samples and adapts the
predistorter's gain tables by sign-error LMS.

The block is one flat level in IHP SG13G2. It holds about 46,000 standard cells
(section 12) and eight single-port SRAMs, and it runs at 103 MHz. A second revision, built
by a functional ECO on the routed base database, adds the clip guard of
section 11, and a third adds its successor hold by a metal-only change.
Three derivatives follow in sections 14 to 16: a compact outline, a faster
speed grade and one with 2048x64 buffers. Section 17 plans the hand-off views
of all six levels. The behaviour at the ports and registers is defined in the
turtledove_exc interface, and this document covers the architecture, the
physical plan and the sizes and margins derived from them.

2 Names
=======

The names below are fixed, because the sign-off limits and every script use
them.

=======================================  ==========================================
Item                                     Name
=======================================  ==========================================
top module and sign-off configuration    turtledove_exc
ECO revision and its configuration       turtledove_exc_eco
second ECO revision (metal-only) and     turtledove_exc_eco2
its configuration
clocks (SDC names equal the ports)       core_clk, conv_clk
modes                                    func, shift
resets, active low, asynchronous         core_rst_n, conv_rst_n
port prefixes                            sym\_, sts\_, dac\_, fb\_, scan\_
testbench figures                        underruns (workload run),
                                         cycles_per_sample (capacity run)
=======================================  ==========================================

3 Units and data flow
=====================

Data flows from west to east. The units and their planned sizes are listed
below. The cell counts are estimates that the first synthesis replaces.

================  ================================================  ======  ================  ======
Unit              Function                                          Clock   Macros            Cells
================  ================================================  ======  ================  ======
stream_in         symbol and packet demultiplexer, input FIFO       core                      800
control           registers, status reads, event counters           core                      1,500
frame_buffer      three buffers rotating through fill, transform    core    six 1024x64       3,500
                  and drain
ifft_engine       3780-point prime-factor IFFT, passes of radix 4,  core                      9,000
                  5, 7 and three of radix 3 with twiddles
pn_header         PN420 or PN945 from an LFSR, cyclic extension,    core                      600
                  boost, output frame sequencer
srrc_filter       root-raised-cosine 2x interpolator, roll-off      core                      6,500
                  0.05, 65 taps, six shared multipliers
halfband_filter   fixed half-band 2x interpolator                   core                      2,500
predistorter      two-tap memory polynomial, two 32-entry complex   core                      7,000
                  gain tables in flip-flops
adapt_engine      capture of aligned blocks, sign-error LMS         core    two 1024x32       5,500
converter_port    crossing FIFOs, DAC output register, feedback     both                      1,500
                  input register, capture delay
================  ================================================  ======  ================  ======

The estimates total 38,400 cells. The library has no full-adder cell, so a
general 16 x 12 multiplier costs about 700 cells, and multipliers are shared
wherever the sample rate allows.

Header symbols and IFFT output share one symbol path into srrc_filter. The
core makes a DAC word whenever the DAC FIFO has room, at up to one word every
three cycles, which is faster than the converter takes them, so the FIFO stays
full across header and body. SRAMs, clock gates and synchronizers are used
only through their wrappers (sram_1024x64, sram_1024x32, clock_gate, sync_bit,
reset_sync).

4 Memories
==========

The eight SRAMs are single-port macros of the PDK. Their instances are listed
below, and the macro inside each wrapper is named u_macro.

==========================================  ==================================  ===============  ======================================
Instances                                   Macro                               Size (um)        Role
==========================================  ==================================  ===============  ======================================
buf0_ram0, buf0_ram1, buf1_ram0,            RM_IHPSG13_1P_1024x64_c2_bm_bist    784.48 x 336.46  IFFT buffers, two complex points a word
buf1_ram1, buf2_ram0, buf2_ram1
ref_ram                                     RM_IHPSG13_1P_1024x32_c2_bm_bist    416.64 x 336.46  captured reference (DAC words)
fb_ram                                      RM_IHPSG13_1P_1024x32_c2_bm_bist    416.64 x 336.46  captured feedback, 2 x 12 bits and
                                                                                                 the over-range bit
==========================================  ==================================  ===============  ======================================

At the slow corner, read data leaves the macro 7.3 ns after its clock. Read
data is therefore registered at the macro's pins with no logic before the
register. Input hold is 1.05 ns at slow and 0.41 ns at fast on the data and mask
pins, while input setup is negative. The macros' clock pins are placed early,
by up to 0.3 ns within the skew budget, which relaxes both the read path and
input hold, and delay cells are added only where hold is still short. These
figures come from the macros' slow and fast Liberty views. The BIST inputs are
tied inactive and A_DLY is tied to 1.

5 Clocks, resets and modes
==========================

The two clocks are asynchronous to each other. Their periods and uncertainties
in both modes are listed below.

==========  ===========  ============  =================  =================
Clock       func period  shift period  Setup uncertainty  Hold uncertainty
==========  ===========  ============  =================  =================
core_clk    9.708 ns     40 ns         0.29 ns            0.05 ns
conv_clk    33.068 ns    40 ns         1.0 ns             0.05 ns
==========  ===========  ============  =================  =================

Mode func holds scan_en and scan_mode at 0. Mode shift holds scan_mode at 1 and
leaves scan_en free under its port budget, so that the enable's fan-out to every
scan flip-flop and clock gate is timed. Each chain shifts on its own domain's
clock, so no chain crosses a domain and no lockup latch is needed. Setup is
timed at slow_1p08V_125C with 5% OCV, and hold at the slow and fast corners.
The insertion delay of core_clk must not exceed 2.7 ns, and its skew 0.6 ns,
over every clock sink of core_clk (register and SRAM clock pins) at the slow
corner. A script of the project measures both.

Each domain has its own reset synchronizer, placed at its clock entry. Each
side of a crossing FIFO takes the other domain's reset, so both FIFOs are
emptied when either domain enters reset. The two sides leave a reset in either
order, and a side that leaves first may write words, which the other side
takes in order once it leaves. The core reset enters the converter side
asynchronously. The converter reset enters the core side of the converter port
only at core_clk edges. It passes a hold reset synchronizer on core_clk, which
keeps a pulse of the minimum width (integration notes, section 7), a two-flop
synchronizer, and the core side's own reset synchronizer, whose clear it
drives. That side therefore enters the reset two to three edges after
conv_rst_n falls and leaves it six to seven edges after conv_rst_n rises. After
a core reset it leaves four edges after the rest of the core, because the
two-flop synchronizer is cleared by the synchronized core reset. The pointers
and the underrun toggle that the converter side clears cross into the core
side in three stages, one more than the two-flop synchronizer, so the core
side is in reset before it sees them cleared. This holds with one edge to
spare as long as conv_rst_n reaches the two-flop synchronizer no later than
any cleared pointer bit reaches its first stage. Timing leaves out the
asynchronous clear arcs that both paths pass, so a script of the project
measures both at the slow and fast corners. The FIFO words take no reset, so
that a reset of the writing side never changes a word that the reading side
may still take. scan_mode bypasses the reset synchronizers and hands the core
side of the port the raw conv_rst_n, so the tester controls every register's
reset. The crossings are bounded by a maximum delay of one core_clk period
(9.7 ns), and the reset ports by the same figure.

6 Derived sizes and margins
===========================

6.1 Rates and frame lengths
---------------------------

The output rate is set by conv_clk, and every count below follows from the
ratio 103 / 30.24 = 3.406 core cycles per DAC word.

===========================================  ======================  =================
Quantity                                     Derivation              Core cycles
===========================================  ======================  =================
one DAC word                                 103 / 30.24             3.406
one symbol                                   4 DAC words             13.62
one frame body                               3780 x 4 DAC words      51,500
one PN420 frame                              4200 x 4 DAC words      57,222
one PN945 frame                              4725 x 4 DAC words      64,375
one DAC word at the production limit         one word per 3 cycles   3
===========================================  ======================  =================

The production limit is 13.5% faster than the converter takes words, which
keeps the DAC FIFO full. The capacity run checks it with conv_clk at 27.8 ns,
where the core is the limit. Its cycles_per_sample must not exceed 3.4 and is
expected near 3.0.

6.2 Buffer schedule and IFFT budget
-----------------------------------

Each pass reads and writes 3780 points. Over the two SRAMs of a buffer, one
point per access through the byte mask, a pass takes 3780 cycles, and six
passes take 22,680 cycles before pipeline fill. The target is about 24,000
cycles and the limit 30,000.

Let P be the frame period of section 6.1 and T the transform time.
Output starts when the first transform ends. The second frame must then be
READY one frame period later, so its fill must end within P of the first fill's
end, and T must not exceed P. From then on frame j can fill as soon as frame
j - 3 has drained, which is at the start of frame j - 2, so its fill and
transform have up to two frame periods. No frame is therefore missed once
output has started if T <= P, which holds with a margin of 27,222 cycles at the
limit with PN420, and if the mapper offers at least one symbol every P / 3780 = 15.14 core
cycles while sym_ready is 1 (17.03 with PN945).

6.3 Filter multipliers
----------------------

One SRRC output is due every six cycles at the production limit, because each
output becomes two DAC words in the half-band filter. For L = 4m + 1 taps, both
taps of a coefficient pair lie in the same phase, and the longer phase has
m + 1 unique coefficients, so each rail takes ceil((m + 1) / 6) shared
multipliers.

===========  =========================  =======================
SRRC taps    Unique coefficients        Multipliers per rail
===========  =========================  =======================
49           13                         3
65           17                         3
69           18                         3
73           19                         4
81           21                         4
===========  =========================  =======================

6.4 Adaptation loop and comparison window
-----------------------------------------

The loop takes one pair every two cycles, so a sample's table read, the
gain-times-feedback product, the error sign and the saturated write-back must
reach the next pair's read two cycles later (19.4 ns). The recurrence cannot
take another register. It may be restructured only cycle-exactly, for example
by computing the four possible updates in parallel with the product and
selecting by the error's sign. Loop paths close with no multicycle or false-path
exception. A block of 1024 pairs takes 2048 cycles, which is 601 DAC words at
the nominal clocks.

No table write happens before the last feedback sample is taken, at least
FB_DELAY + 1023 words after the marked word, by which time words 0 to 1023 have
been made. This sets the lower end of the comparison window at 1024. The last
write lands about FB_DELAY + 1650 words after the marked word (the last sample,
its crossing, the 16-cycle start and the 601-word block), and the DAC FIFO and
the predistorter's pipeline hold about ten more words. The upper end at
FB_DELAY + 1800 therefore leaves a margin of about 140 words at the nominal
clocks.

6.5 Port budgets
----------------

The port budgets are listed below with the time left inside the block. Budgets
against mean count from the mean clock arrival at the registers, and budgets
against pin from the clock port. Every minimum input delay is 0 ns.

=================  ================================  ==========  ============  ========  ===================
Interface          Ports                             Clock       Budget        Against   Left inside
=================  ================================  ==========  ============  ========  ===================
symbol stream      sym_valid, sym_data, sym_sof,     core_clk    in 4.4 ns,    mean      5.02 ns each way
                   sym_type, sym_ready                           out 4.4 ns
status stream      sts_valid, sts_data, sts_ready    core_clk    in 3.9 ns,    mean      5.52 ns each way
                                                                 out 3.9 ns
DAC                dac_i, dac_q                      conv_clk    out 13.2 ns   pin       18.87 ns with the
                                                                                         clock's insertion
feedback ADC       fb_i, fb_q, fb_ovr                conv_clk    in 14.9 ns    pin       17.17 ns plus the
                                                                                         clock's insertion
resets             core_rst_n, conv_rst_n            async       max 9.7 ns              9.7 ns
scan               scan_en, scan_in, scan_out        chains 0-6  40% of 40 ns  pin       23.71 ns on core_clk,
                                                     core_clk,                             23.0 ns on conv_clk
                                                     chain 7
                                                     conv_clk
=================  ================================  ==========  ============  ========  ===================

In mode shift every other port also has 40% of the 40 ns period. Both
directions of the streams carry their budget, so sym_ready, sts_valid and
sts_data come straight from flip-flops, and sym_valid and sts_ready reach only
registers or the FIFO's push and pop. The drivers are sg13g2_buf_2 on the
streams, sg13g2_buf_4 on the pad-ring ports, scan ports and resets, and
sg13g2_buf_8 on the clocks. The loads are 20 fF on the streams and 60 fF
elsewhere.

An input budgeted against the pin may change together with the clock at its
port, while its registers' clock arrives after the tree's insertion delay. Hold
at the feedback registers and, in mode shift, at the first scan flip-flops and
the scan_en loads therefore needs a data path about as long as the insertion
delay of that clock (section 9). Delay cells are expected there, and their count
will come from the first clock-tree run.

6.6 SRAM paths
--------------

The read path has 9.708 - 0.29 - 7.3 = 2.12 ns for the wire to the register at
the pins and its setup, and an early macro clock adds up to 0.3 ns to it. The
same early clock reduces the input hold that the launching paths must cover
from 1.05 ns at slow by up to 0.3 ns.

7 Floorplan
===========

7.1 Area and outline
--------------------

The die is a rectangle of 1.3:1. Utilization is standard-cell plus macro area
over core area, as the floorplanner counts it, and it is 53% on the synthesized
netlist at the floorplan. The outline is derived below. The cell area is an
estimate, and the figures of the first synthesis will replace it.

==================================================  ===================
Term                                                Value
==================================================  ===================
standard cells, estimate                            about 0.75 mm2
six 1024x64 macros, 6 x 784.48 x 336.46 um          1.584 mm2
two 1024x32 macros, 2 x 416.64 x 336.46 um          0.280 mm2
macros together                                     1.864 mm2
core at 53% utilization                             about 4.93 mm2
core outline at 1.3:1                               about 2.53 x 1.95 mm
==================================================  ===================

The outline joins the sign-off limits at RTL freeze.

The first synthesis at 49 taps gave 45,607 cells of 0.715 mm2 besides the
macros, 2.579 mm2 in all. The outline is derived from it once, as listed below,
and fixed from RTL freeze on. A later synthesis does not move it.

==================================================  ===================
Term                                                Value
==================================================  ===================
cells and macros at RTL freeze                      2,579,520 um2
core area at 53%                                    4,867,019 um2
core width, sqrt(4,867,019 x 1.3) on the 0.48 um    2515.68 um
site grid
core height, on the 3.78 um row grid                1935.36 um
core margin, 21 sites and 3 rows                    10.08 um, 11.34 um
die                                                 2535.84 x 1958.04 um
die area (sign-off goal at most 4,965,300 um2)      4,965,276 um2
starting utilization at RTL freeze                  52.98%
==================================================  ===================

The flow takes the die and core as fixed figures. The floorplan check fails
when either differs from them, when the core's aspect is more than 0.01 off
1.3, or when the utilization at the floorplan is more than one point off 53%.

7.2 Macro placement
-------------------

The sketch below shows the floorplan with north up. Every SRAM's pins lie on its
south edge in R0, so each macro is placed R0 or MX to face a logic channel.
Over a macro only Metal5 is free for signals, and it runs east and west, so
every north-south wire passes through a column gap or around a row's end.

::

   +----------------------------------------------------------------------------+
   | [buf0_ram0 R0]   gap   [buf0_ram1 R0]                       [ref_ram R0]   |
   |  channel A: buf0 and buf1 ports, ifft_engine   srrc_filter   adapt_engine  |
   | [buf1_ram0 MX]   gap   [buf1_ram1 MX]                        gain tables   |
   |  channel B: buf2 ports, stream_in, pn_header   halfband      predistorter  |
   | [buf2_ram0 MX]   gap   [buf2_ram1 MX]                        converter_port|
   |  south strip: clock root buffer, reset synchronizers                       |
   | core_clk                        scan_ pins                   [fb_ram MX]    |
   +----------------------------------------------------------------------------+

The six buffer SRAMs stand in three rows of two at the west edge, starting at
the north edge, with a column gap of 200 um. Two macros and the gap take
1,769 um of the 2,530 um width, and three rows take 1,009 um of the 1,950 um
height. The plan's gap of 80 um overflowed at global route, because every wire
between channels A and B crosses the middle row there on Metal2 or Metal4
(turtledove_exc route record, section 3). A south strip of 150 um below the last row stays free of macros for the
clock entry, its root buffer and the reset synchronizers. The remaining 790 um
are split 60 to 40 between channel A (buf0 and buf1) and channel B (buf2),
which gives about 475 um and 315 um. Every north-south wire between the buffer
rows crosses the column gap, so the gap holds a partial placement blockage of
40% density.

The two capture SRAMs stand flush with the east edge at the north-east and
south-east corners. They leave about 1,280 um between them for the loop, the
tables, the predistorter and converter_port, and about 340 um between the two
macro columns holds the shaping filters. Every macro has a halo of 10 um, and
the die adds a margin of about 10 um around the core, rounded to the site and
row grid. The global placement density follows the logic's own density, not
the core's, so that cells stay near their macros.

7.3 Pins
--------

The pins are placed by edge as listed below. The north edge has no pins.

=====  ==========================================================  ======
Edge   Pins and their span                                         Count
=====  ==========================================================  ======
west   core_clk 20 um above the core's south edge, core_rst_n in   44
       the south strip, and sym_valid, sym_data[19:0], sym_sof,
       sym_type, sym_ready, sts_valid, sts_data[15:0] and
       sts_ready beside channel B
east   conv_clk at the middle, and conv_rst_n, dac_i[13:0],        55
       dac_q[13:0], fb_i[11:0], fb_q[11:0] and fb_ovr between the
       capture SRAMs
south  scan_en, scan_mode, scan_in[7:0] and scan_out[7:0], from    18
       100 um east of the west edge to fb_ram
=====  ==========================================================  ======

At release 1.0 the IO placer chose each pin's place within these spans. Later
releases must drop into a chip top built for release 1.0, so every later
layout places each signal pin at its release 1.0 layer, centre and size, read from the pin list that the
abstract check keeps (flow/pins_1.0.txt). The floorplan fails unless it
places every signal pin from that list, and the abstract of each revision
is compared with it shape for shape.

The pins on the west and east edges are on Metal3, and those on the south edge
on Metal2.

8 Power grid
============

The grid has Metal1 rails under the cell rows and TopMetal1 straps running
north and south, which are the block's supply pins. The rails join the
TopMetal1 straps through via stacks. Metal5 straps run east and west over the
SRAMs only, where they cross the SRAMs' Metal4 supply pins and connect them to
TopMetal1. Core-wide Metal5 straps are not used, because they would run parallel
to the rails and meet them nowhere. VDDARRAY! joins VDD, so the block has one
supply pair. TopMetal2 is left to the chip, and signals use Metal1 to Metal5.

The static drop must not exceed 3% on each rail. The grid is fed where the
chip's TopMetal2 straps cross the TopMetal1 pins, and the strap pitch and the
feed points are given in the turtledove_exc integration notes, section 5.

9 Clock tree
============

core_clk enters at the southwest corner, far from the shaping multipliers and
the tables in the east. A designed trunk runs from a root buffer at the pin to a
tap near the die centre, and from there to one tap per region of the
floorplan. The tree builder works below the taps. The trunk uses Metal5 and
Metal4 under a non-default rule of double width and spacing. The planned
insertion delay is 2.2 ns at the slow corner, inside the limit of section 5.
The SRAM clock pins are placed early within the skew budget, as section 4
describes.

conv_clk enters at the middle of the east edge, beside converter_port, and its
small tree serves the converter domain and scan chain 7.

Leaf clusters are sized from the tree's own budget and its power. The
library's fanout limit of 8 caps a leaf. Clusters of eight took the tree from
1,905 to 1,526 buffers on the release 1.0 netlist, but the builder then drove
the larger leaves with buf_8 and inv_8 cells, and the tree's power rose from
6.50 to 7.21 mW with the same wire length. Most of the tree's power is the
switching of its 217 mm of wire, which the cluster size hardly changes, and
restricting the builder to buf_2 and buf_4 saved 0.41 mW but raised the
insertion delay to 3.3 ns, over the limit. The tree is therefore built with
clusters of six, as before, and its power is recovered by the gates of
section 10, below which whole subtrees stop. A gated group forms its own
subtree below its clock gate.
The clip guard of section 11 places its five CLIP_GUARD registers in the
control unit, each on an ungated core_clk leaf of at most seven sinks, which
then reaches the fanout limit of 8 at most. The tree stage and the ECO stage
use this one rule. The tree stage lists the leaves that qualify within 150 um
of the control unit's registers and fails when there are fewer than ten.

A clock gate is a sink of the tree above it, and its gated net gets a subtree
of its own, which the tree builder balances against the free branches. A gate
that drives a wide group adds its own delay and that subtree's, so the first
tree run of every new gate is judged by the project's clock check over every
core_clk sink, gated or not. Insertion delay stays at most 2.7 ns and skew at
most 0.6 ns at the slow corner.

10 Scan, clock gating and power
===============================

10.1 Scan
---------

Every flip-flop is a scan flip-flop. Seven chains cover core_clk and one covers
conv_clk. They are stitched by placement after a first global placement, and no
chain ends on a synchronizer's first stage.

10.2 Clock gates
----------------

Clock gates are sg13g2_slgcp_1 behind the clock_gate wrapper. The cell latches
its enable while the clock is low, so the gated clock has no glitch whatever
the enable does during the high phase. Every gate has its test enable on
scan_en, so that in shift mode every gated register receives every clock edge
and the chains shift exactly as without gating. The enable must settle before
the rising edge that it controls, and the gate's setup is timed as a clock
gating check in both modes.

The registers behind a gate keep their asynchronous resets, so a reset clears
them whatever the gate does, and a gate that closes while its unit is in reset
has no effect. In the first cycle after a reset ends, each enable is computed
from reset values, so the first edge is taken or held exactly as by the free
register.

A group is gated in one of two ways. A load-enable group replaces the enable
multiplexer of registers that already load only on a condition, and the
gate's enable is that condition, so each register holds the same value in
every cycle. A consumed-value group holds registers that were loaded in every
cycle but are read only in cycles that a valid flag marks. Its enable is the
flag that marks the load whose value is later read, so the register can differ
from a free copy only in cycles in which nothing reads it. Each consumed-value
group has a testbench assertion that compares it with the value that the
free register would hold in every cycle in which it is read.

10.3 Power plan
---------------

Release 1.0 used 37.16 mW at the typical corner with the workload's activity.
Registers took 15.43 mW, the SRAMs 8.68 mW, the clock tree's buffers and
inverters 6.50 mW, other logic 6.34 mW, and clock gates and delay cells
0.21 mW. The sign-off run's power table gives each core_clk register behind no
gate about 4.4 uW, nearly all of it internal power at the clock pin, whatever
its data did. The power target is at
most 31.6 mW under the same workload, with no growth in standard-cell area.
The project's power report on each sign-off run gives the figures by
class and unit.

The gates added for this target are listed below. The first column gives the
unit and the registers, the second the enable and the last the kind of group.
Every enable is a
register or shallow logic of registers and ports in the cycle before the edge
that it controls.

=====================================  ======================================  ==========
Registers                              Enable                                  Kind
=====================================  ======================================  ==========
frame_buffer, read register of         a new flag per RAM, set in the cycle    consumed
each buffer SRAM (6 x 64), one gate    after the RAM performed a read          value
a byte
frame_buffer, address and byte         fill, IFFT or drain access to that      load
masks of each buffer SRAM (6 x 12)     RAM (a read keeps the masks)            enable
frame_buffer, write data of each       fill or IFFT write to that buffer       consumed
buffer (3 x 32)                                                                value
frame_buffer, drain queue head and     a word taken by the body port or        load
tail words (2 x 32)                    arriving at an empty queue (head), a    enable
                                       word arriving while another stays
                                       queued (tail)
frame_buffer, stored mode, boost       a frame start fills that buffer         load
and capture flag of each buffer                                                enable
frame_buffer, fill, issue and          their existing advance and restart      load
transfer counts, fill and drain        conditions                              enable
position counters
ifft_engine, input bank (7 x 32), one  bank write of that index                load
gate a 16-bit word                                                             enable
ifft_engine, group snapshot, one gate  snapshot load                           load
a 16-bit word                                                                  enable
ifft_engine, read and write walkers    walk start or walk in progress          load
                                                                               enable
ifft_engine, group token pipeline      moved behind the busy gate              steady
                                                                               input
adapt_engine, memory read registers    a pair read was issued at the last      consumed
of the pair fetch (53)                 edge                                    value
adapt_engine, loop phases, products    the adapt state                         consumed
and held gains (150)                                                           value
adapt_engine, the current pair's       block_start or a fetched pair           load
index, sample and step terms (59)                                              enable
adapt_engine, the previous pair's      a fetched pair                          load
terms, reference and over-range                                                enable
bit (88)
predistorter, input, index, operand,   each stage's existing load condition    load
sum, accumulator, head and tail                                                enable
stages (400)
control, HDR_BOOST, STEP, FB_DELAY,    write strobe to that address            load
TBL_ADDR and staged TBL_I                                                      enable
control, staged TBL_Q                  the table commit                        load
                                                                               enable
control, event counters except         that counter's event                    load
TABLE_WRITES_IGNORED                                                           enable
control, status head and spare         the existing load conditions            load
words                                                                          enable
srrc_filter, halfband_filter,          the issue flag of the slot              consumed
pre-adder pairs                                                                value
srrc_filter, halfband_filter,          the pair's issue flag, one stage later  load
accumulators                           (an unissued slot adds zero)            enable
srrc_filter output register,           the output move, and the move into      load
halfband_filter FIFO entries           that entry                              enable
srrc_filter, multiplier coefficients   the issue flag of the slot, for the     consumed
and the last multiplier's pair and     last multiplier only in slots that      value
zero flag                              have a pair
ifft_engine, datapath lanes            busy and the lane's pass decode, a      consumed
(operands, coefficient, products),     register set from the pass (lane 0 in   value
one gate a lane                        passes 1 to 5, lane 1 in 1 to 4, lane
                                       2 in 2 to 4)
=====================================  ======================================  ==========

The group token pipeline of the IFFT loads in every cycle, but its input is
steady in every cycle in which the busy gate is closed, because the last read
walk ends at least 13 cycles before busy falls and the walkers then hold. At
the edge that starts a transform the free register would load that same idle
value, and after reset the idle value is the reset value. The bank and
snapshot enables come from that pipeline, so they are 0 whenever busy is 0
and their gates take core_clk without a busy term. No gate is behind another
gate. HDR_MODE, the
fb_delay copy and TABLE_WRITES_IGNORED keep the free clock, and so do the
valid, step and count registers that the enables come from.

The gates in control and in the adaptation engine are also opened by the core
reset (enable or reset asserted). A simulation whose reset is low from time
zero applies an asynchronous reset only at a clock edge, and several of those
registers reset to values other than zero. The other new gates hold
registers that reset to zero or have no reset.

The savings expected from the table are estimated below from the workload's
duty of each group, at 4.4 uW a free register, before the gates' own power.
The sign-off run's power report gives the measured figures.

==========================================  =========  ==============  ===========
Group                                       Registers  Clocked share   Saving
                                                       in workload     (mW)
==========================================  =========  ==============  ===========
frame_buffer read registers                 384        about 8%        1.5
frame_buffer addresses, masks, write data   168        about 15%       0.6
frame_buffer queue words and stored          112        under 10%       0.4
attributes
adaptation loop and pair fetch              480        about 2%        1.8
predistorter stages                         about 300  about 30%       0.9
control registers and counters              about 200  under 5%        0.8
filter pre-adders, accumulators, outputs    about 250  about 30%       0.8
subtrees behind the new gates               about 150  -               0.6
                                            buffers
total                                                                  7.4
==========================================  =========  ==============  ===========

The target needs 5.56 mW, so the estimate leaves about 1.8 mW for the gates'
own power and the estimate's error.

The adaptation loop runs only while the engine adapts. Its clock is gated by
the adapt state, which is set at the edge that also sets block_start, so the
loop's first clocked edge is the one that takes block_start. At that earlier
edge the free loop held too, because no fetched pair was valid. The state is
cleared at the edge at which pair 1023 is processed, decoded from the pair
count, whether its table write is made or, in the ECO revision, skipped. That
edge is still clocked, and both loop phases take 0 at it, because the last
read was issued four cycles earlier and the fetch stops after 1,024 reads.
The loop then stops with no pair in flight. Of its outputs only the write
data differ from a free loop's, and the table takes them only with the write
flag, which stays 0. The next block_start clears the current pair's terms,
and the products are loaded again in the first phase A. A capture abort acts
only before the adapt state, and a core reset clears the loop whatever its
gate does. The loop's timing within a block is unchanged, so it stays two
cycles long and bit-exact with the model's per-pair trace.

TABLE_WRITES_IGNORED keeps its free clock because the clip-guard revision of
section 11 changes its increment, so that revision changes only the logic in
front of that counter's registers. The ECO does change the enables of the 64
table-entry gates, through the loop's write enable (section 11.4). The
CLIP_GUARD register of that revision joins an ungated leaf as before. Gating the SRAMs' own clocks saves nothing
that the macros' access energy does not already show, so the SRAM clock pins
stay on the free tree.

11 ECO provision
================

11.1 Function
-------------

The clip guard skips a table update when the feedback sample's over-range bit
is set, or when the larger of its rail magnitudes exceeds a 4-bit threshold. It
is off by default and gates the loop's write enable. The base revision reserves
its register address (CLIP_GUARD), which reads 0 and ignores writes. Its
fields, the threshold's scale and the handling of a skipped pair are given in
the interface specification, section 13.6. The base and both ECO revisions
are delivered, and the base ships without the guard.

Each pair is judged by its own feedback sample y(n). A clipped y(n) is still
the y(n-1) of the next pair, whose G1 update then uses it. Holding that pair
as well needs a record of y(n-1)'s judgement, a sixth flip-flop beyond the
five of the requirement, so the ECO revision leaves it out. The second ECO
revision of section 11.6 adds it as a run-time option on the spare cells of
section 11.5.

11.2 Provision in the base
--------------------------

The captured over-range bit reaches the write-enable stage with the feedback
sample, and in the base it feeds OVR_COUNT, so synthesis keeps it. The
write-enable path keeps slack for a compare and one gate. Spare area near the
loop holds about 100 gates and five flip-flops, which join existing ungated
core_clk leaves of at most seven sinks (section 9) and scan chains. A leaf
behind a table entry's clock gate would clock a new register only when that
entry is written. At most 250 cells are
added or moved, and the clock tree, macros and grid stay frozen.

11.3 Logic of the ECO revision
------------------------------

The changes are listed below. Everything else is the base's.

=================  ===========================================================
Unit               Change
=================  ===========================================================
control            CLIP_GUARD register of five flip-flops, written while
                   CAPTURE bit 2 is 0 and read back, and a refused write
                   counted with the refused TBL_Q commits
adapt_loop         the guard's compare on the pair registers y(n) and the
                   over-range bit, and a table write enable that the guard
                   can hold low
adapt_engine       the table write enable passed to the gain tables, while
                   the write count and the over-range count still step on
                   every pair
=================  ===========================================================

The compare needs only the five upper bits of each rail's magnitude, because
max(\|y_I\|, \|y_Q\|) >= 128 (T + 1) holds exactly when the magnitude divided
by 128 and rounded down exceeds T. The pair registers hold y(n) for both loop
cycles, so the compare has a full cycle and only the final gate lies on the
write-enable path. A write that the guard refuses during a block keeps the
setting constant over the block, so the reference model judges every pair of
a block with one setting and the loop stays cycle-exact with it.

11.4 ECO on the routed base
---------------------------

The ECO revision is built from the routed base database by a scripted stage.
The patched RTL is synthesized, and the logic that differs from the base is
brought into the database next to the loop and the control registers. New
cells go into free sites without moving placed cells, the new flip-flops join
existing ungated core_clk leaves of at most seven sinks and existing scan
chains, and only the changed nets are routed again. The clock tree, macros,
pins, outline and power grid stay frozen, and sign-off compares them with the
base.

The base was frozen without a hook for the guard, so the stage finds its
attach points by function. It simulates the base and the patched netlist with
8,192 random patterns, with registers, macro outputs and inputs shared by
name, and finds the endpoints whose function changed. Where moving the loads
of one base net to a function of the patched netlist corrects a group of
changed endpoints, only those loads move (the loop's write enable ahead of
the 64 entry gates is one such net). The remaining changed cones are copied
from the patched netlist, and every base net that they reuse is first proved
equal by a SAT check. A reused net must lie outside the logic fanout of the
pins that it is to drive, because the timing repair leaves inverter pairs
behind which a moved input would otherwise close a loop through logic, and
the patched netlist is searched for such a loop before it is accepted. An
endpoint whose change random patterns do not reach
is found by the equivalence check of the result against the patched RTL,
which must pass before the revision is routed.

The new cells are then repaired without touching the base. A new buffer that
drives only reset pins takes its input from the reset tree's branch nearest
its loads, never from the tree's root, so that the base's reset paths keep
their wire and slack, and the new registers see their neighbours' reset
arrival. Design and setup repair may size and buffer the new cells only, with
every base cell and every net that no new cell touches held, and with no cell
moves, cloning, remapping or clock-tree steps. Hold repair follows, and any
delay cell that it adds for the new registers' reset lies on their own
branch, behind the new buffer. The new registers' outputs are routed on
Metal1 to Metal3 only, so that the successor hold of section 11.6 can join
them without touching the layers above.

11.5 Spare cells
----------------

The base carries spare cells, so that a change after masks can be made in the
lower metal and via layers alone. The kinds follow what the block's late
changes have needed. The clip guard took five registers, 137 logic cells (a
magnitude compare, an address decode, a write-enable gate and a counter's
increment, built from NAND, NOR, AOI, OAI and XOR cells) and 32 buffers to
drive its wires. The cell-area goal of at most 916,200 um2 sets the size of the
set. The base without spares takes about 908,600 um2 at this placement and the
ECO revision about 1,350 um2 more, so about 6,200 um2 are left, of which the
set takes 5,027 um2. A change the size of the clip guard therefore cannot be
made on spares a second time, while a change of a few registers and gates near
the loop, the tables or the control unit can.

Spares come in two kinds of cluster, listed below, with every input tied and
every output open.

========================  =====================  =====  ======  ==========================================
Kind                      Cell                   Dense  Sparse  Use
========================  =====================  =====  ======  ==========================================
scan register with reset  sg13g2_sdfrbpq_1       1      0       new state, scanned in its chain
two-input NAND            sg13g2_nand2_1         1      1       decode, enables
two-input NOR             sg13g2_nor2_1          1      1       decode, enables
AND-OR-invert             sg13g2_a21oi_1         1      0       a gate inserted into an enable
OR-AND-invert             sg13g2_o21ai_1         0      1       a gate inserted into an enable
two-input multiplexer     sg13g2_mux2_1          1      0       a new register's hold or a read select
two-input XOR             sg13g2_xor2_1          1      0       compares and counters
inverter                  sg13g2_inv_1           2      1       polarity
buffer                    sg13g2_buf_8,          1      1       a long wire or a wide fan-out
                          sg13g2_buf_4
delay cell                sg13g2_dlygate4sd3_1   1      0       hold repair of a new path
tie cells                 sg13g2_tielo,          1, 1   1, 0    the cluster's tied inputs
                          sg13g2_tiehi
cell area                                        185.1  50.8    um2, tie cells included
========================  =====================  =====  ======  ==========================================

Spare gates and tie cells are dont_touch, so that no repair step sizes,
buffers or removes them, and the ECO stage of section 11.4 neither reuses nor
sweeps them. Spare registers are left free, because the tree builder has to
connect their clock pins, so a repair step may size one. Each register's D is
tied low and RESET_B high, its clock pin is a sink of the free core_clk tree,
and the stitching step puts it into the nearest chain of chains 0 to 6 like
any other register. A change that uses a spare register therefore adds no
clock sink, and the register stays scanned. The chain count and the scan ports
are unchanged, and the chain lengths are listed in the turtledove_exc
integration notes, section 7.

The cluster distance follows from how far a gate reaches within the period. A
spare gate that joins a path adds a wire from the path to the cluster and one
back. The delay added for a drive-1 driver, a drive-1 spare and a drive-1 load
is listed below. It was computed from the slow Liberty tables with the
slew carried from stage to stage, 0.173 fF and 2.07 ohm per um of signal wire
and Elmore delay on both wires, for the worse of the two edges.

========  ========  ========  ========  ========  ========  ========
Spare     50 um     100 um    150 um    200 um    250 um    280 um
========  ========  ========  ========  ========  ========  ========
NAND2     0.21 ns   0.38 ns   0.55 ns   0.71 ns   0.87 ns   0.97 ns
inverter  0.20 ns   0.37 ns   0.54 ns   0.70 ns   0.86 ns   0.95 ns
NOR2      0.31 ns   0.51 ns   0.71 ns   0.90 ns   1.10 ns   1.21 ns
buf_8     0.19 ns   0.29 ns   0.39 ns   0.49 ns   0.59 ns   0.64 ns
========  ========  ========  ========  ========  ========  ========

A gate's reach at 9.708 ns is taken as the distance at which this detour costs
10% of the period, 0.97 ns, which a NAND2 or an inverter reaches at 285 um.
Every point of the standard-cell rows and every pin edge of a macro therefore
has a cluster within 280 um, Manhattan distance, and such a spare serves a
path with about 1.0 ns of slack, or 1.2 ns for a NOR2. Every register of the
adaptation loop, of the control unit and of the gain tables has a dense
cluster within 250 um (0.87 ns). The dense clusters are the only ones with a
register, a multiplexer, an XOR and a delay cell, and they stand only in the
east, so the loop, tables and control have 17 of the 54 clusters and most of
the spare area. The clip guard's write enable keeps +1.129 ns, enough for a
spare gate from its cluster. A path with less slack than its detour needs a
spare buffer on the wire as well, or it cannot be changed on spares. The
64 table-entry gates are moved by the tree stage after the spares are placed,
so they are held to the general distance like every other cell, and the
check reports their distance from a dense cluster. The inside of a macro, its
halo and the column gaps between the buffer SRAMs hold no cell and no pin, so
they are not counted. The farthest point of the core from any cluster lies
inside a buffer SRAM of the north row and is reported by the check.

The clusters are placed after the first global and detailed placement, before
the chains are stitched. The spare stage chooses cluster sites on a 20 um
lattice of free row area by greedy cover, the dense set first, 15 um inside
each distance, and drops sites that the others make redundant. It centres
each cluster's cells on its site in rows of up to 40 um before legalization.
The release 1.2 build placed 17 dense and 37 sparse clusters, and the
glitch recovery's netlist needs 18 dense and 38 sparse. The counts are
settings of the flow, and the stage fails when the cover needs a different
number, so that a netlist change that moves the loop, the tables or the
control unit shows up before routing. The own spare check lists the spares of
the routed layout by kind and set, holds every cluster to its kinds and
counts, every tied input to its tie cell, every output to no load and every
register to a scan chain, and measures both distances again from each
cluster's centre. It runs on every revision, and on the second ECO revision it
allows exactly the spares that the change lists as used.

The set holds 17 spare registers. The plan estimated the set at about
0.1 mW from a free core_clk register's 4.2 to 5.7 uW in release 1.0, nearly
all of it at the clock pin. The set's own cells come out at that estimate,
but the set costs 0.656 mW in all, because its registers are sinks of the
tree builder. The parts of the base's figure are listed below. The first
three come from ``make spare-power`` on the sign-off run's instance table and
activities, the tree's from the comparison of the trees with and without
spares (release 1.3 record, section 4).

================================================  =========
Part of the spare set's power (base, typical)     Power
================================================  =========
internal power of the 17 spare registers          0.076 mW
(clock pins, their data held)
load of their clock pins on the leaf nets         0.007 mW
409 spare gates and ties (leakage, inputs tied)   0.0001 mW
south branch for the two spares in the south      0.096 mW
strip (fifth tap, two buf_16, 1.21 mm of trunk)
the builder's dearer solution in the four other   0.490 mW
regions, set off by the changed sink set
hold, repair and other logic                      -0.006 mW
total against the build without spares            0.656 mW
================================================  =========

The corrected estimate for a spare set of this kind is therefore 0.08 mW for
its cells and up to 0.6 mW for the tree that is built around them. Joining
the spare clocks to the built tree would save most of the tree's part. The
compact derivative tried it and kept its spares as sinks (release 1.3 record,
section 4). The power goal of at most 28.0 mW still holds in every revision.

11.6 Successor hold on spare cells
----------------------------------

The second ECO revision (turtledove_exc_eco2) makes the hold of the pair
after a clipped sample a run-time option. CLIP_GUARD gains bit 5
(successor), defined in the turtledove_exc interface, section 13.6. With the
guard on and bit 5 set, a pair whose previous sample y(n-1) was clipped by the
guard's own rule is skipped as well. With bit 5 at 0 the revision is
cycle-exact with turtledove_exc_eco.

The changes against the ECO revision are listed below.

=================  ===========================================================
Unit               Change
=================  ===========================================================
control            CLIP_GUARD bit 5, written, refused and counted with bits 4:0
                   and read back
adapt_loop         a register on the free core_clk that keeps the previous
                   pair's own skip (bit 4 and its sample clipped), cleared by
                   block_start and loaded at each pair's write phase, and a
                   table write enable that it holds low with bit 5 set
=================  ===========================================================

The register keeps pair n's own skip (bit 4 set and y(n) clipped by fb_ovr or
a rail magnitude over the threshold), not whether pair n was skipped by its
predecessor, so the hold never chains through unclipped samples. CLIP_GUARD
is constant within a block, so with the guard on the register holds y(n-1)'s
judgement, and with the guard off it stays 0. Pair 0
of a block has y(-1) = 0, which is never clipped, so block_start clears the
register and pair 0 is judged by its own sample only. A clipped pair 1023
does not reach the next block.

The revision is built on the routed ECO revision by a scripted metal-only
change. It only connects spare pins to existing nets, moves loads between nets
and routes the changed nets. It adds, removes and moves no cell, keeps the
clock tree, and holds Metal4, Via3, Via4, Metal5, TopVia1 and TopMetal1 (the
grid and the upper signal layers), so that only the masks of Metal1 to
Metal3, Via1 and Via2 change.

The mapping script finds its attach points in the ECO revision's netlist by
function. Random patterns find the write phase, the clip compare and the ECO
gate that holds the table write enable, and SAT finds the CLIP_GUARD load
enable, its write data and the read decode, because a CLIP_GUARD write is too
rare for random patterns. Either polarity of a net can serve as the load
enable, and the mux inputs follow it. The successor term enters the ECO gate
at its write-phase input, inverted where the gate takes the inverted write
phase, which becomes NOT(write phase AND NOT(bit 5 AND previous skip)), so the
late clip compare keeps its path and the new cells lie on early paths only.
Where the ECO makes the table write as an AND of the write phase with the own
skip, the own skip feeds the previous-skip register directly. Bit 5 enters the
status read at the input of the read multiplexer's last gate, behind any
buffers, that forces the gate high, at 0 where such an input exists. A new
load on a net with wires above Metal3 is given to a copy of that net without
them, proved equal by SAT, where one exists. The cells and their clusters are
listed below.

===================  =========================================================
Cluster              Spare cells and function
===================  =========================================================
nearest to control   register (CLIP_GUARD bit 5), MUX2 (its load), inverter and
                     AOI21 (bit 5 into the read multiplexer)
nearest to the loop  register (previous skip), inverter, MUX2 and NOR2 (hold
gate                 and clear at block_start), NAND2 and AOI21 (successor
                     term)
nearest to the       NAND2 (own skip of the pair), which loads the late
compare's driver     compare, so its branch is kept short
===================  =========================================================

Every endpoint behind an edited pin is proved equal to the synthesized
netlist of the twice-patched RTL by SAT before the layout is touched. The used
registers' output nets take the names of the RTL registers, by which the
comparison with the RTL pairs them, while the cells keep their spare names.
The RTL leaves frame_boost free for a drain index of 3, which the buffer
rotation never reaches. The ECO revision's layout reads buffer 1 there, and a
fresh synthesis chose buffer 0, so the second revision's RTL names buffer 1
for that index. The function at every reachable state is unchanged.

The router would move neighbours and clock trunks if it routed on the
database itself, so the changed nets are routed in a separate session read
from the DEF. There every unchanged net within 60 um of a changed pin is held
as special wiring, and the changed nets may use Metal1 to Metal3 only. A net
that gains a load keeps its wires, and the router joins the new load to them
on the lower layers. The stage fails if any of its shapes on Metal4 or above
moved. A net that loses a load is routed again on Metal1 to Metal3, which
needs its old wires to lie below Metal4, and the stage fails otherwise. Held
wires over a used spare cell can leave its pins without access, so local
nets (pins within 100 um) whose wires pass within 0.5 um of a used spare cell
and lie below Metal4 are routed again with the changed nets, each in a window
of its own. A violation that the route leaves is given a second pass on the
spliced result, which holds every other net and routes again the nets that
the violations name, under the same layer rule. The routed nets are then
copied into the revision's DEF, which is read back, checked for opens, rules
and antennas, and timed. A ring of a net's own wire, which the router leaves
on the base as well (two on the base at this layout), is not counted as a
wiring fault. Timing and hold are repaired
with spare buffers and delay cells only. None was needed.

12 Sizing
=========

The SRRC length is the sizing parameter (SRRC_TAPS), 65 taps planned and 49 to
81 accepted in steps of four. The delay line, the coefficient store and the
multiplier count follow it (section 6.3), so the length moves the design by
about 1,500 cells, and throughput does not change. The cells are counted at the
first synthesis, and the length is then set to come nearest 35,000 cells. The
limits allow 70,000 planned cells.

The first synthesis (turtledove_exc first synthesis record) counted 46,650
cells at 65 taps. srrc_filter alone gave 5,539 cells at 49 taps, 6,387 at 65
and 8,092 at 81, so the length is set to 49 taps, the one nearest 35,000. The
design then stays near 45,800 cells, so the planned size is corrected to about
46,000 cells. The excess over the unit estimates of section 3 has three causes.

* ifft_engine (14,200 cells against 9,000) runs every pass at one point per
  cycle, which needs six shared multipliers of 17 or 18 by 16 bits and about
  1,300 pipeline and operand registers. Fewer multipliers would cost a slower
  radix-7 pass and a longer transform, for about 1,500 cells.
* predistorter (9,200 against 7,000) holds 1,536 table flip-flops with 64 clock
  gates and four 24-bit 32:1 read multiplexers, because every entry has a
  forward and a loop read fanout.
* adapt_engine (7,750 against 5,500) computes the eight products of the loop in
  its first cycle, because both table reads of a pair can depend on the
  previous pair's writes and the loop takes no further register.

No function was removed or added to reach a size. The corrected size is still
far inside the 70,000 planned cells of the limits, and the cell area
(0.735 mm2) fits the outline planned for 0.75 mm2.

13 Verification
===============

A bit-exact Python model comes before the RTL and writes the test vectors. The
self-checking testbench is written from the turtledove_exc interface and
compares DAC words, status words and read-back gain tables with the model. Its
runs are listed below.

===============  =============================================================
Run              Content
===============  =============================================================
workload         several PN420 frames and one adapted block at the nominal
                 clocks, prints underruns (limit 0) and gives the activity
                 for power
capacity         conv_clk at 27.8 ns, prints cycles_per_sample over header,
                 body and their joins (section 6.1)
stalls           random input and status stalls
pn945            PN945 frames and header boost changes between frames
mode_switch      a mode and boost write held back by three full buffers
registers        every register and unlisted address, table write and
                 read-back, refused trigger, table commits racing the end
                 of a block
frames           orphan symbols before the first sof, short and long frames,
                 a trigger carried by a restarted fill
missed           late start of the mapper and a frame too late for its slot
two_blocks       two consecutive blocks, the second with over-range feedback,
                 at a second conv_clk phase
capture_reset    core reset during the feedback delay, then a new capture,
                 table commits racing the start of its block
core_reset       core reset alone in mid-traffic, access in the first cycle
                 after it
conv_reset       two converter resets alone at two clock phases, one during a
                 capture, access in the first cycle after each
===============  =============================================================

Every run also checks the port rules of the turtledove_exc interface, and every
run at the nominal clocks requires zero underruns. A unit testbench holds the
adaptation loop to the model's per-pair trace.

A unit testbench of the header generator walks more than a superframe of
each mode against the model, through the wrap and mode changes by missed and
buffered frames, and checks the typed-in values of interface section 9. A unit
testbench of the dual-clock FIFO runs both parameter sets of the converter
port with the clocks in both ratios. It resets one side and then the other in
mid-traffic at random phases, and holds every word's order and every empty and
full flag to the exact synchronizer latency from the end of each side's reset.

The unit testbenches also hold the clock gates of section 10 to their
intent. Each consumed-value group is compared with a free-running copy in
every cycle in which it is read (the SRAM read and write-data registers, the
pair fetch, the loop's products, and the filters' pre-adder pairs and
accumulators), every buffer SRAM enable must match an access that fill,
transform or drain asked for, and a testbench of the position counter
restarts it in mid-walk at both of its parameter sets.

The ECO revision's testbench keeps the same twelve runs, with the guard cases
in four of them, as listed below. The other eight use the base's vectors
unchanged, so they show that the guard is off by default, and every run reads
CLIP_GUARD as 0 after a core reset. The reference model takes CLIP_GUARD per
block, as it takes STEP.

===============  =============================================================
Run              Guard content in the ECO revision
===============  =============================================================
two_blocks       block 3 with over-range feedback at CLIP_GUARD 0x1F (only
                 fb_ovr can skip), block 4 at threshold 3 set during the
                 capture, holding larger rail magnitudes of 511, 512 and
                 above, so that a limit of 511 or 513 gives other tables
registers        CLIP_GUARD read-back and width, a block at 0x12, a write
                 during adaptation refused and counted, a later write
                 accepted
core_reset       a core reset while a guarded block adapts, then CLIP_GUARD
                 reads 0 and a new block adapts unguarded
conv_reset       a block at threshold 0 whose pair 1023 is skipped, with
                 CAPTURE, BLOCKS_DONE and a following commit checked, and a
                 converter reset while a guarded block adapts, after which
                 CLIP_GUARD keeps its value, writes are still refused and
                 the tables match the model
===============  =============================================================

The loop unit testbench of the ECO revision adds guarded blocks with samples
at both sides of the limit, at -2048, with fb_ovr on a small sample, with the
first and the last pair skipped, and a block in which every pair is skipped.

The second ECO revision's testbench is the ECO revision's, in which CLIP_GUARD
reads back six bits. Every run that the ECO revision has keeps bit 5 at 0 and
gives the ECO revision's results, and the runs below add the successor hold
after them. Each added block was checked in the vector generator to give
other tables under a wrong successor rule.

===============  =============================================================
Run              Successor content in the second ECO revision
===============  =============================================================
two_blocks       blocks at CLIP_GUARD 0x35, 0x15 and 0x20, so that bit 5 is
                 set, cleared and set again between blocks, with clipped
                 samples in mid-block; at 0x20 (guard off) every pair is
                 written
registers        bit 5 read-back, and a write of bit 5 alone during
                 adaptation refused and counted
core_reset       a second core reset while a block at 0x33 adapts, followed
                 by a CLIP_GUARD read in the first cycle after the reset
                 ends (0)
conv_reset       a block at 0x30 whose pair 1023 is clipped, a capture at
                 0x33 dropped by a converter reset, and a block at 0x33
                 whose pair 0 is written
===============  =============================================================

The loop unit testbench of the second ECO revision adds blocks at 0x35, 0x33
and 0x20, with runs of one to three clipped samples, a clipped pair 1023
followed by the next block's pair 0, and a sample at 511 that does not hold
its successor. The model's self-test holds the same cases.

14 Compact derivative
=====================

14.1 Level and outline
----------------------

A cost-reduced product needs the block in a smaller slot. The derivative
turtledove_exc_compact takes the base's RTL, its synthesized netlist, ports,
clocks, modes, scan ports, chain count and spare rules unchanged, carries no
ECO, and is laid out again in a die of at most 4.2 mm2 at 1.3:1. Every timing,
port, insertion-delay, skew, IR-drop, power and cell-area target of the base
holds. The base, the ECO revision and the second ECO revision keep their
release 1.2 layouts.

The outline is derived below on the site and row grid, with the base's core
margins. It is the largest core of 1.3:1 whose die stays within the limit.

==================================================  ===================
Term                                                Value
==================================================  ===================
die area limit                                      4,200,000 um2
core height, 470 rows of 3.78 um                    1776.60 um
core width, 1.3 x 1776.60 on the 0.48 um site       2309.76 um
core aspect                                         1.3001
core margin, 21 sites and 3 rows                    10.08 um, 11.34 um
die                                                 2329.92 x 1799.28 um
die area                                            4,192,178 um2
die aspect                                          1.2949
core area                                           4,103,520 um2
synthesized cells and macros                        2,558,407 um2
starting utilization on the synthesized netlist     62.35%
==================================================  ===================

One more row (471) gives a die of 4,209,655 um2, over the limit. The
synthesized netlist is the one that every level builds from (694,365 um2 of
cells and 1,864,042 um2 of macros at the base's floorplan).

The requirements' starting utilization of 53% cannot hold in this die. At 53%
the same netlist needs a core of 4,827,183 um2, a die of about 4.93 mm2, so
the derivative's die limit sets its outline and its start is 62.35%. The base
keeps 53%. The floorplan check holds the derivative to 62.35% within a point,
and the difference stays listed as an open item of the derivative.

14.2 Floorplan
--------------

The buffer block cannot shrink. Two 1024x64 SRAMs and the 200 um column gap
take 1,769 um of the 2,310 um core width, and three rows take 1,009 um of the
1,777 um height. The base's gap of 80 um overflowed (section 7.2), so the gap
stays at 200 um. The east keeps 541 um, which holds one capture SRAM
(416.64 um) beside a strip of 124 um, so the capture SRAMs stay one above the
other at the east edge, flush with the north-east and south-east corners of
the core as in the base. The data flow is unchanged: ref_ram and fb_ram face
the loop between them, and the east pins lie between them.

The south strip shrinks from 147 um to 117 um, because it holds only the clock
root, the reset synchronizers and 0.06 mm2 of logic (release 1.2, run 25).
The remaining 646 um are split 60 to 40 between channel A, which serves the
pins of four buffer SRAMs, and channel B, which serves two. The macro places
below are those that the floorplan stage computes from these figures.

==========  ==================  ===================  ===========  ==========
SRAM        Macro               Lower left (um)      Orientation  Pins face
==========  ==================  ===================  ===========  ==========
buf0_ram0   1024x64             10.08, 1447.74       R0           south
buf0_ram1   1024x64             994.56, 1447.74      R0           south
buf1_ram0   1024x64             10.08, 721.98        MX           north
buf1_ram1   1024x64             994.56, 721.98       MX           north
buf2_ram0   1024x64             10.08, 128.52        MX           north
buf2_ram1   1024x64             994.56, 128.52       MX           north
ref_ram     1024x32             1903.20, 1447.74     R0           south
fb_ram      1024x32             1903.20, 11.34       MX           north
==========  ==================  ===================  ===========  ==========

The sketch below shows the result with north up.

::

   +------------------------------------------------------------------+
   | [buf0_ram0 R0]   gap   [buf0_ram1 R0]   strip  [ref_ram R0]      |
   |  channel A 389 um: buf0 and buf1 ports, ifft_engine,   adapt_engine|
   | [buf1_ram0 MX]   gap   [buf1_ram1 MX]   srrc   gain tables       |
   |  channel B 257 um: buf2 ports, stream_in, halfband      predistorter|
   | [buf2_ram0 MX]   gap   [buf2_ram1 MX]          converter_port    |
   |  south strip 117 um: clock root, reset synchronizers              |
   | core_clk                 scan_ pins      strip  [fb_ram MX]       |
   +------------------------------------------------------------------+

Every macro keeps the 10 um halo and the rows are cut under it. The three gaps
keep the partial blockage of 40% density, because every north-south wire
between the buffer rows crosses one of them. There is no other blockage. The
table below sets the placeable area of each region, after the halos, against
the cells that lived in the same region of the routed base (release 1.2,
run 25). The east region is the rectangle between the capture SRAMs and the
buffer block, and the strips beside the capture SRAMs are counted with it.

================================  ===========  ===========  ==========  ==========
Region                            Base area    Compact      Base cells  Compact
                                  (mm2)        area (mm2)   (mm2)       share
================================  ===========  ===========  ==========  ==========
channel A                         0.787        0.653        0.260       40%
channel B                         0.513        0.419        0.195       47%
south strip                       0.243        0.190        0.061       32%
east, with the capture strips     1.130        0.647        0.398       62%
three column gaps at 40%          0.073        0.073        0           0%
all regions                       2.746        1.982        0.914       46%
================================  ===========  ===========  ==========  ==========

The east loses 43% of its area while its cells stay, so it would reach 62%
alone. Channels A and B open into the east region at their east ends, and the
shaping filters and the predistorter's forward path already sit there in the
base, so global placement spreads the east's logic west into them. The
placement density target stays the logic's own density plus 0.10. The base
placed 796,872 um2 of cells, which over the derivative's 2.09 mm2 of rows (the
gaps included) gives a logic density of 0.38 and a target of about 0.48. The
shares in the table count routed cells, which are about 15% more than the
placed ones, so the east's 62% is the share after routing and the placement
target is reached there first.

The first placement at the base's margin showed what the table leaves out.
The east's tables spilled into the south strip, whose only way north is the
124 um strip beside fb_ram, and global routing overflowed there on Metal4
(release 1.3 record, section 2). The derivative's margin is therefore 0.15,
a target of 0.53, at which the east holds its own logic, the wire length
falls by 7% and global routing has no overflow. A partial blockage on the
strip moved the overflow to the corner of a column gap and is not used. The loop's registers stay in the east between the
capture SRAMs, where its two SRAMs face it.

14.3 Routing
------------

Over an SRAM only Metal5 is free, so every north-south wire crosses a column
gap or passes east of the buffer block. The counts below are nets of the routed
base with pins on both sides of a cut, counted from its DEF. The tracks are
those of the signal layers that run across the cut (Metal2 and Metal4 at
0.48 um for a north-south crossing, Metal3 and Metal5 at 0.42 um for an
east-west one), before the global router's reduction of 15 to 30%.

===================================  ==========  ===============  ===============
Cut                                  Nets        Tracks, base     Tracks, compact
===================================  ==========  ===============  ===============
middle buffer row, channel A to B    335         833 (gap)        833 (gap)
channel A, east-west at 400, 894,    629 to 718  2,214            1,854
1,300 um
channel B, east-west at the same     443 to 522  1,476            1,224
cuts
buffer block to east region,         219 (A),    2,214 (A),       1,854 (A),
at the buffer block's east end       144 (B)     1,476 (B)        1,224 (B)
===================================  ==========  ===============  ===============

The middle-row crossing needs 40% of the gap's tracks, where the 80 um gap
offered 333 and overflowed. Every channel cut needs at most 39% (channel A) and
43% (channel B) of its tracks. Channel B is the tightest cut, and the global
router's overflow map of the first placement is judged there first.

14.4 Clock tree
---------------

The trunk keeps its structure: a root buffer beside core_clk at the south-west
corner, a hub halfway between the buffer block and the capture SRAMs at
mid-height (about 1,841 um, 900 um), and one tap per region at the centroid of
its sinks. The root-to-hub distance falls from 2,876 um to 2,694 um, so the
trunk keeps one repeater on the spine, and the regions below the taps are up
to 17% shorter. The base's mean arrival below the taps was 2.06 to 2.14 ns and
its insertion 2.112 ns with 0.453 ns of skew (release 1.2). The derivative is
planned at about 2.0 ns of insertion and at most 0.5 ns of skew, against the
limits of 2.7 ns and 0.6 ns at the slow corner. The SRAM clock pins keep their
lead of up to 0.25 ns, and the leaves keep clusters of six and the control
unit's leaves with room for later registers.

The spare registers stay sinks of the tree builder, as in the base. In
release 1.2 spares as sinks moved the builder to a dearer tree, and the
derivative tried them off the tree, joined afterwards like the SRAM clocks.
That saved 0.17 mW of clock power, but the trees built without them had 0.585
to 0.609 ns of skew against 0.486 ns (release 1.3 record, section 4), so the
join stays a candidate for later work. The south strip keeps its tap for the
reset synchronizers.

14.5 Power grid
---------------

The grid keeps the base's layers, widths and pitch: Metal1 rails, TopMetal1
straps of 2.2 um every 75.6 um from an offset of 13.6 um, and Metal5 straps
over the SRAMs. The core width of 2,309.76 um holds 61 TopMetal1 straps, 31 of
VSS and 30 of VDD, against 67 in the base. The feed points lie on the straps at
the chip's TopMetal2 crossings, 100 um apart as for the base (turtledove_exc
integration notes, section 5), and the feed check of the routed layout writes
them into the derivative's sign-off configuration.

The drop at the point farthest from a feed is set by the strap pitch and the
feed pitch, which stay, and by the current per unit area, which rises with
the die area's ratio of 4.97 to 4.19 mm2 for the same power. The base measured
0.056% on VDD and 0.111% on VSS (release 1.2), so the derivative is estimated at
about 0.07% and 0.13%, against the limit of 3% shared with the chip.

14.6 Pins
---------

Every signal pin keeps its side, its order along the edge, its layer and its
shape from release 1.0, and core_clk stays at the south-west corner. The
position along the edge follows the new outline piecewise: the edges of the
core and of the macros beside that die edge divide it into segments, and a
pin keeps its relative place within its segment. Each pin therefore stays in
the same gap between macros as in release 1.0. Positions are then rounded to
the pin's track, and a pin that comes closer to the one before it than the
smallest spacing of that edge at release 1.0 moves on by whole tracks. A pin
that lands within the 10 um halo of a macro's end is moved back into its
segment by whole tracks, taking its neighbours with it at the same spacing,
so the cells beside every pin can be placed. The floorplan check holds every
signal pin of the derivative outside the halo bands along its edge. The
segment ends used are listed below.

=====  ========================================  ========================================
Edge   Segment ends, release 1.0 (um)            Segment ends, derivative (um)
=====  ========================================  ========================================
west   11.34, 158.76, 495.22, 805.14, 1141.60,   11.34, 128.52, 464.98, 721.98, 1058.44,
       1606.50, 1942.96, 1946.70                 1447.74, 1784.20, 1787.94
east   11.34, 347.80, 1606.50, 1946.70           11.34, 347.80, 1447.74, 1787.94
south  10.08, 794.56, 994.56, 1779.04, 2109.12,  10.08, 794.56, 994.56, 1779.04, 1903.20,
       2525.76                                   2319.84
=====  ========================================  ========================================

The stream and status pins stay beside channel B (about 640 to 712 um), the
converter pins between the capture SRAMs (about 377 to 1,358 um), core_clk and
core_rst_n in the south strip, and the scan pins keep their x positions up to
the buffer block's east end, where scan_mode and scan_en move to about
1,882 um and 1,893 um, west of fb_ram's halo. Pins on the west and east edges stay on Metal3, and
those on the south edge on Metal2.

14.7 Port budgets
-----------------

The budgets of section 6.5 hold unchanged. The stream pins and channel B move
together, so the pin-to-register distances stay near the base's. In the base
the stream registers stand at x = 1,238 to 1,383 um, about 1.3 mm from their
pins, and the worst port path (sym_data[13] to the input slot register
u_stream_in.slot[35], +0.573 ns at slow) is made of three terms: a wire of
about 1,250 um driven by the input buffer (0.86 ns), about 2.4 ns of delay
cells that hold in shift mode needs against the pin, and a capture clock
0.226 ns earlier than the mean arrival that the budget counts from. The
derivative keeps the registers within 1.3 mm of the pins, sizes the hold
cells at its own insertion, and keeps the channel B leaves within 0.3 ns of
the mean. The path is checked at the first placement (slack and wire) and
after the tree stage (slack, delay cells and the capture clock's offset from
the mean), before routing. The flow's routed timing read about 0.14 ns more
slack on these paths than sign-off's own extraction, so the derivative
repairs setup once more on the extracted wires after routing, by sizing and
buffering, with a margin of 0.25 ns.

14.8 Power and cell area
------------------------

The base meets its goals by 0.065 mW and 2,232 um2, and release 1.2 showed
that a new placement of the same netlist moves the tree's power by about
0.6 mW. The derivative's tree spans about 15% less wire, because the sinks
stand in 28% less placeable area (the square root of 1.98 over 2.75 mm2), and
the clock buffers and inverters took 4.79 mW in the base, so the tree is
estimated near 4.1 mW and the whole near 27.3 mW. The spare set's cover of the
smaller area is modelled at 14 dense and 30 sparse clusters, about 4,100 um2
against 5,027 um2. The cell area grew by 9,867 um2 in the base after the tree
stage (hold repair at global route and routing), so the derivative's tree
stage must stay at most 906,000 um2 to keep the goal. Power is judged by the
sign-off power check on the first routed layout, before the full run.

14.9 Scan and spares
--------------------

The derivative keeps seven core_clk chains and one conv_clk chain, with the
base's scan port names, stitched by location after placement. The spare set
keeps the kinds of section 11.5 and its two distances as the spare stage
applies them: a dense cluster within 250 um of every register of the loop,
the control unit and the gain tables, and a cluster within 280 um of every
point of the standard-cell rows and every pin edge of a macro, both on the
stage's lattice and 15 um inside each distance. The cluster counts are those
of the greedy cover on the derivative's own placement, which the spare stage
reports at the first run, and become the derivative's settings. A model of
the cover gives about 14 dense and 30 sparse clusters. Each dense cluster
holds one scan register, so the count sets the chain lengths, which are
listed in the derivative's record.

15 Faster speed grade
=====================

15.1 Level and sources
----------------------

The chip can take both clocks from one PLL if the core runs at four times the
converter clock, 120.96 MHz (8.267 ns). The speed grade turtledove_exc_fast is
a new mask set in the base's slot. It carries the function of the second ECO
revision (the clip guard with its successor hold) and the base's spare plan,
and keeps the base's outline, pins of release 1.0, grid, feed points, chain
count and scan ports. conv_clk, shift mode at 25 MHz, the uncertainties, the
port budgets in nanoseconds, insertion delay and skew hold. The reset and
crossing bounds shrink to 8.26 ns in both modes, power is bounded at 33.0 mW
at the signed-off period and cell area at 1,000,000 um2.

The level builds from a copy of the second revision's sources, the base's RTL
with the two patch sets of the ECO revisions applied. The copy differs in its
design description alone, which gives core_clk 8.267 ns for the benches and
power and names the speed grade's constraints. Those set the period and the
bound and source the base's constraint files, so every other constraint stays
shared. The level's settings live in flow/fast.mk (LEVEL=fast, build/fast),
and every setting that it adds is off for the other levels.

Two bench runs keep the base's ratio of the clocks, because their stimulus
is placed in core cycles against converter events. The registers run places
its commit race a fixed number of core cycles after a DAC word, and at the
nominal clocks the race lands after the block that it must straddle, which
the bench reports as a race that needs adjusting. It drives conv_clk at
28.160 ns. The capacity run must drive conv_clk faster than the core can
supply, and its 27.8 ns no longer is (the core supplies a word every 24.80 ns),
so it drives 23.674 ns. The bench, its cases and every other run, the workload
for power included, are those of the second revision at the nominal clocks.
The registers_4to1 case of the vector generator places the race for the
nominal clocks (the race waits for DAC word 18,300 and idles 132 cycles, and
9 of 16 commits are ignored). It runs as an extra bench of the speed grade,
which coverage and mutants run and a release run does not count, because
the bench list already holds the twelve runs that sign-off takes.

The first synthesis at 8.267 ns gave 43,531 cells by its own count (43,523 as
sign-off counts them, against 42,919 for the second revision at 9.708 ns),
met by the synthesis estimate with 0.09 ns to spare on a buffer SRAM's read
path. No RTL was changed for the speed grade.

15.2 Budget
-----------

The table gives the worst setup path of each class at the first placement
(ideal clocks, placement parasitics) and at the first global route, both at
the slow corner with scan flops, clock gates, 5% OCV and 0.29 ns of
uncertainty, from make path-classes, and the planned fix.

====================  =========  ==========  ==================================================
class                 placement  global      planned fix
                      slack ns   route ns
====================  =========  ==========  ==================================================
loop table read       +0.853     +0.687      none
loop error sign       +0.662     +0.538      none
loop write enable     +1.769     +1.080      none
control table access  +0.066     -0.068      product registers' clock one buffer later (15.5)
predistorter          +0.268     +0.473      none
IFFT datapath         +0.095     +0.295      repair on extracted wires with via resistance
SRRC                  -0.086     +0.209      repair at placement
half-band             +0.184     +0.439      none
buffer SRAM read      -0.024     -0.258      read registers clocked after their SRAM (15.5)
capture SRAM read     -0.018     -0.091      as the buffer SRAMs
symbol stream input   +1.113     -0.025      registers set beside the west pins (15.4)
status stream input   +2.259     +0.023      none
stream outputs        +1.763     +1.759      none
crossing bound        +7.342     +7.205      none
reset, functional     +6.651     +5.123      none
reset bound, shift    +2.089     +0.299      watched at every stage
====================  =========  ==========  ==================================================

The SRAMs' read paths bind. The access takes 7.33 ns at the slow corner with
a 0.1 ns clock slew, 7.70 ns with the 5% derate, and the capture register's
setup 0.32 ns, so 8.267 - 0.29 - 7.70 - 0.32 = -0.04 ns remains before the
wire and the clock's own variation. The read registers must take their clock
after their SRAM's. A slow SRAM clock pin lengthens the access, by 0.14 ns at
0.6 ns of slew. The tree gave the gated read registers their clock up to
0.22 ns before their SRAM's, and their own paths onward have 2.2 ns of slack.

The symbol inputs have 8.267 - 4.4 - 0.29 - 0.33 = 3.25 ns inside for setup,
less the stream registers' clock ahead of the mean (0.2 ns), about 3.03 ns.
Shift mode holds the same inputs at 0 ns against the clock pin, so the data
needs about 1.9 ns of hold padding at the slow corner, and the path's logic,
input buffer and wire get the remaining 1.1 ns.

15.3 Adaptation loop
--------------------

The recurrence keeps the restructure of section 6.4: the four candidate
updates of each rail are formed beside the error sum and selected by the two
error signs, so the write path after the product register is one 27-bit
three-operand sum, a sign and a four-way select. The loop's RTL is not
changed, and no register or exception is added. The read select (the loop
index, the read strobe and control's table address, through the entry
multiplexer into the products) is the deepest loop-side path, 42 to 45
cells. It missed at global route by 0.068 ns, and the products' own paths
into the tables keep 1.0 ns, so the product registers take their clock one
buffer later (15.5). The loop report at 8.267 ns (make fast-checks) holds
every loop set, read_select among them, with no exception. The loop unit
testbench, which compares the loop's per-cycle trace with the model's, runs
on the speed grade's sources (they are the second revision's), and the
routed netlist is proved equal to the RTL by sign-off's equivalence check.

15.4 Floorplan
--------------

The outline, pins, SRAM places and grid are the base's (section 7). The data
flow is unchanged, so every macro keeps its place and orientation. The loop,
the gain tables and the predistorter stay together in the east between the
capture SRAMs, where the timing-driven placer keeps them. The symbol stream's
49 registers were placed about 1,350 um from their west pins, drawn to the
control unit, and the input paths missed by 0.2 ns on a 181 fF wire. They are
set in a grid beside the pins before global placement, in the box
20.16 to 320.16 um by 702.24 to 790.00 um of channel B, held there while the
rest is placed, and legalized with everything else (settings
PORT_REGISTERS_BOX and PORT_REGISTERS). A placement region over channel B was
tried first and took the place of buf2_ram0's read registers, which then
missed by 1.2 ns. The floorplan check holds the placed registers within 20 um
of their box.

15.5 Clock tree
---------------

The tree is the base's, with the insertion limit of 2.7 ns and the skew limit
of 0.6 ns over every register and SRAM clock pin. Four steps follow the tree
builder, each off for the other levels:

- Each SRAM clock pin gets an sg13g2_buf_8 of its own at the pin, and the
  buffer joins the tree net whose arrival is 0.15 ns before the pin's target,
  0.25 ns before its region's mean, never on a net driven by buf_1 or buf_2.
  A pin that lands more than 0.05 ns from its target is rejoined once.
- The clock pins that feed each SRAM's read registers (their clock gate's, or
  their own) get up to two buffers in front of them, one net at a time, while
  the earliest of those registers is more than 0.08 ns short of 0.25 ns behind
  the SRAM. A gate that clocks other registers too keeps its place.
- The loop's product registers take their clock one buffer later, one leaf
  net at a time.
- A buffer of the last two steps that would put a register after the latest
  register of the tree, or more than 0.52 ns after the earliest sink, is
  taken back, so the skew stays that of the tree.

The skew budget is then the lead of 0.25 ns, the join's error of up to
0.1 ns and the spread of the registers above their mean, about 0.25 ns.

The spare registers stay sinks of the tree builder. Joined after the tree
(SPARE_CLOCKS_AFTER_TREE), they broke the clock slew limit or the skew in the
compact derivative, and the speed grade's power fits without the saving.

15.6 Extraction and repair
--------------------------

The platform's wire estimates give a via a tenth of the technology LEF's
resistance per cut (2 against 20 ohm on Via1 to Via4), and the flow's
extraction did not apply the LEF's values, so the flow read the IFFT datapath
0.32 ns better than sign-off and left it unrepaired. The speed grade applies
the LEF's cut resistance to the estimates and to extraction
(CUT_RESISTANCE_FROM_LEF), and setup is repaired with 0.1 ns of margin after
the tree and 0.25 ns after routing.

The tree and global-route repairs pad hold with 0.1 and 0.15 ns of margin.
Setup repair at global route sizes and buffers only (ROUTE_KEEP_LOGIC),
because a cone of logic that it rebuilds can take its input from the middle
of a hold chain and leave a short path beside the padded one. The slot
registers' write enable and its complement are such a pair.

After routing, hold padding is traded against setup pin by pin
(ROUTE_HOLD_TRADE), one change at a time, each timed before the next. A hold
cell on the worst setup path of an endpoint under 0.055 ns is taken out where
every hold path through it keeps 0.035 ns at both corners. An endpoint under
0.035 ns of hold gets a buffer before the input pin of its hold path with the
most setup slack, if that pin keeps 0.055 ns after the buffer's 0.12 ns. The
margins cover sign-off's reading of the symbol inputs, up to 0.050 ns worse in
setup and 0.034 ns worse in hold than the flow's (run 83). Hold is padded with
buffers alone, whose 0.04 ns steps at the fast corner fit the window more
closely than a delay cell's 0.24 ns. Both grow about 2.7 times from the fast
to the slow corner.

15.7 Power and cell area
------------------------

Only the clock and the registers that load every cycle scale with the core
clock. The workload's data rate is set by the DAC, so the data paths, the SRAM
accesses and the gated registers switch as often per second as in the base.
Of the second revision's 27.963 mW, the clock tree (4.798 mW), clock gates
(0.421 mW) and ungated core_clk registers (2.126 mW) scale by 120.96/103,
which gives about 29.2 mW, and 32.8 mW is the bound if everything scaled.
Both fit 33.0 mW. Power is judged by the sign-off power check on each routed
attempt. The levers, were it short, are the spare-clock join (about 0.6 mW)
and leaf clusters of five. Cell area was 915,347 um2 at the second revision,
and the shorter period adds repair, so the tree stage must stay under
990,000 um2.

15.8 Hold, scan and spares
--------------------------

Hold is repaired at the fast corner with the base's margins, and after
routing as section 15.6 states. The read registers' later clock takes hold
from their scan inputs, which the repair after the tree covers. The seven
core_clk chains and one conv_clk chain are stitched by location after
placement, with the base's scan ports. The spare set keeps the kinds and the
two distances of section 11.5. The distances were derived for the base's
period and are kept, which favours reach over the shorter period's detour
cost. The cluster counts are those of the greedy cover on the speed grade's
placement, 16 dense and 38 sparse.

16 Derivative with 2048x64 buffers
==================================

16.1 Level and sources
----------------------

A cost-reduced chip wants fewer, larger macros. The derivative
turtledove_exc_mem builds each IFFT buffer from one
RM_IHPSG13_1P_2048x64_c2_bm_bist (784.48 x 626.70 um) instead of two 1024x64
macros, and keeps the two 1024x32 capture SRAMs, so five macros take
1.755 mm2 instead of 1.864 mm2. It carries the function of the second ECO
revision and the base's spare plan at 103 MHz, with every target of the base.
Its die is bounded at 4,800,000 um2, power at 28.0 mW and cell area at
940,000 um2.

The level builds from a copy of the second revision's sources whose design
description names the paired frame buffer, position counter, IFFT engine,
walker and datapath (rtl/paired), the 2048x64 wrapper (sram_2048x64,
instances buf0_ram, buf1_ram and buf2_ram) and the derivative's constraints
(constraints/mem). The second revision's frame buffer names buffer 1 for the
boost at the unreachable drain index 3, for its metal-only comparison. The
paired frame buffer is new logic and leaves that index free.
The base's files are not changed, so the base's synthesized netlist and the
released layouts stay as they are. The settings live in flow/mem.mk
(LEVEL=mem, build/mem).

16.2 Buffer organization
------------------------

A word holds the two points whose indices differ by N/2 = 1890. They differ
only in the factor-4 index d1, by 2, and share their residues mod 5, 7 and
27. With the position p = d1 + 4 d2 + 20 d3 + 140 v (d1 to d3 the factor-4, 5
and 7 digits, v the 27-point index), the word address is {d1[0], d2 + 5 d3 + 35 v} (11 bits, 1890 words used) and the high
half holds d1 + 2. This is the pairing that the base already uses within
each 1024x64 word, so fill, drain and the IFFT keep their point order.

A pass reads and writes whole words on the one port, reads on even cycles and
writes on odd cycles, so no read is followed by a read on the next edge.

- Radix 4: a group is the two words of d1 = 0 with 2 and d1 = 1 with 3, read
  in two cycles of four and written in the other two. The outputs leave in
  the order 0, 2, 1, 3 (1, 3, 0, 2 when the walk runs d1 backwards), so each
  written word (k, k + 2) is complete after two consecutive outputs.
- Radix 5, 7 and the three radix-3 passes: a group (d1 = 0 or 1) and its
  partner group (d1 + 2) are processed together. Word k of the pair holds
  point k of both. The r word reads fill two input banks (A low halves, B
  high halves), both snapshots load after the last word, and the output
  pipeline runs the 2r outputs in the order A0, B0, then A_u, A_u+1, B_u,
  B_u+1 for each odd slot u, so the two slots of a conjugate pair stay
  adjacent as in the base. Twiddles depend only on the 27-point digits, so
  both groups share them. Each written word takes the newest output and the
  one two before it (A0 and B0 are one apart).

The walkers are the base's reflected walks, with d1 running over 0 and 1 and
one step every second cycle. Both groups of a pair come from the same words,
so they always share the direction of the pass digit, and the banks are
written by digit, so a group read backwards fills them as one read forwards. The next pass's first read is
issued only when the previous pass's last write is issued, as in the base,
so a pass never reads a word before the previous pass has written it.

Each pass therefore reads 1890 words and writes 1890 words in 3780 cycles,
as the base's two-macro schedule. The table gives the latency from a read to
the write of the same word (13 cycles and 2 per word of a group, 2 more in
the twiddle passes, always odd), and the cycles from a pass's first read to
its last write.

==========  ======  =========  ========
pass        radix   latency    cycles
==========  ======  =========  ========
0           4       17         3,797
1           5       23         3,803
2           7       27         3,807
3           3       21         3,801
4           3       21         3,801
5           3       19         3,799
==========  ======  =========  ========

The transform takes 22,811 cycles from start to done (the base's 22,773),
against P = 57,222 cycles with PN420 and 64,375 with PN945 (section 6.1),
within the limit of 30,000 of section 6.2. The unit testbench reports the
transform time of every frame.

The arithmetic of every group is the base's, so the result is bit-exact with
the model. The table counts the registers that the paired organization adds
(the base has 7,062).

====================  ========  ==================================================
unit                  change    made up of
====================  ========  ==================================================
IFFT datapath         +513      bank B 224, snapshot B 224, output chain 64, 1
IFFT engine           +16       token stages for the longer read
frame buffer          -142      read registers -192, pins -39, write data +96, -7
walkers               -2        RAM parity bits
total                 +385      7,447 registers
====================  ========  ==================================================

Fill writes one point an access through the byte mask in input order, and
drain reads one point an access in output order, no faster than one read
every two cycles, which is six times the fastest symbol rate. The table
compares the SRAM accesses per frame.

=======================  ===============  ===============
access                   base             derivative
=======================  ===============  ===============
fill (point writes)      3,780            3,780
transform reads          6 x 3,780        6 x 1,890
transform writes         6 x 3,780        6 x 1,890
drain (point reads)      3,780            3,780
total                    52,920           30,240
=======================  ===============  ===============

Exactly one of fill, transform and drain owns a buffer at a time. Fill ends
with its last write, the transform's done follows its last write by two
cycles, once that write is at the pins, and the drain ends when its last
point leaves the output queue, three cycles after its last read was
captured. No read is therefore in flight when a buffer changes hands, and
every access of the new owner follows the old owner's last access. The unit
testbench counts the edges between the two at every change (at least 4).

16.3 Buffer read timing
-----------------------

The table gives the 2048x64's clock to DOUT at a clock slew of 0.128 ns and
5.1 fF, from its Liberty views, against the 1024x64.

===============  =============  =============  =============
macro            slow ns        typical ns     fast ns
===============  =============  =============  =============
2048x64          9.042          5.432          3.358
1024x64          7.337          4.383          2.706
===============  =============  =============  =============

At the slow corner the read needs 9.042 x 1.05 = 9.494 ns with OCV, the scan
flop's setup 0.322 ns and 0.29 ns of uncertainty, 10.106 ns against
9.708 ns, so a one-cycle read misses by 0.40 ns before any wire, and the
base's early macro clock of 0.3 ns does not close it. A buffer read is
therefore captured at the second edge after it:

- no macro reads on two consecutive edges (the transform reads on even
  cycles and writes on odd ones, and drain waits a cycle between reads);
- a write or no operation leaves DOUT unchanged: the macro's datasheet
  shows A_DOUT unchanged through a write without A_REN and through no
  operation (its timing diagram of write, read, write-through and no
  operation), the behavioural model loads its output register only when
  A_MEN and A_REN are 1 ("else if(MEN_MUX==1'b1 && REN_MUX==1'b1)
  dr_r<=memory[ADDR_MUX];", and on a write only when A_REN is also 1), and
  the wrapper drives A_REN as the inverse of A_WEN;
- the read registers load only at the second edge after a read of their
  macro.

The constraint is a setup multicycle of 2 with hold at the launch edge, from
the three buffer macros, named by instance, to their read registers only
(constraints/mem), so the capture SRAMs keep their one-cycle check. Static
timing cannot see that an intermediate write leaves DOUT unchanged, because
the Liberty arc from the clock to DOUT has no condition, so this rests on the
datasheet and the access pattern. The
read then has 9.3 ns to spare at slow, and its hold at fast is that of the
base's read, 3.36 ns of access against the register's hold. An assertion in
the paired frame buffer, which the top-level testbench and the unit
testbench run, stops the simulation on a read on consecutive edges of one
macro and on a read register that loads at any edge other than the second
after a read. The capture SRAMs keep their one-cycle read, and no exception
touches the adaptation loop.

Input setup and hold of the 2048x64 match the 1024x64's within 4 ps (hold
0.98 ns at slow and 0.33 to 0.48 ns at fast on data and mask), so the base's
SRAM input budgets of section 6.6 hold.

16.4 Power and cell area
------------------------

At the typical corner a 2048x64 read takes 122.4 pJ and a write 155.4 pJ,
1.33 and 1.40 times a 1024x64 access (91.8 and 110.9 pJ), and an idle clock
edge 0.56 pJ. Counted at steady PN420 frames, the base's six buffer SRAMs take
9.89 mW and the derivative's three 7.71 mW. The sign-off power check charged
the base's buffer SRAMs 7.87 mW at the workload, 0.80 of the count, because
the workload enables each macro in fewer cycles and the power tool weights
the clock pin's energies by the separate duties of its pins. Scaled the same
way, the derivative's buffer SRAMs take about 6.1 mW, 1.7 mW less than the
base's. The paired datapath and the pin registers add about 0.3 mW, so the
derivative is estimated at 27.9 - 1.7 + 0.3 = about 26.5 mW against
28.0 mW. The derivative's record run measured 24.779 mW, of which the buffer
SRAMs took 5.695 mW. One point an access would instead take 52,920 accesses at the larger
energies, about 13.4 mW counted or 10.7 mW scaled, and miss the bound by
about 2.8 mW. Power is judged by the sign-off
power check on each routed attempt.

Cell area was 915,347 um2 at the second revision. The first synthesis of the
derivative gave 715,060 um2 of cells against the second revision's 694,177
(+20,883 um2, 385 registers more), and the scan swap adds 14.5 um2 a register
(+5,585 um2). At the second revision's layout overhead that is about
941,800 um2, 1,800 over the 940,000 um2 bound. Against that the derivative
has 33 address and 6 mask nets at the SRAM pins instead of 60 and 12, but 192
write data nets instead of 96, so its hold padding is about the base's. The
tree stage must stay under 935,000 um2. Were it over, the three buffers'
write data registers are shared (one 64-bit transform word and one 32-bit
fill point, with a select by the buffer's role at each macro), which saves
about 2,600 um2.

16.5 Outline and floorplan
--------------------------

The first synthesis of the derivative's sources gave 43,797 cells and
715,578 um2 of cell area as the floorplan counts it. With 1.755 mm2 of
macros, 53% gives a core of 4.66 mm2, at 1.3:1 2461.44 x 1893.78 um on the
site and row grid (5,128 sites, 501 rows, 53.01%), and a die of
2481.60 x 1916.46 um, 4,755,887 um2 against 4,800,000 um2.

The macros follow the data flow. buf0 and buf1 stand in the north row from
the west edge, facing south, and ref_ram stands at the north-east corner.
buf2 stands in the south-west above a 150 um south strip that keeps the
clock entry, its root buffer and the reset synchronizers, facing north, and
fb_ram stands at the south-east corner, facing north. Symbols enter at the
west pins into the channel between buf2 and the north row (about 470 um
high), where the fill and the frame buffer's pin registers for buf2 stand.
The IFFT stands between the three buffers, south of buf1 and east of buf2.
The header and shaping filters run east through the centre to the
predistorter, the tables and the loop between the capture SRAMs, and the
converter port stands at the east pins. Nothing stands north of the north
row, so no wire crosses the gap between buf0 and buf1, and the gap is the
two 10 um halos. The gap between buf1 and ref_ram (about 440 um) holds
control and the header, reached from the centre below.

Pins keep release 1.0's sides, order, layers and shapes, each mapped
piecewise along its edge between the macro edges and out of the halos. On
the west edge core_clk and core_rst_n stay in the south strip and the
stream pins move into the channel. The east pins stay between the capture
SRAMs, and the scan pins stay along the south edge west of fb_ram.

16.6 Clock tree
---------------

The trunk runs from the root at the south-west pin along the south strip to
a hub at the centre of the logic and on to one tap for each region with
registers: the channel, the centre east of buf2, the middle beside the north
row and the east between the capture SRAMs (the south strip holds none). The
insertion limit of 2.7 ns and the skew limit of 0.6 ns hold over every
register and the five SRAM clock pins, which join the tree 0.15 ns before
their region's mean. The base's lead of 0.25 ns put ref_ram's clock 0.45 ns
before the mean as the earliest sink, with 0.572 ns of skew. The buffer reads
take two cycles and need no lead, and the capture SRAMs' one-cycle reads keep
about 1 ns. An SRAM whose region has no tap joins the nearest one. Two steps of the speed grade's tree and one new step apply:

- Each SRAM clock pin gets an sg13g2_buf_8 of its own at the pin and never
  joins a net driven by buf_1 or buf_2.
- A clock gate that stands more than 60 um from the centre of its registers
  moves there before the tree is built (GATE_REACH). The placer draws the
  gates towards their enable logic while the clock is ideal, so the
  channel's gates stood in the centre and the channel got no tap.
- The buffers' write data registers have one gate for each byte, like the
  read registers, so that each gate stands among its eight registers along
  the pin edge.

The two-cycle read leaves the buffer SRAMs' read paths about 8 ns of slack,
so no capture lag is needed.

16.7 Hold, scan and spares
--------------------------

Hold is repaired at the fast corner with the base's margins. The SRAM inputs
keep the base's hold figures. The seven core_clk chains and one conv_clk
chain are stitched by location after placement with the base's scan ports.
The spare set keeps the kinds and both distances of section 11.5 (280 um
general, 250 um over every loop, table and control register), and the
cluster counts are those of the greedy cover on the derivative's placement,
15 dense and 34 sparse.

17 Hand-off views
=================

17.1 Views and modes
--------------------

The chip top times each level by its Liberty model and routes to it by its
LEF abstract, so both are checked against the routed block before they are
handed over. No layout changes: the six routed DEFs of release 1.5 stay as
they are, and only the view scripts, their checks and the documents change.

Each level gets models of mode func (NAME_slow.lib, NAME_typ.lib,
NAME_fast.lib) and of mode shift (NAME_shift_slow.lib and so on), so that the
chip can time scan_in, scan_out, scan_en and scan_mode on both chains'
clocks. Each model is written in a session of its own with one corner
loaded, from the mode's constraints without driving cells. Mode shift leaves
scan_mode free for the models, so its path through the reset bypass has
arcs. The parasitics of the views are extracted as sign-off reads the layout,
with the technology LEF's via resistance and the slow and fast corners at
maximum and minimum RC.

The SDC of each mode is written out of the routed session with the three
corners loaded, so the budgets that count from the mean clock arrival name
the register nearest that mean at every corner, and the file reads with the
views alone. The block's own constraint files stay as they are for sign-off.

17.2 Checks
-----------

For each level, mode and corner, the routed netlist with its SPEF and a
one-instance wrapper of the model are timed under the same port constraints
moved onto the clock pins, with the same driving cells and loads. The
chip's lumped view of each port net is measured on the routed block and
taken out of the model's arcs, any optimism of the writer's tables is added
as margin, and the reset pins' arcs take back the clock latency that their
path-delay bound ignores. A model with more slack than the block on any port
fails; pessimism is allowed up to 10 ps. The integration notes, section 15,
derive the tolerance and give the figures.

The abstract's pins are cut out of its obstructions. The abstract is held to
the routed GDS (size, pins, supply straps, obstructions over all metal from
Metal1 to TopMetal1), and routed in a trial outline for each of the three
outlines, with every signal pin taken to the frame's edge on Metal2 to Metal5
and TopMetal2 straps at the chip's pitch joined to the block's TopMetal1
pins at the feed points. Each check is seen to fail once on a bad input, and
all of them run among each level's own checks in ``make signoff``.

18 Power and current for the chip
=================================

18.1 Power with glitches
------------------------

Sign-off's power figure comes from a simulation without cell delays, so it
counts no glitches. The chip's power budget needs them, so each level's
workload is replayed through its routed netlist with gate and wire delays.
The locked power goals stay judged on sign-off's figure.

The workload test (test=workload, at the level's core_clk period) runs on the
level's RTL with a probe module beside the locked testbench, which writes a
VCD of the block's ports, the header generator's states and the toggle rate
and duty of every SRAM read-data bit. The layout tool replays the VCD through
the routed netlist with the views' typical parasitics and the hand-off SDC.
Without glitches it plays every cycle at zero delay. With glitches it plays
about 4,096 clock edges again with their delays, one edge drawn from each
block of E/4,096 edges of the whole file, so the sample covers the test
evenly, and each input moves between its minimum and maximum delay by a
draw. The glitch power is the difference of the two runs on the same file
and draw. Three draws are made. The tool has no function for an SRAM, so the
read data takes the rates and duties counted in the test.

The run without glitches must first agree with sign-off's figure. The layout
tool, given sign-off's own activities and parasitics, books the register
clock pins' internal power at about half of sign-off's figure (3.1 mW less
on the base), and the views' parasitics add 0.13 mW. These two steps are
measured on their own, and the replay is then held to sign-off's activities
costed in the same tool. The tolerance is the band between the replay with
the counted SRAM read data and the replay with the tool's random read data,
widened by 1% for the ports, whose rates agree with sign-off's to six
digits. A replay outside the band fails.

A window in the frame is measured with a second file that holds both resets
from the window's end, replayed with the same draw, so that the two files
differ only after the window. The header and the body of the second frame
are measured that way. The integration notes, section 16, give the figures
by level, group, unit and bus.

18.2 Current density
--------------------

The kit's process specification (SG13G2 Process Specification, section 2.15,
with the measurement conditions of attachment A.v) gives the maximum DC
current densities for less than 0.01% failures in 11 years at 105 C. The
technology LEF carries the same values (1 mA/um on Metal1, 2 mA/um on Metal2
to Metal5, 15 mA/um on TopMetal1, 0.4 mA per cut on Via1 to Via4, 1.4 mA on
TopVia1 and 10 mA on TopVia2). LEF defines a cut layer's value per um2, but
the kit's values are those of the specification's table, which gives mA per
via, so they are taken per cut. The kit gives no limit at the specification's
highest junction temperature of 125 C and no AC limit. Half of each DC limit
is allowed. Black's law with a current exponent of 2 and an activation
energy of 0.9 eV, common values for aluminium lines that the kit does not
state, shortens the life fourfold from 105 C to 125 C, and half the current
restores it.

Each supply segment's current comes from sign-off's IR run at sign-off's
power, and from a solve of the flow's own at the highest corner's power,
which is the fast corner (1.32 V, the same activity) on every level. The own
solve reproduces sign-off's currents at sign-off's power. Widths and cut
counts come from the routed database. The solver's via resistor stands for
the whole cut array, so a via's current is divided by its cuts.

The two clock trees, from the clock port to every register and SRAM clock
pin, and the 100 other nets with the most switched charge per second are
bounded from their capacitance (wire and pins), the supply and their rising
transitions per second. Each net's whole current is put on its narrowest
wire and fewest cuts anywhere on the net, which is stricter than the driver's
side alone. The check fails on any segment, via or net past its limit, and
on a missing current file, an unparsed line, a segment with no width or a
missing activity. ``make current-faults`` shows it failing on a narrowed
strap and on a raised segment current.

18.3 Feed points
----------------

The current through each feed point (the block's TopMetal1 supply pins under
the chip's TopMetal2 straps, section 8 and integration notes, section 5) is
read from the same solves. The feed currents of each net must add up to the
net's total current within 1%. The chip's TopVia2 joins need one cut at each
feed point by the kit's limit.

18.4 Glitch power recovery
--------------------------

Release 1.7's glitch tables (section 18.1, run 63) placed 83% of the base's
5.020 mW of glitch power in combinational logic, and most of it in three
units: the root-raised-cosine filter (2.054 mW), the IFFT (1.729 mW) and the
half-band filter (0.792 mW). Release 1.8 changes the RTL of those units at
the cause. The targets below are held by the glitch check of each level.

=====================================  ========================================
Target                                 Limit
=====================================  ========================================
Glitch power of each level             at most half of its release 1.7 figure
Base, sign-off figure with glitches    at most 30.0 mW
Speed grade, the same                  at most 33.0 mW
=====================================  ========================================

The release 1.7 figures are 5.020 mW for the base and both ECO revisions,
5.072 mW for the compact derivative, 4.960 mW for the speed grade and
5.056 mW for the 2048x64 derivative. The locked power goals stay judged on
sign-off's figure.

The changes are listed below. None moves a unit's latency at its ports, and
the IFFT's read-to-write latency stays odd in every pass (section 6.2).

- Root-raised-cosine filter. Each multiplier's coefficient was decoded from
  the registered slot tags after the clock edge, so the partial products
  switched once for the new pair and again for the coefficient. The
  coefficient is now decoded from the sequencer's phase and count into a
  register of the multiplier's own width, loaded with the pair under the
  pair clock (7 and 11 bits at 49 taps). The last multiplier has a pair in
  one slot of twelve at 49 taps, so it loads pair and flag only in that slot
  and keeps its coefficient as a constant, and a registered flag zeroes the
  coefficient in the other slots. The slot tags and the registered frame
  flags of the accumulator go.
- IFFT. The coefficients and twiddles came from their tables behind the
  registered slot and exponent, 5.8 ns after the edge in the unit's
  synthesis. They are now looked up one cycle early and registered beside
  the operands, one 16-bit coefficient a lane. In the twiddle passes lane 1
  takes the real and lane 2 the imaginary part of W27^e, so both products of
  a lane share one coefficient. A lane that a pass does not read holds its
  operands, coefficient and products behind a gate of its own (section 10.2).
- Half-band filter. The row select is decoded from the slot one cycle
  earlier into a one-hot register loaded with the pair.

The sums that follow the products were already built by synthesis as one
adder tree with one carry network in each unit, so they are not written
again. Synthesis runs at high effort, which keeps the better of two builds
and gave back the cell area that the coefficient registers cost.
