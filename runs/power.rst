..
   ------------------------------------------------------------------------------
   power.rst    power of turtledove_exc before and after recovery
   ------------------------------------------------------------------------------

############################
turtledove_exc power record
############################

1 Release 1.0
=============

Sign-off's power check runs the workload of the top-level testbench on the
final netlist, with extracted parasitics, at the typical corner, and writes
the power of each instance. ``signoff run signoff/turtledove_exc.toml --only
power`` on the routed DEF of release 1.0 (checksum
``d885ff9bee8198a5766da82fda6a16f1``) gave 37.159 mW, the figure of the
release run. ``make power-groups`` (``flow/reports/power_groups.py``) grouped
its instance table by class, tracing the clock nets from the clock ports
through the routed DEF. The classes are listed below.

========================  ======  =========  ======
Class                     Cells   Power      Share
========================  ======  =========  ======
registers                 7,056   15.426 mW  41.5%
SRAMs                     8       8.679 mW   23.4%
clock buffers, inverters  2,016   6.500 mW   17.5%
other logic               46,491  6.342 mW   17.1%
clock gates               85      0.127 mW   0.3%
delay cells               706     0.084 mW   0.2%
========================  ======  =========  ======

The registers are split below by unit and by whether a clock gate lies between
them and the clock port. A core_clk register on the free tree takes 4.2 to
5.7 uW whatever its data does, nearly all of it internal power at the clock
pin. A register behind a gate takes what its clocked share gives, from
0.02 uW in the gain-table entries to 2.1 uW in the IFFT datapath, which runs
for about 40% of the workload.

===============  ==============  ==============  ==============  ==============
Unit             Free registers  Power           Gated           Power
                                                 registers
===============  ==============  ==============  ==============  ==============
frame_buffer     776             3.248 mW        0               -
predistorter     434             2.036 mW        1,536           0.035 mW
adapt_engine     427             1.816 mW        84              0.026 mW
srrc_filter      212             1.199 mW        802             0.408 mW
control          236             1.036 mW        0               -
halfband_filter  177             0.955 mW        322             0.300 mW
ifft_engine      162             0.712 mW        1,156           2.456 mW
pn_header        97              0.379 mW        0               -
stream_in        49              0.207 mW        0               -
converter_port   33 core,        0.304 mW        448             0.300 mW
                 103 conv
reset_sync       2               0.009 mW        0               -
===============  ==============  ==============  ==============  ==============

The largest single groups of free registers were the frame buffer's six SRAM
read registers (384 registers, 1.52 mW), loaded in every cycle although each
SRAM is read in about 8% of them, its write-data registers (96, 0.51 mW), the
loop's products and held entries (148, 0.65 mW), idle outside the one
adaptation block, and the SRRC pre-adder pairs (102, 0.63 mW). The six buffer
SRAMs took 1.42 mW each and the two capture SRAMs 0.09 mW each, close to
their access count at 92 to 118 pJ an access, so they were left alone. The
clock nets that drive registers or SRAMs carried 1 to 6 sinks, 646 of them
six.

2 Leaf cluster size
===================

The plan first sized the leaf clusters at eight, the fanout limit, to cut the
number of clock buffers. Two trees were built on the release 1.0 netlist, with
nothing else changed, routed, and judged by ``--only power``. The tree
builder's own summary and the power report are listed below.

==========================  ===========  =============  ===========  ==========  ==========
Tree                        Buffers      Leaf buffers   Insertion,   Tree power  Total
                                                        skew (tree
                                                        builder)
==========================  ===========  =============  ===========  ==========  ==========
clusters of 6 (release      1,905        1,323          2.41 ns,     6.500 mW    37.159 mW
1.0)                                                    0.56 ns
clusters of 8               1,526        1,032          2.44 ns,     7.205 mW    37.922 mW
                                                        0.53 ns
clusters of 8, buf_2 and    1,556        1,228          3.29 ns,     -           36.749 mW
buf_4 only                                              1.09 ns
==========================  ===========  =============  ===========  ==========  ==========

With clusters of eight the builder drove the larger leaves with buf_8 and
inv_8 cells (184 buf_8 and 597 inv_8 against 60 and 158), whose internal power
outweighed the 379 buffers saved, and the wire stayed at about 217 mm. The
wire's switching is most of the tree's power, and the cluster size hardly
changes it. Restricting the builder to small buffers saved 0.41 mW but took
the insertion delay over the 2.7 ns limit. The tree therefore stays at
clusters of six, and the tree's power is recovered by the clock gates, below
which whole subtrees stop.

3 Clock gates
=============

The gates of the specification, section 10.3, were added unit by unit, and
the layout was rebuilt and judged by ``--only power`` after each step. The
first two steps, the predistorter and filter stages and then the frame
buffer and IFFT groups, took the design from 37.159 to 30.071 mW. The
adaptation engine and control groups followed, and then the read registers'
per-byte gates of section 4 below. The layout with every signal pin at its
release 1.0 place (commit ``164115b``) gave 27.279 mW, 26.6% below release
1.0 and 4.32 mW below the goal of 31.6 mW. Its classes are listed below.

========================  ======  =========  =========  ==========
Class                     Cells   1.0        Gated      Change
========================  ======  =========  =========  ==========
registers                 7,062   15.426 mW  8.837 mW   -6.589 mW
SRAMs                     8       8.679 mW   8.050 mW   -0.629 mW
clock buffers, inverters  2,302   6.500 mW   4.206 mW   -2.294 mW
other logic               44,230  6.342 mW   5.700 mW   -0.642 mW
clock gates               216     0.127 mW   0.422 mW   +0.295 mW
delay cells               859     0.084 mW   0.063 mW   -0.021 mW
total                             37.159 mW  27.279 mW  -9.880 mW
========================  ======  =========  =========  ==========

The registers gave two thirds of the saving. The free core_clk registers fell
from 2,605 to 458, and a gated register now takes 0.12 uW in the adaptation
engine, 0.36 uW in control and 0.69 uW in the frame buffer. The clock tree
gave 2.29 mW with 286 more buffers, because whole subtrees now stop below
their gates. The buffer SRAMs gave 0.63 mW, because their write data now
changes only for a write. The gates themselves cost 0.30 mW. The units that
the workload keeps busy changed least: the IFFT's gated registers take 1.82
uW each while a transform runs for about 40% of the time, and the half-band
filter's 2.02 uW.

=================  ===========  ===========
Unit               1.0          Gated
=================  ===========  ===========
frame_buffer       11.750 mW    8.758 mW
ifft_engine        3.171 mW     2.573 mW
srrc_filter        1.609 mW     1.445 mW
predistorter       2.168 mW     1.394 mW
halfband_filter    1.258 mW     1.101 mW
adapt_engine       2.022 mW     0.574 mW
control            1.036 mW     0.249 mW
=================  ===========  ===========

The figures of the units include their SRAMs and gates, and leave out the
clock tree and the logic cells, which synthesis names without their unit.

No separate operand isolation was added. The shared multipliers of the SRRC
and half-band filters, the predistorter and the IFFT take their operands from
registers that are now gated (the pre-adder pairs, the MAC operand stage, the
bank and snapshot), so their inputs stop with the clock when the unit is
idle. Other logic fell from 6.34 to 5.70 mW. Synthesis names the logic
cells without their unit, so the report can't split that figure by
multiplier, and with the goal met by 4.3 mW no isolation gates, which would
count against the area goal, were tried.

4 Skew of the gated tree
========================

The first routed tree with every gate had 0.609 ns of skew by the project's
clock check, over the limit of 0.6 ns, at 2.324 ns of insertion. The latest
sinks were the frame buffer's read registers, 64 behind one gate along each
SRAM's 763 um pin edge, so that each gate drove a subtree of its own, and the
IFFT's input bank and snapshot, whose gates hung behind the busy gate. The
earliest sinks were the capture SRAMs' clock pins, placed early by design.
The read registers then took one gate a byte (48 gates of eight), and the
bank and snapshot one gate a 16-bit word on core_clk, with no gate behind
another. The skew fell to 0.570 ns, and to 0.524 ns at 2.123 ns of insertion
once the pins were back at their release 1.0 places.

=====================================  ==========  ==========
Tree                                   Insertion   Skew
=====================================  ==========  ==========
release 1.0                            2.114 ns    0.413 ns
one gate a group                       2.324 ns    0.609 ns
read bytes and IFFT words split        2.150 ns    0.570 ns
same, pins at their release 1.0 places 2.123 ns    0.524 ns
=====================================  ==========  ==========
