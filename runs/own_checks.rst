..
   ------------------------------------------------------------------------------
   own_checks.rst    results of the project's own layout checks
   ------------------------------------------------------------------------------

###################################
turtledove_exc own checks record
###################################

1 Runs
======

The checks of ``flow/checks.mk`` were run with ``make -k own-checks`` on 3
threads, on the routed layout and the netlists of the flow run that the second
full sign-off run judged (turtledove_exc sign-off record). Each check takes the
latest stage that exists, and the results are listed below.

===========  ============================================  ======  ========================================
Check        Database or netlist                           Result  Figures
===========  ============================================  ======  ========================================
utilization  ``build/flow/floorplan/turtledove_exc.odb``   pass    52.98% of a 2515.68 x 1935.36 um core
scan-shift   ``build/flow/final/turtledove_exc.v``         pass    8 chains, 7056 flops, 96 bits each
xcheck       ``build/flow/synth/turtledove_exc.v``         pass    20,364 samples, none unknown
xcheck       ``build/flow/final/turtledove_exc.v``         pass    20,364 samples, none unknown
clock-check  ``build/flow/route/turtledove_exc.odb``       pass    insertion 2.114 ns, skew 0.413 ns
feed-check   ``build/flow/route/turtledove_exc.odb``       pass    1273 feed points
===========  ============================================  ======  ========================================

2 Scan chains
=============

The chains traced in the routed netlist equal the stitching record flop by
flop, and every scan flop is on a chain. Each chain shifted its pattern on its
own clock with the other clock stopped, and scan_out showed the first bit after
exactly the chain's length, as listed below.

=====  ========  ======  ========
Chain  Clock     Flops   Inverts
=====  ========  ======  ========
0      core_clk  964     no
1      core_clk  963     no
2      core_clk  964     no
3      core_clk  963     no
4      core_clk  964     no
5      core_clk  963     no
6      core_clk  964     no
7      conv_clk  311     no
=====  ========  ======  ========

3 Resets
========

The synthesized netlist has no unknown control output from 1 ns after both
resets were asserted to the end of the 20 us run, through the separate
releases and one pulse of each reset alone. In that netlist scan_out is still
tied low.

The routed netlist of the first stitching failed on five scan outputs with
scan_en low::

    scan_out[0] unknown in 2061 samples, from 1.000 to 19998.480 ns
    scan_out[1] unknown in 2061 samples, from 1.000 to 19998.480 ns
    scan_out[2] unknown in 2061 samples, from 1.000 to 19998.480 ns
    scan_out[3] unknown in 2061 samples, from 1.000 to 19998.480 ns
    scan_out[5] unknown in 2019 samples, from 232.992 to 19998.480 ns

The last flops of chains 0 to 3 were IFFT and frame-buffer data flops without a
reset (for example ``u_frame_buffer.u_ifft.u_datapath.product[3][13]``), and
chain 5 ended on ``u_adapt_engine.raw_y_im[11]``, which is reset but loads
unknown data in the first cycles after core_rst_n is released. The stitching
now ends every chain on a reset flop that belongs to no synchronizer and holds
its value after reset, and the routed netlist passes.

4 Clock tree
============

core_clk was measured at the slow corner with parasitics extracted from the
routed layout, under the functional constraints as read (5% late derate and the
port's driving cell). The figures are listed below.

=========================  ========  ================================================
Figure                     Value     Sink or limit
=========================  ========  ================================================
core_clk sinks             6753      6745 register and 8 SRAM clock pins
insertion delay            2.114 ns  ``u_frame_buffer.read_data[4][1]`` (limit 2.7 ns)
earliest arrival           1.701 ns  ``u_adapt_engine.ref_ram.u_macro/A_CLK``
skew                       0.413 ns  limit 0.6 ns
latest SRAM clock pin      1.917 ns  ``u_frame_buffer.buf1_ram0.u_macro/A_CLK``
conv_clk insertion delay   0.705 ns
conv_clk skew              0.087 ns
=========================  ========  ================================================

On an earlier run the clock-tree database, timed from placement parasitics,
read 2.478 ns of insertion delay and 0.521 ns of skew. On the stitched
database, before the tree, the check read 90.99 ns and failed, as it should.

5 Power feed points
===================

The chip's TopMetal2 straps were taken at the widest pitch allowed (100 um),
VDD from 50 um above the south edge and VSS half a pitch later, 2.0 um wide.
Every crossing holds the TopVia2 footprint (1.9 um square) on a TopMetal1 strap
of its own net, as listed below.

=====  ======  ===========  ===============
Net    Straps  Feed points  Shortest strap
=====  ======  ===========  ===============
VDD    33      627          1935.8 um
VSS    34      646          1935.8 um
=====  ======  ===========  ===============

Every strap is longer than a pitch and a via, so it is fed wherever the chip
places its straps. The list stands in ``build/checks/feed/`` as CSV and as
sign-off power sources.

6 Not checked
=============

Hold and setup of the shift path are left to the timing runs, since the scan
simulation has no delays. The X check drives idle inputs only, so it covers
reset and idle operation, not traffic.
