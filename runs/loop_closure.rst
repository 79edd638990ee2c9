..
   ------------------------------------------------------------------------------
   loop_closure.rst    adaptation loop timing and placement on the routed layout
   ------------------------------------------------------------------------------

#####################################
turtledove_exc adaptation loop record
#####################################

1 Run
=====

The adaptation recurrence reads a pair's gain-table entries, forms the
gain-times-feedback product into the product and held registers of
u_adapt_engine.u_loop, takes the error sign, and writes the saturated update
back into the entries two cycles after the read. The specification requires
these paths to close at the full core_clk period of 9.708 ns, with no
multicycle or false-path exception.

The figures below come from the clean-clone sign-off run of commit
``03240b4``: a full ``signoff run`` in a fresh clone of that commit, on the
routed DEF of checksum ``d885ff9bee8198a5766da82fda6a16f1``. The run ended
SIGNOFF PASS. ``make reports THREADS=4 REPORT_RUN=<its output folder>`` then
read its routed layout and its parasitics. The same reports on the sign-off
run of commit ``cd42f75`` (run 7 of the run table), with the same routed DEF,
gave the same figures.

Timing was read in the way sign-off reads it. Each session loads one corner
only, with that corner's Liberty views and sign-off's SPEF for the corner. The
mode's SDC is sourced from the project root after ``clock_tree_built`` is set,
all clocks are propagated, the analysis is on-chip variation with the 5%
derates of ``constraints/clocks.sdc``, recovery, removal and clock-gating
checks are enabled, and the SPEF is read again once the SDC has run. The layout
tool can't read the sign-off database file, so it reads the DEF that sign-off
wrote from that database (``layout/final.def`` of the run).

As a cross-check, the worst hold slack of func mode at fast_1p32V_m40C came
out at 0.0942 ns, on ``u_frame_buffer.buf0_ram1.u_macro/A_DIN[6]``, where
sign-off's hold report gives 0.0940 ns on the same pin. The worst func setup
slack at slow_1p08V_125C came out at 0.5124 ns against sign-off's 0.5128 ns.
Both agree within 0.0005 ns.

2 Loop paths
============

The scripts are ``flow/reports/loop_timing.tcl`` for the paths and
``flow/reports/loop_region.tcl`` with ``flow/reports/loop_image.tcl`` for the
placement. Paths are grouped as follows:

* table read: from the entries ``u_predistorter.u_gain_table.g_entry*.value*``
  to the D pins of ``product*`` and ``held_g*``,
* error sign and write data: from the loop registers (product, held, pair and
  step registers) through the error sign and the update select to the entries'
  D pins,
* write enable: from the loop registers to the GATE pins of the entries' clock
  gates (``g_entry*.u_gate*.u_cell``, sg13g2_slgcp_1).

Depth counts the cells of the data path after the launching register. The
cell share sums the delays of the cells' output arcs, and the wire share sums
the interconnect delays of the nets. The load that a net puts on its driver is
counted in the cell's delay, so the wire share covers only the RC delay of
the nets themselves.

The worst path of each group in func mode is listed below.

==============  ============  =======  =====  ==========  ======  ======  ===========================================
Group           Check         Slack    Depth  Data path   Cell    Wire    Start and end register
                                       (ns)   (ns)        (%)     (%)
==============  ============  =======  =====  ==========  ======  ======  ===========================================
table read      setup, slow   +1.931   31     5.994       99.0    1.0     g_entry[27].value0[22] to product0_im[24]
error sign,     setup, slow   +1.184   43     7.158       99.4    0.6     product1_re[15] to g_entry[8].value0[2]
write data
write enable    setup, slow   +5.562   5      2.182       98.7    1.3     loop_write to g_entry[2].u_gate1
table read      hold, slow    +1.084   5      0.785       97.9    2.1     g_entry[0].value0[10] to held_g0_im[10]
write data      hold, slow    +1.170   4      0.796       99.4    0.6     held_g1_re[0] to g_entry[11].value1[12]
error sign      hold, slow    +2.259   11     1.862       99.1    0.9     product1_im[24] to g_entry[11].value1[12]
write enable    hold, slow    +1.592   3      0.745       97.8    2.2     loop_index1[4] to g_entry[17].u_gate1
table read      hold, fast    +0.373   3      0.319       93.8    6.2     g_entry[19].value1[8] to held_g1_im[8]
write data      hold, fast    +0.450   4      0.301       98.5    1.5     held_g1_re[0] to g_entry[11].value1[12]
error sign      hold, fast    +0.866   11     0.707       97.6    2.4     product1_im[24] to g_entry[11].value1[12]
write enable    hold, fast    +0.580   4      0.281       97.8    2.2     loop_index0[1] to g_entry[5].u_gate0
==============  ============  =======  =====  ==========  ======  ======  ===========================================

The loop closes with 1.184 ns of setup slack at slow_1p08V_125C and 0.373 ns
of hold slack at fast_1p32V_m40C. The worst setup path runs from a product
register through the error sum, the sign and the update select into an entry,
as the lines below from ``loop_timing_slow_1p08V_125C.rpt`` show::

    3  0.041  0.273  0.521   2.578 ^ u_adapt_engine.u_loop.product1_re[15]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    8  0.034  0.106  0.199   9.735 v rebuffer14105/X (sg13g2_buf_2)
              0.106  0.001   9.736 v u_predistorter.u_gain_table.g_entry[8].value0[2]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                      -0.290  11.215   clock uncertainty
                      -0.357  10.920   library setup time
                               1.184   slack (MET)

Every reported loop path was timed in path group core_clk against one full
period. The SDC holds no multicycle path, and its false paths and maximum
delays apply only between core_clk and conv_clk registers and at the reset
ports, so none of them reaches the loop. The write enable keeps 5.562 ns of
setup slack for the compare and the gate that the ECO adds to it.

3 Forward read
==============

The entries have a second read tree into the forward predistorter, whose
endpoints outside the table are the ``mac_g0_*`` and ``mac_g1_*`` registers of
u_predistorter. The worst paths into them are listed below.

============  =======  =====  ==========  ======  ======  ======================================
Check         Slack    Depth  Data path   Cell    Wire    Start and end register
                              (ns)        (%)     (%)
============  =======  =====  ==========  ======  ======  ======================================
setup, slow   +5.075   4      3.279       98.7    1.3     g_entry[29].value0[13] to mac_g0_re[1]
hold, slow    +0.945   3      0.522       99.1    0.9     g_entry[6].value1[23] to mac_g1_re[11]
hold, fast    +0.338   3      0.193       98.0    2.0     g_entry[6].value1[2] to mac_g1_im[2]
============  =======  =====  ==========  ======  ======  ======================================

4 Placement
===========

The loop's registers are found by name (297 in u_adapt_engine.u_loop, 1,536
table entries and 64 clock gates). Its logic is taken as the cells that lie
both downstream of the Q pins of those registers and upstream of their D and
GATE pins, leaving out registers of other units, which gives 9,027 cells. The
extent of each group is listed below, in um, with the box that holds the
middle 90% of the cells along each axis.

=============  ======  ==========  ==============================  ==============================  ======
Group          Cells   Area        Bounding box                    90% box                         Fill
                       (um2)       x0, y0, x1, y1                  x0, y0, x1, y1                  (%)
=============  ======  ==========  ==============================  ==============================  ======
loop           297     18,941      1640.2, 124.7, 2231.0, 1115.1   1694.6, 247.6, 2190.2, 807.0    3.2
registers
table          1,600   99,522      1532.6, 11.3, 2318.9, 1391.0    1704.7, 39.7, 2250.5, 1324.9    9.2
logic          9,027   87,186      1561.4, 37.8, 2268.0, 1368.4    1768.6, 198.4, 2186.4, 1128.3   9.3
all            10,924  205,648     1532.6, 11.3, 2318.9, 1391.0    1757.0, 130.4, 2201.0, 1192.6   19.0
=============  ======  ==========  ==============================  ==============================  ======

The loop is placed in the channel between the frame buffer's east SRAM column
(east edge at x = 1779.0 um) and the adaptation SRAM column (west edge at
x = 2109.1 um), and spreads past both where no SRAM stands. Its 90% box is
about 445 um wide and 1,060 um tall, with its centre at (1965.6, 663.7) um.
The adaptation SRAMs are the two RM_IHPSG13_1P_1024x32_c2_bm_bist instances.
Their distances to the loop are listed below, in um, for the nearest cell, the
median cell and the group's mean position, each measured to the SRAM's
outline.

==============================  ==============  =======  ======  ======
SRAM                            Group           Nearest  Median  Centre
==============================  ==============  =======  ======  ======
u_adapt_engine.fb_ram.u_macro   loop registers  95.1     400.7   345.4
u_adapt_engine.fb_ram.u_macro   table           16.7     572.6   383.6
u_adapt_engine.fb_ram.u_macro   all             16.7     414.5   347.0
u_adapt_engine.ref_ram.u_macro  loop registers  493.7    965.8   1000.7
u_adapt_engine.ref_ram.u_macro  table           236.1    946.9   902.8
u_adapt_engine.ref_ram.u_macro  all             236.1    945.3   953.6
==============================  ==============  =======  ======  ======

fb_ram (at 2109.1, 11.3 to 2525.8, 347.8) lies at the south-east corner of the
loop, and ref_ram (at 2109.1, 1606.5 to 2525.8, 1943.0) about 950 um north of
most of it. The picture ``runs/loop_region.jpg``, made by
``make report-picture``, shows the region with the loop registers in green,
the table entries and gates in yellow and the logic in cyan, wiring and filler
cells hidden.

5 Not checked
=============

Setup at fast_1p32V_m40C, the typical corner and shift mode were not reported
for the loop, and crosstalk was not analysed. The cone method counts a cell
shared by the loop and the configuration write path (the write data select)
as loop logic. The placement figures are read from the DEF that sign-off
exported, and the picture from the same file.
