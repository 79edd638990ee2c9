..
   ------------------------------------------------------------------------------
   design_review.rst    review findings on the turtledove_exc plan
   ------------------------------------------------------------------------------

############################
turtledove_exc design review
############################

1 Findings
==========

The plan in the turtledove_exc specification was reviewed before design work
by readers who had no part in it and had only the requirements and the plan.
Each finding below was shown by a failing case, checked against the kit's views
and the plan's own arithmetic, and fixed in the plan. R1 to R8 come from the
first review and R9 to R12 from a second review of the revised plan. The last
column names the testbench run (test=NAME) or the flow run that covers each
finding.

===  ============================================  ========  ========================================  ====================================
ID   Failing case                                  Severity  Fix                                       Covered by
===  ============================================  ========  ========================================  ====================================
R1   SRAM input hold is 1.05 ns at slow and 0.41   medium    The macro clock pins are placed early,    Report after the first clock tree of
     ns at fast. The first plan clocked the                  by up to 0.3 ns within the skew budget,   hold on A_DIN, A_BM and A_ADDR and
     macros late, which adds to hold (0.6 ns late            and delay cells are added only where      of setup from A_DOUT at slow and
     needs about 1.7 ns of data delay on each of             hold is still short.                      fast, with the count of hold cells.
     about 1,000 inputs) and takes 0.6 ns from                                                         In the clock tree record.
     the 7.3 ns read path.
R2   An SRRC with one multiplier per coefficient   high      Time-shared filter with one output every  srrc_filter synthesized alone at 49,
     pair and rail needs 66 multipliers. With no             six cycles, three multipliers per rail    65 and 81 taps, and cell counts by
     full-adder cell a multiplier is 300 to 1,000            at 49 to 69 taps and four at 73 to 81.    unit at the first synthesis, before
     cells, so the filter alone is 20,000 cells              Unit estimates redone to 38,400 cells.    the floorplan is fixed.
     and the design exceeds 41,000 at every
     length. The pairs lie in one phase and
     cannot be shared between phases.
R3   Mode shift held scan_en at 1 as well as       high      Mode shift holds only scan_mode at 1,     Early sign-off check of the placed
     scan_mode, so the enable's fan-out was never            and scan_en is free under its 40%         database in both modes in CI, and
     timed and the constrained-endpoint check                budget.                                   the full timing run later.
     fails.
R4   At the nominal clocks cycles_per_sample       medium    The capacity run drives conv_clk at 27.8  test=capacity, which a fault that
     equals the clock ratio (3.406) whatever the             ns and prints cycles_per_sample (limit    stalls production once per frame
     core does. The limit of 3.41 was looser than            3.4). The nominal workload prints         must fail, and test=workload.
     the required 3.4, and a conv_clk 1% fast                underruns (limit 0).
     gives 3.420 with a faultless core.
R5   After reset, rotating the buffers only at     high      From idle, a buffer is transformed when   test=missed, with the mapper
     output frame starts deadlocks, because no               its fill completes and output starts      starting late and a frame arriving
     frame starts before a transform and no                  when the transform ends. Frames then      after its slot, and test=core_reset.
     transform before a rotation. A free-running             follow back to back, a buffer that is     The first frame matches the model
     frame timer instead drains a half-filled or             not READY is never sent, and a late       with no underrun.
     unwritten buffer.                                       frame gets a zero body and is counted.
R6   The capture mark fell on whichever word       high      A trigger is taken by the next sof in     test=workload, and test=two_blocks
     followed the trigger, which depends on FIFO             the stream and marks that frame's first   at a second conv_clk phase. Tables,
     room and so on the clocks' phase. Forward               DAC word. DAC words from 1024 to          and DAC words outside the window,
     reads during a block also meet table writes             FB_DELAY + 1800 after the marked word     match the model at both phases.
     in a phase-dependent order, so an exact DAC             are not compared, and the tables are
     comparison passes at one phase only.                    compared after the block.
R7   The over-range bit drove nothing in the base  medium    The base counts over-range pairs of each  test=two_blocks reads OVR_COUNT
     revision, so synthesis removes its path and             block in OVR_COUNT, so the bit reaches    after an over-range block, and the
     the ECO grows past five flip-flops. The                 the write-enable stage. Clock leaves in   register is checked in the base
     clock fanout limit of 8 leaves no room on               the loop and control regions keep at      netlist. A trial ECO with the frozen
     full leaves for new flip-flops.                         most six sinks.                           and electrical sign-off checks
                                                                                                       covers the rest, with the ECO.
R8   A converter reset empties the DAC FIFO and    medium    The interface states the loss. The        test=conv_reset with two resets in
     loses 0 to 8 words. The plan said the stream            stream resumes with the next word made,   mid-frame at two clock phases, each
     resumes where it stalled, which is false and            and the testbench realigns at the next    followed by an access in the first
     leaves the testbench unable to realign.                 header.                                   cycle after the release.
R9   With ready registered at both ends of the     high      A transfer is the edge at which valid     test=stalls with random input and
     symbol stream, one symbol is lost at each               and ready are both 1. sym_ready comes     status stalls.
     stall, and a status word can be presented               from a flip-flop and the mapper uses it
     twice.                                                  directly, while a two-entry input FIFO
                                                             keeps every accepted item. A status word
                                                             leaves the queue exactly at its transfer
                                                             edge.
R10  No rule said which frame a header setting or  medium    Header mode and boost are stored with a   test=mode_switch, with a mode write
     a capture trigger applies to.                           frame at its sof, and a trigger is taken  between frame k's last symbol and
                                                             by the next sof in the stream.            frame k+1's sof held back by three
                                                                                                       full buffers, and test=pn945.
R11  A core reset did not cancel the converter's   medium    The synchronized core reset also clears   test=capture_reset, with a core
     pending feedback marker, so the next capture            the converter's marker, delay count and   reset during the feedback delay and
     could start on a stale mark.                            capture state and empties both FIFOs.     a new capture whose tables match the
                                                                                                       model.
R12  The previous feedback sample was undefined    medium    y(-1) = 0 at the start of every block.    test=two_blocks with two consecutive
     for the first pair of each block.                                                                 blocks, and the loop unit testbench
                                                                                                       adapt_loop_tb.
===  ============================================  ========  ========================================  ====================================

R1 is covered by the turtledove_exc clock tree record, section 6. R7 is
covered by OVR_COUNT in the base and by the ECO of the ECO revision, whose
record gives the frozen and electrical sign-off checks.

2 Checked and found sound
=========================

The budget review recomputed the following and found no fault: the macro area
of 1.864 mm2 and the 4.9 mm2 core at 53% utilization, the frame cycle counts,
the 22,680-cycle IFFT estimate, the macro rows, pin edges and column gap, the
SRAM Liberty figures, an insertion estimate of 2.2 to 2.4 ns from the
southwest corner, and the static IR drop on the planned grid.

3 ECO plan review
=================

The specification change for the clip guard was given, with the requirements
and the specification, to one reviewer who had no part in it. The findings
below were worked through concrete cases and fixed in the specification, or
kept with the reason given.

===  ============================================  ========  ========================================  ====================================
ID   Failing case                                  Severity  Fix                                       Covered by
===  ============================================  ========  ========================================  ====================================
E1   Guard on, y(n) = (-2048, 0) with fb_ovr = 1   medium    Kept in the ECO revision, which has five  Loop unit testbench with a skipped
     skips pair n, but y(n) is the y(n-1) of pair            flip-flops only. The second ECO           pair followed by a written one, and
     n+1, whose error and G1[31] update still use            revision adds the hold of pair n+1 as     the model self-check of a skipped
     it.                                                     CLIP_GUARD bit 5, on spare registers of   pair's successor. The second ECO
                                                             the base (section 5).                     revision's runs of section 5.
E2   With every pair, or only pair 1023, skipped,  medium    CAPTURE bit 2 clears when pair 1023 is    Loop unit testbench with a block of
     CAPTURE bit 2, cleared at the last table                processed, its write made or skipped.     1024 skipped pairs, and
     write, never clears or clears a pair early.                                                       test=conv_reset with pair 1023
                                                                                                       skipped, each followed by a commit
                                                                                                       that must apply.
E3   The base was said to behave as the ECO        medium    The base behaves as the ECO revision      test=registers in both revisions.
     revision at CLIP_GUARD 0, but a write there             with the guard off, except that
     reads back and counts while adapting in the             CLIP_GUARD reads 0 and its writes are
     ECO revision only.                                      ignored without being counted.
E4   No run, model feature or unit trace covered   medium    The model takes CLIP_GUARD per block,     test=two_blocks, test=registers and
     the guard, so its compare could survive                 and the ECO revision's runs and unit      test=core_reset of the ECO
     mutation unexercised.                                   testbench cover it (specification,        revision, and its loop unit
                                                             section 13).                              testbench, and test=conv_reset with
                                                                                                       a converter reset while a guarded
                                                                                                       block adapts.
E5   The base has no hook for the guard, so the    medium    No change to the frozen base. The ECO     The ECO record, with cells added and
     read multiplexer, the write-enable fan-out              stage finds attach points by function,    moved against the limit, and the
     and the ignored-write counter may offer no              moves loads where one net corrects a      equivalence checks of the ECO
     single net to patch, and a resynthesized                group of endpoints, and an equivalence    netlist.
     unit exceeds 250 cells.                                 check closes it (specification,
                                                             section 11.4).
E6   TABLE_WRITES_IGNORED could be read as         low       Reworded to commits and CLIP_GUARD        test=registers, a CLIP_GUARD write
     counting every CLIP_GUARD write.                        writes made while adapting.               outside a block leaves the count.
E7   A new flip-flop on the leaf of a table        low       New flip-flops join ungated core_clk      The ECO stage's leaf selection and
     entry's clock gate would clock only when                leaves only (specification, sections 11   the gate-level registers run of the
     that entry is written.                                  and 11.4).                                ECO revision.
===  ============================================  ========  ========================================  ====================================

The reviewer found these sound: the register fields and reset value, the
threshold at T = 0, 11 and 15 including -2048 and -1536, the skip of both
entries of a pair, the counts with skipped pairs, writes before, during and
after a block, core and converter resets in mid-block with the guard on, and
a budget of about 100 gates.

4 Power plan review
===================

The power plan of the specification, section 10, and its clock-tree sizing
in section 9 were given, with the requirements, the specification and the
interface, to one reviewer who had no part in them, before the RTL changes
were written. The reviewer worked resets, the first cycle after each reset,
scan shift and capture through new gates, enables across frame and block
starts, CLIP_GUARD writes in the ECO revision, and the tree's sizing through
the plan. The findings below were fixed in the specification or in the flow.

===  ============================================  ========  ========================================  ====================================
ID   Failing case                                  Severity  Fix                                       Covered by
===  ============================================  ========  ========================================  ====================================
P1   The tree stage accepted leaves of seven       medium    One rule, stated once in section 9: a     The tree stage's list of qualifying
     sinks near control while the ECO stage took             CLIP_GUARD register joins an ungated      leaves, which fails below ten (seen
     only leaves of six, so a frozen base with               leaf of at most seven sinks. The tree     to fail with the count raised to
     no six-sink leaf there left the clip guard's            stage and the ECO stage read the same     1,000), and the ECO stage's leaf
     five registers without a clock.                         limit from the flow settings.             selection in the ECO revision.
P2   The plan said the ECO changes only logic in   low       The reason for keeping                    The ECO revision's equivalence with
     front of registers, never a gate's enable,              TABLE_WRITES_IGNORED free is restated,    the patched RTL and its two_blocks
     but the guard changes the enables of the 64             and the text says that the ECO changes    run.
     table-entry gates through the loop's write              the entry gates' enables.
     enable.
P3   With every pair, or only pair 1023, skipped   medium    The adapt state, and with it the loop's   The ECO revision's loop unit
     by the guard, a loop gate closed by "the                gate, clears when pair 1023 is            testbench with an all-skipped block
     block's last write" never closes, and                   processed, decoded from the pair count,   and test=conv_reset with pair 1023
     CAPTURE bit 2, BLOCKS_DONE and the refusal              whether its write is made or skipped.     skipped, each followed by a commit
     of commits stay wrong.                                  The ECO patch already ends the block on   that must apply.
                                                             the pair's write flag before the guard.
P4   A gate driving a wide group, such as the 64   high      Each gate's subtree is judged by the      The clock check of each layout over
     read registers along an SRAM's 763 um pin               project's clock check over every          every core_clk sink. The first
     edge, adds the gate's delay and its                     core_clk sink, gated or not. The first    routed tree had 0.609 ns of skew
     subtree's to those registers, about 1 ns                routed tree showed the fault, so the      with the read registers latest; the
     after their free neighbours, against a skew             read registers take one gate a byte,      split tree has 0.524 ns, in the
     budget of 0.6 ns.                                       the IFFT bank and snapshot one gate a     power record.
                                                             16-bit word on core_clk, and no gate
                                                             is behind another gate.
P5   The rows with stated sizes cover about        medium    A table of expected savings by group,     The power report on each sign-off
     1,143 registers, worth about 4.1 mW at the              the missing 0.21 mW of gates and delay    run, compared with the table, in the
     workload's duty, against 5.56 mW needed,                cells, and how the 4.4 uW per free        power record.
     and the classes summed to 36.95 of 37.16                register was read, added to section
     mW.                                                     10.3.
P6   The filter row allowed either kind of group   low       One row per filter group with its exact   The SRRC and half-band unit
     for the accumulators, and gating a                      enable. The accumulators take             testbenches at 49, 65 and 81 taps,
     multiply-accumulate by the flag of its last             pair_issue, which is exact in every       with assertions on the pre-adder
     issue would skip four of its five                       cycle because an unissued slot adds       pairs and accumulators against free
     accumulating edges.                                     zero, and only the pre-adder pairs are    copies, each seen to fail on a
                                                             consumed-value groups.                    planted enable.
===  ============================================  ========  ========================================  ====================================

The reviewer found these sound: a gate that closes while its unit is in
reset, with either reset alone, the first cycle after each reset with an
access in it, scan shift and capture through a newly gated register
including an enable from the same chain, the frame buffer's read, address,
write-data and queue groups at a buffer rotation, a restarted fill and a
zero-body frame, the loop's gate at block_start, at an aborted capture and at
a core reset in mid-block, CLIP_GUARD writes while idle, capturing and
adapting, leaves of eight against the fanout limit, the SRAM clocks left
ungated, and no growth in cell area.

5 Spare-cell and successor-hold review
======================================

The spare-cell plan and the successor hold of the specification, sections
11.5 and 11.6, with interface section 13.6, were given with the requirements
and the change request to one reviewer who had no part in them, before the
RTL work. The first spare stage was written and routed while the review ran,
and the findings replaced its set before it was judged. The reviewer worked
the runs of the second ECO revision,
an unused spare register in scan shift, a hold miss with only spare delay cells
near it, the tree with the added sinks, and the area and power goals with the
set in place, and recomputed the plan's figures from the kit's Liberty and LEF.
The findings below were fixed in the specification and the flow.

===  ============================================  ========  ========================================  ====================================
ID   Failing case                                  Severity  Fix                                       Covered by
===  ============================================  ========  ========================================  ====================================
S1   Clusters of 390 and 214 um2 (two and one      high      The set is sized from the area left:      Sign-off cell area of all three
     registers) took 14,691 um2. With 907,492                one register in each dense cluster,       revisions, and the spare check's
     um2 in release 1.1 the base came to 922,183             none in the sparse ones, which hold a     counts by kind.
     um2, over the goal of 916,200, before the               NAND2, a NOR2, an AOI, an inverter and a
     ECO revision's 1,352 um2.                               buf_4. The set takes 6,567 um2, and the
                                                             specification says that a change of
                                                             the clip guard's size no longer fits.
S2   The reach was taken from the NAND2's rise     high      A table of the detour's delay by          The spare check's distances, and the
     slope alone (0.75 ps per um), without the               distance and kind. The general distance   second ECO revision's timing at
     slew that the wire passes on or the spare's             is set where the detour costs 10% of      sign-off.
     own delay. Worked with slew carried, a                  the period (280 um), and the text says
     spare at 300 um adds 1.02 ns, so it cannot              which slack each distance serves. Dense
     join the worst path (+0.461 ns) as the                  clusters stay within 150 um (0.55 ns).
     plan claimed.
S3   No run of the second ECO revision was         medium    The runs are listed in section 13, the    The second ECO revision's bench and
     listed, the ECO bench expects CLIP_GUARD to             second revision's bench expects bits      loop unit testbench.
     read back five bits, and "held low when bit             5:0, a block at CLIP_GUARD 0x20 must
     5 is set" would let a clipped sample with               write every pair, and the enable is
     the guard off skip its successor.                       held low only with bits 5 and 4 set.
S4   Routing the change on the database destroys   medium    The changed nets are routed in a          The second revision's frozen check
     each touched net's wires and lets the                   session of their own from the DEF, with   with Metal4 to TopMetal1 held, and
     router move neighbours and the clock                    every other net held as special wiring    its antenna check.
     trunks on Metal4 and Metal5, and a branch               and Metal1 to Metal3 only, and copied
     that reaches its driver only through held               back. The stage fails if a net's
     Metal4 leaves the new gate without a                    shapes on Metal4 or above moved, and
     diode while the lower layers are made.                  the antenna checks run on the result.
S5   The ECO stage may reuse a spare's constant    low       The ECO stage leaves spare cells and      The spare check on the ECO revision.
     output or tie net for a constant of the                 their tie nets out of endpoints, reuse
     patched cone, or sweep a spare gate that has            and sweeping.
     no load.
===  ============================================  ========  ========================================  ====================================

The reviewer found these sound: the counts of the first set, 0.173 fF per um
of signal wire, the power of the spare registers against the 28.0 mW goal,
the successor rule at pair 0, at a clipped pair 1023, at a core reset in
mid-block, at a converter reset during capture, with bit 5 changed between
blocks and with runs of clipped samples, cycle-exact behaviour with bit 5 at
0, a CLIP_GUARD read in the first cycle after a core reset once the spare
register takes the core reset, an unused spare register in scan shift, two
delay cells against a hold miss of about 0.37 ns, and no new clock sink in the
second ECO revision. The chain lengths and the skew with the added sinks were
left to the layout runs.

6 Compact derivative review
===========================

The plan of the compact derivative, specification section 14, was given with
the requirements to one reviewer who had no part in it, before any placement
of the derivative. The reviewer recomputed the outline, the macro places from
the floorplan script's formulas, the region areas and crossings from the
routed base, the trunk, the strap count, the mapped pin list and a model of
the spare cover, and worked the worst port path of the base through the new
figures. The findings below were fixed in the specification and the flow
before the first placement.

===  ============================================  ========  ========================================  ====================================
ID   Failing case                                  Severity  Fix                                       Covered by
===  ============================================  ========  ========================================  ====================================
C1   The floorplan script put the capture SRAMs    medium    A setting of its own (CAPTURE_GAP_MIN,    The derivative's floorplan report
     at x = 1903.20 um and then required them to             100 um for the derivative, the column     lists the planned places, and the
     stand 200 um (the column gap) east of the               gap for the base).                        base's routed DEF is unchanged.
     buffer block, 1979.04 um, so it stopped
     before placing any macro.
C2   The plan gave the capture SRAMs and the       low       Places and segment end set to 1903.20     The derivative's floorplan report
     south segment end at 1902.72 um. The script             um, and the pin list regenerated.         and pin list.
     gives 1903.20 um, flush with the core's
     east edge.
C3   The requirements set a starting utilization   high      Specification 14.1 states the conflict:   The floorplan check holds the
     of 53%. The same netlist needs a core of                the die limit sets the derivative's       derivative to 62.35% and fails at
     4,827,183 um2 for that, a die of 4.93 mm2,              outline, it starts at 62.35%, and the     53% (turtledove_exc own checks on
     against the derivative's limit of 4.2 mm2,              base keeps 53%. The item stays open for   faults, section 1). Open item in the README.
     while the plan said every target of the                 the derivative.
     base holds.
C4   Five mapped pins fell within a macro's        low       A pin that lands within the 10 um halo    The floorplan check's pin keep-out
     10 um halo along their edge (core_rst_n,                of a macro's end moves back into its      rule, seen to fail on the five pins
     sym_data[8], [13] and [9], scan_en), because            segment by whole tracks with its          of the unadjusted list.
     the segment ends are the macro edges.                   neighbours, and the floorplan check
                                                             holds every pin of the derivative out
                                                             of the halo bands.
C5   The port budget rested on stream registers    medium    Section 14.7 budgets the path from its    Port path at the first placement and
     "within 100 um" of their pins. They stand               three terms (1.25 mm wire, 2.4 ns of      after the tree stage, in the
     1.25 mm away, and the worst port path                   shift-hold delay cells, capture clock     derivative's record.
     (+0.573 ns) also carries 2.4 ns of hold                 0.226 ns before the mean) and checks it
     cells and a capture clock 0.226 ns early.               at placement and after the tree.
C6   Power (0.065 mW margin) and cell area         medium    Section 14.8 estimates the tree and the   Cell area at the tree stage, power by
     (2,232 um2) were claimed to hold with no                spare set and gates the tree stage at     the sign-off power check on the first
     figure, while a new placement of the same               906,000 um2 of cells, with power judged   routed layout, then the release run.
     netlist moved the tree by 0.59 mW.                      on the first routed layout.
C7   The placement density used 0.75 mm2 of        low       Density restated from the placement       The derivative's density report and
     placed cells (0.796 mm2 in the base report,             report (target about 0.48), the spare     spare stage report, and the chain
     a target of 0.48), the region table mixed               rule restated as the stage applies it,    lengths of its record.
     routed and placed cells, and the sparse                 counts and chain lengths taken from the
     rule was restated unlike the spare stage.               first run.
===  ============================================  ========  ========================================  ====================================

The reviewer found these sound: the outline and the 471-row alternative, the
macro rows and orientations, every SRAM pin on the edge that faces a channel,
the region areas and the base's cells by region, the track counts (routed
crossings in the base are below the plan's counts), the nets crossing the
strip beside fb_ram, the trunk with one spine repeater, the 61 straps and the
IR estimate, the mapped pins' order, spacing, tracks and layers, and the scan
chain count and port names.

7 Speed grade review
====================

The plan of the speed grade, specification section 15, was given with the
requirements to one reviewer who had no part in it. It was written from the
first synthesis, placement and global route at 8.267 ns, and the reviewer
worked it while the first routed attempts ran, so some failing cases below
quote those attempts. The loop path, the worst port path, power scaled with
the clock, the reset bound in shift mode and the SRAM read path were worked
through. Every finding was fixed in the plan and the flow before the routed
layout that the release uses.

===  ============================================  ========  ==========================================  ====================================
ID   Failing case                                  Severity  Fix                                         Covered by
===  ============================================  ========  ==========================================  ====================================
F1   SRAM read path. 8.267 - 0.29 - 7.80 - 0.32    high      The read registers take their clock after   Sign-off setup of every SRAM read
     ns leaves -0.143 ns before wire and clock               the SRAM's by up to two buffers, bounded    path on the record run (speed grade
     OCV, the capture lag stopped after two                  so that the skew holds, and each SRAM       record, section 3).
     buffers without an error, and registers                 clock pin joins the tree through a buffer
     behind a DOUT repair buffer got no lag. The             of its own (F2).
     first routed attempt missed by 0.168 ns.
F2   SRAM clock slew. The join took a net driven   high      SRAM clock pins never join a net driven by  Sign-off electrical (slew) on the
     by sg13g2_buf_1 with 71 fF, and sign-off                buf_1 or buf_2, and each has an             record run.
     failed the SRAM clock pin slew (0.685 and               sg13g2_buf_8 of its own at the pin.
     0.606 ns against 0.595 ns), which also
     lengthened the access by 0.136 ns.
F3   Skew limit of 0.6 ns over registers and SRAM  high      The capture lag and the clock lag of named  The project's clock check on the
     pins. Lead, lag and join error had no                   registers stop at the latest register of    routed speed grade.
     budget, and the project's clock check failed            the tree or 0.52 ns after the earliest
     at 0.660 ns on a routed attempt.                        sink, and an SRAM pin that misses its
                                                             target by over 0.05 ns is rejoined once.
F4   The loop report had no set for the read       medium    Loop report set read_select (index, read    Loop report of the record run.
     select (index and control's table address               strobe and tbl_addr into the product and
     into the product registers), which missed at            held registers), and the product
     global route by 0.068 ns, so the claim that             registers' clock takes one buffer more.
     every loop path closes was not shown.
F5   The capacity run's 27.8 ns converter is       medium    The speed grade's capacity run drives       bench_cycles_per_sample of the
     slower than the core at 8.267 ns (24.80 ns a            conv_clk at 23.674 ns, the base's ratio of  record run.
     word), so cycles_per_sample read 3.362 =                the two clocks.
     27.8 / 8.267 and measured the converter.
F6   Reset bound in shift mode. The base's reset   medium    Watched at every stage with the path class  Sign-off slack and crossings in
     network would miss 8.26 ns by 0.599 ns, and             reset_shift. The routed speed grade keeps   shift mode on the record run.
     the plan had no step for it.                            the bound with +0.242 ns.
F7   The symbol input window is 3.03 ns, not 3.87  low       Section 15.2 states the window and its      Port report of the record run.
     ns, with uncertainty, setup and the capture             parts, and the stream registers are set
     clock's early arrival, and hold padding                 beside their pins before placement.
     takes 1.87 ns of it.
F8   Spare cluster counts disagreed between the    low       Counts taken from the placement that the    Spare check of the record run.
     plan (14 and 38), the settings (18 and 35)              release builds on (16 dense, 38 sparse),
     and the placement's cover.                              in both places.
===  ============================================  ========  ==========================================  ====================================

The reviewer found these sound: the loop's data paths at global route
(+0.687, +0.538 and +1.080 ns), no exception on any loop path, the power
estimate (29.24 mW with the clock-driven parts scaled, 32.84 mW with
everything scaled), hold at the capture registers' scan inputs, the symbol
pins inside the port register box, cell area after the tree (911,208 um2),
the registers run's clock ratio, the comparison window at 4:1, and the scan
chains.

8 Review of the derivative with 2048x64 buffers
===============================================

The plan of the derivative, specification section 16, was given with the
requirements to one reviewer who had no part in it. The reviewer worked a
radix-5 pass in which a word's two points belong to partner groups, the
radix-4 order on a reversed walk, a buffer changing role with a read in
flight, the read at slow and its hold at fast, power at the workload, a
PN945 frame at the throughput limit, and the outline, pins, clock and
spares. The paired RTL was written while the review ran. Every finding was
fixed in the plan, and the fixes that touch the flow or the testbench were
made before the first routed layout.

===  ============================================  ========  ==========================================  ====================================
ID   Failing case                                  Severity  Fix                                         Covered by
===  ============================================  ========  ==========================================  ====================================
M1   Cell area. The plan removed about 230 pin     medium    Recounted from the RTL and the first        Sign-off cell area on the
     registers, but only 129 go (the write data              synthesis (+385 registers, +20,883 um2),    derivative's record run, and the
     doubles to 3 x 64), so the tree stage would             gate at the tree stage 935,000 um2, and     area at each stage in its record.
     land near 935,700 um2 against a gate of                 the shared write registers named as the
     930,000 um2.                                            fallback (about 2,600 um2).
M2   The two-cycle read rests on DOUT holding      medium    The exception names the three buffer        The assertion's failing runs
     through the write edge between a read and               macros by instance. Its reason cites the    (record), the unit testbench's
     its capture. The clock-to-DOUT arc has no               datasheet's timing diagram (DOUT unchanged  read-register check, and sign-off
     condition, so static timing cannot check                through a write and no operation), the      equivalence of the routed netlist.
     it, and a pattern such as ``*_ram``                     behavioural model and the access pattern,
     would also cover the capture SRAMs.                     which the assertion enforces.
M3   Pass boundaries. The walk order of the        medium    Section 16.2 states that the next pass's    Unit testbench: every pass of the
     paired passes was not stated, and a pass                first read is issued only when the          first transform equals the model's
     whose reads started before the previous                 previous pass's last write is issued, as    per-pass values (0 points differ).
     pass's last write landed would read a stale             in the base, and how the reflected walk
     word.                                                   treats d1.
M4   Role change. The rule that a role changes     low       Section 16.2 states when fill, transform    Unit testbench's count of edges
     only after the old owner's last access                  and drain release a buffer, with done two   between owners at every change
     left the pins was cited to a section                    cycles after the last write.                (at least 4).
     without it, and the transform's last
     access is a write.
M5   Pins. The floorplan check holds every pin to  low       The pins are mapped by flow/pin_map.py      Floorplan check and the abstract's
     release 1.0's place, which the smaller die              into a plan of the derivative, which the    pins against the mapped plan.
     moves on the east edge.                                 floorplan places and the abstract check
                                                             compares.
M6   Spares. Control moves about 400 um from the   low       Cluster counts taken from the greedy cover  Spare check on the routed
     nearest dense cluster, and no counts were               on the derivative's placement (15 dense,    derivative.
     given for the stage's count check.                      34 sparse).
M7   One point an access would miss 28.0 mW by     low       Corrected in section 16.4.                  None needed.
     about 2.8 mW, not 1 mW.
M8   Die area 4,740,080 um2, and input setup and   low       Superseded by the outline of the first      Floorplan check of the derivative.
     hold differ from the 1024x64's by up to                 synthesis (4,755,887 um2), and the input
     13 ps at 0.35 ns of clock slew.                         budgets keep their margins.
===  ============================================  ========  ==========================================  ====================================

The reviewer found these sound: the pairing (1890 is 2 mod 4 and 0 mod 5, 7
and 27) and the 11-bit word address, the bank filling and output order of
the partner passes and of radix 4 on both walk directions, the access counts
and energies, the power estimate under 28.0 mW, the one-cycle miss of
0.398 ns and the two-cycle slack of 9.31 ns, hold at fast, the transform
time and the drain and fill rates against P with PN945, the outline at 53%
under 4.8 mm2, the macro and pin geometry, and the clock pins' regions.

9 Review of the glitch power recovery
=====================================

The plan for recovering glitch power (specification, section 18.4) was given
with the requirements to one reviewer who had no part in it, before the RTL
changed. The reviewer worked the register bits that the plan adds against
sign-off's power margin and the cell-area goal, the filter's slot schedule at
the built length of 49 taps, the IFFT's pass schedule and read-write parity,
the speed grade's 8.267 ns, operand isolation, the ECO revisions on a new
base, the glitch targets against the release 1.7 tables, and the proof of the
changed units. The fixes below were made before the first routed layout of
the change, except where the last column names a later run.

===  ============================================  ========  ==========================================  ====================================
ID   Failing case                                  Severity  Fix                                         Covered by
===  ============================================  ========  ==========================================  ====================================
G1   Register bits. Coefficient registers of 36    high      Widths per multiplier at the built length   Sign-off power and cell area of each
     bits in the filter and 80 in the IFFT add               (7 and 11 bits at 49 taps, a constant for   routed attempt on the base (runs 66
     about 0.26 mW against a margin of 0.065 mW,             the last multiplier), 48 bits in the IFFT   to 69), against release 1.7's 27.935
     and about 6,800 um2 of scan flops against               with one coefficient per lane. IFFT lanes   mW and 913,970 um2.
     853 um2 left to the ECO revision under the              that a pass does not read are held by
     cell-area goal. Gating them with their data             gates of their own, which pays for the
     saves little, because they load in nearly               coefficients. Synthesis at high effort
     every cycle of their clock.                             wins back the area.
G2   The built filter has 49 taps, not 65. A       high      The last multiplier keeps its single        srrc_filter synthesized alone at 49,
     12-bit register for the last multiplier's               coefficient as a constant, with a           65 and 81 taps before and after.
     coefficient (1041 in one slot of twelve)                registered flag that zeroes it.
     would turn a constant product of three rows
     into a general multiplier.
G3   Adder trees. The filters' sums and the        high      No tree is written out by hand. A           Routed glitch power by unit (run 66):
     IFFT's lane sums are already one tree with              half-band row select registered one cycle   the half-band filter kept 0.794 mW
     one carry network in the netlist, so writing            earlier was tried and measured. It did      with the select register against
     the sums again gains nothing. The half-band             not lower the half-band filter's glitch     0.792 mW, so the change was dropped.
     filter's remaining cause is its late row                power and was left out.
     select.
G4   Targets. With only the filter accumulators    high      Each attempt is measured as release 1.7     The glitch check of every level in
     and the IFFT product addressed, half of                 was, and a target that three attempts       the release run, and the pending
     5.020 mW needs an 82% cut on those buses,               miss is listed with its best figure and     rows it names.
     and 30.0 mW with glitches needs 96%.                    cause.
G5   An extra IFFT pipeline stage makes the        medium    No stage is added. The coefficient          Unit testbenches of both IFFT
     read-to-write latency even in passes that               registers replace the table decode in the   engines against the model, every
     go through the multipliers once, so a write             same cycle, and LATENCY is unchanged.       pass, 0 points different.
     meets a read on one single-port SRAM.
G6   Holding the last multiplier's operands in     medium    The hold is paired with a registered flag   Filter testbench: every multiplier's
     slots without a pair needs a mask, and a                that zeroes the coefficient operand, so     coefficient against its slot's tap
     mask on the product splits it from the                  the product stays in the one tree.          after each issued slot.
     tree and adds a carry network.
G7   ECO revisions on a new base. The frozen       medium    The frozen list is written again from the   Release run: the ECO revision's
     table lists names made by synthesis, the                ECO stage's output, no RTL file is added,   frozen and rebuilt checks, the
     bench patches rewrite the file list without             and the cluster counts come from the        second revision's equivalence and
     fuzz, and the spare stage stops on cluster              greedy cover of each new placement.         the spare check of every level.
     counts of the old placement.
G8   The 2048x64 derivative has its own copy of    medium    Both datapaths are changed the same way.    Paired unit testbench against the
     the IFFT datapath, which the plan did not                                                           model, and the derivative's glitch
     name.                                                                                               check in the release run.
G9   Proof. The coefficient registers under the    low       The filter's testbench checks each          Both unit testbenches, seen to fail
     pair clock and the gated IFFT lanes are                 coefficient against its slot's tap, and     on broken copies (coefficient a
     consumed-value groups and need the                      the IFFT testbenches compare each gated     slot early or late, twiddle an
     assertion of section 10.2.                              lane with a free copy in every cycle in     exponent off, a lane held in a
                                                             which it is read.                           twiddle pass).
G10  The IFFT's budget of 40,000 cycles in the     low       Slack is stated against the                 None needed.
     plan is not the specification's 30,000.                 specification's figures (section 6.2).
===  ============================================  ========  ==========================================  ====================================

The reviewer found these sound: registering a coefficient needs no earlier
sequencer state, because phase and count at the issue edge are what the
old tags captured, across symbol boundaries, stalls, the first slot after
reset and frame marks; the IFFT's slot and exponent likewise, with pass
boundaries drained; the shorter multiply-accumulate paths; the speed grade's
room under 33.0 mW on sign-off's figure; the unchanged latency of both units;
the ECO's attach points, found by function; and the unit testbenches'
random stalls and frames.

10 Review of the header and converter-reset repair
==================================================

The repair of the PN headers and of the converter reset's assertion
(interface, sections 3, 9 and 15, the specification, section 5, and the
integration notes, section 7) was given with the requirements to one
reviewer who had no part in it. The review came after the first layouts of
the change (runs 73 to 76), so the fixes below are documents, an own check and
unit testbenches, and none changed the RTL.

===  ============================================  ========  ==========================================  ====================================
ID   Failing case                                  Severity  Fix                                         Covered by
===  ============================================  ========  ==========================================  ====================================
H1   The header was presented as the standard's    high      Interface section 9 states that the phase   pn_header unit testbench, with the
     with no stated gap. The check values of                 rule is inferred, which values confirm it   typed-in values of frames 0 to 2,
     frames 1 and 2 follow from the rule itself,             (PN420 frames 1, 2, 111 to 113 and 224      111 to 113 and 224.
     so a misread start state or step direction              from outside the project) and which frames
     would pass every test.                                  none confirms.
H2   PN945 frames 100 to 199. 2T - f and 199 - f   medium    Both readings are named in interface        None. The PN945 frames after the
     agree on every PN420 frame and differ on                section 9, and PN945 frames after T are     middle frame stay unconfirmed.
     PN945 frames 101 to 199, and no check value             marked as unconfirmed.
     decides between them.
H3   No run reaches the middle frame or the        medium    None needed. The unit testbench already     pn_header unit testbench: 227 PN420
     superframe wrap: frame 112 needs about 6.5              walks a superframe and its wrap in both     and 202 PN945 frames against the
     M core cycles, beyond the locked                        modes, with mode changes by missed and      model.
     testbench's time limit.                                 buffered frames.
H4   The three-stage margin holds only if          medium    An own check measures both arrivals from    reset-race on every level, and
     conv_rst_n reaches the two-flop synchronizer            conv_rst_n through the clear arcs, which    reset-race-faults with 1 pF on the
     before a cleared pointer reaches its first              timing leaves out, at slow and fast.        held reset's net.
     stage. The 9.7 ns bound stops at the clear
     pin, so a slow reset path would let the core
     side act on a cleared pointer.
H5   The release figure of interface section 15    low       The specification, section 5, names the     Reading of the RTL against section 5.
     did not follow from the plan, which named               three synchronizers and derives the entry
     two of the three synchronizers on the path.             and release edges.
H6   "Both FIFOs are emptied while either domain   low       Reworded: each FIFO is emptied when either  conv_reset and core_reset, and the
     is in reset" is false during release, when              domain enters reset, and a side that        FIFO unit testbench.
     the side that leaves first may write words.             leaves first may write words.
H7   "However short the pulse": a runt pulse may   low       Integration notes section 7 asks for a      None. The testbench drives no pulse
     clear one side's synchronizer and not the               pulse of at least one core_clk period.      shorter than a core_clk period.
     other's.
H8   Underruns counted while the converter side    low       None needed. Interface section 14 restarts  conv_reset, which requires zero
     waits for its first word after a reset.                 the count at the next frame-start word.     underruns.
H9   A trigger whose marked word is written        low       Interface section 15 allows both outcomes.  None. conv_reset places no trigger
     while the converter reset enters the core                                                           in those cycles.
     side may stay pending or start a capture.
H10  No run asserts both resets together, drives   low       The FIFO unit testbench resets one side     The FIFO unit testbench. Both resets
     a short converter pulse, or resets while the            and then the other, as the converter port   together stay untested at the top.
     underrun toggle is 1.                                   does, in mid-traffic at random phases and
                                                             with pulses shorter than a clock cycle.
===  ============================================  ========  ==========================================  ====================================

The reviewer found these sound: the header lengths and sequence periods, the
superframe timing of 125 ms in both modes, the phase arithmetic and the
phase-zero frame at the PN420 wrap, frame numbering across each reset, the
entry edges of the core side, the words lost to a converter reset, the core
reset's path to the converter side, the FIFO words without reset, and scan.
