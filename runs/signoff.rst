..
   ------------------------------------------------------------------------------
   signoff.rst    full sign-off runs of turtledove_exc
   ------------------------------------------------------------------------------

###############################
turtledove_exc sign-off record
###############################

1 Runs
======

Three full runs of ``signoff run signoff/turtledove_exc.toml`` were made on
the routed layout, in both modes and at every corner. The first ran on the
layout of commit ``5fa5f58`` and was stopped during DRC once two checks had
failed. The second ran on commit ``cd42f75``, which carries the fixes, and the
third repeated it with ``--record``. The fourth was the first real
``make signoff``, in a clean clone of commit ``03240b4``, and the fifth the
release run of both revisions.

2 First run
===========

The first attempt stopped at once, because the netlist reader of sign-off
refused a clock trunk cell and its net of the same name::

    ERROR: Cannot add cell `\clock_tap_centre' because a signal with the same
    name was already created

The trunk nets were renamed (``5fa5f58``) and the run was started again. It
failed two checks and passed the others it reached (DRC was stopped).

The crossings check failed in shift mode, where scan_mode bypasses the reset
synchronizers and the reset ports reach every register's reset and the
reset-held clock gates of the gain tables::

    fail reset/core_rst_n: in mode shift, core_rst_n reaches
    u_predistorter.u_gain_table.g_entry[0].u_gate0.u_cell.GATE, which is no
    flip-flop, ... and 3347 more

The reset crossing now applies to func only, and shift has an entry of its
own that states the bypass (``3422916``). The crossings check then passed 10
of 10 items.

The RTL comparison failed on 270 registers::

    fail registers: 270 of 6836 registers' next states differ from the RTL:
    u_control.fb_delay[0], ...
    note: 208 registers of the RTL have no partner: u_control.event_count[32], ...
    note: 208 registers of the final netlist have no partner:
    u_control.event_count[5][0], ...

Synthesis named the bits of two-dimensional arrays by element and bit, while
the sign-off RTL reader counts them over the whole array, so 416 registers
found no partner and the registers they feed differed. Synthesis now counts
array bits over the whole array (``cd42f75``). No RTL changed.

3 Second run
============

The second run, on commit ``cd42f75``, gave the verdict below.

============  =======  ==============================================================
Check         Verdict  Items
============  =======  ==============================================================
lock          PASS     2 of 2 items passed
design        PASS     14 of 14 items passed
bench         PASS     16 of 16 items passed
coverage      PASS     3 of 3 items passed
mutants       PASS     2 of 2 items passed
gatesim       PASS     24 of 24 items passed
size          PASS     2 of 2 items passed
equiv         PASS     6 of 6 items passed
rtl           PASS     7 of 7 items passed
structure     PASS     6 of 6 items passed
crossings     PASS     10 of 10 items passed
placement     PASS     3 of 3 items passed
macros        PASS     11 of 11 items passed
grid          PASS     7 of 7 items passed
routing       PASS     6 of 6 items passed
antenna       PASS     1 of 1 items passed
power         PASS     4 of 4 items passed
ir            PASS     2 of 2 items passed
drc           PASS     3 of 3 items passed
lvs           PASS     11 of 11 items passed
corners       PASS     12 of 12 items passed
parasitics    PASS     3 of 3 items passed
slack         PASS     39 of 39 items passed
clocks        PASS     16 of 16 items passed
electrical    PASS     19 of 19 items passed
sdc           PASS     23 of 23 items passed
constrained   PASS     19 of 19 items passed
exceptions    PASS     3 of 3 items passed
goals         PASS     2 of 2 items passed
record        ERROR    0 of 1 items passed
frozen        N/A      the configuration freezes nothing
rebuilt       N/A      no [[rebuilt]] view is listed
levels        N/A      no macro is a hardened block with a gds and no netlist
faults        N/A      no [[fault]] is listed for this run
============  =======  ==============================================================

The last line of the run was::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for turtledove_exc: run once
            with --record, and commit it
    SIGNOFF FAIL turtledove_exc (not signed off): 29 passed; failed: record;
    not applicable: frozen, rebuilt, levels, faults

The record check holds the main figures to the file that a run with
``--record`` writes, so a first full run fails it by construction. A run with
``--record`` on the same commit was started to write ``runs/signoff.csv``, and
DRC took 77 minutes of the 80-minute run.

4 Third run
===========

The run with ``--record`` on commit ``cd42f75`` passed the same 29 checks with
the same figures and wrote ``runs/signoff.csv``. Its last lines were::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS turtledove_exc: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Figures of the run are listed below.

================================  ========================
Figure                            Value
================================  ========================
setup slack, func, slow           0.513 ns
setup slack, shift, slow          0.420 ns
hold slack, func, slow / fast     0.316 / 0.094 ns
hold slack, shift, slow / fast    0.316 / 0.094 ns
core_clk mean arrival, slow       2.011 ns
cells after synthesis             45607
placed cells                      56357
cell area                         914946 um2
die                               2535.84 x 1958.04 um
signal wire                       4.16 m
power, typical, workload          37.2 mW
static IR drop                    0.074% (0.89 mV)
DRC violations                    0
router violations                 0
coverage, lines / branches        98.9% / 97.9%
mutants caught, all / control     96.7% / 95.0%
underruns, cycles_per_sample      0, 3.000
================================  ========================

5 make signoff from a clean clone
=================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``03240b4``, which
fixes the outline in the flow settings, with an empty HOME. It synthesized,
laid out and streamed the design, wrote the views, ran the full sign-off and
then the own checks, in 83.5 minutes. The routed DEF was identical to the one
of the runs above (checksum ``d885ff9bee8198a5766da82fda6a16f1``). The verdict
table is below. The lock check had nothing to compare in that clone, because
the locked limits lie outside the repository, and the same comparison passed
in the working tree.

============  =======  ==================================
Check         Verdict  Items
============  =======  ==================================
design        PASS     14 of 14
size          PASS     2 of 2
bench         PASS     16 of 16
structure     PASS     6 of 6
placement     PASS     3 of 3
grid          PASS     7 of 7
antenna       PASS     1 of 1
crossings     PASS     10 of 10
equiv         PASS     6 of 6
coverage      PASS     3 of 3
parasitics    PASS     3 of 3
electrical    PASS     19 of 19
macros        PASS     11 of 11
slack         PASS     39 of 39
corners       PASS     12 of 12
exceptions    PASS     3 of 3
constrained   PASS     19 of 19
clocks        PASS     16 of 16
sdc           PASS     23 of 23
gatesim       PASS     24 of 24
power         PASS     4 of 4
routing       PASS     6 of 6
mutants       PASS     2 of 2
ir            PASS     2 of 2
rtl           PASS     7 of 7
lvs           PASS     11 of 11
drc           PASS     3 of 3
goals         PASS     3 of 3, die_area_um2 4,965,276
record        PASS     17 of 17
============  =======  ==================================

Its last lines were::

    sign-off    SIGNOFF PASS turtledove_exc: 29 passed; not applicable: lock,
                frozen, rebuilt, levels, faults
    own checks  PASS

The figures equal those of the third run. The own reports of the adaptation
loop, the ports, hold by class and IR drop per rail read this run's layout and
parasitics (``runs/loop_closure.rst``, ``runs/port_hold_ir.rst``).

6 Release run
=============

Release 1.0 is commit ``e772bf2``. ``make signoff THREADS=8`` ran in a fresh
clone of it, beside the locked limits so that the lock was compared, with an
empty HOME. It built both revisions from the sources to GDS, pictures and
views, ran ``signoff run --release`` on ``signoff/turtledove_exc.toml`` and
``signoff/turtledove_exc_eco.toml`` side by side on 7 threads each, and then
the own checks of both revisions, in 41 minutes. The routed DEFs were those of
the earlier runs (base ``d885ff9bee8198a5766da82fda6a16f1``, ECO revision
``83323adab245ebdc670258f325f68c96``). The verdicts are listed below.

============  ============  ============
Check         Base          ECO revision
============  ============  ============
lock          PASS 2 of 2   PASS 1 of 1
rebuilt       N/A           PASS 1 of 1
frozen        N/A           PASS 9 of 9
design        PASS 14       PASS 14
size          PASS 2        PASS 2
bench         PASS 16       PASS 16
coverage      PASS 3        PASS 3
mutants       PASS 2        PASS 2
gatesim       PASS 24       PASS 24
equiv         PASS 6        PASS 6
rtl           PASS 7        PASS 7
structure     PASS 6        PASS 6
crossings     PASS 10       PASS 10
placement     PASS 3        PASS 3
macros        PASS 11       PASS 11
grid          PASS 7        PASS 7
routing       PASS 6        PASS 6
antenna       PASS 1        PASS 1
parasitics    PASS 3        PASS 3
electrical    PASS 19       PASS 19
slack         PASS 39       PASS 39
corners       PASS 12       PASS 12
exceptions    PASS 3        PASS 3
constrained   PASS 19       PASS 19
clocks        PASS 16       PASS 16
sdc           PASS 23       PASS 23
power         PASS 4        PASS 4
ir            PASS 2        PASS 2
lvs           PASS 11       PASS 11
drc           PASS 3        PASS 3
goals         PASS 3        PASS 4
record        PASS 17       PASS 18
============  ============  ============

The last lines of the run were::

    turtledove_exc       SIGNOFF PASS turtledove_exc: 30 passed; not applicable:
                         frozen, rebuilt, levels, faults
    turtledove_exc_eco   SIGNOFF PASS turtledove_exc_eco: 32 passed; not
                         applicable: levels, faults
    own_checks           PASS
    eco_checks           PASS

The main figures of both revisions are listed below.

================================  ==============  ==============
Figure                            Base            ECO revision
================================  ==============  ==============
setup slack, func, slow           0.513 ns        0.342 ns
setup slack, shift, slow          0.420 ns        0.177 ns
hold slack, slow / fast           0.316 / 0.094   0.316 / 0.094
cells after synthesis             45,607          46,044
placed cells                      56,357          56,462
cells added / removed / moved     -               190 / 85 / 0
die area                          4,965,276 um2   4,965,276 um2
static IR drop, worst rail        0.074%          0.074%
power, typical, workload          37.2 mW         37.2 mW
DRC violations                    0               0
coverage, lines / branches        98.9% / 97.9%   98.9% / 97.9%
mutants caught, all / control     96.7% / 95.0%   96.7% / 100%
================================  ==============  ==============

7 Not checked
=============

LVS treats the SRAMs as the kit's black boxes. The power figure comes from a
run without cell delays, so glitch power is left out. The RTL comparison
rests on 20,000 random cycles for 538 of 23,252 compare points (the loop's
products). Two mutants survive that no stimulus the interface allows can show
(a synchronizer first stage and an IFFT pipeline flag left without reset).
The DRC run does not check density.
