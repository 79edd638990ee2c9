..
   ------------------------------------------------------------------------------
   handoff.rst    hand-off views of turtledove_exc
   ------------------------------------------------------------------------------

##############################
turtledove_exc hand-off record
##############################

1 Views
=======

turtledove_exc is handed to the chip as a hardened block with the views listed
below. ``make views`` writes them from the routed database
``build/flow/route/turtledove_exc.odb`` into ``build/flow/views`` (the make
variable ``VIEWS_DIR``), and ``make signoff`` builds them on the way to the
full sign-off run.

================================  ===============================================
File                              Contents
================================  ===============================================
``turtledove_exc.lef``            LEF abstract, 2535.84 x 1958.04 um, 117 signal
                                  pins on Metal2 and Metal3, VDD and VSS on
                                  TopMetal1
``turtledove_exc_slow.lib``       timing model at slow_1p08V_125C
``turtledove_exc_typ.lib``        timing model at typ_1p20V_25C
``turtledove_exc_fast.lib``       timing model at fast_1p32V_m40C
``turtledove_exc_<corner>.spef``  routed parasitics, one file a corner
``turtledove_exc.v``              netlist without fill cells, 55,907 instances
``turtledove_exc.pg.v``           netlist with fill cells and supply
                                  connections, 214,200 instances
``turtledove_exc.gds``            merged layout, copied from ``build/flow/final``
``sdc/func.sdc``                  functional constraints, with the three files
                                  that it sources
================================  ===============================================

The abstract closes every layer up to TopMetal1 over the whole block, so the
chip routes across it on TopMetal2 and joins the block's TopMetal1 supply
straps (75.6 um pitch) from there. The pins carry the antenna areas of their
routed nets. The block has no tap cells, so the physical netlist differs from
the logical one by the 158,293 fill cells and the supply pins.
``sdc/func.sdc`` sources the sign-off package's ``sdc.tcl`` for its port
budgets, which the chip must have too.

2 Corners
=========

Each timing model and its SPEF are written in a session of their own with one
corner loaded, from the libraries below. The platform's extraction rules
(``IHP_rcx_patterns.rules``) hold a single model, so the three SPEF files are
the same nominal extraction that the route stage uses, and they differed only
in the last digit of a few values between sessions.

======  ==============================  ===============================
Corner  Standard cells                  SRAMs
======  ==============================  ===============================
slow    sg13g2_stdcell_slow_1p08V_125C  RM_IHPSG13_1P_*_slow_1p08V_125C
typ     sg13g2_stdcell_typ_1p20V_25C    RM_IHPSG13_1P_*_typ_1p20V_25C
fast    sg13g2_stdcell_fast_1p32V_m40C  RM_IHPSG13_1P_*_fast_1p32V_m55C
======  ==============================  ===============================

The models are written from a copy of the functional constraints without the
``set_driving_cell`` lines, which make derives into ``VIEWS_DIR/work/sdc`` and
fails if any such line is left. A fast model written from ``func.sdc`` with its
drivers came out identical, so the drivers did not reach the arcs in this
layout tool. The layout tool warns that a model leaves out exceptions given
with ``-through`` or ``-to``. In these constraints those are the register to
register crossing bounds, which lie inside the block.

3 Checks
========

``make views`` ends by reading the views back in a fresh session. The
technology LEF and the abstract are read, and the abstract must hold the
design's macro with VDD and VSS pins that have TopMetal1 shapes. Each Liberty
file is read with ``read_liberty``, and its pins must match the abstract's
signal pins. Every clock figure of the models must fall from slow to typ to
fast. The figures are listed below as the largest value in each model, in ns.

=============================  ======  =====  =====
Figure                         slow    typ    fast
=============================  ======  =====  =====
clock to output, core_clk      5.373   3.478  2.328
clock to output, conv_clk      3.554   2.290  1.522
minimum period, core_clk       8.931   5.705  3.824
minimum period, conv_clk       6.868   4.647  3.376
clock tree path, core_clk      2.181   1.462  1.046
clock tree path, conv_clk      0.907   0.619  0.445
=============================  ======  =====  =====

The sessions that write the models also report the worst slack on extracted
wires. The route stage's figures, which come from the layout constraints with
scan released and the drivers in place, are given beside them.

======  ============  ==========  ==============  ==============
Corner  Setup (ns)    Hold (ns)   Route setup     Route hold
======  ============  ==========  ==============  ==============
slow    0.515         0.270       0.485           0.270
typ     2.183         0.173       -               -
fast    3.150         0.113       3.140           0.113
======  ============  ==========  ==============  ==============

Both netlists were read and linked against the kit's LEFs and the slow
libraries. The check was seen to fail on three bad inputs:

* A fast model written with the slow and fast corners loaded together kept its
  clock-to-output but took the slow minimum periods, and the check failed with
  ``minimum_period core_clk at fast (8.93056 ns) is not below typ (5.70525 ns)``
  and the same line for conv_clk.
* An abstract with the VDD pin removed failed with ``LEF abstract has no supply
  pin VDD``.
* A ``set_driving_cell`` inside a loop, which the line filter cannot remove,
  stopped the derived constraints.

4 Sign-off target
=================

``make signoff`` builds the targets ``gds``, ``picture`` and ``views`` from
whatever is missing, down to synthesis on a clean checkout. It then runs
``signoff run signoff/turtledove_exc.toml --out build/signoff/turtledove_exc``
once, logs it to ``build/signoff/turtledove_exc.log`` and runs ``make -k
own-checks``. The target fails unless the last verdict line reads SIGNOFF PASS
or SIGNOFF OPEN and every own check passes. ``make -n -B signoff`` listed
synthesis, the eight layout stages and both stage checks, the GDS merge, the
picture, the view steps and the view check, the sign-off run and the five
own checks, in that order. The verdict logic was tried on test logs with
PASS, OPEN, FAIL, ERROR and no verdict line.

5 Open points
=============

The views were written into a scratch folder (``VIEWS_DIR``) from a copy of
the routed database and GDS, taken while the route stage was being run again,
so they belong to that copy and not to a later layout. The full view build
took 25 s on 4 threads. ``make signoff`` itself was not run, and nothing was
written to ``build/flow/views``. The abstract has not been placed or routed in
a chip, and the GDS copy was not compared against the abstract.
