..
   ------------------------------------------------------------------------------
   check_faults.rst    the project's own checks on bad inputs
   ------------------------------------------------------------------------------

####################################
turtledove_exc own checks on faults
####################################

1 Runs
======

Every check that the project writes was run once on a deliberately bad input
and failed, as listed below. The bad inputs were copies made in the build
folder and are not committed. The sign-off command's own checks are not in
this list, because they are not the project's.

==========================  ============================================  ================================================
Check                       Bad input                                     Outcome
==========================  ============================================  ================================================
model self-checks           DFT5 constant +300, SRRC centre tap +3,       each check failed (IFFT error 11.6 LSB rms
(``make model``)            half-band tap +8, a PN tap removed,           against a limit of 2), the committed-vectors
                            amplitude divisor 255, PN420 offset 174,      check failed on the PN offset too
                            PA shift 27, loop error sign inverted
top-level testbench         28 copies of the cases, each with one         every copy ended BENCH FAIL at the corrupted
                            corrupted DAC word, read or table entry       line
top-level testbench         RTL copy stalling production 1,200 cycles     capacity failed (cycles_per_sample 3.443);
                            a frame, and 100 cycles a frame               with 100 cycles the stalls run failed on 24
                                                                          underruns
top-level testbench         earlier control logic that lost a table       capture_reset failed (6 counted, 7 kept)
                            commit at a block start
loop unit testbench         expected latency 4 or 6, reads one cycle      failed in each case
                            late, y(-1) clear removed
IFFT unit testbench         one flipped bit of a vector, even write       failed, naming the point, and with
                            latency                                       read-write collisions in all six passes
filter unit testbenches     corrupted word, tap-count mismatch, missing   failed in each case
                            vector folder, three altered RTL copies
predistorter testbench      one flipped output bit, rounding constant     4599 passed, 1 failed, and 15 words failed
                            511
``make unit``               the two vector faults above                   non-zero exit
``make equiv``              one NAND2 turned into a NOR2 in the placed    second job failed (exit 1) naming the gate,
                            netlist, and in the synthesis netlist         first job failed after 4.5 minutes
``make ci``                 a failing unit step, a failing placement      "1 passed, 1 failed" and a non-zero exit, and
                                                                          check and equiv marked failed without a run
floorplan check             SRAM turned to R180, a cell in a keep-out,    failed on each, and the layout stage stopped
                            one VDD pin disconnected, a misspelt port     on the unknown name
                            in the constraints
scan-shift                  one flop's scan enable tied to 0, one scan    chain 5 failed in simulation, and the chain
                            data connection broken                        trace disagreed with the stitching record
xcheck                      the sym_ready flop's reset tied off           failed at 1 ns
clock-check                 the stitched database before the tree         failed at 90.99 ns of insertion delay
feed-check                  one VDD strap removed, and a 1.5 um chip      19 faults, and failed on the via footprint
                            strap
utilization                 CORE_UTILIZATION = 50                         failed
floorplan check, outline    floorplan built 10.08 um wider than the       failed on die and core, while aspect (1.305)
                            fixed outline                                 and utilization (52.77%) stayed in bounds
view check                  fast model written with slow and fast         failed on the minimum periods (8.93 ns for
                            loaded, abstract without VDD,                 3.82), on the missing pin, and the constraint
                            set_driving_cell inside a loop                step stopped
GDS merge                   missing SRAM GDS                              failed
floorplan check, compact    derivative's floorplan judged against a die   failed on the die and on utilization (62.35%
derivative                  of 2334.72 x 1803.06 um and 53%               against 53%)
floorplan check, pin        derivative floorplan with the pin list        failed on core_rst_n, sym_data[8], [13], [9]
keep-out                    mapped without the halo rule                  and scan_en, 5 faults
floorplan check, pin order  base floorplan against a release 1.0 list     failed at west position 21 (sym_sof,
                            with sym_sof and sym_type swapped             sym_type planned)
``make lef-pins``, order    base abstract against the same swapped list   failed, 1 place on the west edge
clock tree comparison       routed DEFs with the NETS section cut short   failed on each, naming the file and line
(clock_tree_compare.py)     or missing, a corrupted component line and
                            a corrupted wire, a missing DEF and a
                            missing power table
synthesis, unread           speed grade synthesized with the constraint   failed on SDC-002 and 'no path is timed' (43,200
constraint                  folder given as tools/, so fast/func.sdc      cells built for area), netlist deleted
                            could not source ../func.sdc
floorplan check, port       speed grade placement judged against a port   failed, 49 faults, one for each stream register
registers                   register box 1,180 um east of the real one
congestion map              empty guide file, a guide on Metal9, a guide  failed on each, naming the file and line, with
(congestion_map.py)         line cut to four fields, a missing file, an   no picture written
                            empty DEF
floorplan check, 2048x64    derivative's floorplan judged at a planned    failed, "utilization 53.06 % at the floorplan,
derivative                  utilization of 55%, and with buf2_ram         55 % planned" and "buf2_ram is MX, R0 planned"
                            planned R0
paired-word mutants         a mutant whose search text matches nothing    failed, "NOT APPLIED ... search text matches 0
(paired_mutants.py)                                                       times", exit 1
read-timing assertion       paired unit testbench with drain or the       failed, "buf0_ram reads at two consecutive
(paired frame buffer)       transform forced to read on consecutive       edges" and "read register loads with byte
                            edges, and with the read register loaded at   enables 11111111, read two edges before 0"
                            the first edge
==========================  ============================================  ================================================

2 Not checked
=============

The install branch of ``.ci/run`` was checked only with stand-in commands,
because every package was already on the machine.
