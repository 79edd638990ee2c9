..
   ------------------------------------------------------------------------------
   release_1.7.rst    power with glitches and current density of release 1.7
   ------------------------------------------------------------------------------

##################################
turtledove_exc release 1.7 record
##################################

1 Changes
=========

Release 1.7 changes no RTL, constraint or layout. The six routed DEFs are
release 1.6's (base e3070b36, ECO revision 1e927965, second ECO revision
16dd053e, compact 71375c20, speed grade 78755017, 2048x64 derivative
baa9d9cf, md5 of run 63's ``layout/final.def``). It adds, among each level's
own checks, the power with glitches (specification, section 18.1), the
current-density check of the supply grid, the clock trees and the busiest
nets with the feed-point currents (sections 18.2 and 18.3), and the models
timed away from the hand-off drivers (integration notes, section 15.8). The
figures for the chip are in the integration notes, section 16.

2 Runs
======

Run 62 is a development run of the own checks of the six levels in an
earlier build folder. Its glitch, current-density and margin figures equal
run 63's. Its model, SDC and margin checks first failed on the derivatives
and ECO revisions because that folder held views from an older build whose
file dates had been renewed by hand; the views were deleted and rebuilt, and
the checks then passed. A clean build cannot meet that case.

Run 63 is the release run: ``env HOME= make signoff THREADS=8`` in a clean
clone of ``738b0e7`` with build/ linked to a new empty folder. It took
154 min 11 s on this machine (views ready after 28 min, the six sign-off
runs three at a time until 119 min, the own checks in two streams until
154 min), against 64 min for release 1.6's run on an earlier machine. All
six levels ended SIGNOFF PASS with ``--release`` (base 30 checks, ECO
revision 32, second ECO revision 31, compact 30, speed grade 30, 2048x64
derivative 30), and the own checks of all six passed, the current-density
check among them.

CI ran on a clean clone of ``738b0e7``, empty HOME, THREADS=4, build folder
new and empty: 23 steps passed in 38 min 26 s, of which the function step
took 1,175 s. The same steps took 14 min 40 s for release 1.6 on the earlier
machine; the runs are slower throughout on this one. Two report targets of
under a minute each (slow leakage and spare power) ran beside it.

3 Power with glitches
=====================

The figures below are run 63's, in mW. "Without" is the replay of draw 1
without glitches, the band is the tolerance of specification 18.1.

======================  ========  ======  ===============  =====================  ============  ========
Level                   Sign-off  Band    Without (draw1)  Glitch, mean (spread)  With glitch   Goal
======================  ========  ======  ===============  =====================  ============  ========
turtledove_exc          27.935    24.612  24.861           5.020 (4.828-5.287)    32.955        28.0
                                  25.658
turtledove_exc_eco      27.962    24.628  24.878           5.020 (4.828-5.287)    32.982        28.0
                                  25.675
turtledove_exc_eco2     27.963    24.628  24.878           5.020 (4.828-5.287)    32.983        28.0
                                  25.675
turtledove_exc_compact  27.063    23.757  23.997           5.072 (4.863-5.387)    32.135        28.0
                                  24.762
turtledove_exc_fast     29.658    25.999  26.263           4.960 (4.902-5.041)    34.618        33.0
                                  27.136
turtledove_exc_mem      24.779    21.072  21.290           5.056 (4.817-5.250)    29.835        28.0
                                  22.309
======================  ========  ======  ===============  =====================  ============  ========

The base's run without glitches against sign-off: the layout tool on
sign-off's own activity and parasitics gives 24.813 mW (-3.122 mW, of which
-3.058 mW sequential internal power: the tool books the register clock pins'
internal energy at about half of sign-off's figure; for the spare flip-flop
sg13g2_sdfrbpq_1 2.32 against 4.56 uW, where the Liberty's clock-pin energy
at 103 MHz gives 2.15 uW and so supports the tool), the views' parasitics add
0.129 mW, and the replay with the counted SRAM read data gives 24.861 mW
(-0.33%), with the tool's random read data 25.409 mW (+1.87%).

Every level's figure with glitches exceeds its power goal, which stays
judged on sign-off's figure (section 5).

Seen to fail: the port-activity check of the replay fails on a VCD cut
short (shown while the check was written, before run 62).

4 Current density
=================

Margins are against half of the kit's DC limits (specification 18.2), at
the fast corner's power, which is the highest on every level. The smallest
of each kind, run 63:

======================  ==========================  ==========================  ========================
Level                   Supply grid                 core_clk tree               conv_clk / busiest nets
======================  ==========================  ==========================  ========================
turtledove_exc          61.8% VSS Metal1 stub       66.8% clock tap net         92.9% / 94.8%
turtledove_exc_eco      61.8% same place            66.8%                       92.9% / 94.8%
turtledove_exc_eco2     61.8% same place            66.8%                       92.9% / 94.8%
turtledove_exc_compact  70.0% VSS Metal1 stub       60.2% clock_tap_channel_a   92.5% / 96.0%
turtledove_exc_fast     70.4% VSS Metal1 0.44 um    62.9% clock trunk           94.6% / 96.4%
turtledove_exc_mem      82.7% VSS Metal1 stub       67.1% clock_tap_east        94.4% / 96.7%
======================  ==========================  ==========================  ========================

Seen to fail: ``make current-faults`` on the base fails on a strap narrowed
to a tenth (0.0309 mA over a limit of 0.0300 mA) and on a segment's current
raised past its limit (66 mA), and passes on the unchanged inputs.

5 Models away from the hand-off drivers
=======================================

Integration notes, section 15.8. The largest optimism is 47.8 ps on
scan_in[3] of the speed grade at slow with sg13g2_buf_16, 2.2 ps inside the
50 ps limit. ``make margin-faults`` shows the check failing on a model made
60 ps short on sym_valid (16 faults, none accepted).
