..
   ------------------------------------------------------------------------------
   release_1.6.rst    hand-off views of release 1.6
   ------------------------------------------------------------------------------

##################################
turtledove_exc release 1.6 record
##################################

1 Changes
=========

Release 1.6 changes no RTL, constraint or layout. The six routed DEFs are
release 1.5's. It adds timing models of mode shift beside those of mode func,
hand-off SDC files that read with the views alone, and checks of the models
and the abstract against the routed layouts, which run among each level's
own checks. The plan is the specification, section 17, and the figures for
the chip are in the integration notes, section 15. No part of the
architecture changed, so the plan went to no reviewer. The work went in this
order.

- Models of both modes at slow, typical and fast were written, each in a
  session of its own with one corner loaded, from constraints without
  driving cells, and the SDC of each mode out of the routed session
  (section 2).
- A model check timed the routed block and a wrapper of each model under the
  same port constraints. The first models were up to 0.1 ns optimistic on
  ports with long nets, and 1.6 ns on the reset ports. The causes were
  measured and taken out of the models in the view scripts (section 3).
- The abstract was compared with the GDS and routed in a trial outline. The
  written abstract covered every pin with its obstructions, and the view
  scripts now cut the pins out (section 4).
- The views' parasitics took the corners and via resistance that sign-off
  uses, after the budgets against the clock pin came out 0.15 ns off the
  sign-off port reports (section 2).
- Each check was made to fail on a bad input (section 5), and all run in
  ``make signoff`` (section 6).

2 Models and constraints
========================

The models of each mode are written from the mode's constraints with the
set_driving_cell lines removed. Mode shift also leaves scan_mode free, which
gives scan_mode setup and hold arcs on both clocks through the reset bypass.
The view check reads every model back and fails if a model lacks a scan
port's arc on the clock that shifts it, if its pins differ from the
abstract, or if any clock figure does not fall from slow to typical to fast.

The writer was seen to apply the 5% derates to the check arcs and not to the
delay arcs. On the base at slow, sts_data[0] leaves the block 4.345 ns late
and 3.731 ns early in flat timing. The written model gives 4.346 and
3.732 ns with the chip's cell-delay derates on the instance, and 4.140 and
3.928 ns without them. A model written with the driving cells kept came out
equal to one without, port for port, at fast. The integration notes,
section 15.2, state what the chip must set.

The SDC of each mode is written with the three corners loaded, so the
symbol and status budgets name one reference register, the nearest to the
mean core_clk arrival at all three. The driving cells it names are written
without a library, so a session of any corner reads them. A check reads each
file alone from an empty folder with the netlist, the SPEF and the kit's
libraries, counts unconstrained endpoints, and compares the worst slacks with
those of the block's own constraints.

The views first took the flow's nominal extraction, with the platform's via
resistance on the base. The base's mean core_clk arrival at slow was then
1.823 ns, against 1.990 ns in the port report of its sign-off run, and the
worst setup slack +0.696 ns against +0.573 ns. Sign-off extracts with the
technology LEF's via resistance and the slow and fast corners at maximum and
minimum RC ('signoff help timing'). With the views extracted the same way the
mean is 1.971 ns and the worst setup slack +0.551 ns.

3 Model against the routed block
================================

The check times each model in a one-instance wrapper and the routed netlist
flat, with that corner's SPEF, under the same port constraints moved onto
the clock pins, the hand-off driving cells and loads and the chip's derates.
The first comparison of the base at slow, before any correction, is
summarized below in ps (model minus block, positive when the model has more
slack).

==========================  ===============  ===============
Ports                       Setup            Hold
==========================  ===============  ===============
sym\_, sts\_ (core_clk)     -0.7 to +0.4     -0.4 to +0.6
fb\_ (conv_clk)             +8.9             -9.9
dac\_ (conv_clk)            -10.4            +8.1
scan_in                     -42.3 to -0.3    +0.3 to +31.3
core_rst_n                  +1634.2          none
==========================  ===============  ===============

The converter ports and scan_in were traced to the chip's view of the port
nets. The chip drives the model's pin into the port net's whole capacitance
as one load. conv_clk's driving cell took 52.3 ps into the pin's 82 fF, and
45.3 ps into the routed net, and the net's sinks saw another transition, so
the clock reached the converter registers 9 ps later in the model. On
scan_in[7] the driving cell took 294.5 ps against 256.7 ps. A correction of
the pin capacitance alone could not match both delay and transition. On the
views as first extracted, taking out the driving cells' delay alone left up
to 2.6 ps of optimism at the converter ports and 6.4 ps on scan_in, and
adding the port net's wire to its first load left 5.3 and 19.0 ps, because
the transition at the loads changes the delay of the cells after them. The correction in the view scripts therefore
times the routed block a second time as the chip sees it, without driving
cells and with the delay and transition that they give at the model's pins,
and takes the difference of each port's slack and arrival and each clock's
sinks out of the model's arcs. Where the model still has more slack than
that view, the difference is added as margin. The writer's setup arcs of the
long scan_in nets were up to 27 ps optimistic against that view at slow.
Each correction is bounded by the drive and wire delays of the port nets
involved and 3 ps.

The reset ports are bounded by a path delay of one core_clk period that
ignores clock latency. The model's recovery arcs count from the clock pin, so
they took the clock tree's latency off, 1.6 ns at slow. That difference is
put back into the reset pins' arcs.

Two faults of the check were found on the way and fixed. The port slack was
first taken from the first path group returned, so the asynchronous group
hid a clock-gate enable check of scan_mode on the speed grade, 46.8 ps
tighter; the worst over every group is now taken. The minimum period was
first compared to within rounding, and the compact derivative's conv_clk
model kept 15.1 ps of clock reconvergence pessimism that the block's report
removes; the model may now exceed it by 20 ps, never fall below it.

The result of the release run for every level, mode and corner is listed
below in ps. No check of any run has a model more optimistic than its block.

======================  =====  ======  ======  ========  =========  ========  =========  =============================
Level                   Mode   Corner  Checks  Optimism  Pessimism  Port fix  Reset fix  Period
======================  =====  ======  ======  ========  =========  ========  =========  =============================
turtledove_exc          func   slow    333     0.0       2.4        64.3      1756.7     conv_clk +3.1, core_clk +2.7
                        func   typ     333     0.0       2.1        51.6      1138.4
                        func   fast    333     0.0       0.9        35.4      786.1
                        shift  slow    342     0.0       2.4        64.3      1906.3
                        shift  typ     342     0.0       2.1        51.6      1240.1
                        shift  fast    342     0.0       0.9        35.4      830.3
turtledove_exc_eco      func   slow    333     0.0       2.4        64.3      1757.2     conv_clk +3.1, core_clk +4.2
                        func   typ     333     0.0       2.0        51.6      1138.7
                        func   fast    333     0.0       1.0        35.4      786.3
                        shift  slow    342     0.0       2.4        64.3      1907.5
                        shift  typ     342     0.0       2.0        51.6      1231.1
                        shift  fast    342     0.0       1.0        35.4      832.1
turtledove_exc_eco2     func   slow    333     0.0       2.4        64.3      1757.3     conv_clk +3.1, core_clk +0.0
                        func   typ     333     0.0       2.1        51.5      1138.8
                        func   fast    333     0.0       1.0        35.4      786.4
                        shift  slow    342     0.0       2.4        64.3      1907.6
                        shift  typ     342     0.0       2.1        51.5      1230.3
                        shift  fast    342     0.0       1.0        35.4      832.2
turtledove_exc_compact  func   slow    333     0.0       3.9        100.1     1961.8     conv_clk +15.1, core_clk +4.5
                        func   typ     333     0.0       2.1        77.5      1296.8
                        func   fast    333     0.0       1.3        53.5      923.1
                        shift  slow    342     0.0       3.9        100.1     1874.9
                        shift  typ     342     0.0       2.1        77.5      1231.8
                        shift  fast    342     0.0       1.3        53.5      828.3
turtledove_exc_fast     func   slow    333     0.0       5.7        99.0      1908.8     conv_clk +2.2, core_clk +3.9
                        func   typ     333     0.0       1.4        73.5      1235.7
                        func   fast    333     0.0       1.5        50.8      854.8
                        shift  slow    342     0.0       5.7        99.0      1834.0
                        shift  typ     342     0.0       1.4        73.5      1169.0
                        shift  fast    342     0.0       1.5        50.8      798.4
turtledove_exc_mem      func   slow    333     0.0       4.7        74.8      1605.8     conv_clk +4.7, core_clk +4.8
                        func   typ     333     0.0       2.1        56.2      1023.6
                        func   fast    333     0.0       1.5        38.6      698.5
                        shift  slow    342     0.0       4.7        74.8      1640.4
                        shift  typ     342     0.0       2.1        56.2      1047.1
                        shift  fast    342     0.0       1.5        38.6      718.5
======================  =====  ======  ======  ========  =========  ========  =========  =============================

4 Abstract
==========

The abstract check compares the LEF with the routed GDS on each level: size
with the DEF's die and the GDS boundary, the 117 signal pins (18 on Metal2,
99 on Metal3) with the GDS pin shapes by layer, place and shape, the
TopMetal1 supply straps, and every shape of the flattened GDS on Metal1 to
TopMetal1 (13.7 million on the base's Metal1) against the obstructions and
pins. Its first run found all 117 signal pins under obstructions on every
level: write_abstract_lef -bloat_occupied_layers writes one rectangle over
the whole die on each layer. The router of the trial outline still routed to
them, so the trial counts a pin reached only where a wire meets a part of it
that no obstruction covers. The view scripts now cut every pin shape,
supply straps included, out of its layer's obstruction. Both checks then
pass on every level, with no GDS metal outside the obstructions and pins.

The trial outline places the block 30.24 um inside a frame, routes each pin
to the frame's edge on the pin's side on Metal2 to Metal5, and joins
TopMetal2 straps at 100 um from y = 50 um to the TopMetal1 pins with the
grid generator. 20.16 um was tried first, and the core snapped to 22.68 um,
which moved every strap 2.52 um off the feed points. The results are in the
integration notes, section 15.6: 117 of 117 nets routed with 0 violations
and every join at a feed point on all six levels.

5 Checks seen to fail
=====================

Each check was made to fail on a bad input, as listed below with its
message. ``make model-faults``, ``make sdc-faults`` and ``make
abstract-faults`` repeat the first six, and ``make signoff`` runs them on
the base.

=====================================  ============================================================
Bad input                              Message
=====================================  ============================================================
fast model written with the slow       FAIL func fast core_clk: minimum period 8.930 ns in the
corner loaded beside it                model, 3.77 ns on the block
model written without the derates      fb_i[0] conv_clk setup writer: +42.7 ps, beyond the 18 ps
                                       that its cause can explain
the block's own functional SDC         the block's own functional SDC fails the stand-alone test
handed over                            as it must
SDC without the status output budgets  16 unconstrained endpoints
abstract with conv_rst_n moved 5 um    FAIL signal pin conv_rst_n on Metal3: LEF (2535.120,
                                       390.880) ..., GDS (2535.120, 385.880) ...
abstract with conv_rst_n under an      FAIL signal pin conv_rst_n on Metal3: OBS covers 100% of
obstruction                            it, and FAIL unreached pin in the trial outline
compact feed points on the base        FAIL VDD has 627 joined points against 540 feed points
VDD strap moved 1 um                   FAIL supply pin VDD shape ... is no TopMetal1 strap of the
                                       GDS
Metal4 obstruction removed             FAIL Metal4: 1057151.734 um2 of the GDS lie outside the
                                       LEF OBS and pins
=====================================  ============================================================

A model written with the driving cells kept did not fail, because it equals
the model written without them (section 2). No bad input was found that
makes the router report a DRC violation in the trial: a moved pin stopped it
with DRT-0073 or was mended. The trial cross-checks the router's violation
count against its report and fails if they differ.

6 Release run
=============

The first release attempt (run 59, ``make signoff THREADS=8`` in a clean
clone of ``73bddb2``) stopped after 60 s. The rule that writes each mode's SDC
named the views' parasitics before they were defined in the makefile, so in a
build with no SPEF yet the SDC step ran first and found none:

::

  [ERROR STA-1640] cannot read build/flow/views/turtledove_exc_slow.spef: No such file or directory

The working tree had the SPEF from earlier runs, so it had not shown. The
rules of each mode and model run are now defined at the end of the file, and
a clean clone of the base was built to its views and view checks before the
next attempt (3 min 35 s, all passing). The second attempt (run 60, on
``682d986``) was stopped by hand after about four minutes, still in
synthesis and layout, to take in the stand-alone SDC check's derived limit
(``d107795``), so that the release commit holds the final checks.

The release run (run 61) is ``make signoff THREADS=8`` in a clean clone of
``d107795`` under /work, build/ linked to a new empty folder, with an empty
HOME and the lock compared (LOCK PASS). It rebuilt the six levels from the
sources to GDS, pictures and views, judged them with ``signoff run
--release`` three at a time on four cores each, and ran the own checks of
all six, the view checks among them and the faults on the base, in
63 min 56 s. Every level ended SIGNOFF PASS and every own check passed:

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

The routed DEFs of the clone equal release 1.5's on every level:
e3070b36... (turtledove_exc), 1e927965... (turtledove_exc_eco), 16dd053e...
(turtledove_exc_eco2), 71375c20... (turtledove_exc_compact), 78755017...
(turtledove_exc_fast) and baa9d9cf... (turtledove_exc_mem). The sign-off
figures equal the record runs' in runs/signoff.csv. In the view checks, every
model check passed (section 3), the hand-off SDC gave the block's own worst
slacks within its limit in all 36 runs (largest difference 4.9 ps, on the
compact derivative at fast, against a limit of 10.3 ps), and the abstract
check and the trial outline passed on all six levels. The faults on the base
failed as they must:

::

  model-faults: corners failed in the check: FAIL func fast core_clk: minimum period 8.930 ns in the model, 3.77 ns on the block
  model-faults: derates failed in the correction: fb_i[0] conv_clk setup writer: +42.7 ps, beyond the 18 ps that its cause can explain
  sdc-faults: the block's own functional SDC fails the stand-alone test as it must
  sdc-faults: an SDC without the status budgets fails as it must (16 unconstrained endpoints)
  abstract faults: the moved and the covered pin fail as expected

7 CI
====

CI (``.ci/run``, which calls ``make ci``) ran on a clean clone of
``3b8c751`` under /work, with build/ linked to a new empty folder, an empty
HOME and THREADS=4, on a machine that ran nothing else, after the release
run. That commit adds to the release commit only the CI script's install of
the SAT solver and the layout database's Python package where they are
missing, which the layout steps check for. It passed 23 steps in 14 min 40 s
(functions step 491 s). No results of earlier runs were present. The view
checks do not run in CI, which stops at placement; they run in
``make signoff``.

8 Not checked
=============

- The models are exact only for the hand-off driving cells. A chip driver of
  another strength changes each port's correction.
- The check compares each port's worst slack on each clock, not every path,
  and not the models' slew and capacitance limits or their conditional arcs.
- The abstract's antenna figures are the writer's and are not compared with
  the GDS.
- The trial outline routes only the block's own pins.
- The hand-off parasitics follow sign-off's corners and via resistance, but
  are extracted by the flow, not by sign-off. The views' worst setup slack of
  each level differs from its sign-off run's (base +0.551 ns against
  +0.573 ns, compact +0.064 ns against +0.174 ns).
