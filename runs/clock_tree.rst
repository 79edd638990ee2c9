..
   ------------------------------------------------------------------------------
   clock_tree.rst    core_clk trunk, trees and post-tree repair
   ------------------------------------------------------------------------------

##################################
turtledove_exc clock tree record
##################################

1 Run
=====

The stitched placement was taken through the clock-tree stage with
``make cts`` on 8 threads, which takes about 40 s. Slack was read at
slow_1p08V_125C and fast_1p32V_m40C from placement parasitics, with the layout
constraints read again once the tree was built, so that the port budgets count
from the mean register arrival. The floorplan is the one with the 200 um SRAM
column gap described in the turtledove_exc route record, section 3.

2 Trunk
=======

core_clk enters at the southwest pin. A root buffer beside the pin drives one
spine buffer in the south strip, which drives the central tap in the centre
region. At the central tap one driver for each region feeds that region's tap.
The 13 trunk cells are sg13g2_buf_16, placed by the script and held fixed, and
the trunk nets carry a rule of double width and spacing on Metal4 and Metal5.
Each tap stands at the centroid of its sinks, as listed below.

=========  ==================  =====  ====================================
Region     Tap (um)            Sinks  Contents
=========  ==================  =====  ====================================
channel_a  1058.91, 1365.22    994    buf0 and buf1 ports, IFFT engine
channel_b  1406.51, 641.71     602    buf2 ports, stream_in, pn_header
centre     1941.35, 1197.63    665    shaping filters
east       2216.21, 1096.96    419    loop, tables, predistorter
south      1632.72, 34.02      2      core reset synchronizer
=========  ==================  =====  ====================================

With repeaters every 700 um the clock first reached the taps 1.43 to 1.61 ns
after the pin. With one spine buffer and none on the branches it reaches them
after 1.09 to 1.28 ns at slow.

3 Trees below the taps
======================

The tree builder works from the clock ports and leaves the trunk alone. Its
clusters hold at most six sinks everywhere, which covers the loop and control
regions, and no clock net drives more than 8 pins. Gated branches are balanced
against the rest of each tree. The first run listed the tap nets and every
gated net as the nets to build. The gated branches were then not balanced, and
the tree read 3.61 ns of insertion and 2.01 ns of skew.

The trees below the taps differ in depth. The script adds buffers after a tap
while they bring that region's mean arrival nearer the latest region's. Only
the south strip, with two sinks, needed them (7 buffers, mean below its tap
1.038 ns against 1.915 ns in the centre).

4 SRAM clocks
=============

The SRAM clock pins are taken off the clock net before the tree is built. Each
is then joined to the net of its region's tree whose arrival comes nearest
0.25 ns ahead of the region's mean register arrival, among the nets with room
under the fanout limit. The arrivals at slow are listed below.

=========  =========  ============  ==========  =======
SRAM       Region     Region mean   SRAM clock  Lead
=========  =========  ============  ==========  =======
buf0_ram0  channel_a  1.849 ns      1.693 ns    0.16
buf0_ram1  channel_a  1.848 ns      1.688 ns    0.16
buf1_ram0  channel_a  1.848 ns      1.712 ns    0.14
buf1_ram1  channel_a  1.847 ns      1.683 ns    0.16
buf2_ram0  channel_b  1.899 ns      1.927 ns    -0.03
buf2_ram1  channel_b  1.898 ns      1.717 ns    0.18
ref_ram    east       1.912 ns      1.740 ns    0.17
fb_ram     east       1.914 ns      1.798 ns    0.12
=========  =========  ============  ==========  =======

The choice weighs the miss of the target against the reach from the pin to the
net's loads, and for buf2_ram0 it took a leaf net 0.03 ns late. All leads stay
within the 0.3 ns that the skew budget allows.

5 Insertion and skew
====================

Insertion and skew are taken from the late arrivals at slow_1p08V_125C over the
6,745 register clock pins and the 8 SRAM clock pins of core_clk, as listed
below. The limits are 2.7 ns and 0.6 ns.

=========================  =================  ====================
Figure                     After the tree     After routing
                           (placement)        (extracted)
=========================  =================  ====================
core_clk insertion         2.059 ns           1.800 ns
core_clk earliest arrival  1.683 ns           1.459 ns
core_clk skew              0.376 ns           0.341 ns
conv_clk insertion         0.753 ns           0.683 ns
conv_clk skew              0.020 ns           0.069 ns
=========================  =================  ====================

The earliest sink after the tree is buf1_ram1's clock pin.

6 Post-tree repair
==================

This section is the report that finding R1 of the turtledove_exc design
review (section 1) asks for. After the tree, setup was repaired and then hold
with a margin of 0.1 ns, both corners loaded at once, followed by detailed
placement. The worst slacks at the SRAM pins are listed below, before and after
the repair (ns).

=============  ======  ================  ================  ================  ================
Pins           Corner  Setup before      Hold before       Setup after       Hold after
=============  ======  ================  ================  ================  ================
A_DIN          slow    7.067             -0.525            6.415             0.183
A_BM           slow    6.727             -0.605            6.385             0.247
A_ADDR         slow    7.224             -0.362            6.427             0.275
A_MEN          slow    5.213             0.135             5.278             0.325
A_WEN          slow    6.849             -0.109            6.525             0.374
A_REN          slow    7.318             -0.125            6.738             0.367
from A_DOUT    slow    0.638                               0.633
A_DIN          fast    8.414             -0.227            8.097             0.101
A_BM           fast    8.182             -0.255            8.053             0.109
A_ADDR         fast    8.497             -0.167            8.156             0.100
A_MEN          fast    7.640             0.009             7.662             0.111
A_WEN          fast    8.363             -0.080            8.246             0.101
A_REN          fast    8.529             -0.100            8.303             0.112
from A_DOUT    fast    6.022                               6.021
=============  ======  ================  ================  ================  ================

Before the repair 2,002 endpoints missed hold. The worst, by 1.727 ns at slow,
was the scan input of the first flop of chain 0
(``u_frame_buffer.u_ifft.u_datapath.held2_re[5]``), which scan_in[0] reaches
under a budget counted from the clock pin.

Hold repair added 570 delay cells, and setup repair 18 more. Over the whole
design the worst slacks after repair are +0.075 ns setup at slow and
+0.100 ns hold at fast, with no endpoint missing. The read path from A_DOUT is
the closest setup path at the SRAMs (0.633 ns at slow). After routing the SRAM
inputs keep at least 0.113 ns of hold at fast by the layout's own extraction,
and sign-off reads them in the turtledove_exc route record, section 5.

In shift mode every port is timed against the clock pin, so the stream inputs
need about an insertion delay of data path for hold. The layout constraints
budget them against the mean arrival and never asked for it, and the first
sign-off run on the routed layout failed 78 shift-mode hold endpoints at slow
(sts_ready to ``u_control.spare_valid`` by 0.861 ns). Once the tree is built,
the layout constraints now hold the stream inputs' minimum delay to the clock
pin as well. A first attempt that repaired hold under the shift constraints
stacked three delay chains on one input path and broke functional setup by
3.31 ns.

7 Not checked
=============

The clock nets' slew and the sign-off clock checks are judged on the routed
layout (turtledove_exc route record, section 5). The trunk's rule of double
width and spacing was not measured in the routed wires beyond the router's own
checks.