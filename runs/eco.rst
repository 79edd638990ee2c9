..
   ------------------------------------------------------------------------------
   eco.rst    clip-guard ECO rounds on the routed base
   ------------------------------------------------------------------------------

###########################
turtledove_exc ECO record
###########################

1 ECO stage
===========

The ECO revision adds the clip guard of the turtledove_exc interface, section
13.6, to the routed base database of commit ``03240b4`` without touching the
base's sources. ``make eco-source`` applies the patches in ``eco/`` to a copy,
``make eco-synth`` synthesizes the patched RTL with the base's settings, and
``make eco-route`` patches the routed base (``flow/eco_patch.py``) and places
and routes the change (``flow/eco_layout.tcl``). ``make eco-equiv`` proves the
result against the patched RTL, and ``make eco-checks`` runs the base's own
checks on it.

The patched synthesis has 46,052 cells against the base's 45,615, and 7,061
registers against 7,056. Most of the difference is synthesis noise elsewhere,
so the stage does not take the patched netlist whole. It simulates the base's
routed netlist and the patched netlist with 8,192 random patterns, with
registers, macro outputs and inputs shared by name, and finds 98 endpoints
whose function changed: the 64 entry clock-gate enables of the gain tables, the
five low bits of the status word and its spare slot, and the 16 bits of the
TABLE_WRITES_IGNORED counter. The last 21 are reached only by a CLIP_GUARD
access, which random patterns almost never make, so they are listed in
``eco/clip-guard.endpoints``. The first equivalence run of the patched base
named the counter bits that the list then gained.

2 Rounds
========

The rounds that decided something are listed below. Each ran the whole stage
from the patched synthesis.

=====  ==========================================  ==========================================
Round  Result                                      Change that followed
=====  ==========================================  ==========================================
1      334 cells copied, since each of the 64      Loads of one base net are moved to a new
       gate enables took its own cone              function where that alone corrects a
                                                   group of endpoints
2      139 cells; equivalence failed on            Counter bits added to the endpoint list
       event_count bits 16 to 31 (a refused
       CLIP_GUARD write not counted)
3      new registers joined the root of the        Reused nets keep the fanout limit of 8,
       reset tree (removal hold -0.65 ns at        and a net that the new loads' neighbours
       fast) and two nets reached fanout 9         use in the base is preferred
4      design repair after placement buffered and  Only hold repair runs after placement
       resized base nets (641 setup misses)
5      186 cells, two register copies and 14       Registers of the base are never copied,
       wrong endpoints from in-place edits under   and a cell under a reused net is never
       a reused net                                edited in place
6      equivalent; sign-off failed parasitics on   New register names keep the base's
       the 22 nets of the new registers            escaped brackets
7      equivalent; frozen, parasitics and goals    none
       pass
=====  ==========================================  ==========================================

In round 1 the loop's write enable was found as one base net (the
``loop_write`` register's output) whose four loads ahead of the 64 entry
gates move to the new table write enable. That single move corrects all 64
gate enables, where copying their cones had taken 200 cells.

3 Result
========

The figures of the final round are listed below, from ``make eco-route``
(``build/eco/route/eco.rpt`` and ``summary.rpt``) and from sign-off's frozen
check of the ECO revision against the base's routed DEF.

==========================================  ============  ============
Figure                                      Base          ECO revision
==========================================  ============  ============
cells added (sign-off, frozen)              -             190
of which registers                          -             5
of which hold buffers on the new resets     -             4
cells removed (left without a load)         -             85
cells moved                                 -             0
cells resized                               -             0
nets rerouted (sign-off, frozen)            -             562
cells added plus moved, limit 250           -             190
router violations                           0             0
antenna violations                          0             0
setup, slow, flow's extraction              +0.531 ns     +0.301 ns
hold, fast, flow's extraction               +0.121 ns     +0.121 ns
setup, func, slow (sign-off)                +0.513 ns     +0.342 ns
setup, shift, slow (sign-off)               +0.420 ns     +0.177 ns
hold, both modes, fast (sign-off)           +0.094 ns     +0.094 ns
placed cells (sign-off)                     56,357        56,462
core_clk insertion, slow (own check)        2.114 ns      2.117 ns
core_clk skew, slow (own check)             0.413 ns      0.415 ns
==========================================  ============  ============

The stage itself removed the wires of 392 nets. The router moved some
neighbouring wires as well, so sign-off counts 562 nets whose wires changed.
No wire on TopMetal1 or TopVia1, the grid's top layers, changed. The grid's
Metal5 straps over the SRAMs share their layer with signal wires, so the
frozen check does not hold Metal5 by layer, and the grid and IR checks of the
revision's sign-off stand in for them. Sign-off's frozen check holds the
clock tree, placement, pins, pin order and outline to the base apart from the
listed exceptions (the five new clock sinks and the 85 removed cells, written
by the patch into ``signoff/turtledove_exc_eco.frozen.toml``).

The setup figure of the flow includes a recovery path from scan_mode into the
IFFT registers, which the reset branch of the new registers made 0.23 ns
longer. Sign-off holds scan_mode by case analysis in both modes, so that path
is not one of its timed paths. Sign-off's figures come from the full
sign-off run of the ECO revision with ``--record`` on commit ``1365fed``
(SIGNOFF PASS, 31 checks, DRC 0, LVS pass, frozen 9 of 9, goals 4 of 4), which
wrote the revision's rows of ``runs/signoff.csv``. The testbench change of
commit ``b546a31`` landed while that run was going. The base's figures are
those of the clean-clone run of ``03240b4``.

Setup slack fell by 0.17 ns in func and 0.24 ns in shift mode, and stays
positive. The worst shift path is the 9.7 ns bound from core_rst_n into the
IFFT's read walker, which now passes the two delay cells that hold repair put
ahead of the new registers' reset pins. They sit on a branch of the reset
tree that other registers share, so those registers' reset arrives 1.2 ns
later too, with 0.177 ns left::

    core_rst_n (in)                                 0.0224
    _55217_/X (sg13g2_mux2_2)                       3.0689
    hold16671/X (sg13g2_dlygate4sd3_1)              4.2520
    hold16672/X (sg13g2_dlygate4sd3_1)              4.8874
    u_read_walker.position[12]/RESET_B              9.2775  (required 9.4550)

The five CLIP_GUARD registers hang on five ungated core_clk leaves near the
loop, each of which had six sinks and now has seven, and are spliced into
chain 3 behind the loop's registers, which makes chain 3 968 flip-flops long.
The scan shift simulation passes through all eight chains of the ECO netlist,
the four-state reset check passes on the patched synthesis and on the ECO
netlist, and the equivalence check proves the patched RTL equal to its
synthesis and the synthesis equal to the ECO netlist, register by register.

The picture below shows the ECO's cells in the region of the loop and the
control registers, new registers in the first colour and the other new cells
in the second.

.. image:: eco_cells.jpg

4 Open
======

The hold repair of the new registers' reset delays a shared branch of the
reset tree, as described above. A branch of their own would have kept the
other registers' reset timing, at the cost of one more buffer.

The patch has 181 logic cells and 4 hold buffers, against the requirement's
estimate of about 100 gates. The cones behind the spare status slot and the
TABLE_WRITES_IGNORED counter are copied, because the search for a single net
to move relies on random patterns, which do not tell the counter's old and new
enable apart. The 250-cell limit is met with 60 cells to spare.

The patch engine's own final check, that every endpoint of the edited base
has its patched function under a second set of patterns, was seen to fail on
a copy of the engine that left out ``sts_data[3]`` (one endpoint still wrong,
exit 1). Rarely reached changes are left to the equivalence check, which is
not run by the engine itself.
