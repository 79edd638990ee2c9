..
   ------------------------------------------------------------------------------
   header_reset_repair.rst    PN headers, converter reset and relayout
   ------------------------------------------------------------------------------

##################################################
turtledove_exc PN headers and converter reset
##################################################

1 Changes
=========

Two faults of the RTL were repaired, and every level was laid out again on
the repaired RTL. The six levels, their ECO stages and the speed grade's hold
padding needed changes of the flow as well, which are recorded here with the
figures before and after.

The changes of the RTL are listed below. Each has a test that failed before
the repair and passes after it.

=====================  ========================================================  ==========================================
Change                 Cause and repair                                          Test, before and after
=====================  ========================================================  ==========================================
PN420 and PN945        the generator ran the PN420 sequence of GB 20600-2006     model self-checks: 6 of 17 failed, then
headers                backwards and PN945 on another polynomial, and stepped    17 of 17 pass; pn_header unit testbench
                       the phase one chip a frame; now both sequences of the     (445 frames, both superframe wraps, four
                       standard, phase zero from its first chips, and the        mode changes): 147,749 checks failed,
                       frame phases of its table of initial phases (interface,   then 1,978,200 pass; locked testbench
                       section 9)                                                with the new vectors: 16 of 16 items
converter reset        the core side's port reset took the converter reset's     reset-assertion check: 14 registers and
assertion              asynchronous assertion, so dac_ready, fbk_valid and the   clock gates listed (predistorter head
                       underrun event changed between core_clk edges into        and tail, adapt_engine state and
                       registers that only the core reset clears; now a reset    capture counts, four clock gates), then
                       synchronizer and a two-flop synchronizer on core_clk      none; a copy with the raw port reset
                       carry it, the FIFO words take no reset, and the           and a copy with reset FIFO words fail it
                       pointers and the underrun toggle cross into the core      (reset-assertion-faults); locked
                       side in three stages                                      testbench 16 of 16 items, conv_reset
                                                                                 and capture_reset among them
=====================  ========================================================  ==========================================

The phase rule of interface section 9 was checked against the first eight
chips of PN420 frames 0, 1 and 2 (0xB0, 0x61, 0xD8), and against those of
frames 111 to 113 and 224 as published with an open-source DTMB receiver. The
standard's table itself was not available here. The generated vectors were
made again from the corrected model, and the locked stimulus (input.hex,
frames.hex) is unchanged. The clip-guard revision's two-block case needs
feedback samples at exactly 511 and 512, which the old headers gave at a
boost of 1300, so its bench patch now writes 1295.

2 ECO stages on the new base
============================

The clip-guard patch of the base failed as in the earlier record: 64 gain
table gate enables left wrong and 310 cells added. Its substitution of the
loop's write enable realized an AND input with net1243, an inverter pair that
the timing repair had put behind the very cell whose input moved, and closed
the loop ``_02267_ -> eco_net_108 -> net1243 -> _02267_``. A reused net must
now lie outside the logic fanout of the pins it drives, and a loop through
logic fails the patch. The old script with the loop search added fails on
this base. The patch now ends with 0 endpoints wrong, and the layout adds
224 cells (5 registers) and moves none.

The second revision's spare mapping then failed on the ECO revision's new
form, one cause at a time, and each was mended in the mapping or its route.

=====================================  =============================================================
Failure                                Mend
=====================================  =============================================================
no table write enable of the one-gate  the AND form with the own skip is taken as well
form
no load enable of CLIP_GUARD           either polarity of a net can be the enable
spare_data[5] not proved equal         the read multiplexer's input that forces it high, at 0 or 1,
                                       behind any buffers
eco_net_37 (guard enable) changed its  the ECO routes its new registers' outputs on Metal1 to Metal3
wires on Metal4 and Metal5
5 shorts at spare pins under held      local nets beside the used spares routed again (28)
wires
1 violation beside a held net          a second pass on the spliced result for the nets it names
2 wiring faults                        loops of the base's own routing (``_08331_``, ``net10937``),
                                       not counted
write data inverter at 318.9 fF        the spare buffer nearest CLIP_GUARD's write data drives its
(limit 300), status read -0.073 ns     700 um branch
=====================================  =============================================================

The second revision now uses 12 spare cells, 216 endpoints behind its edits
are proved by SAT, and its route closes with no violation.

3 Speed grade
=============

The speed grade's symbol inputs need hold padding for shift mode, whose
budget counts from the clock pin, inside the window that func setup leaves
against the mean clock arrival at 8.267 ns. After routing, the flow read the
figures below.

=======================  ==============  ==============  ============
Padding                  setup, slow     hold, slow      hold, fast
=======================  ==============  ==============  ============
delay cells              +0.028 ns       -0.900 ns       -0.578 ns
buffers alone            +0.003 ns       -0.268 ns       -0.255 ns
=======================  ==============  ==============  ============

A delay cell adds 0.24 ns at the fast corner and a buf_1 0.04 ns, and both
grow about 2.7 times at the slow corner, so buffers fit the window in finer
steps but do not widen it. The longest setup path reaches the slot
registers through the push enable's buffer tree after the shared padding.
Sign-off's partial run gives setup -0.054 ns and hold -0.323 ns, so the
level stays open on the pending list.

4 Cell area of the ECO revisions
================================

The base grew from 908,610 um2 (run 72) to 914,708 um2 with the repairs and
this layout, and the clip guard adds 1,814 um2, so the ECO revisions lie
322 um2 over the 916,200 um2 goal. Two attempts were made. Setup repair of
the ECO with no margin saved 53 um2 (six buffers). Placement and repair that
give slack beyond their target back for area (run 74) took the base to
907,270 um2 with setup +0.354 ns and power 27.526 mW, and the ECO revision
to about 908,500 um2. On that layout, however, CLIP_GUARD bit 5's only
source of write data is a packet net that runs 840 um from the stream input
on Metal4 and Metal5, and every branch to it rerouted those wires, which the
second revision's metal-only rule holds. That change was not taken, and the
miss stands on the pending list.

5 Runs
======

Run 73 is the development build of the six levels at the head, with
sign-off's partial runs (bench, size, placement, slack, exceptions,
constrained, power, parasitics, routing, corners, clocks, electrical, sdc)
writing the record and the glitch check of each level. Its figures are
listed below.

==================  ==========  ===========  ==========  ==========  ===============
Level               power       cell area    setup       hold        glitch power
==================  ==========  ===========  ==========  ==========  ===============
base                27.698 mW   914,708 um2  +0.122 ns   +0.092 ns   4.394 mW
ECO revision        27.730 mW   916,522 um2  +0.115 ns   +0.092 ns   4.394 mW
second revision     27.731 mW   916,522 um2  +0.064 ns   +0.092 ns   4.394 mW
compact             27.409 mW   900,790 um2  +0.324 ns   +0.096 ns   4.208 mW
speed grade         29.381 mW   931,992 um2  -0.054 ns   -0.323 ns   3.854 mW
2048x64             25.268 mW   935,026 um2  +0.576 ns   +0.091 ns   4.191 mW
==================  ==========  ===========  ==========  ==========  ===============

Run 74 is the trial of section 4 and was not kept. CI on a clean clone of
``87a01e0`` with an empty HOME passed 28 steps in 17 min 54 s beside the
partial runs. Run 75 is the closure run (section 6).

6 Closure runs
==============

Run 75 is ``make signoff THREADS=8`` in a clean clone of ``0774a1c`` with an
empty HOME and a new build folder, with the release bars. It ended as
listed below.

==================  ============================================================
Level               Result
==================  ============================================================
base                SIGNOFF PASS, 30 checks; own checks pass
compact             SIGNOFF PASS, 30 checks; own checks fail the model check
                    (conv_clk minimum period 7.524 ns in the model, 7.47 ns on
                    the block, pessimistic by more than its 10 ps tolerance)
2048x64             SIGNOFF PASS, 30 checks; own checks fail the same model check
                    (6.591 ns against 6.56 ns)
speed grade         SIGNOFF FAIL on slack alone, as listed (setup -0.054 ns,
                    hold -0.323 ns in shift mode); own checks pass
ECO revision        SIGNOFF FAIL on equiv and rtl (the five CLIP_GUARD
                    registers' reset, below), goals (cell area, listed) and
                    record (cells added, 224 against 175); own checks fail
second revision     SIGNOFF FAIL on equiv, rtl and goals; own checks fail
==================  ============================================================

The CLIP_GUARD registers took their reset from the core reset synchronizer's
output ahead of its scan_mode bypass, because both patch scripts held
scan_mode at 0 in their patterns and proofs while sign-off holds only
scan_en. Both now hold scan_en alone (``3a47c2d``). Run 76 is full sign-off
of the two revisions after that change, in the development build. The ECO
revision ends SIGNOFF OPEN (30 checks pass, the cell-area goal open at
about 916,200 um2, 185 cells added and none moved). The second revision
fails setup by 0.839 ns (u_stream_in.read_slot to u_control.sts_data[5],
through the spare buffer that now drives CLIP_GUARD's write data) and the
fanout limit (rebuffer8938, 9 of 8), besides the open goal. The own checks
of the two revisions failed in run 75 and were not run again after the
change. The abstract check of a revision also reported conv_rst_n's pin on
Metal3 at y 390.88 um in the LEF against 385.88 um in the GDS and under
its obstruction. These misses were not diagnosed further in this session.

Mutants: every level's run keeps a new survivor, the feedback FIFO's pointer
synchronizer stage1 never reset (sync_bit), which the testbench does not
catch. It needs a better test and is listed as a weakness.

7 Second revision, ECO area and own checks
==========================================

Run 76's setup miss of the second revision lay on the read-back of
CLIP_GUARD bit 5, not on its write data. The spare mapping took the read-back
inverter and AOI21 from the control cluster (spare_dense_03), next to the new
register, while the status multiplexer's gate that they split (_42041_) sits
480 um to the north. The late net of that gate went down to the cluster and
back, on an a22oi_1 and an a21oi_1:

.. code-block:: text

   1  171.4989  2.2025  1.7493   7.6532 ^ _42037_/Y (sg13g2_a22oi_1)
   1    6.0484  0.2987  0.3862   8.0394 v spare_dense_03_inverter_0/Y (sg13g2_inv_1)
   1  163.9925  2.1206  1.7367   9.7762 ^ spare_dense_03_aoi21_0/Y (sg13g2_a21oi_1)
                                 -0.8392   slack (VIOLATED)

The fanout miss came from the new register's reset, which joined net8938,
whose buffer already drove eight loads. The read-back gates now come from the
dense cluster nearest the multiplexer's gate (spare_dense_05, 163 um away),
and a new load joins an existing net only where its driver has room under the
fanout limit of 8, or else the nearest copy of the same function that has
(net8740 for the reset). Run 77 is sign-off of the second revision in the
development build after this change: the partial run gave setup +0.109 ns and
no fanout miss, and the full run passed every check but the open cell-area
goal and the record, whose setup figure had moved from -0.839 ns.

Run 76 also showed that the ECO revisions' cell area was 916,203 um2, not run
73's 916,522 um2, because the patch that holds scan_en alone maps the guard
with fewer cells. That is 3 um2 over the goal. The ECO's setup repair works
on placement estimates, which lay well below the routed result (its own
worst slack of -0.361 ns against +0.076 ns after routing and +0.110 ns at
sign-off), so its 0.1 ns margin only added buffers. Run 78 repeats the ECO
and the second revision with no margin.

==================  ===============  ===============  ===============
Figure              run 76 (ECO)     run 78 (ECO)     run 78 (second)
==================  ===============  ===============  ===============
cell area           916,203 um2      916,190 um2      916,190 um2
cells added         185              184              0
setup, slow         +0.110 ns        +0.108 ns        +0.108 ns
hold                +0.087 ns        +0.086 ns        +0.087 ns
==================  ===============  ===============  ===============

The goal is met by 10 um2, so both pending rows for the cell area are
removed. This is the third attempt of section 4.

The own checks of the ECO revisions failed in run 75 on the scan shift
(chain 3 gave x at scan_out), because their CLIP_GUARD registers took the
reset ahead of the scan_mode bypass. After ``3a47c2d`` both revisions shift
through all eight chains. The abstract lines of section 6 came from
``abstract-faults``, whose bad copies must fail, and not from the checks of
the layouts, which passed on every level in run 75.

The model check of the compact and 2048x64 derivatives compared the model's
minimum period, which the writer evaluates at the clock pin's
max_transition of 2.48 ns, with the block timed with the hand-off driver.
With the same transition at the block's clock port the figures agree within
4.3 ps on the compact derivative and 0.1 ps on the base, and the models
themselves are unchanged (integration notes, section 15.5).

The design review of the change (design review, section 10) added an own
check, reset-race, which measures at slow and fast, through the clear arcs
that timing leaves out, that conv_rst_n reaches the core_clk two-flop
synchronizer before any cleared pointer or toggle reaches its first stage.
The margins in the development build are listed below in ns. A 1 pF load on
the held reset's net makes the check fail (-2.849 ns at slow).

==================  ======  ======
Level               slow    fast
==================  ======  ======
base                0.871   0.368
ECO revision        0.871   0.368
second revision     0.871   0.368
compact             0.729   0.308
speed grade         0.387   0.167
2048x64             0.394   0.167
==================  ======  ======

The mutant that survived the testbench, the feedback FIFO's pointer
synchronizer stage1 without reset on the write pointer's bit 2, has no
effect at the block's ports. That bit is set only after four words, and the
converter side writes at most one word per conv_clk cycle. After a converter
reset it leaves at the second or third conv_clk edge (66 to 99 ns) and the
core side at the sixth or seventh core_clk edge (58 to 68 ns), and after a
core reset the core side leaves first. So no word reaches the FIFO while its
core side is in reset, and the unreset stage holds the same value as a reset
one. A unit testbench of the dual-clock FIFO now
resets each side in turn in mid-traffic and holds the empty and full flags
to the exact synchronizer latency. It fails on that copy ("read_empty fell
2 read edges after the read-side reset, 3 are needed") and passes on the
RTL. The survivor stays in sign-off's count, which the bars allow.

8 Closure run
=============

Run 79 is ``make signoff THREADS=8`` in a clean clone of ``69fd315`` with an
empty HOME and a new build folder, with the release bars. It took 105 min
36 s and ended as listed below. CI on a clean clone of the same commit, with
an empty HOME and beside it, passed its 28 steps in 14 min 35 s.

.. code-block:: text

   turtledove_exc_mem   SIGNOFF PASS turtledove_exc_mem: 30 passed
   turtledove_exc       SIGNOFF PASS turtledove_exc: 30 passed
   turtledove_exc_eco   SIGNOFF PASS turtledove_exc_eco: 32 passed
   turtledove_exc_eco2  SIGNOFF PASS turtledove_exc_eco2: 31 passed
   turtledove_exc_compact SIGNOFF PASS turtledove_exc_compact: 30 passed
   turtledove_exc_fast  SIGNOFF FAIL turtledove_exc_fast: 29 passed; failed: slack
   own_checks           PASS
   eco_checks           PASS
   eco2_checks          PASS
   compact_checks       PASS
   fast_checks          PASS
   mem_checks           PASS

==================  ===========  ===========  ==========  ==========  ===========
Level               power        cell area    setup       hold        ECO cells
==================  ===========  ===========  ==========  ==========  ===========
base                27.698 mW    914,708 um2  +0.122 ns   +0.092 ns   -
ECO revision        27.729 mW    916,190 um2  +0.108 ns   +0.086 ns   184 added
second revision     27.730 mW    916,190 um2  +0.108 ns   +0.087 ns   0 changed
compact             27.409 mW    900,790 um2  +0.324 ns   +0.096 ns   -
speed grade         29.381 mW    931,992 um2  -0.054 ns   -0.323 ns   -
2048x64             25.268 mW    935,026 um2  +0.576 ns   +0.091 ns   -
==================  ===========  ===========  ==========  ==========  ===========

The speed grade misses setup on sym_valid to u_stream_in.slot[18] and hold
in shift mode on sym_valid to u_stream_in.slot[35] at all three corners, as
listed. The glitch figures of every level equal run 73's and stay open as
listed. Every level's own checks passed, the reset-race check and the model
check among them, and every fault target failed as it must. The make target
exits 1 because the speed grade is not signed off.
