..
   ------------------------------------------------------------------------------
   glitch_recovery.rst    glitch power recovery after release 1.7
   ------------------------------------------------------------------------------

#####################################
turtledove_exc glitch power recovery
#####################################

1 Changes
=========

This work changes the RTL of three units after freeze, because release
1.7's glitch tables (run 63, integration notes section 16.1) placed the
base's 5.020 mW of glitch power in the root-raised-cosine filter (2.054 mW),
the IFFT (1.729 mW) and the half-band filter (0.792 mW), with causes in the
RTL. The plan is the specification, section 18.4. Its review is the design
review, section 9, which was done before the RTL changed and whose ten
findings changed the plan: the filter's coefficient widths at the built 49
taps, no adder tree written by hand, no extra IFFT stage, isolation by a
registered zero coefficient, both IFFT datapaths, and the ECO revisions'
frozen list and spare counts.

The changed units are listed below. Registers move in all three, so each
rests on its unit testbench against the model and on the locked testbench,
and no equivalence proof against release 1.7's unit applies. The sign-off
command's own equivalence and RTL checks judge every level's netlist against
the new RTL.

===================  ==========================================================  ===================================
Unit                 Change                                                      Unit testbench
===================  ==========================================================  ===================================
srrc_filter          coefficients registered with the pairs (7 and 11 bits at    srrc_49, srrc_65, srrc_81,
                     49 taps), the last multiplier's pair held and its           srrc_49_full: every coefficient
                     constant zeroed by a registered flag, slot tags and         against its slot's tap; fails on a
                     accumulator flags removed                                   coefficient a slot early or late
ifft_datapath (both  one 16-bit coefficient register a lane, loaded one cycle    frame_buffer, frame_buffer_paired:
organizations)       early from slot and exponent; lanes that a pass does not    0 points different in all six
                     read held by a gate on core_clk with busy                   passes; fails on a coefficient a
                                                                                 slot off, a twiddle an exponent
                                                                                 off, a lane held in a twiddle pass
halfband_filter      row select decoded one cycle earlier into a gated one-hot   halfband, halfband_full: the select
                     register                                                    names at most one slot; fails on a
                                                                                 row shift off by one
===================  ==========================================================  ===================================

Synthesis now runs at high effort, which keeps the better of a high and a
medium build. It is not a release: the ECO revisions do not rebuild on the
new base (section 5), so no release run was made, and release 1.7 at
``738b0e7`` stays the signed-off release.

2 Attempts
==========

Each attempt was laid out on the base with the flow's settings, signed off
with ``--only power,size,placement,slack`` and measured by the glitch check
as release 1.7 was (specification, section 18.1: three draws, the same
tolerance against sign-off). Run 64 rebuilt release 1.7 at ``738b0e7`` on
this machine and gave its figures again, and its glitch check failed on the
new targets, which shows the check failing on a bad input. Figures in mW
and um2.

===  =========================================  ========  ========  =====================  ============  ==========
Run  Design                                     Sign-off  Cell      Glitch, mean (spread)  With glitch   Setup WNS
                                                power     area
===  =========================================  ========  ========  =====================  ============  ==========
64   release 1.7 rebuilt                        27.935    913,970   5.020 (4.828-5.287)    32.955        not run
65   release 1.7 RTL, synthesis priced by the   27.598    923,770   4.807 (4.661-5.016)    32.405        not run
     workload's switching (weight 1)
66   new RTL, medium effort                     27.402    919,180   4.134 (3.983-4.366)    31.535        -0.010 ns
67   new RTL, synthesis priced by switching     27.277    916,940   4.230 (4.080-4.468)    31.507        +0.446 ns
     (weight 0.3)
68   new RTL, high effort                       27.699    910,290   3.705 (3.554-3.934)    31.404        +0.709 ns
69   run 67 with high effort, without the       27.670    912,740   4.229 (4.075-4.477)    31.899        +0.017 ns
     half-band select
===  =========================================  ========  ========  =====================  ============  ==========

The limits are 28.0 mW and 916,200 um2 on the base, and 2.510 mW and
30.0 mW for the glitch targets. Run 66 left the cell-area goal by 2,980 um2
(the filter's coefficient registers and the general multipliers they
feed cost about 2,800 um2 in synthesis, the IFFT's about 1,100 um2), and
its one setup miss was the port path from sts_ready into the control
unit's spare status register. Synthesis priced by the workload's switching
(runs 65, 67 and 69, the workload's port VCD read by synthesis) lowered
sign-off's power but not the glitch power, and it cost cell area. Run 68's
high effort met both goals with the most margin and the least glitch power,
and is the design of the development head. Run 69 shows the half-band select at
work: without it that filter's glitch power was 0.960 mW, against 0.732 mW
in run 68.

3 Power by unit
===============

Sign-off's figure by unit is given below, before (run 64) and after
(run 68), with the logic given to the registers it feeds, as the glitch
check divides it.

==================  =========  =========  ========
Unit                Run 64     Run 68     Change
==================  =========  =========  ========
frame_buffer        8.949      8.969      +0.020
top level           5.309      5.276      -0.033
ifft_engine         4.198      3.755      -0.443
srrc_filter         3.224      3.414      +0.190
predistorter        2.168      2.180      +0.012
halfband_filter     1.966      1.980      +0.014
converter_port      0.674      0.671      -0.003
adapt_engine        0.604      0.604      0.000
pn_header           0.386      0.391      +0.005
control, stream_in  0.449      0.445      -0.004
total               27.935     27.699     -0.236
==================  =========  =========  ========

The IFFT's lane gates save more than its 48 coefficient bits cost, which
pays for the filter's coefficient registers and the general multipliers
behind them. The unit testbenches' ledgers agree in sign: the IFFT's
register clock pins fall by about 130 uW, and the filter's rise by about
40 uW before the logic that the coefficient registers add.

4 Glitch power by unit and bus
==============================

Glitch power, mean of three draws, before (run 64) and after (run 68), in mW.

==================  ======  ======
Unit                Run 64  Run 68
==================  ======  ======
srrc_filter         2.054   1.440
ifft_engine         1.729   1.109
halfband_filter     0.792   0.732
predistorter        0.383   0.358
all others          0.062   0.066
total               5.020   3.705
==================  ======  ======

The buses with the most glitch power are listed below.

=================================================  ======  ======  ==========
Bus                                                Run 64  Run 68  Depth
=================================================  ======  ======  ==========
IFFT products (release 1.7 one bus, now by lane)   1.238   0.700   52 to 46
srrc_filter acc_i                                  0.919   0.576   43 to 39
srrc_filter acc_q                                  0.919   0.644   44 to 40
halfband_filter acc_q                              0.322   0.328   44 to 47
=================================================  ======  ======  ==========

The late operand is gone from both multiplier groups, which took 26% of the
glitch power. What is left rises in the adder trees and carry networks
themselves: synthesis builds each sum's carry network in its smallest form
(a ripple end) where the clock leaves time, and the logic depth of the
accumulator cones stays near 40. No option of synthesis picks a faster form
for a path with time to spare, and a carry network written out by hand would
not be read back as arithmetic. The targets are therefore missed: the base's
glitch power is 3.705 mW against 2.510 mW, and its sign-off figure with
glitches 31.404 mW against 30.0 mW.

5 ECO revisions on the new base
===============================

The clip-guard ECO is a script on the routed base (specification, section
11.4). On the new base its patch stage first ran for over half an hour
without an answer. Three walks of the patch script (the logic depth of the
base's nets, the equivalence encoder and the signature simulation) pushed a
net once for every path to it, which the new multipliers' reconverging
logic made exponential. Each walk now expands a net once. Compared with the
old walks on the new base, the signatures of all 54,568 nets and 300 sampled
proofs came out the same, and the stage now takes about 4 minutes.

The patch then ends with an error, which the release 1.7 base did not show:

.. code-block:: text

   new registers          5
   cells added            318
   cells edited in place  32
   pins moved             123
   cells removed          224
   endpoints still wrong  64
     u_predistorter.u_gain_table.g_entry[0].u_gate1.u_cell/GATE
     ...

The 64 endpoints are the enables of the gain tables' entry gates. The
substitution stage moves the loads of the loop's write enable to a copy of
the patched enable and fixes them by their signatures, but the prover then
does not find the table gates' enable logic equal to the patched one
(for example ``_02271_``, driven by ``_37270_``, against ``_03410_``). The
stage edits that logic in place, and the check with a second set of patterns
still finds the 64 enables wrong. The same happened with a second seed and
with a conflict budget 20 times as large, so it is not a matter of chance
or of the solver's budget. High-effort synthesis merged the enable with
neighbouring logic, so fewer base nets carry a function that the patch can
reuse, and the patch already adds 318 cells against the ECO limit of 250
added plus moved (release 1.7: 175). The cause in the patch stage was not
found in the time of this work. The second ECO revision builds on the
first's routed database, so neither revision was rebuilt on the new base.

6 CI time
=========

Release 1.7's CI ran its 23 steps one after another and took 38 min 26 s.
Timed again from an empty build folder (``.ci/run``, THREADS=4, empty
HOME), it took 36 min 18 s. The 22 steps before the function checks took
about 16 minutes on about 2.2 cores, and the five function checks, mostly
their mutants, took 1,196 s on 20 threads. The whole run used about 16,560
core-seconds, so 15 cores cannot bring it below about 18.5 minutes. CI now
runs five lanes side by side, 3 cores each: the base with the compact
derivative, the speed grade, the 2048x64 derivative and the unit runs each
run their short steps and then one function check, and the fifth lane runs
the speed grade's function check alone. The revisions' source copies are
made once before the lanes start, a step after a failed placement or source
copy still counts as failed, and every step keeps its log. From an empty
build folder it took 22 min 44 s (28 steps, all passed). Other jobs used
about 3 to 4 cores during both timings, so neither ran on an idle machine.
The longest lane ends in the ECO revision's function check (1,063 s of
1,364 s), which is where the remaining time goes.

On the head's RTL, a clean clone of ``8bb2982`` (the later commits change
documents and tb/pending only) passed all 28 steps in 1,209 s (20 min 9 s),
with two sign-off runs of 4 threads each beside it, so this machine was not
idle either. The function checks took 618 to 966 s, and the lane of the
base and the compact derivative, whose placements and checks come before
its function check, ended last. A clean clone of ``d5fb3da``, with the
filter's per-lane pair registers, passed all 28 steps in 1,385 s (23 min
5 s) with run 72's views and glitch check beside it.

7 Sign-off at the head
======================

The base (run 70) and the speed grade (run 71) were given full sign-off runs
at the head, with the other levels' layouts built but not signed off. Both
ended SIGNOFF FAIL. The base passed 28 checks, among them slack (+0.709 ns),
power (27.699 mW), goals (cell area 910,290 um2), DRC, LVS, IR, gate-level
simulation and mutants, and failed one:

.. code-block:: text

   ERROR rtl  0 of 1 items passed, 276 s
         error run: read_slang: these cells are in no Liberty file and no
         [[macro]]: $mem_v2; ...

The RTL reader of sign-off took the filter's pair registers for a memory,
because the array pair_i (and pair_q) was written on two clocks once the
last multiplier got a gate of its own, and its memory mapping takes one
clock only. Each lane now keeps its pair in registers of its own, the unit
runs pass, and the full design reads with no memory left. Run 72 laid the
base out again with the change (spare counts 18 and 38 from the new cover)
and passed sign-off's RTL check, 7 of 7 items, with 522 of 23,438 compare
points resting on 20,000 random cycles (the loop's product registers), as
before. On that layout sign-off gives 27.410 mW, a cell area of 908,610 um2,
setup +0.457 ns and hold +0.080 ns. Its glitch check (three draws) gives
3.924 mW of glitch power and 31.335 mW with glitches, both open on the
pending list, so the check passes with the two targets listed, as it is
meant to. Its other checks were not run again. The speed grade passed 27
checks and failed the same RTL check and slack:

.. code-block:: text

   FAIL  slack  38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.050628 ns (at least 0), sym_valid
         to u_stream_in.slot[27]$_DFFE_PP0P_/D; 23 of 15414 endpoints miss,
         by 0.4521 ns in all

The speed grade's miss is on the symbol stream's input paths, which carry
about 0.6 ns of delay cells for hold in mode shift (a dlygate4sd3 of
0.626 ns on this path). Release 1.7 met them by 0.086 ns. The flow's own
timing after routing read +0.006 ns, so its repair stopped short. The
speed grade's setup is open at the head.

8 Not done
==========

- The ECO revisions were not rebuilt (section 5), and no release run was
  made, so ``make signoff`` at the head stops at the ECO revision.
- The glitch power of the compact, speed-grade and 2048x64 levels was not
  measured on the new RTL, and their own checks were not run at the head.
- The equivalence checker was not used between release 1.7's units and the
  new ones, because registers moved in all three units. They rest on their
  unit testbenches, the locked testbench in CI's function checks, and
  sign-off's own equivalence and RTL checks on the netlists.
- The helper scripts of the unit syntheses and of the zero-delay unit
  replays used while the RTL was written are not part of the project.
