..
   ------------------------------------------------------------------------------
   first_synthesis.rst    first synthesis of the full RTL, counts by unit
   ------------------------------------------------------------------------------

######################################
turtledove_exc first synthesis record
######################################

1 Run
=====

The full RTL was synthesized to the slow corner (slow_1p08V_125C) against the
functional constraints, once flat for the layout (``make synth``) and once with
every unit kept as a module for the counts (``make synth-units``). Both runs use
8 threads and keep every register of the RTL under its own name and polarity.
The RTL was the file list of the design description as it stood when the run
was made, and several units were still being edited, so the counts will move
with later landings.

The flat netlist came out as follows.

=========================  ================  ===================================
Figure                     Value             Note
=========================  ================  ===================================
cells                      46,650            macros included
registers                  7,312
clock gates                85                sg13g2_slgcp_1, all from the RTL
standard-cell area         735,041 um2       macros excluded
macro area                 1,864,042 um2     eight SRAMs
clock estimate             met, 0.30 ns      by the layout estimate of synthesis
=========================  ================  ===================================

The worst path of that estimate runs from the IFFT pass counter
(u_frame_buffer.u_ifft.pass[1]) to a product register of the IFFT datapath.

2 Cells by unit
===============

The table below compares each unit of the hierarchical run with its planned
size in the turtledove_exc specification, section 3. Cells exclude the SRAMs,
and the area is the standard-cell area alone. The hierarchical run gives 47,074
standard cells, 0.9% more than the flat run, because logic does not cross the
kept module borders.

================  =======  ==========  =========  ===========  ============
Unit              Planned  Cells       Registers  Clock gates  Area (um2)
================  =======  ==========  =========  ===========  ============
ifft_engine       9,000    14,188      1,318      1            186,175
predistorter      7,000    9,160       1,970      64           167,258
adapt_engine      5,500    7,750       511        2            93,440
srrc_filter       6,500    6,462       1,270      1            111,353
frame_buffer      3,500    3,337       776        0            61,779
halfband_filter   2,500    3,045       499        1            48,207
converter_port    1,500    1,205       584        16           35,167
control           1,500    988         236        0            18,840
pn_header         600      517         97         0            8,556
stream_in         800      222         49         0            3,862
top level         none     200         2          0            1,452
total             38,400   47,074      7,312      85           736,088
================  =======  ==========  =========  ===========  ============

The design is 23% over the planned 38,400 cells and 35% over the 35,000 that
the sizing aims at. The excess lies in ifft_engine (5,188 over), adapt_engine
(2,250 over) and predistorter (2,160 over). The predistorter's registers are
mostly the two gain tables (64 entries of 24 bits). The count is still far
inside the 70,000 planned cells of the limits. The cells are smaller than
estimated, so their area (0.735 mm2) still fits the outline that was planned
for 0.75 mm2.

3 SRRC length
=============

srrc_filter was synthesized alone at the shortest, planned and longest
accepted lengths (``make synth-srrc``) with its own clock at 9.708 ns and 40%
of the period on each port. Its counts are listed below. At 65 taps it comes
within 1.2% of its count inside the design (6,387 against 6,462), so the steps
between lengths carry over to the whole design.

=====  =============  =========  ============  =================================
Taps   Cells          Registers  Area (um2)    Clock estimate
=====  =============  =========  ============  =================================
49     5,539          1,014      92,898        met, 0.21 ns
65     6,387          1,270      111,041       met, 0.01 ns
81     8,092          1,560      138,745       met, 0.08 ns
=====  =============  =========  ============  =================================

Going from 65 to 49 taps saves 848 cells, and going to 81 adds 1,705. Even at
49 taps the design stays about 45,800 cells, so the length alone cannot bring
it near 35,000. The length that comes nearest is 49 taps. The choice is left to
the owner of the sizing, and the flow keeps 65 until it is changed.

4 Not checked
=============

No equivalence check of these netlists against the RTL was run. The unit counts
come from a separate hierarchical run and are not the flat netlist that is
placed. The SRRC runs use a constraint file for units alone, so their slack says
nothing about the filter's ports inside the design.
