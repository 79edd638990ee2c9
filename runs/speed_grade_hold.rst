..
   ------------------------------------------------------------------------------
   speed_grade_hold.rst    speed grade symbol inputs, shift hold and setup
   ------------------------------------------------------------------------------

##################################################
turtledove_exc speed grade symbol input window
##################################################

1 Regression
============

The layout of the PN and reset repair (runs 73 and 79) left the speed grade
with a hold miss in shift mode and a setup miss in func, both on the symbol
stream inputs. Their RTL did not change with the repair. The figures of
sign-off are listed below.

======================  ==================  ==================  ====================
Slack                   release 1.7         head before the     head after the
                        (run 63)            repair (run 71)     repair (run 79)
======================  ==================  ==================  ====================
setup, func, slow       +0.086 ns           -0.051 ns           -0.054 ns
hold                    +0.046 ns (shift)   met                 -0.323 ns (shift,
                                                                all three corners)
======================  ==================  ==================  ====================

Run 80 rebuilt the speed grade at ``1369069`` on this machine. The flow read
the same figures as run 73 after routing: setup +0.003 ns, hold -0.268 ns at
slow and -0.255 ns at fast, all on sym_valid to slot registers of the stream
input.

2 Cause
=======

Each slot register loads through an a22oi and an inverter, which take the
write enable and its complement. At the tree stage both came off one NOR
gate behind the symbol valid's hold chain. Setup repair at global route
rebuilt the complement of slot 1's enable (remap29437, remap29438) and took
the symbol valid from the middle of that chain, ahead of three of its
buffers and of the enable's NAND and NOR. The hold term of registers
slot[22] to slot[43] then arrived up to 1.3 ns before their enable.

::

    hold, slow, sym_valid to u_stream_in.slot[35] (run 80)
         0.131    1.103 v hold22095/X (sg13g2_buf_2)
         0.096    1.198 ^ remap29438/Y (sg13g2_nand2_1)
         0.060    1.258 v rebuffer29177/Y (sg13g2_inv_4)
         0.186    1.444 ^ rebuffer3386/Y (sg13g2_inv_1)
         0.138    1.582 v _44353_/Y (sg13g2_a22oi_1)
         0.052    1.634 ^ _44354_/Y (sg13g2_inv_1)
                  1.635   data arrival time
                 -0.268   slack (VIOLATED)

The same register's setup path took 2.95 ns, and its hold path 1.64 ns, at
the slow corner. That is wider than the window that func setup (4.4 ns
outside, against the mean clock arrival) and shift hold (0 ns, against the
clock pin) leave, so no padding could serve both. Release 1.7's speed
grade, rebuilt from ``738b0e7`` in run 80 as well, read hold paths of 2.35
to 2.63 ns and setup paths of up to 2.97 ns on the same registers.

The trade of hold cells after routing, which the speed grade had used since
release 1.4, took out delay cells only. Since the speed grade pads with
buffers alone, it took out none (runs 73 to 81).

3 Repair
========

Two changes of the speed grade's flow were made. The other levels keep
their settings, and their stages run as before.

=====================  ==================================================================
Setting                Change
=====================  ==================================================================
ROUTE_KEEP_LOGIC       setup repair at global route swaps no pins and rebuilds no cone
                       (specification, section 15.6)
ROUTE_HOLD_TRADE       after the post-route hold repair, flow/hold_trade.tcl takes hold
                       cells off setup paths where every hold path through them keeps
                       0.035 ns, and pads hold misses before the input pin with the most
                       setup slack, one change at a time
=====================  ==================================================================

4 Runs
======

Runs 81 to 86 were laid out from the tree stage or global route in the
development build. The flow's figures are after routing. Sign-off's figures
are from partial runs of the slack check on each layout.

===  ================================  ====================  ====================
Run  Change                            Flow, setup / hold    Sign-off, setup /
                                       at fast               hold
===  ================================  ====================  ====================
80   none (``1369069``)                +0.003 / -0.255 ns    (run 79: -0.054 /
                                                             -0.323 ns)
81   logic kept at global route        -0.010 / +0.006 ns    -0.038 / -0.014 ns
82   trade, a round's changes at       +0.001 / +0.020 ns    -0.022 / +0.007 ns
     once, margins 0.05 / 0.05
83   one change at a time, margins     +0.037 / +0.029 ns    -0.004 / +0.012 ns
     0.04 / 0.03
84   margins 0.07 / 0.045              +0.017 / +0.018 ns    not run
85   margins 0.055 / 0.035             +0.036 / +0.040 ns    +0.002 / +0.009 ns
86   hold repair to 0 ns, trade pads   +0.010 / +0.020 ns    not run
     the margin
===  ================================  ====================  ====================

Run 84 asked more than sym_ready's window holds. That endpoint's setup path
and hold path part after the symbol valid's chain, and its setup slack plus
2.5 times its hold slack at fast is about 0.17 ns, so margins of 0.07 and
0.045 ns could not both be met, and the trade stopped at an arbitrary
point. Run 86 left the margin to the trade alone, which found fewer pins
than hold repair had padded. Run 85's settings were kept.

Sign-off reads these paths a little slower than the flow. Extraction is the
same (same rules, same cut resistance, and one parasitics file for every
corner), but its timer gives the heavily loaded nets of the enable branches
3 to 4% more delay. In run 83 it read slot[16] 0.050 ns worse in setup than
the flow, sym_ready 0.023 ns, and used[0] 0.034 ns worse in hold. The
trade's margins cover those differences.

5 Sign-off
==========

Run 87 is the speed grade's full sign-off with ``--record`` on run 85's
layout, rebuilt from scratch at ``82f65a2`` in the development build with 8
threads. It ended SIGNOFF PASS and wrote the speed grade's figures to the
record. Run 88 is the closure run, ``make signoff THREADS=8`` with the
release bars in a clean clone of ``9cb1407`` with an empty HOME. All six
levels ended SIGNOFF PASS. The speed grade's routed DEF in run 88 is equal,
byte for byte, to that of run 87, and its figures are the same.

The verdicts of run 88, and the speed grade's slack, record and figures
lines, read from its logs::

    SIGNOFF PASS turtledove_exc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS turtledove_exc_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS turtledove_exc_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS turtledove_exc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS turtledove_exc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS turtledove_exc_mem: 30 passed; not applicable: frozen, rebuilt, levels, faults

    turtledove_exc_fast:
    PASS  slack        39 of 39 items passed, 493 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=9.3505e+05 wire_length_um=4.0321e+06 power_mw=29.388
      period_ns=8.267 setup_slack_ns=0.002161 hold_slack_ns=0.008938 ...

The worst slack of each mode and corner of the speed grade in run 88 is
listed below, in ns.

=====  ================  ======  ======
Mode   Corner            Setup   Hold
=====  ================  ======  ======
func   slow_1p08V_125C   +0.002  +0.288
func   typ_1p20V_25C     +1.380  +0.189
func   fast_1p32V_m40C   +2.127  +0.094
shift  slow_1p08V_125C   +1.164  +0.288
shift  typ_1p20V_25C     +3.850  +0.131
shift  fast_1p32V_m40C   +5.287  +0.009
=====  ================  ======  ======

The worst setup path runs from sym_valid to u_stream_in.write_slot, and the
worst hold path from sym_valid to u_stream_in.used[0] in shift at the fast
corner. Power with the workload's activity is 29.388 mW (limit 33.0 mW) and
the standard-cell area 935,053 um2 (limit 1,000,000 um2), against 29.381 mW
and 931,992 um2 in run 79.

Every own check of the six levels passed in run 88. The speed grade's
glitch check read 4.097 mW of glitch power (3.854 mW in run 79) and a
figure with glitches of 33.485 mW (33.236 mW in run 79), both still above
their targets of 2.480 and 33.0 mW and listed as pending. Where the
0.24 mW came from was not traced.

6 Not checked and open
======================

The slack that sign-off reads on the symbol inputs is small at both ends,
+0.002 ns in setup and +0.009 ns in hold in runs 85, 87 and 88, because
their window is close to the sum of the two margins. A change of the speed grade's netlist
or placement can move it either way. The trade's margins rest on the
differences measured in run 83 and hold for these paths only.
