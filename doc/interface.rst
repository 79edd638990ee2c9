..
   ------------------------------------------------------------------------------
   interface.rst    ports, registers and behaviour of turtledove_exc
   ------------------------------------------------------------------------------

########################
turtledove_exc interface
########################

1 Design
========

turtledove_exc is the baseband of a single-channel DTMB exciter in the
multicarrier mode of GB 20600-2006, from the mapper's output to the DAC. It
collects frame bodies of 3780 mapped symbols, transforms each by a 3780-point
IFFT and puts a PN420 or PN945 header in front of it. The symbol stream is
interpolated by four to 30.24 MS/s and predistorted for the power amplifier by
a two-tap memory polynomial. On request, a block of DAC words and the matching
feedback samples is captured and adapts the predistorter's gain tables by
sign-error LMS.

Everything up to the DAC FIFO runs on core_clk. The DAC output, the feedback
input and the converter side of both crossing FIFOs run on conv_clk. This
document states what can be seen at the ports and through the registers.
Internal timing is left free except where a port shows it.

1.1 Notation
------------

Arithmetic is exact on integers unless rounding or saturation is written. The
operators below are used throughout.

==============  ===============================================================
Term            Meaning
==============  ===============================================================
sat_N(v)        v clamped to the range from -2^(N-1) to 2^(N-1)-1
rnd(v, s)       floor((v + 2^(s-1)) / 2^s) for s >= 1, rounding half up
floor           rounding toward minus infinity
v >>> s         arithmetic right shift, equal to floor(v / 2^s)
(a, b)          complex value with real part a (I rail) and imaginary part b
                (Q rail), complex products are exact
==============  ===============================================================

The DFT constants, twiddle factors and filter taps are integers written by the
reference model's constant generator into the package dsp_constants_pkg, and
this document names them by their package identifiers. C_r[j] and W27^e have
real part round(16384 cos(2 pi j / r)) and imaginary part
round(16384 sin(2 pi j / r)), with halves rounded away from zero. SRRC{L}[k] is
the root-raised-cosine pulse of roll-off 0.05 at t = (k - (L - 1) / 2) / 2
symbol periods, scaled so that the L unrounded taps sum to 2048, then rounded
half away from zero. HALFBAND is 16384 at the centre and 10016, -2396, 709, -151
and 11 at offsets 1, 3, 5, 7 and 9 on either side.

2 Ports
=======

The ports of turtledove_exc are listed below. Every synchronous port is sampled
or driven at the rising edge of its clock.

=============  =====  =======  ==========  ========================================
Port           Dir    Width    Clock       Function
=============  =====  =======  ==========  ========================================
core_clk       in     1                    core clock, 103 MHz
core_rst_n     in     1        async       core reset, active low
sym_valid      in     1        core_clk    symbol stream item valid
sym_data       in     20       core_clk    data symbol (section 5) or
                                           configuration packet (section 7)
sym_sof        in     1        core_clk    first symbol of a frame body,
                                           ignored on packets
sym_type       in     1        core_clk    0 data symbol, 1 configuration packet
sym_ready      out    1        core_clk    item accepted, from a flip-flop
sts_valid      out    1        core_clk    status word valid, from a flip-flop
sts_data       out    16       core_clk    status word, from flip-flops
sts_ready      in     1        core_clk    status word accepted
conv_clk       in     1                    converter clock, 30.24 MHz
conv_rst_n     in     1        async       converter reset, active low
dac_i, dac_q   out    14 each  conv_clk    DAC word, two's complement,
                                           from flip-flops
fb_i, fb_q     in     12 each  conv_clk    feedback ADC sample, two's complement,
                                           registered on entry
fb_ovr         in     1        conv_clk    ADC over-range bit, registered on entry
scan_en        in     1                    scan shift enable and clock-gate
                                           test enable
scan_mode      in     1                    scan mode, bypasses the reset
                                           synchronizers
scan_in        in     8                    scan chain inputs
scan_out       out    8                    scan chain outputs
=============  =====  =======  ==========  ========================================

scan_en and scan_mode must be 0 in functional operation. Chains 0 to 6 shift on
core_clk and chain 7 on conv_clk. Before the chains are stitched, scan_in is
unused and scan_out is driven to 0.

3 Clocks and resets
===================

The two clocks are asynchronous to each other. Their nominal values are given
below.

==========  ==========  ==========  ==============================================
Clock       Frequency   Period      Logic
==========  ==========  ==========  ==============================================
core_clk    103 MHz     9.708 ns    input, buffers, IFFT, header, filters,
                                    predistorter, adaptation, registers
conv_clk    30.24 MHz   33.068 ns   DAC output, feedback input, converter side
                                    of the crossing FIFOs
==========  ==========  ==========  ==============================================

Each reset is asserted asynchronously in its own domain and released through a
two-stage synchronizer on its own clock. Each domain also takes the other's
reset, so that both crossing FIFOs are emptied while either domain is in reset.
The core reset is asserted asynchronously in the converter domain as well. The
converter reset reaches the core side of the converter port only at core_clk
edges, through a reset synchronizer and a two-flop synchronizer on core_clk
(section 15). No port accepts a transfer while the logic behind it is in reset.
sym_ready is 1 at the fifth rising core_clk edge after core_rst_n is released
at the latest, so an item offered from the release on is transferred at that
edge at the latest. While scan_mode is 1 the reset inputs drive the registers
directly. What a reset of one domain alone does is stated in section 15.

4 Transfers
===========

A transfer takes place at a rising clock edge at which valid and ready are both
high. Valid never depends combinationally on ready, on either side of an
interface.

sym_ready is driven from a flip-flop and is 1 in a cycle exactly when the
two-entry input FIFO had room after the transfers of the previous cycle. An item
offered while sym_ready is 1 is therefore never lost, and the mapper can gate
its transfers with sym_ready directly. The block takes whatever sym_data,
sym_sof and sym_type hold at a transfer edge, so the mapper may change an item
that has not been transferred.

The block holds sts_valid and sts_data unchanged until the word is transferred,
and presents every status word exactly once. The word leaves the status queue at
the edge where sts_valid and sts_ready are both 1.

5 Symbol stream
===============

5.1 Data symbols
----------------

A data symbol (sym_type = 0) carries one mapped subcarrier value in the fields
below.

===========  ==========  ======================================================
Field        Bits        Meaning
===========  ==========  ======================================================
I            [19:10]     real part, two's complement
Q            [9:0]       imaginary part, two's complement
sym_sof      port        1 on the first symbol of a frame body
===========  ==========  ======================================================

A data symbol enters the IFFT as the 16-bit point (32 I, 32 Q), with I and Q
sign-extended.

5.2 Fills
---------

Three frame buffers hold frames between input and output. Each is EMPTY,
FILLING, FULL, TRANSFORMING, READY or DRAINING, and at most one fill is open at
a time. The item at the head of the input FIFO is handled by the first row of
the following table that applies to it.

========================  ================================  ===================================
Head item                 Condition                         Action
========================  ================================  ===================================
any item                  no fill is open and no buffer     waits
                          is EMPTY
read packet               status queue full                 waits
packet                    otherwise                         executed (section 7)
data symbol with sof      a fill is open                    partial fill abandoned and counted
                                                            in SHORT_FRAMES, new fill started
                                                            with this symbol in the same buffer
data symbol with sof      no fill is open                   fill started in an EMPTY buffer
data symbol without sof   a fill is open                    stored, the 3780th symbol of the
                                                            fill makes the buffer FULL and
                                                            closes the fill
data symbol without sof   no fill is open                   dropped and counted in
                                                            ORPHAN_SYMBOLS
========================  ================================  ===================================

Symbols beyond the 3780th of a long frame are therefore dropped as orphans, and
so are symbols before the first sof. While the head waits, the input stalls
through sym_ready, and packets behind it wait too.

5.3 Frame attributes
--------------------

At its sof symbol a frame stores the current values of HDR_MODE and HDR_BOOST
and takes a pending capture trigger (section 13.1). A packet that comes before
a frame's sof in the stream therefore applies to that frame, and one that comes
after it applies from the next frame on. A fill restarted by a short frame
stores the register values at its own sof and keeps a trigger taken by the
abandoned fill.

6 Output frames
===============

Frames are transformed and sent in fill order. A FULL buffer is transformed as
soon as the IFFT is free, and a transform takes at most 30,000 core cycles.

After a core reset the output is idle until the oldest buffer is READY. From
then on frames follow each other without gaps. At each frame start the oldest
buffer is taken if it is READY, and its header uses the mode and boost stored
with the frame. Otherwise the frame is sent with a header from the current
HDR_MODE and HDR_BOOST and a body of 3780 zero symbols, and FRAMES_MISSED counts
it. A buffer that is not READY is never sent. A buffer becomes EMPTY when its
last body symbol has entered the shaping filters. Once output has started, no
frame is missed while the mapper offers each frame body at least as fast as the
output sends frames.

The frame lengths of the two header modes are listed below.

==============  ==============  ==============  ====================
Header mode     Header symbols  Frame symbols   DAC words per frame
==============  ==============  ==============  ====================
PN420           420             4200            16,800
PN945           945             4725            18,900
==============  ==============  ==============  ====================

The symbol stream is the header symbols (section 9) followed by the 3780 body
points of the IFFT output (section 10), as 16-bit (I, Q) values. Symbols are
numbered from 0 after a core reset. FRAMES_OUT counts frames whose first header
symbol has entered the shaping filters.

7 Configuration packets and registers
=====================================

7.1 Packets
-----------

A configuration packet (sym_type = 1) carries one register access in the fields
below.

===========  ===================================================================
Bits         Field
===========  ===================================================================
[19]         1 write, 0 read
[18:14]      register address
[13:0]       write data, ignored on reads
===========  ===================================================================

Packets are executed in stream order, so a read that follows a write in the
stream sees the write. A read produces exactly one status word (section 8).
Reads of unlisted addresses, and of CLIP_GUARD in the base revision, return 0. Writes to read-only and
unlisted addresses are ignored. Write data above a field's width is ignored.
Fields read back zero-extended to 16 bits, except TBL_I and TBL_Q, which are
sign-extended.

7.2 Register map
----------------

The registers and counters are listed below. Every one of them is reset by the
core reset only.

=======  ====================  ========  =====  =======  ==========================================
Addr     Name                  Access    Reset  Bits     Function
=======  ====================  ========  =====  =======  ==========================================
0x00     HDR_MODE              RW        0      [0]      0 PN420, 1 PN945
0x01     HDR_BOOST             RW        1152   [13:0]   header amplitude B
0x02     STEP                  RW        8      [3:0]    LMS step shift
0x03     FB_DELAY              RW        16     [9:0]    feedback delay in conv_clk cycles
0x04     CAPTURE               W, R      0      [2:0]    a write triggers a capture, a read gives
                                                         its status (section 13.2)
0x05     TBL_ADDR              RW        0      [5:0]    [5] table (0 G0, 1 G1), [4:0] entry
0x06     TBL_I                 W, R      0      [11:0]   a write stages the real part, a read
                                                         gives the entry's real part
0x07     TBL_Q                 W, R      0      [11:0]   a write commits the entry, a read gives
                                                         its imaginary part
0x08     CLIP_GUARD            reserved  0               base revision: reads 0, writes ignored
                               RW        0      [4:0]    ECO revision: [4] enable, [3:0] threshold
                                                         (section 13.6)
                               RW        0      [5:0]    second ECO revision: [5] successor,
                                                         [4] enable, [3:0] threshold
0x10     FRAMES_OUT            R         0      [15:0]   frames started (section 6)
0x11     FRAMES_MISSED         R         0      [15:0]   frames sent with a zero body
0x12     SHORT_FRAMES          R         0      [15:0]   fills abandoned by an early sof
0x13     ORPHAN_SYMBOLS        R         0      [15:0]   data symbols dropped outside a fill
0x14     UNDERRUNS             R         0      [15:0]   DAC FIFO underruns (section 14)
0x15     TRIGGERS_IGNORED      R         0      [15:0]   CAPTURE writes while not idle
0x16     TABLE_WRITES_IGNORED  R         0      [15:0]   TBL_Q commits and, in the ECO revision,
                                                         CLIP_GUARD writes made while adapting
0x17     BLOCKS_DONE           R         0      [15:0]   blocks adapted
0x18     OVR_COUNT             R         0      [10:0]   pairs with fb_ovr = 1 in the last block
=======  ====================  ========  =====  =======  ==========================================

Counters are 16 bits wide and wrap. An event in the cycle in which a read
samples its counter is counted either by that read or by the next one, and so
is an event caused by the item right before the read in the stream.

7.3 Gain-table access
---------------------

A table entry is written in two steps. A TBL_I write stages the real part, and a
TBL_Q write commits the staged real part with its own data as imaginary part to
the entry selected by TBL_ADDR. The staged value is kept until the next TBL_I
write, and it is 0 after a core reset. Reads of TBL_I and TBL_Q return the
current entry at TBL_ADDR, not the staged value. A commit while a block adapts
(CAPTURE bit 2 set) is ignored and counted in TABLE_WRITES_IGNORED.

8 Status stream
===============

Every read packet produces one 16-bit word on sts_data, in the order of the read
packets. Words wait in a two-entry status queue while sts_ready is 0. While the
queue is full, a read packet at the head of the input FIFO waits and the input
stalls (section 5.2). The latency from a read packet to its status word is not
specified.

9 PN header
===========

The header is the frame header of GB 20600-2006, Framing structure, channel
coding and modulation for digital television terrestrial broadcasting system,
clause 4.6.2. It is a run of consecutive chips of a binary m-sequence s with
the parameters below, so the preamble and postamble are the cyclic extension
of the sequence part. In the polynomials, x^k is a delay of k chips.

=========================  ==================================  ==================================
Parameter                  PN420                               PN945
=========================  ==================================  ==================================
generator polynomial       1 + x + x^5 + x^6 + x^8             1 + x^2 + x^7 + x^8 + x^9
recurrence                 s[n] = s[n-1] xor s[n-5]            s[n] = s[n-2] xor s[n-7]
                           xor s[n-6] xor s[n-8]               xor s[n-8] xor s[n-9]
phase-zero start           s[0..7] = 1, 0, 1, 1, 0, 0, 0, 0    s[0..8] = 1, 1, 1, 1, 1, 0, 1, 1, 1
period P                   255                                 511
frames per superframe F    225                                 200
preamble, sequence,        82, 255, 83                         217, 511, 217
postamble
=========================  ==================================  ==================================

Frame f of the superframe sends the header chips h[n] = s[(n + p) mod P] for
n = 0 to its header length minus 1. A chip of 0 gives the symbol (+B, +B) and a
chip of 1 gives (-B, -B), where B is the frame's header boost. The phase p follows from
f as shown below, with T = floor(F / 2).

=======================  ==========================================
Quantity                 Value
=======================  ==========================================
j                        f for f <= T, 2T - f for f > T
p for j = 0              0
p for odd j              (j + 1) / 2
p for even j > 0         P - j / 2
=======================  ==========================================

Phases therefore run 0, +1, -1, +2, -2 and so on up to frame T, and back down
after it, so that frames T - k and T + k have the same phase. With PN420 the
last frame of a superframe (f = 224) has phase 0 again.

The standard's table of initial phases was not available to this project, so
the phase rule above is inferred. It reproduces the standard's phase-zero
headers (frame 0 below), the first eight chips of PN420 frames 1 and 2 as
quoted from the standard's table, and those of PN420 frames 111, 112, 113 and
224 as published with an open-source DTMB receiver. The PN945 values of frames
1 and 2 follow from the rule and confirm nothing. PN945 frames after T follow
the mirror of PN420 about T, and the reading 199 - f in place of 2T - f would
give other phases for frames 101 to 199. A receiver that reads the frame
number from the header phase must be checked against the standard's table
before these frames are relied on.

The check values are listed below in hexadecimal with h[0] in the most
significant bit. Frame 0 gives the standard's phase-zero header.

=======  =====================================  =====================================
Frame    PN420                                  PN945
=======  =====================================  =====================================
0        B0A5E9FEA1CF0D9A3DC7407C (96 chips)    FB946DFF3259AD7E9A7C9CDC (96 chips)
1        61 (8 chips)                           F7 (8 chips)
2        D8 (8 chips)                           7D (8 chips)
111      9A (8 chips)                           none
112      83 (8 chips)                           none
113      9A (8 chips)                           none
224      B0 (8 chips)                           none
=======  =====================================  =====================================

The frame index f counts sent frames, zero-body frames included, from 0 after a
core reset. It returns to 0 after the last frame of a superframe, and it
restarts at 0 with a frame whose mode differs from the mode of the frame before.

10 IFFT
=======

Body symbol k (0 to 3779) is subcarrier k, and output point n (0 to 3779) is
sent in order of n. In exact arithmetic the transform is
x[n] = sum_k X[k] exp(+j 2 pi k n / 3780). The fixed-point result is defined by
the Good-Thomas decomposition and the passes below. Memory layout, access order
and schedule are free.

The input digits are k1 = k mod 4, k2 = k mod 5, k3 = k mod 7 and
k4 = (11 k) mod 27, so that k = (945 k1 + 756 k2 + 540 k3 + 140 k4) mod 3780.
The output digits are n1 = n mod 4, n2 = n mod 5, n3 = n mod 7 and n4 = n mod 27.
The 27-point digit is split as k4 = kc + 3 kb + 9 ka, with k' = kc + 3 kb, and
as n4 = ma + 3 mb + 9 mc.

Each pass runs over all points as a set of independent radix-r DFTs::

    out[m] = sum_k C_r[(k m) mod r] in[k],

where C_r[j] = exp(+j 2 pi j / r) in Q1.14 (DFT4_RE to DFT3_IM), and D is the
exact sum per rail. The six passes run in the order below.

======  =======  ===========================================  =====  ===============
Pass    Radix    Transform within the digit                   s      Twiddle e
======  =======  ===========================================  =====  ===============
1       4        k1 to n1                                     2      none
2       5        k2 to n2                                     2      none
3       7        k3 to n3                                     2      none
4       3        over ka, z[k' + 9 ka] to position k' + 9 ma  1      k' ma
5       3        over kb, z[kc + 3 kb + 9 ma] to position     1      3 kc mb
                 kc + 3 mb + 9 ma
6       3        over kc, z[kc + 3 mb + 9 ma] to position     1      none
                 mc + 3 mb + 9 ma
======  =======  ===========================================  =====  ===============

A pass without twiddle stores z = sat16(rnd(D, 14 + s)) per rail. A pass with
twiddle T = W27^e (TWIDDLE27_RE, TWIDDLE27_IM) first forms P = rnd(D, 14) per
rail without saturation, then stores z = sat16(rnd(P T, 14 + s)) per rail.
Passes 4 and 5 take this path for every point, also where e = 0, because the
two roundings differ by one LSB from a single rnd(D, 15).
Output digit n4 = ma + 3 mb + 9 mc is read from position mc + 3 mb + 9 ma.

11 Shaping filters
==================

11.1 Root-raised-cosine interpolator
------------------------------------

The SRRC interpolator has L taps h[k] = SRRC{L}[k], 12-bit and symmetric, where
L = 4m + 1 lies between 49 and 81 (parameter SRRC_TAPS, 49 in this revision).
The symbol stream s is zero-stuffed to v[2i] = s[i] and v[2i+1] = 0, and the
delay line holds zeros after a core reset. When symbol s[i] enters, the outputs
w[2i] and w[2i+1] are made, with w[j] = sat16(rnd(sum_k h[k] v[j-k], 10)) per
rail.

11.2 Half-band interpolator
---------------------------

The half-band interpolator has 19 taps g[k] = HALFBAND[k] in Q1.14, with
g[9] = 16384 and zero taps at even offsets from the centre. The stream w is
zero-stuffed to v' in the same way. When w[t] enters, the outputs x[2t] and
x[2t+1] are made, with x[j] = sat14(rnd(sum_k g[k] v'[j-k], 14)) per rail. Note
that x[2t+1] = sat14(w[t-4]).

11.3 DAC word numbering
-----------------------

The predistorter turns x[n] into DAC word n. Words are numbered from 0 after a
core reset. The first DAC word of a frame is word 4 S, where S is the index of
the frame's first header symbol, and it carries the frame-start flag and, in a
capture frame, the capture mark. Note that this is the first word made after
that symbol entered the SRRC, not the word in which its pulse peaks. A symbol's
first DAC word is driven at most 32 conv_clk cycles after the symbol enters the
shaping filters, later by the stall of a converter reset in between.

12 Predistorter
===============

The amplitude index of a 14-bit complex value v is::

    m = max(|v_I|, |v_Q|) + floor(min(|v_I|, |v_Q|) / 2),
    a(v) = min(31, floor(m / 256)).

Tables G0 and G1 hold 32 complex entries each, with 12-bit signed parts and 1024
as unity. A core reset sets G0[i] = (1024, 0) and G1[i] = (0, 0) for every i.
DAC word n is::

    z(n) = sat14(rnd(G0[a(x[n])] x[n] + G1[a(x[n-1])] x[n-1], 10))

per rail. x[-1] = 0 after a core reset, and x[n-1] runs on across frame
boundaries. With unity tables z(n) = x[n].

13 Capture and adaptation
=========================

13.1 Trigger and marked word
----------------------------

A CAPTURE write while CAPTURE reads 0 makes a trigger pending. The next data
symbol with sof in the stream takes it and flags its frame, and the marked word
is that frame's first DAC word (section 11.3). A CAPTURE write while CAPTURE
does not read 0 is ignored and counted in TRIGGERS_IGNORED.

13.2 Capture status
-------------------

CAPTURE reads the status bits below. At most one of them is 1, and each hands
over to the next in the same cycle, so CAPTURE reads 0 only when no capture is
pending or in progress.

=====  ===========  ===========================================  ==============================================  ==============================================
Bit    Name         Set                                          Cleared                                         Bound at the ports
=====  ===========  ===========================================  ==============================================  ==============================================
0      pending      trigger accepted                             marked word enters the DAC FIFO                 clears at most 12 conv_clk cycles before the
                                                                                                                 marked word is driven onto dac_i and dac_q
1      capturing    marked word enters the DAC FIFO              both capture memories full                      sets when bit 0 clears, clears at most 12
                                                                                                                 conv_clk cycles plus 32 core_clk cycles after
                                                                                                                 the conv_clk edge that registers y(1023)
2      adapting     both capture memories full                   pair 1023 of the block processed, its table     sets when bit 1 clears, stays set for 2048 to
                                                                 write made or, in the ECO revision, skipped     2112 core_clk cycles
=====  ===========  ===========================================  ==============================================  ==============================================

13.3 Capture
------------

A block holds 1024 pairs. u(n), for n = 0 to 1023, is DAC word n counted from
the marked word (u(0) is the marked word), as the predistorter makes it. y(n) is
(fb_i, fb_q, fb_ovr) as registered by the conv_clk edge that comes FB_DELAY + n
edges after the edge that drives the marked word onto dac_i and dac_q. For
example, a loopback from the DAC ports to the feedback ports with no delay of
its own pairs y(n) with u(n) at FB_DELAY = 1. The pairs stay aligned only if
the DAC FIFO does not run empty during the capture.

13.4 Loop arithmetic
--------------------

The pairs are processed in order n = 0 to 1023. Y(n) = 4 y(n) is the feedback
sample at the 14-bit scale, and y(-1) = Y(-1) = 0 at the start of every block.
STEP is sampled when the block starts. For every pair, with the table values
left by pair n-1 (its writes made or, in the ECO revision, skipped)::

    g0 = G0[a(Y(n))]
    g1 = G1[a(Y(n-1))]
    e  = 1024 u(n) - (g0 Y(n) + g1 Y(n-1))
    s_I = +1 if e_I >= 0, else -1, and s_Q in the same way
    d(y) = (s_I y_I + s_Q y_Q, s_Q y_I - s_I y_Q), from the 12-bit y
    G0[a(Y(n))]   = sat12(g0 + (d(y(n)) >>> STEP))
    G1[a(Y(n-1))] = sat12(g1 + (d(y(n-1)) >>> STEP))

e is exact, and the shift and saturation act per rail. d(y) is the sign of the
error times the conjugate of y. When the block ends, OVR_COUNT is set to the
number of its pairs with fb_ovr = 1, BLOCKS_DONE counts it, and CAPTURE bit 2
clears, all in the same cycle.

13.5 Comparison window
----------------------

While a block adapts, the forward path reads entries that the loop writes, in an
order that depends on the phase of the clocks. DAC words from index 1024 to
index FB_DELAY + 1800, counted from the marked word as index 0, may use any
value that an entry takes during the block, and a word never uses an older value
of an entry than an earlier word did. Every earlier word uses the tables as they were
when the block started, and every later word the tables as the block left them.
The tables themselves are defined once BLOCKS_DONE has counted the block.

13.6 Clip guard (ECO revision)
------------------------------

The ECO revision adds the clip guard, which skips the table update of a pair
whose feedback sample is clipped. The base revision has no guard. It behaves
as the ECO revision with the guard off, except that CLIP_GUARD reads 0 and its
writes are ignored without being counted. CLIP_GUARD holds the fields below.
It is 0 after a core reset, so the guard is off by default.

=====  =========  =============================================================
Bit    Name       Function
=====  =========  =============================================================
5      successor  second ECO revision only: with bit 4 set, 1 also skips a
                  pair whose previous sample y(n-1) was clipped
4      enable     1 turns the guard on
3:0    threshold  T, in steps of 128 of the 12-bit feedback scale
=====  =========  =============================================================

The guard judges the pair's own feedback sample y(n), as captured in section
13.3, and no other. y(n) is clipped when fb_ovr = 1 or when
max(\|y_I\|, \|y_Q\|) >= 128 (T + 1), with \|-2048\| = 2048. For example, T = 0
judges a sample clipped from a rail magnitude of 128, T = 11 from 1536 and
T = 15 only at -2048.

With the guard on, a pair whose y(n) is clipped writes neither
G0[a(Y(n))] nor G1[a(Y(n-1))], so both entries keep their values for the next
pair. Everything else goes on as for any other pair. y(n) is still the y(n-1)
of the next pair, so that pair's error and its G1 update use it. In the ECO
revision the guard judges each pair by its own sample only, and bit 5 reads 0
and ignores writes.

In the second ECO revision, with the guard on and bit 5 set, pair n is also
skipped when y(n-1) was clipped by the same rule and threshold. The rule is
applied to y(n-1) itself, whether pair n-1 was skipped or not, so a single
clipped sample skips exactly the two pairs that use it. Pair 0 of a block has
y(-1) = 0, which is never clipped, so pair 0 is judged by its own sample
only, and a clipped pair 1023 has no effect on the next block. A pair skipped
by this rule is handled exactly as one skipped by its own sample. With bit 5
at 0 the second ECO revision behaves exactly as the ECO revision. The skipped pair
counts towards the block's 1024 pairs, OVR_COUNT counts it if its fb_ovr is 1
whether it was skipped or not, and the block ends, counts in BLOCKS_DONE and
clears CAPTURE bit 2 at the pair 1023 as usual. No counter counts skipped
pairs.

A CLIP_GUARD write while a block adapts (CAPTURE bit 2 set) is ignored and
counted in TABLE_WRITES_IGNORED, in the same way as a TBL_Q commit, so every
pair of a block is judged with the same setting. A write accepted before
CAPTURE bit 2 sets applies to the whole block. A CLIP_GUARD read returns the
register. In the second ECO revision bit 5 is written, refused and counted
together with bits 4:0, and it is 0 after a core reset.

14 Converter port
=================

The DAC FIFO holds 8 words. In every conv_clk cycle the next word leaves the
FIFO and is driven onto dac_i and dac_q. When the FIFO is empty, both are driven
to 0 for that cycle. The core writes a word whenever the FIFO has room, at most
one word every three core_clk cycles.

Once a word with the frame-start flag has been driven onto the DAC ports, every
conv_clk cycle that finds the FIFO empty counts in UNDERRUNS. After a reset of
either domain, counting starts again with the next frame-start word. An
underrun whose conv_clk edge comes less than three core_clk cycles before
conv_rst_n falls may go uncounted. A read of UNDERRUNS includes every underrun
whose conv_clk edge came at least 8 core_clk cycles before the read packet's
transfer, and it may include later ones.

fb_i, fb_q and fb_ovr are registered at every conv_clk edge, and they reach the
core only as the samples of a capture.

15 Reset of one domain
======================

The effects of a reset of one domain while the other runs are listed below.

===========================  ==========================================  ==========================================
Item                         Core reset alone                            Converter reset alone
===========================  ==========================================  ==========================================
registers, counters, tables  reset to their defaults                     kept
staged TBL_I value           0                                           kept
input FIFO, fills, buffers   emptied, every buffer EMPTY                 kept, output stalls during the reset
status queue                 emptied, its words are lost                 kept
sym_ready, sts_valid         0 during the reset                          unaffected
filter and predistorter      cleared, symbol and word numbering and      kept, numbering continues
history                      the frame index start again at 0
pending trigger,             dropped                                     kept
flagged frames
capture in progress          dropped, with the converter's marker and    dropped, CAPTURE returns to idle
                             delay count
block being adapted          dropped                                     completes
DAC FIFO                     emptied                                     emptied, its 0 to 8 words are lost
dac_i, dac_q                 0 until the first frame after the reset     0 during the reset and until the
                                                                         next word arrives
feedback                     not taken                                   not taken
===========================  ==========================================  ==========================================

The converter side of the converter port takes a converter reset at once. The
core side takes it at the second or third core_clk edge after conv_rst_n falls,
for any pulse of the minimum width (integration notes, section 7), and leaves
it at the sixth or seventh edge after conv_rst_n rises. The core writes the
DAC FIFO until its side enters the reset, and the words written in those cycles
are among those lost. A trigger whose marked word is written in those cycles
may therefore either stay pending or start a capture that the reset drops, and
both outcomes are allowed. The two sides leave the reset in either order. A
side that leaves first may write words, which the other side takes in order
once it leaves.

After a converter reset the stream resumes with the next word that the core
makes, so the frame in progress is short by the words lost. Word numbering
counts the lost words, and the first complete frame starts at the next header.

16 Meeting requests
===================

The places where two requests can meet on one address or resource are listed
below with their outcome. Where the order is free, the bound on it is given.

=============================  =====================================================================
Requests                       Outcome
=============================  =====================================================================
forward read and loop write    The word uses the old or the new value. Order free within the
on one entry                   comparison window of section 13.5.
TBL_Q commit and loop          Ignored and counted while CAPTURE bit 2 is 1, otherwise applied.
                               Whether a commit sent close to the start or end of a block is
                               applied before it, ignored or applied after it depends on timing
                               inside the core, and TABLE_WRITES_IGNORED tells whether it was
                               ignored.
TBL_Q commit and forward read  Each word uses the old or the new value, and the words switch once.
                               The switch lies between the commit packet's transfer and the edge
                               at which the status word of the next read packet first shows on
                               sts_data, and the DAC FIFO and the predistorter's two-word output
                               queue add up to 10 words.
TBL_I or TBL_Q read during     Returns the entry as it is when the packet executes. The two halves
a block                        of an entry may come from different updates.
CLIP_GUARD write and loop      ECO revision. Ignored and counted in TABLE_WRITES_IGNORED while
                               CAPTURE bit 2 is 1, otherwise applied to the next block. Whether a
                               write close to the start of a block is ignored or applied depends
                               on timing inside the core, and TABLE_WRITES_IGNORED and a
                               CLIP_GUARD read tell which.
CAPTURE write during a         Ignored and counted in TRIGGERS_IGNORED while CAPTURE is not 0.
pending trigger, a capture
or a block
CAPTURE write and sof          Stream order. The trigger is taken by the first sof after the write.
configuration write and sof    Stream order (section 5.3). A zero-body frame uses the register
                               values at its frame start.
packet between frames while    The packet waits at the head of the input FIFO until a buffer is
the input is stalled           EMPTY, then executes before the next frame's sof, so it applies
                               from that frame on and never to an earlier one.
STEP write during a block      Applies from the next block.
FB_DELAY write while CAPTURE   Stored and read back at once. The capture keeps the delay that was
is not 0                       in force at its trigger, and the new value applies from the next one.
read packet and core reset     Not accepted during the reset. Read packets in the input FIFO and
                               words in the status queue when the reset is asserted are lost.
                               A read in the first cycle after the reset returns reset values.
read packet and converter      Executed normally. CAPTURE shows a dropped capture once the reset
reset                          has crossed to the core.
counter event and read         Counted by this read or by the next one (section 7.2).
underrun and UNDERRUNS read    Bounded by 8 core_clk cycles (section 14).
core reset during the          The converter's marker and delay count are cleared, and the next
feedback delay                 capture is aligned to its own marked word.
short frame after a trigger    The restarted fill keeps the flag (section 5.3).
read packet and full status    The read waits and the input stalls (section 8).
queue
=============================  =====================================================================
