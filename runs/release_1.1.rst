..
   ------------------------------------------------------------------------------
   release_1.1.rst    runs and fixes of release 1.1
   ------------------------------------------------------------------------------

##################################
turtledove_exc release 1.1 record
##################################

1 Changes
=========

Release 1.1 recovers power at the outline, pins and grid of release 1.0, with
the same function and timing targets. The power record gives the breakdown
before and after. The changes below were made in this order.

- The locked limits gained the goals power_mw (at most 31.6) and
  cell_area_um2 (at most 916,200), and the lock holds the top-level testbench
  and its vectors.
- The power report (``make power-groups``) groups sign-off's power table by
  class and unit.
- 216 clock gates in place of 85, as the specification's power plan lists
  them, each with its test enable on scan_en. The plan was reviewed before the
  RTL was written (design review, section 4).
- Leaf clusters of eight were measured and dropped (power record, section 2).
- Every signal pin is placed from the release 1.0 pin list, and the abstract
  of each revision is compared with it.
- The ECO stage taps the reset tree near the new registers and repairs the new
  cells alone (section 2).
- The build checks its Python packages first and prints the pip command for
  the missing ones.

2 ECO revision on the new base
==============================

The ECO revision is built by the same two patches and the same stage on the
new routed base. Four runs of the stage failed before it closed, each for a
cause of its own.

The first run stopped at its endpoint list, because the gated spare status
slot and the per-counter registers of TABLE_WRITES_IGNORED have new names.
The list names them again.

The second run placed and routed the patch, but the flow's timing showed
setup missed by 1.761 ns and 100 endpoints. The worst path ran from the
loop's y0_im register, now launched from its gate at 2.24 ns, through 13 cells
of the guard's compare to a table entry's gate, clocked at 1.38 ns::

   0.47    2.72 v u_adapt_engine.u_loop.y0_im[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.43    4.73 v eco_cell_127/X (sg13g2_or4_1)
   0.79    9.51 ^ eco_cell_111/Y (sg13g2_a21oi_1)
   0.66   12.32 ^ _36763_/X (sg13g2_a21o_1)
          12.33   data arrival time
          -1.76   slack (VIOLATED)

The same run lost 0.7 ns on the base's reset recovery paths, because the new
registers' reset buffer had joined the reset root, the output of the scan
bypass multiplexer, and lengthened its wire to the control region. Two fixes
followed. A new buffer that drives only reset pins now takes the reset tree's
net nearest its loads. Setup repair now sizes and buffers the new cells with
every base cell and untouched net held, and with no cell moves, cloning,
remapping or clock-tree steps. Repair first removed some of the patch's own
buffers, which the stage still listed, so it now keeps its list of new cells
by name.

The third run closed timing, but sign-off's electrical check failed on one
patched net with nine loads, one over the fanout limit. Design repair now
runs before setup repair under the same hold, and made one resize and 21
buffers. In the fourth run the base's pins had moved, which the abstract
check found, and the base was rebuilt with every pin at its release 1.0
place.

The closed stage is compared with release 1.0 below. The 1.1 figures come from
``--only`` runs of sign-off on the layouts of run 17 in the run table.

=======================================  ==================  ==================
Item                                     Release 1.0         Release 1.1
=======================================  ==================  ==================
changed endpoints                        -                   98
cells added (new registers, patch,       190                 174 (5, 137, 32,
repair, hold)                                                0)
cells removed                            85                  57
cells moved                              0                   0
nets rerouted                            562                 333
reset hold cells                         2 on a shared       none needed
                                         reset branch
shift-mode reset recovery, base / ECO    +0.420 / +0.177 ns  +1.034 / +1.038 ns
func setup, base / ECO                   +0.513 / +0.342 ns  +0.461 / +0.463 ns
guard's write enable to the entry gates  +0.341 ns           +1.129 ns
hold at fast, base / ECO                 +0.094 / +0.094 ns  +0.094 / +0.088 ns
=======================================  ==================  ==================

The reset buffer of the five CLIP_GUARD registers took its input from a tree
net 277 um from them, the nearest with fewer than eight loads, and no hold
cell was needed on it, so the shift-mode recovery of the ECO revision now
equals the base's. The new registers joined three ungated core_clk leaves of
the centre region, which then held seven or eight sinks, and chain 4.

3 Sign-off runs
===============

Run 16 of the run table judged the base in full on the layout whose pins the
IO placer had moved. Every check passed until it was stopped during DRC,
once the moved pins were found. Its mutation results are those of section 4.

Run 18 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working
tree on the layout of run 17 (base DEF ``114557b12dbc291aa3200ec2d269b036``,
ECO revision ``66932a0ce00be0684406ab243fbc8e66``). It rebuilt both revisions,
ran both sign-off configurations side by side on 7 threads each, wrote the
moved figures into ``runs/signoff.csv``, and ran the own checks of both. The
last lines were::

    turtledove_exc       SIGNOFF PASS turtledove_exc: 29 passed; not applicable:
                         frozen, rebuilt, levels, faults, record
    turtledove_exc_eco   SIGNOFF PASS turtledove_exc_eco: 31 passed; not
                         applicable: levels, faults, record
    own_checks           PASS
    eco_checks           PASS

The main figures of both revisions are listed below.

================================  ==============  ==============
Figure                            Base            ECO revision
================================  ==============  ==============
power_mw (typical, workload)      27.279          27.305
cell_area_um2                     907,492         908,844
setup_slack_ns (worst mode)       0.461           0.463
hold_slack_ns                     0.094           0.088
lines, branches covered           99.3%, 98.5%    99.4%, 98.5%
mutants caught (all, control)     28/30, 18/20    28/30, 19/20
static IR drop, VDD and VSS       0.056%, 0.048%  0.056%, 0.048%
core_clk insertion, skew (own)    2.123, 0.524    2.123, 0.525
                                  ns              ns
eco_cells_added_moved             -               174
================================  ==============  ==============

The release run is ``make signoff THREADS=8`` in a fresh clone of commit
``459bf4b`` under /work, beside the locked limits so that the lock was
compared, with an empty HOME. It rebuilt both revisions from the sources to
GDS, pictures and views, with routed DEFs identical to run 18's, ran
``signoff run --release`` on both configurations side by side on 7 threads
each, and then the own checks of both, in 44 min 22 s. The record check
passed against the figures that run 18 had written. The last lines were::

    turtledove_exc       SIGNOFF PASS turtledove_exc: 30 passed; not applicable:
                         frozen, rebuilt, levels, faults
    turtledove_exc_eco   SIGNOFF PASS turtledove_exc_eco: 32 passed; not
                         applicable: levels, faults
    own_checks           PASS
    eco_checks           PASS

Every figure of the table above came out the same in the release run. The
goals read as follows.

================================  ==============  ==============  ==========
Goal                              Base            ECO revision    Bound
================================  ==============  ==============  ==========
power_mw                          27.279          27.305          31.6
cell_area_um2                     907,492         908,844         916,200
die_area_um2                      4,965,276       4,965,276       4,965,300
bench_underruns                   0               0               0
bench_cycles_per_sample           3.000           3.000           3.4
eco_cells_added_moved             -               174             250
================================  ==============  ==============  ==========

Not checked: LVS treats the SRAMs as the kit's black boxes, the DRC run does
not check density, the power figure leaves out glitch power (a run without
cell delays), and two mutants survive that no stimulus the interface allows
can show (section 4).

4 Mutants
=========

The full sign-off of run 16 drew 32 mutants of the whole design and 20 of its
control logic. It caught 28 of 30 and 18 of 20, with two found equivalent,
against the bars of 26 of 30 and 14 of 20. Release 1.0 had caught 29 of 30 and
19 of 20 on another draw. Each survivor is listed below.

=======  =============================================  =============================================
Mutant   Change                                         Answer
=======  =============================================  =============================================
3        a feedback FIFO synchronizer's first stage     none: no stimulus that the interface allows
         never reset                                    can show it, as in release 1.0
17       the drain position counter's restart stuck at  the drain always restarts after a full walk,
         0 in its half-word output                      at point 0, so the top level can't show it; a
                                                        new unit testbench of the position counter
                                                        restarts mid-walk and catches it
100      the fill and read terms of a buffer SRAM's     the outputs stay correct and only power is
         access stuck at 1, so the SRAM and its pin     lost; the frame buffer's unit testbench now
         gate are enabled in every cycle                checks every SRAM enable against the access
                                                        asked for, and catches it
108      the IFFT's bank-write token stuck at 1         none: the extra writes, between passes and
                                                        before the first token of a pass, write the
                                                        value that the entry already holds, because
                                                        the gated read registers hold the last read
=======  =============================================  =============================================

Each new check was seen to fail with its mutant applied by hand to the RTL,
and to pass again without it.

5 CI time
=========

``make ci`` was timed in a fresh clone with an empty HOME, through
``.ci/run`` at its pinned THREADS=4, with nothing else running on the
machine. On commit ``f5e8cec`` it passed all nine steps in 26 min 2 s, over
the aim of 20 minutes. The steps took the times below.

============  ========
Step          Time
============  ========
model         2 s
unit          13 s
place         37 s
check         1 s
equiv         44 s
early         78 s
function      621 s
eco-unit      6 s
eco-function  760 s
============  ========

The function checks of the two revisions took 23 of the 26 minutes, mutants
above all, since each surviving mutant runs all twelve testbench runs of 56 s
in all. They now run side by side as one step, each on its four threads, so
that no check is dropped.

After the change, ``make ci`` in a fresh clone of commit ``48e7595``, again
alone on the machine at THREADS=4, passed all eight steps in 15 min 19 s, of
which the two function checks side by side took 738 s.

6 New checks seen to fail
=========================

Each check that release 1.1 added was run once on a bad input and failed, as
listed below.

=============================  ====================================  ===================================================
Check                          Bad input                             Result
=============================  ====================================  ===================================================
``make power-groups``          no power table; a row of five         ``FAIL: power table ... can't be read``; ``line
                               fields; a value that is not a number  1001 has 5 fields``; ``has a value that is not a
                                                                     number``
``make lef-pins``              a reference with one strap end moved  ``FAIL ... differs from ... in 122 rows``
                               by 10 nm
tree stage, clip-guard leaves  ECO_LEAF_COUNT raised to 1,000        ``only 135 ungated leaves near control have room
                                                                     for the clip guard``, stage stopped
``make python-packages``       a package list naming a module that   ``missing Python packages: no-such-package`` and
                               is not installed                      the pip command, exit 2
``make functions``             a design name with no configuration   both verdicts ``FAIL``, exit 2
floorplan pin plan             a pin list without sym_valid          ``the pin plan places 116 of 117 signal pins``,
                                                                     stage stopped
=============================  ====================================  ===================================================
