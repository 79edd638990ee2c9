..
   ------------------------------------------------------------------------------
   port_hold_ir.rst    port budgets, hold by class and IR drop per rail
   ------------------------------------------------------------------------------

##########################################
turtledove_exc ports, hold and IR record
##########################################

1 Run
=====

turtledove_exc is timed in two modes, func at 9.708 ns (core_clk) and
33.068 ns (conv_clk), and shift at 40 ns on both clocks. The figures below come
from the clean-clone sign-off run of commit ``03240b4``, a full ``signoff run``
in a fresh clone of that commit on the routed DEF of checksum
``d885ff9bee8198a5766da82fda6a16f1``, which ended SIGNOFF PASS. They were
produced by ``make reports THREADS=4`` on that run's layout, parasitics and IR
outputs, with one corner in each session, as the adaptation loop record
describes in its section 1. That section also holds the cross-check against
sign-off's own reports (0.0942 ns against 0.0940 ns).

The scripts are ``flow/reports/port_timing.tcl``,
``flow/reports/hold_classes.tcl`` and ``flow/reports/ir_summary.py``, and
``flow/reports.mk`` runs them.

2 Port budgets
==============

Each interface's worst path at slow_1p08V_125C and fast_1p32V_m40C is given
with the budget it was timed against. Every hold check uses an input or output
delay of 0 ns. The symbol and status streams count their budgets from the
mean core_clk arrival at the registers (2.112 ns late and 1.911 ns early at
slow, 0.972 ns and 0.880 ns at fast), and the other interfaces from the clock
pin. A dash marks a check that the mode's SDC removes, by case analysis on
scan_en and scan_mode or by the false hold path from the reset ports.

The func mode slacks are listed below, in ns.

==============================  ====================  ========  ========  =======  =======
Interface                       Budget                Setup     Setup     Hold     Hold
                                                      slow      fast      slow     fast
==============================  ====================  ========  ========  =======  =======
sym\_ inputs                    4.4                   +0.512    +3.203    +2.606   +1.062
sym_ready                       4.4                   +2.708    +4.197    +1.598   +0.516
sts_ready                       3.9                   +0.648    +3.549    +2.984   +1.178
sts\_ outputs                   3.9                   +3.065    +4.637    +1.395   +0.459
dac\_ outputs                   13.2                  +17.012   +18.128   +1.183   +0.477
fb\_ inputs                     14.9                  +15.962   +16.703   +0.493   +0.148
scan_in                         3.883 (conv 13.227)   +3.498    +4.806    +0.885   +0.232
scan_out                        3.883 (conv 13.227)   +1.877    +3.983    +2.708   +1.149
scan_en, scan_mode              held at 0             -         -         -        -
core_rst_n, conv_rst_n          max delay 9.7         +6.964    +8.672    -        -
==============================  ====================  ========  ========  =======  =======

In shift mode every port has 16.0 ns (40% of the period) against its clock
pin, and the slacks are listed below, in ns.

==============================  ====================  ========  ========  =======  =======
Interface                       Budget                Setup     Setup     Hold     Hold
                                                      slow      fast      slow     fast
==============================  ====================  ========  ========  =======  =======
sym\_ inputs                    16.0                  +21.316   +22.867   +0.696   +0.182
sym_ready                       16.0                  +19.428   +21.977   +3.648   +1.456
sts_ready                       16.0                  +20.952   +22.713   +1.074   +0.298
sts\_ outputs                   16.0                  +19.285   +21.917   +3.445   +1.399
dac\_ outputs                   16.0                  +21.144   +22.260   +1.183   +0.477
fb\_ inputs                     16.0                  +21.794   +22.535   +0.493   +0.148
scan_in                         16.0                  +21.673   +22.981   +0.885   +0.232
scan_out                        16.0                  +20.052   +22.159   +2.708   +1.149
scan_en                         16.0                  +18.777   +21.945   +1.135   +0.317
scan_mode                       held at 1             -         -         -        -
core_rst_n, conv_rst_n          max delay 9.7         +2.020    +6.703    -        -
==============================  ====================  ========  ========  =======  =======

The tightest budget is the symbol input in func mode, with 0.512 ns of setup
slack at slow from ``sym_data[0]`` into ``u_stream_in.slot[0]``. In shift mode
the reset ports reach the table clock gates directly, which leaves them
2.020 ns inside the 9.7 ns bound.

3 Hold by class
===============

Each timed endpoint of a mode is put in one class by its pin, and then by the
start of its worst path. SCD and SCE pins are the scan shift and scan enable
classes, macro pins the SRAM inputs, GATE and SCE pins of the clock gates the
clock-gate enables, and RESET_B pins the reset removal class. The rest are
port paths where the worst path starts or ends at a port, and register paths
otherwise. The classes at fast_1p32V_m40C are listed below.

====================  =========  =======  ===========  =========  =======  ===========
Class                 func                             shift
--------------------  -------------------------------  -------------------------------
\                     Endpoints  Worst    Under 0.1    Endpoints  Worst    Under 0.1
                                 (ns)     ns                      (ns)     ns
====================  =========  =======  ===========  =========  =======  ===========
scan shift (SCD)      7,056      +0.128   0            7,056      +0.128   0
scan enable (SCE)     none                             7,056      +0.317   0
SRAM inputs           936        +0.094   1            936        +0.094   1
ports                 79         +0.148   0            139        +0.148   0
register to register  6,999      +0.137   0            6,939      +0.137   0
clock-gate enables    85         +0.466   0            170        +0.466   0
reset removal         4,968      +0.350   0            none
all                   20,123     +0.094   1            22,296     +0.094   1
====================  =========  =======  ===========  =========  =======  ===========

The one endpoint under 0.1 ns in both modes is
``u_frame_buffer.buf0_ram1.u_macro/A_DIN[6]``, from
``u_frame_buffer.pin_data[0][6]``, at 0.094 ns. Note that the SCD pins are
timed in func mode as well, because holding scan_en low does not disable the
flip-flops' SCD hold check. scan_en has no SCE check in func, where it is held
low, and the reset ports have no removal check in shift, where their hold is a
false path.

4 ECO region
============

The ECO adds about 100 gates and five flip-flops beside the loop and the
control registers. The worst hold slack of the endpoints in that region at
fast_1p32V_m40C is listed below. func and shift gave the same figures.

======================================  =========  =======  ===========
Part                                    Endpoints  Worst    Under 0.1
                                                   (ns)     ns
======================================  =========  =======  ===========
loop registers (u_adapt_engine.u_loop)  891        +0.136   0
table entries                           4,608      +0.131   0
table write enables (gate GATE pins)    64         +0.580   0
control registers (u_control)           708        +0.151   0
region                                  6,271      +0.131   0
======================================  =========  =======  ===========

The region's worst hold slack is 0.131 ns, on the SCD pin of
``g_entry[26].value0[6]``, so it is above 0.05 ns. The write enables, which the
guard will gate, keep 0.580 ns.

5 IR drop
=========

Sign-off solves the static IR drop of each rail at the typical supply of
1.20 V, with the workload power of 37.2 mW. The worst drop per rail is
listed below.

=====  ==========  ========  ===========  ==========  ===================================
Rail   Worst drop  Mean      Of 1.20 V    Of 1.08 V   Worst node (instance, Metal1, um)
       (mV)        (mV)      (%)          (%)
=====  ==========  ========  ===========  ==========  ===================================
VDD    0.764       0.103     0.064        0.071       FILLER_257_4010 at (1936.8, 982.8)
VSS    0.890       0.102     0.074        0.082       FILLER_208_1991 at (966.0, 797.6)
=====  ==========  ========  ===========  ==========  ===================================

The worst VDD node lies inside the adaptation loop's region, and the worst VSS
node in the channel between the frame buffer's two SRAM columns. Both rails
stay far inside the 3% limit.

6 Not checked
=============

The typical corner was not reported, and hold by class was taken at the fast
corner alone. Each class gives the worst path of each endpoint only, so a
second path into an endpoint is not classed on its own. The ECO region counts
endpoints inside it and not paths that start there and end outside. IR drop is
the static figure at 1.20 V, and dynamic drop was not analysed.
