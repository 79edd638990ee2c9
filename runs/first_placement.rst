..
   ------------------------------------------------------------------------------
   first_placement.rst    floorplan, grid and placement of the full RTL
   ------------------------------------------------------------------------------

######################################
turtledove_exc first placement record
######################################

1 Run
=====

The flat netlist of the first synthesis record was taken through floorplan,
scan swap, power grid, global placement, repair and detailed placement with
``make place timing check``, on 8 threads, in under a minute. Timing was then
reported at the slow corner in both modes, from placement parasitics with ideal
clocks. No clock tree was built and nothing was routed.

2 Floorplan
===========

The outline follows from the netlist's own area at 53% utilization and a core
of 1.3:1, as listed below.

=======================  ==========================
Figure                   Value
=======================  ==========================
die                      2545.44 x 1965.60 um
core                     2525.28 x 1942.92 um
standard-cell area       735,302 um2
macro area               1,864,042 um2
utilization              52.98%
core aspect              1.300
=======================  ==========================

The SRAMs were found by master and instance name and placed as listed below
(lower-left corners in um). Each pin edge faces a logic channel.

===========  =========  =========  ===========  ===========================
SRAM         x          y          Orientation  Pins face
===========  =========  =========  ===========  ===========================
buf0_ram0    10.08      1614.06    R0           channel A (south)
buf0_ram1    874.56     1614.06    R0           channel A (south)
buf1_ram0    10.08      808.92     MX           channel A (north)
buf1_ram1    874.56     808.92     MX           channel A (north)
buf2_ram0    10.08      158.76     MX           channel B (north)
buf2_ram1    874.56     158.76     MX           channel B (north)
ref_ram      2118.72    1614.06    R0           loop region (south)
fb_ram       2118.72    11.34      MX           loop region (north)
===========  =========  =========  ===========  ===========================

Channel A is 469 um high, channel B 314 um and the south strip 147 um. The
column gap is 80 um, of which 60 um hold rows under a 40% placement blockage.
The streams and core_rst_n enter on the west edge, core_clk at the southwest
corner, the converter ports and conv_clk in the middle of the east edge between
the capture SRAMs, and the scan ports on the south edge west of fb_ram.

3 Power grid and scan swap
==========================

The Metal1 rails join TopMetal1 straps (2.2 um at a 75.6 um pitch, the block's
supply pins) through via stacks. Metal5 straps (2.0 um at a 25 um pitch) cross
the SRAMs' Metal4 supply pins and join the TopMetal1 straps above them. Both
supply nets passed the grid's connectivity check, with every SRAM pin
(VDD!, VDDARRAY! and VSS!) reached.

A first grid also had Metal5 straps over the logic. They run parallel to the
rails and meet them nowhere, and the grid generator failed on 73 rail areas
that it could not join to them. Over the logic the straps were dropped, and the
rails now reach TopMetal1 directly.

All 7,312 flops were replaced by scan flops (7,276 sg13g2_sdfrbpq_1 and 36
sg13g2_sdfrbpq_2). Their scan enables are on scan_en and their scan inputs on
their own outputs until the chains are stitched. The swap adds about
106,000 um2, which raises utilization from 52.98% to 55.1%.

4 Placement
===========

The placement density was set from the logic's share of the rows, not from the
core's utilization, as listed below.

=========================  ==========================
Figure                     Value
=========================  ==========================
row area                   2,896,599 um2
cell area at placement     841,437 um2
logic density              0.290
placement density          0.390 (logic + 0.10)
final overflow             0.10
instances after repair     54,314 (46,650 from synthesis)
utilization after repair   56.46%
=========================  ==========================

Repair buffered the ports, split nets over the fanout limit of 8 and sized
cells for setup. Before repair one endpoint missed setup by 0.086 ns (scan_en
into a scan enable, timed at the functional period in the layout's
constraints), and after it setup was met everywhere.

5 Timing
========

Placed timing at slow_1p08V_125C is listed below for both modes. Hold is shown
before the clock tree, with ideal clocks.

=======  ==========  ==========  =========  ==========  ===================
Mode     Setup WNS   Setup TNS   Hold WNS   Hold TNS    Hold endpoints
=======  ==========  ==========  =========  ==========  ===================
func     +0.894 ns   0           -0.534 ns  -78.09 ns   262, all SRAM pins
shift    +2.579 ns   0           -0.534 ns  -78.11 ns   262, all SRAM pins
=======  ==========  ==========  =========  ==========  ===================

The worst functional path runs inside the IFFT datapath::

    Startpoint: u_frame_buffer.u_ifft.pass[0]$_DFFE_PP0P_
    Endpoint: u_frame_buffer.u_ifft.u_datapath.operand[2][15]$_DFF_P_
                                         8.832   data required time
                                        -7.938   data arrival time
                                         0.894   slack (MET)

The next are in the predistorter's products and the adaptation capture, all
within 20 ps of it. The crossings (bound 9.7 ns) have 6.45 ns left, the
synchronized reset reaches every register with 4.16 ns left, and the feedback
inputs have 16.5 ns. In shift mode the worst path is core_rst_n through the
scan bypass into the adaptation loop's registers, 2.579 ns inside its 9.7 ns
bound, and scan_en reaches every scan enable with 19.7 ns left.

Every hold miss is at an SRAM data, mask or address input (1.05 ns of input
hold at slow). These are left to the clock-tree stage, which places the SRAM
clocks early and adds delay cells where hold is still short.

6 Checks
========

The floorplan check passed on the floorplan and on the placed design. Run on a
copy of the placed design with buf1_ram0 turned to R180 and one cell moved into
a halo, it failed as it should::

    FAIL u_frame_buffer.buf1_ram0.u_macro is placed R180, only R0 and MX are planned
    FAIL u_frame_buffer.buf1_ram0.u_macro lies outside the core
    FAIL buf1_ram0 is R180, MX planned
    FAIL _39658_ lies within the keep-out of u_frame_buffer.buf1_ram1.u_macro

A copy with one cell's VDD pin disconnected failed with "1 supply pins are not
connected". A constraint file with a misspelt port and only one clock stopped
the layout session on its 311 unclocked registers, and its log held the
unknown-name warning on which the Makefile stops a stage.

The early sign-off run (``make early``) passed lock, sdc, constrained and
exceptions on the placed DEF in both modes, with 49,208 timed endpoints and 9
exceptions. It notes that the reset ports are timed by their maximum delay
alone, which is as intended.

7 Open items
============

Scan chains are not stitched, so the chain count is not checked. No clock tree, global route or congestion estimate
was run, no fast corner was timed, and the placed netlist was not proved
equivalent to the RTL (repair rebuilt some logic cones). The RTL was still
changing during the run, and the figures above belong to that snapshot.
