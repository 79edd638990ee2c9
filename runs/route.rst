..
   ------------------------------------------------------------------------------
   route.rst    scan stitching, routing and GDS of turtledove_exc
   ------------------------------------------------------------------------------

#############################
turtledove_exc route record
#############################

1 Run
=====

The design was taken from the RTL through synthesis, placement, scan
stitching, the clock tree, global route, detailed route and the GDS merge with
``make gds picture`` on 8 threads in under 2 minutes. The stages from
stitching to GDS take about 90 s, of which detailed routing takes 19 s. Two
runs on the same RTL gave the same routed DEF. The die is 2535.84 x 1958.04 um.
The clock tree is described in the turtledove_exc clock tree record, and the
layout is pictured in ``runs/layout.jpg``. The RTL was still changing during
the work, and the figures below belong to the last run.

2 Scan chains
=============

The chains were stitched by location after placement. Each domain is cut into
strips of equal flop count from west to east, and each chain runs north through
the western half of its strip and back south through the eastern half. The
chains are listed below with the Manhattan length between successive flops.

=====  ========  =====  =========
Chain  Clock     Flops  Length
=====  ========  =====  =========
0      core_clk  964    24,070 um
1      core_clk  963    25,262 um
2      core_clk  964    23,592 um
3      core_clk  963    23,628 um
4      core_clk  964    23,917 um
5      core_clk  963    24,452 um
6      core_clk  964    21,592 um
7      conv_clk  311    10,752 um
=====  ========  =====  =========

Each of the 21 synchronizer first stages is followed in its chain by its own
second stage, so no chain ends or branches at a first stage. Every chain ends
on a flop with a reset that belongs to no synchronizer, because scan_out shows
the last flop in operation, and chains 0 and 1 had first ended on data flops
whose outputs stay unknown after reset. The scan_out ties were removed. The
order is written to ``build/flow/stitch/chains.txt``. The scan_en tree has
1,557 buffers and inverters for its 7,141 loads, with a fanout of 8 at most.

3 Column gap
============

The first global route, on the floorplan with an 80 um SRAM column gap,
overflowed in the gap and in the 10 um margin at the west end of the middle
buffer row. Every wire between channel A and channel B crosses that row there,
because only Metal2 and Metal4 run north and south and both are blocked over
the SRAMs. Repair at global route then missed setup by 1.46 ns on the detours.
The gap and the layer adjustments were judged at global route, as listed below.

=====  =======================  ============  ==============  =============
Gap    Adjustment               Overflow      Tightest gcell  Die over 100%
       (Metal2, Metal3, above)
=====  =======================  ============  ==============  =============
80     0.65, 0.5, 0.15          7,879 tracks  135%            0.9%
80     0, 0, 0                  0             132%            1.1%
160    0.3, 0.3, 0.15           1 track       104%            0.0%
200    0.65, 0.5, 0.15          5 tracks      96%             0.0%
200    0.4, 0.3, 0.15           0             104%            0.0%
200    0.3, 0.2, 0.15           0             105%            0.0%
=====  =======================  ============  ==============  =============

The flow now uses a gap of 200 um. Two SRAMs and the gap take 1,769 um of the
width, and the shaping region between the SRAM columns is 120 um narrower. The
last lines of the table come from two RTL versions. On the later one the
adjustments of 0.4 and 0.3 left one track over on one gcell edge, so Metal2
and Metal3 were eased to 0.3 and 0.2.

4 Stages
========

Slack is taken at slow_1p08V_125C for setup and at both corners for hold, from
placement parasitics up to the tree, global routes at global route, and
extraction with the platform's rules after detailed routing. The results are
listed below.

===========================  ==========  ========  ================  ========  ====  ==============
Stage                        Setup WNS   TNS       Hold WNS          Overflow  DRC   Cell area
                                                   (slow / fast)
===========================  ==========  ========  ================  ========  ====  ==============
place (ideal clocks)         0.00 ns     0         not timed                         2,738,472 um2
tree, after repair           +0.075 ns   0         +0.183 / +0.100                   2,768,145 um2
global route                 +0.713 ns   0         -0.081 / -0.103   0               2,768,145 um2
global route, after repair   +0.602 ns   0         +0.332 / +0.142   1 track         2,775,477 um2
detailed route               +0.485 ns   0         +0.270 / +0.113   0         0     2,775,590 um2
===========================  ==========  ========  ================  ========  ====  ==============

Repair at global route added 326 buffers for slew and load, and 478 delay
cells under a hold margin of 0.15 ns. Its incremental update of the routes
left one gcell edge one track over the derated capacity, with free tracks on
the layer, and the router cleared it. Routing moves clock arrivals by tens of
picoseconds, so hold is repaired once more on the extracted wires with a
margin of 0.05 ns. That step added 9 delay cells and resized 5 cells, and
the 15 nets that it touched were routed again. The router left no violation
after its second pass, from 17,780 after the first, and cured 239 antenna
violations on the way. check_antennas found none afterwards. The routed
netlist has 55,899 cells without fill, against 45,622 from synthesis, among
them 1,956 clock cells and 1,089 delay cells. The signal wire is 4.01 m long.

5 Sign-off timing
=================

The sign-off checks slack, electrical and clocks were run on the routed DEF
with ``signoff run signoff/turtledove_exc.toml --only slack,electrical,clocks``
in about 6 minutes. The first run, on an earlier RTL, failed slack on two
counts::

    fail hold/func/fast_1p32V_m40C: -0.002688 ns (at least 0), u_frame_buffer.pin_address[4][3]$_DFFE_PP_/Q to u_frame_buffer.buf2_ram0.u_macro/A_ADDR[3]
    fail hold/shift/slow_1p08V_125C: -0.86079 ns (at least 0), sts_ready to u_control.spare_valid$_DFFE_PP0P_/D; 78 of 22242 endpoints miss

The second is described in the turtledove_exc clock tree record, section 6.
For the first, the hold margin at global route was raised from 0.1 to
0.15 ns, and hold is now repaired once more after routing. The last run, on
the layout described above, passed all three checks in about 5 minutes, with
the figures listed below.

=========================  ======================================================
Figure                     Value
=========================  ======================================================
setup slack                +0.345 ns (func, slow, sym_valid to u_stream_in.slot)
hold slack                 +0.082 ns (func, fast, a gain-table scan path)
hold slack at slow         +0.294 ns (buf1_ram1 A_DIN[33])
shift setup slack, slow    +0.946 ns
clock latency, slow        1.321 ns
clock skew                 0.341 ns
port skew                  0.189 ns
clock slew, typical        81.1 ps (limit 150 ps)
electrical                 no slew, load or fanout over its limit
=========================  ======================================================

6 Files
=======

The layout files are listed below. The sign-off configuration already named
the final DEF, GDS and the synthesized netlist.

=================================================  ===================================
File                                               Contents
=================================================  ===================================
``build/flow/stitch/turtledove_exc.{odb,def,v}``   stitched placement and netlist
``build/flow/stitch/chains.txt``                   chain order
``build/flow/cts/turtledove_exc.{odb,def,v}``      clock tree, repaired
``build/flow/grt/turtledove_exc.odb``              global routes, repair, antennas, fill
``build/flow/route/turtledove_exc.{odb,def,v}``    routed design
``build/flow/route/turtledove_exc.spef``           extracted parasitics, final
``build/flow/final/turtledove_exc.def``            routed DEF for sign-off
``build/flow/final/turtledove_exc.v``              final netlist, fill cells left out
``build/flow/final/turtledove_exc.gds``            merged GDS
=================================================  ===================================

7 Not checked
=============

The sign-off checks of routing, antennas, grid, DRC and LVS were not run, nor
the equivalence of the routed netlist with the RTL. The SRAM inputs have no
antenna cells of their own, and the stricter antenna deck was not run on the
GDS. The SRAM clock leads and the slacks above belong to the last RTL, and two
earlier RTL versions gave hold slacks at the fast corner between 0.007 and
0.082 ns at sign-off, so the hold margin leaves little for a later ECO.
