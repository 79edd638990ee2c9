..
   ------------------------------------------------------------------------------
   eco_loop.rst    adaptation loop timing of the release 1.0 ECO revision
   ------------------------------------------------------------------------------

#############################################
turtledove_exc ECO revision loop record (1.0)
#############################################

1 Run
=====

The loop report of the adaptation loop record was run on the ECO revision of
release 1.0, which the README's loop row had given as "same loop paths". The
ECO DEF was the one of the release run (checksum
``83323adab245ebdc670258f325f68c96``). ``signoff run
signoff/turtledove_exc_eco.toml --only slack`` extracted its parasitics and
ended with func setup slack +0.177 ns over both modes (shift's reset bound)
and hold +0.094 ns. ``make loop-timing REPORT_RUN=<that folder>`` then read the
layout at slow_1p08V_125C and fast_1p32V_m40C, one corner a session, as in the
base's record.

2 Results
=========

The worst path of each set is listed below for both revisions. The base
figures are those of the adaptation loop record.

==============  =====  ================  ================  ====================================
Set             Check  Base              ECO revision      Worst ECO path
==============  =====  ================  ================  ====================================
table read      setup  +1.931 ns         +1.930 ns         g_entry[27].value0[22] to
                                                           u_loop.product0_im[24]
error sign      setup  +1.184 ns         +1.165 ns         u_loop.product1_re[15] to
                                                           g_entry[8].value0[2]
write data      setup  +1.184 ns         +1.165 ns         same path
write enable    setup  +5.562 ns         +0.341 ns         u_loop.y0_im[4] to
                                                           g_entry[2].u_gate1 (gating check)
forward read    setup  +5.075 ns         +5.076 ns         g_entry[29].value0[13] to
                                                           mac_g0_re[1]
table read      hold   +0.373 ns (fast)  +0.371 ns (fast)  g_entry[19].value1[8] to
                                                           u_loop.held_g1_im[8]
==============  =====  ================  ================  ====================================

The loop paths themselves moved by 2 to 19 ps. The write enable is the ECO
revision's worst func setup path over the whole design, at +0.341 ns, and no
longer the loop write flag's five-cell fan-out to the entry gates.

3 Why the compare costs 5.2 ns
==============================

In the base, the write enable starts at the loop's phase register
(``loop_write``) and reaches each entry gate's GATE pin through five cells in
2.18 ns. In the ECO revision it starts at the feedback sample ``y0_im``, whose
magnitude the guard compares with the threshold, and reaches the same gate
pin through 19 cells in 7.32 ns. The report divides the path as follows.

==============================================  ===========  =======
Section                                         Cells        Delay
==============================================  ===========  =======
clock to Q of y0_im[4]                          1            0.63 ns
existing fan-out of y0_im to the multipliers    2 inverters  0.73 ns
magnitude and threshold compare                 10           4.32 ns
table-write decode to the 64 entry gates        6            2.26 ns
==============================================  ===========  =======

Three causes add up. The compare is a ripple of ten small cells (the absolute
value's carry, the compare with the 4-bit threshold and the final AND), which
synthesis of the patched RTL built for area, because the ECO copies the
patched netlist's cone as it is and the 5.5 ns of slack that the base left
on this path asked for nothing faster. The compare starts from y0_im, a
register whose output already drives the four loop multipliers through two
inverters, so the guard's input arrives 0.73 ns after the clock-to-Q. And one
cell of the compare (an XOR2) drives 75 fF through a long wire, because the
new cells went into free sites near the loop and not next to each other, which
costs 0.86 ns in that one stage. The decode to the 64 entry gates is the
base's and costs the same 2.2 ns as before.

The ECO revision on the release 1.1 base keeps the same patch. The guard's
compare and its placement are the first place to look if the write enable's
slack must grow.
