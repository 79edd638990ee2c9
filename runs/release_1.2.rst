..
   ------------------------------------------------------------------------------
   release_1.2.rst    runs and fixes of release 1.2
   ------------------------------------------------------------------------------

##################################
turtledove_exc release 1.2 record
##################################

1 Changes
=========

Release 1.2 puts spare cells into the base, keeps it a drop-in for release
1.1, and proves the set with a metal-only change, the successor hold of the
clip guard, delivered as a third revision (turtledove_exc_eco2). The changes
were made in this order.

- The locked power goal became at most 28.0 mW, copied in its own commit.
- The spare plan and the successor hold were written into the
  specification (sections 11.5 and 11.6, interface 13.6) and reviewed before
  the RTL work. The first spare stage was written and routed while the
  review ran. The five findings S1 to S5 are in the design
  review, section 5. Two were high: the first set broke the cell-area goal,
  and its distance rested on a delay model without slew.
- A spare stage after placement places 17 dense and 37 sparse clusters
  (section 2), and the own spare check holds them to the plan.
- The ECO stage leaves spare cells and their tie nets out of matching, reuse
  and sweeping, and the ECO revision was rebuilt on the new base by the same
  patches.
- The second ECO revision's RTL, model and testbench changes are patches in
  eco/successor-hold/, applied to the ECO revision's copy. Its layout is a
  scripted metal-only stage on the routed ECO revision (section 4).
- make signoff judges the three revisions side by side, and CI runs the
  third revision's loop unit testbench and function checks.

2 Spare cells
=============

The set planned before the review (two registers in each dense cluster,
distances of 150 and 300 um) was routed once while the review ran, and the
review's area finding replaced it before it was judged. The second set, with
one register in each dense cluster and none in the sparse ones, a dense
distance of 150 um over the loop, the control registers and the 64 entry
gates, and 280 um elsewhere, was placed and routed as run 20. Two faults
showed up there.

- The tree stage moves the 64 entry gates after the spare stage, up to
  362 um from where placement had them, so a cover computed from their
  placed positions left one gate 507 um from a dense cluster. The dense set
  now covers the registers of the loop, control and the tables themselves,
  which do not move, and the gates are held to the general distance.
- The base's cell area came to 915,170 um2 with 6,567 um2 of spares, which
  left 1,030 um2 for the ECO revision's 1,352 um2. The dense distance became
  250 um and the dense cluster lost a NAND2, a NOR2 and the OAI, which gives
  17 dense and 37 sparse clusters and 5,027 um2.

Repair sized one spare register to sg13g2_sdfrbpq_2, which the registers
allow because they are left free for the tree builder, so the check compares
kinds without their drive strength. The cells of a cluster first stood to the
lower left of its site, so
legalized centres lay up to 26 um off and a row point was 283 um from its
nearest cluster against a limit of 280 um. The stage now centres the cells on
the site, and the greedy cover keeps 15 um inside each distance.

The own spare check on the routed base of the release run is listed below.

::

   kind          dense  sparse
   register         17       0
   nand2            17      37
   nor2             17      37
   aoi21            17       0
   oai21             0      37
   mux2             17       0
   xor2             17       0
   inverter         34      37
   buffer           17      37
   delay            17       0
   tie_low          17      37
   tie_high         17       0
   clusters         17      37
   dense points 2069, farthest 236 um from a dense cluster (limit 250)
   table-entry gates 64, farthest 196 um from a dense cluster (held to the row limit)
   row and pin points 7070, farthest 267 um from a cluster (limit 280)
   farthest core point (830, 1931), inside a macro or blockage, 605 um
   spare check passed

The check was seen to fail on a copy of the routed DEF without the cells of
spare_dense_05:

::

   FAIL 16 dense clusters, the plan has 17
   FAIL dense point (2465, 1062) is 331 um from a dense cluster
   FAIL row point (2510, 991) is 305 um from a cluster

3 ECO revision on the new base
==============================

The ECO stage first stopped on the spare registers, whose D pins it took for
changed endpoints without a counterpart in the patched netlist, and then on
an empty tie net of a sparse cluster that it tried to sweep. The spare stage
no longer creates a tie-high net where a cluster has no register, and the
ECO patch leaves every spare cell and tie net out of its endpoints, its
reused nets and its sweep. With that the stage gave the same patch as in
release 1.1 (142 cells from the patched netlist, 5 registers, 57 removed),
and 175 cells added in all against 174, with every spare cell as it was
(spare check on the ECO revision's DEF).

4 Second ECO revision
=====================

The mapping script (flow/spare_patch.py) finds the attach points in the ECO
revision's netlist by function. A CLIP_GUARD write never occurred in 8,192
random patterns, so the load enable, its write data and the read decode are
found by SAT queries, and the enable is the qualifying net that implies every
other one (the address decode qualifies too). Every endpoint behind an edited
pin, 216 of them, is proved equal to the synthesized netlist of the patched
RTL before the layout is touched.

The first mapping put the successor term behind the ECO gate, on the table
write enable: an inverter and an AOI21 in the dense cluster nearest the gate,
180 um away. The stage's own timing read +0.349 ns, but sign-off's slack
check failed by 0.092 ns:

::

   fail setup/func/slow_1p08V_125C: -0.092413 ns (at least 0),
   u_adapt_engine.u_loop.y0_re[2]$_DFF_PP0_/Q to
   u_predistorter.u_gain_table.g_entry[20].u_gate1.u_cell/GATE

The late signal is the clip compare, and the detour took it through two more
stages and 360 um of wire. The term now enters the ECO gate at its inverted
write-phase input, as NOT(write phase AND NOT(bit 5 AND previous skip)), from
a NAND2 and an AOI21 whose inputs are registers, so the compare keeps its old
path. The register's hold and clear take an inverter, a MUX2 and a NOR2.
Sign-off then read +0.160 ns on the same path. The previous pair's own skip
still loaded the compare: its NAND2 stood in the second nearest dense
cluster, and the branch to it gave the compare's last NAND3 80 fF and 1.02 ns.
The NAND2 now comes from the free cluster nearest that NAND3 (153 um, the
control cluster), and sign-off read +0.505 ns, against +0.841 ns on the same
path in the ECO revision.

The first routing session kept the nets that gain a load as special wiring
and routed a new net from the driver's pin to each new load. The router could
not reach those pins past their own net's vias, and 29 violations stayed. The
session now leaves such a net as a normal net with its wires, and the router
joins the new load to them on Metal1 to Metal3, while every other net within
60 um is special wiring. The stage compares each such net's shapes on Metal4
and above before and after, and fails if one moved. 27 nets changed, and
sign-off's frozen check counted 23 rerouted, with every held layer equal.

Sign-off's equivalence check then failed on 14 registers outside the change:

::

   fail registers: 14 of 7069 registers' next states differ from the
   synthesised netlist: u_pn_header.frame_boost_now[0], ...

The RTL reads frame_boost from a three-entry array with a two-bit index, so
index 3 leaves the value free. With the index forced to 3, the ECO revision's
netlist reads buffer 1 and the fresh synthesis of the twice-patched RTL read
buffer 0. The buffer rotation never reaches index 3, so both are right, but
a metal-only change cannot follow the new choice. The second revision's RTL
patch therefore names buffer 1 for index 3. The RTL comparison failed as well,
because the two used spare registers had no partner by name. Their output
nets now carry the RTL registers' names (u_control.clip_guard[5] and
u_adapt_engine.u_loop.previous_skip), and both checks pass.

The project's own equivalence targets (``make eco-equiv``, ``make
eco2-equiv``) first ended inconclusive on the routed netlists, because the
spare registers had no partner in the synthesized netlist. They now compare
a copy without the unused spare cells, whose chain nets are tied low with
scan_en held at 0, and with the used spare registers under their RTL names.
Both revisions then prove equivalent to their synthesis, register by
register, and their synthesis to the patched RTL. These targets are not part
of ``make signoff``, and they were run after the release commit.

The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Metal4,
Via3, Via4, Metal5, TopVia1 and TopMetal1 are held, and sign-off's frozen
check holds them, every cell and place, the clock tree, the pins and the
outline against the routed ECO revision.

5 Sign-off runs
===============

Run 25 is ``make signoff`` with ``--record`` on the release 1.2 layout. It
rebuilt nothing, judged the three revisions side by side on five threads each,
and ran the own checks of all three:

::

   SIGNOFF PASS turtledove_exc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS turtledove_exc_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS turtledove_exc_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   own_checks           PASS
   eco_checks           PASS
   eco2_checks          PASS

The second ECO revision changed after it (section 4), and its own record run
(run 26) and own checks followed, with SIGNOFF PASS (30 checks) and every own
check passing.

Run 28 is the release run: ``make signoff THREADS=8`` in a clean clone of the
release commit ``46d24d2`` under /work, with an empty HOME. It rebuilt the
three revisions from the sources to GDS, pictures and views, judged them with
the release bars side by side and ran the own checks of all three, in 40 min
3 s:

::

   turtledove_exc       SIGNOFF PASS turtledove_exc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   turtledove_exc_eco   SIGNOFF PASS turtledove_exc_eco: 32 passed; not applicable: levels, faults
   turtledove_exc_eco2  SIGNOFF PASS turtledove_exc_eco2: 31 passed; not applicable: rebuilt, levels, faults
   own_checks           PASS
   eco_checks           PASS
   eco2_checks          PASS

Its figures equal those of runs 25 and 26, and its routed DEFs equal those of
the working tree (base ``e3070b3640c2981023c3f84cad3566c4``, ECO revision
``1e9279653145b6da307dd97714267b4f``, second ECO revision
``16dd053e5cbed61f09c161300c76916d``). The worst path of each check class, from
``make worst-paths`` on the record folders, is listed below. Every path is
at slow_1p08V_125C for setup and the reset bound and at fast_1p32V_m40C for
hold. In shift mode the resets have no recovery check, because scan_mode
bypasses the synchronizers and the reset ports are held to a 9.7 ns maximum
delay instead.

=========================  ==========  =============================================  ========================================================
Class and revision         Slack       Start                                          End
=========================  ==========  =============================================  ========================================================
func setup, base           +0.573 ns   sym_data[13]                                   u_stream_in.slot[35]
func setup, ECO            +0.572 ns   sym_data[13]                                   u_stream_in.slot[35]
func setup, second ECO     +0.505 ns   u_adapt_engine.u_loop.y0_re[2]                 u_predistorter.u_gain_table.g_entry[20].u_gate1 (GATE)
shift setup, all three     +17.17 ns   scan_en                                        u_converter_port.dac_q[3]
reset bound, shift, base   +0.841 ns   core_rst_n                                     u_srrc_filter.line_q[77]
reset bound, shift, ECO    +0.834 ns   core_rst_n                                     u_srrc_filter.line_q[77]
and second ECO
recovery, func, all three  +3.15 ns    u_core_reset.stage2                            u_srrc_filter.line_q[77]
hold, both modes, all      +0.084 ns   u_frame_buffer.g_pins[3].address[0]            u_frame_buffer.buf1_ram1 (SRAM address)
three
=========================  ==========  =============================================  ========================================================

The other figures of the record runs are listed below.

==============================  ==================  ==================  ==================
Figure                          Base                ECO revision        Second ECO
==============================  ==================  ==================  ==================
power, typical, workload        27.935 mW           27.962 mW           27.963 mW
standard-cell area              913,968 um2         915,347 um2         915,347 um2
cells added, moved              -                   175, 0              0, 0
nets rerouted (frozen check)    -                   428                 28
core_clk insertion, skew        2.112 ns, 0.453 ns  2.113 ns, 0.453 ns  2.113 ns, 0.453 ns
IR drop VDD, VSS                0.056%, 0.111%      0.056%, 0.111%      VDD 0.056%, VSS 0.111%
coverage, lines and branches    99.35%, 98.47%      99.35%, 98.49%      99.4%, 98.5%
mutants, all and control        28 of 30, 18 of 20  28 of 30, 19 of 20  28 of 30, 19 of 20
==============================  ==================  ==================  ==================

The power rose from 27.279 to 27.935 mW in the base. The spare registers take
0.076 mW (4.47 uW each at their clock pins), the spare gates nothing, and the
clock buffers and inverters 4.793 against 4.206 mW, with 2,356 cells against
2,302. The same netlist was built once more without spares in a scratch clone
(run 27, spare plan emptied, nothing else changed). Its tree equalled release
1.1's (insertion 2.123 ns, skew 0.524 ns) and its power was 27.279 mW, so
the spare set costs 0.656 mW in all: 0.076 mW at the spare registers' clock
pins and about 0.58 mW in a tree that the builder rebuilt over the
placement that the spare stage changed. The specification expected about
0.1 mW, counting the registers alone. The goal of at most 28.0 mW holds in
every revision, by 0.037 mW in the second ECO revision.

6 CI
====

``make ci`` ran once in a clean clone of commit ``5977d89`` with an empty HOME
and THREADS=4, alone on the machine, through ``.ci/run``. It passed all nine
steps in 12 min 25 s, against 15 min 19 s in release 1.1 with two revisions.
The steps took the times below. The function checks of the three revisions
run side by side, and the second ECO revision's mutants (610 s) set their
time. The two function checks of release 1.1 took 738 s side by side; why
three took less here was not looked into.

==========  ======  ==========
Step        Result  Time
==========  ======  ==========
model       PASS    1 s
unit        PASS    12 s
place       PASS    27 s
check       PASS    0 s
equiv       PASS    24 s
early       PASS    58 s
eco-unit    PASS    4 s
eco2-unit   PASS    6 s
functions   PASS    612 s
==========  ======  ==========

7 Checks written here, seen to fail
===================================

Each new own check or report was run once on a bad input, as listed below.

==============================  ======================================  ==============================================
Check                           Bad input                               Result
==============================  ======================================  ==============================================
``make spare-check``            the routed DEF without the cells of     ``FAIL 16 dense clusters, the plan has 17`` and
                                spare_dense_05                          two distance faults
``make spare-check``            a chain list without                    ``FAIL spare_dense_03_register_0 is in no scan
                                spare_dense_03_register_0               chain``
spare stage                     a plan asking for 19 dense and 34       ``the plan has 19 dense and 34 sparse
                                sparse clusters on the 21 and 33        clusters``, exit 1
                                placement
``flow/spare_patch.py``         the first load-enable search, which     ``no net of the ECO revision carries CLIP_GUARD
                                took the address decode for the         write data bit 5``, exit 1
                                enable
second ECO revision stage       the first routing session, with the     ``ECO-FAIL spare_dense_01_high has no wire``
                                single-pin tie nets asked to route      and 29 router violations, stage stopped
``spare_netlist.py``            the placed base netlist, which has no   ``no spare cell in ...``, exit 1
                                spare cell
``make worst-paths``            a report with a reset max-delay path    ``FAIL: a path ... could not be read``
                                (first version), and a missing folder   ``FAIL: no report ...``
==============================  ======================================  ==============================================

8 Open and unchecked
====================

- The spare set costs 0.656 mW, most of it in the rebuilt clock tree, and the
  power goal holds by 0.037 mW in the ECO revisions (section 5).
- A change the size of the clip guard no longer fits on spares within the
  cell-area goal, sparse clusters have no register, and the entry gates are
  held to the general distance only (specification, section 11.5).
- The second ECO revision needed no timing or hold repair, so the repair with
  spare buffers and delay cells that the specification describes was not
  exercised.
- Glitch power, DRC density and the inside of the SRAMs (LVS black boxes)
  are not checked, as in release 1.1.
