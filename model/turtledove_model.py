# ------------------------------------------------------------------------------
# turtledove_model.py    bit-exact reference model of turtledove_exc
# ------------------------------------------------------------------------------

import math

import numpy as np

import gen_constants as constants
from pa_fixture import pa_block

# ------------------------------------------------------------------------------
# Fixed-point helpers
# ------------------------------------------------------------------------------

FRAME_POINTS = 3780
HEADER_LENGTH = {0: 420, 1: 945}
SUPERFRAME = {0: 225, 1: 200}
BLOCK_PAIRS = 1024


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def symbol_word(i, q):
    return ((i & 0x3FF) << 10) | (q & 0x3FF)


def unpack_symbol(word):
    return to_signed(word >> 10, 10), to_signed(word, 10)

# ------------------------------------------------------------------------------
# IFFT, 3780 points, Good-Thomas over 4, 5, 7, 27
# ------------------------------------------------------------------------------

DFT_RE = {r: np.array([c[0] for c in constants.DFT_TABLES[r]], dtype=np.int64) for r in constants.RADICES}
DFT_IM = {r: np.array([c[1] for c in constants.DFT_TABLES[r]], dtype=np.int64) for r in constants.RADICES}
TWIDDLE_RE = np.array([c[0] for c in constants.TWIDDLES_27], dtype=np.int64)
TWIDDLE_IM = np.array([c[1] for c in constants.TWIDDLES_27], dtype=np.int64)


def radix_pass(real, imag, axis, radix, shift, exponent=None):
    """One pass of independent radix-r DFTs along axis.

    exponent(m) gives the W27 twiddle exponents of output m, broadcast over the
    remaining axes in their order, or None for a pass without twiddle.
    """
    real = np.moveaxis(real, axis, 0)
    imag = np.moveaxis(imag, axis, 0)
    out_real = np.empty_like(real)
    out_imag = np.empty_like(imag)
    for m in range(radix):
        sum_real = np.zeros_like(real[0])
        sum_imag = np.zeros_like(imag[0])
        for k in range(radix):
            c_re = DFT_RE[radix][(k * m) % radix]
            c_im = DFT_IM[radix][(k * m) % radix]
            sum_real += c_re * real[k] - c_im * imag[k]
            sum_imag += c_re * imag[k] + c_im * real[k]
        if exponent is None:
            out_real[m] = sat(rnd(sum_real, 14 + shift), 16)
            out_imag[m] = sat(rnd(sum_imag, 14 + shift), 16)
        else:
            product_real = rnd(sum_real, 14)
            product_imag = rnd(sum_imag, 14)
            e = exponent(m)
            t_re = TWIDDLE_RE[e]
            t_im = TWIDDLE_IM[e]
            out_real[m] = sat(rnd(product_real * t_re - product_imag * t_im, 14 + shift), 16)
            out_imag[m] = sat(rnd(product_real * t_im + product_imag * t_re, 14 + shift), 16)
    return np.moveaxis(out_real, 0, axis), np.moveaxis(out_imag, 0, axis)


def ifft3780(symbols, passes=None):
    """Body symbols (3780 x (I, Q), 10-bit) to output points (3780 x (I, Q), 16-bit) in order n.

    With a list in passes, the array after each pass is appended in the
    (d1, d2, d3, p) order of the unit vectors.
    """
    symbols = np.asarray(symbols, dtype=np.int64).reshape(FRAME_POINTS, 2)
    k = np.arange(FRAME_POINTS)
    real = np.zeros((4, 5, 7, 27), dtype=np.int64)
    imag = np.zeros((4, 5, 7, 27), dtype=np.int64)
    real[k % 4, k % 5, k % 7, (11 * k) % 27] = symbols[:, 0] * 32
    imag[k % 4, k % 5, k % 7, (11 * k) % 27] = symbols[:, 1] * 32

    # position p = 9 a + 3 b + c
    real = real.reshape(4, 5, 7, 3, 3, 3)
    imag = imag.reshape(4, 5, 7, 3, 3, 3)
    digits_b, digits_c = np.meshgrid(np.arange(3), np.arange(3), indexing="ij")
    plan = (
        (0, 4, 2, None),
        (1, 5, 2, None),
        (2, 7, 2, None),
        (3, 3, 1, lambda m: (digits_c + 3 * digits_b) * m),
        (4, 3, 1, lambda m: (3 * np.arange(3) * m)[np.newaxis, :]),
        (5, 3, 1, None),
    )
    for axis, radix, shift, exponent in plan:
        real, imag = radix_pass(real, imag, axis, radix, shift, exponent)
        if passes is not None:
            passes.append(np.stack([real.reshape(-1), imag.reshape(-1)], axis=1).copy())

    n = np.arange(FRAME_POINTS)
    n4 = n % 27
    index = (n % 4, n % 5, n % 7, n4 % 3, (n4 // 3) % 3, n4 // 9)
    return np.stack([real[index], imag[index]], axis=1)

# ------------------------------------------------------------------------------
# PN header
# ------------------------------------------------------------------------------


def pn_sequence(mode, length=None):
    """Chips of the phase-zero header, GB 20600-2006, clause 4.6.2."""
    if mode == 0:
        period, delays, first = 255, (1, 5, 6, 8), 0xB0
    else:
        period, delays, first = 511, (2, 7, 8, 9), 0x1F7
    stages = max(delays)
    length = period if length is None else length
    bits = [(first >> (stages - 1 - k)) & 1 for k in range(stages)]
    while len(bits) < length:
        value = 0
        for delay in delays:
            value ^= bits[-delay]
        bits.append(value)
    return bits[:length]


PN_BITS = {mode: pn_sequence(mode) for mode in (0, 1)}


def pn_phase(mode, frame_number):
    """Phase of a frame's header: 0, +1, -1, +2, -2, ... up to the middle frame, then back."""
    middle = SUPERFRAME[mode] // 2
    j = frame_number if frame_number <= middle else 2 * middle - frame_number
    if j % 2:
        return (j + 1) // 2
    return -(j // 2) % len(PN_BITS[mode])


def pn_header(mode, frame_number, boost):
    """Header symbols of one frame as an (N, 2) array of 16-bit (I, Q)."""
    bits = PN_BITS[mode]
    period = len(bits)
    start = pn_phase(mode, frame_number)
    chips = np.array([bits[(start + i) % period] for i in range(HEADER_LENGTH[mode])], dtype=np.int64)
    level = np.where(chips == 0, boost, -boost)
    return np.stack([level, level], axis=1)

# ------------------------------------------------------------------------------
# Shaping filters
# ------------------------------------------------------------------------------


def interpolate(samples, taps, shift, bits):
    """Zero-stuffed 2x interpolation with exact sums, delay line zero at the start."""
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    stuffed = np.zeros((2 * len(samples), 2), dtype=np.int64)
    stuffed[0::2] = samples
    total = np.zeros_like(stuffed)
    for k, tap in enumerate(taps):
        if tap and k < len(stuffed):
            total[k:] += tap * stuffed[:len(stuffed) - k]
    return sat(rnd(total, shift), bits)


def srrc(symbols, taps=65):
    return interpolate(symbols, constants.SRRC_TABLES[taps], constants.SRRC_SCALE_BITS, 16)


def halfband(samples):
    return interpolate(samples, constants.HALFBAND_TABLE, constants.HALFBAND_SCALE_BITS, 14)

# ------------------------------------------------------------------------------
# Predistorter
# ------------------------------------------------------------------------------


def amplitude_index(real, imag):
    """a(v) for scalars or arrays of 14-bit values."""
    if isinstance(real, np.ndarray) or isinstance(imag, np.ndarray):
        magnitude_real = np.abs(real)
        magnitude_imag = np.abs(imag)
        m = np.maximum(magnitude_real, magnitude_imag) + np.minimum(magnitude_real, magnitude_imag) // 2
        return np.minimum(31, m // 256)
    magnitude_real = abs(real)
    magnitude_imag = abs(imag)
    m = max(magnitude_real, magnitude_imag) + min(magnitude_real, magnitude_imag) // 2
    return min(31, m // 256)


def unity_tables():
    """Gain tables as an int64 array [tap][entry][re, im]."""
    tables = np.zeros((2, 32, 2), dtype=np.int64)
    tables[0, :, 0] = 1024
    return tables


def predistort(samples, tables, previous=(0, 0)):
    """z for a run of x samples with fixed tables; previous is x before the run."""
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    earlier = np.empty_like(samples)
    if len(samples):
        earlier[0] = previous
        earlier[1:] = samples[:-1]
    index_now = amplitude_index(samples[:, 0], samples[:, 1])
    index_before = amplitude_index(earlier[:, 0], earlier[:, 1])
    g0 = tables[0][index_now]
    g1 = tables[1][index_before]
    real = (g0[:, 0] * samples[:, 0] - g0[:, 1] * samples[:, 1]
            + g1[:, 0] * earlier[:, 0] - g1[:, 1] * earlier[:, 1])
    imag = (g0[:, 0] * samples[:, 1] + g0[:, 1] * samples[:, 0]
            + g1[:, 0] * earlier[:, 1] + g1[:, 1] * earlier[:, 0])
    return np.stack([sat(rnd(real, 10), 14), sat(rnd(imag, 10), 14)], axis=1)

# ------------------------------------------------------------------------------
# Adaptation loop
# ------------------------------------------------------------------------------


def adapt_block(u, y, tables, step):
    """One block of 1024 pairs.

    u is (1024, 2) DAC words, y is (1024, 3) feedback (y_i, y_q, ovr). Returns
    the final tables and the per-pair trace as tuples
    (index0, index1, g0, g1, sign_i, sign_q, written0, written1).
    """
    gains = np.array(tables, dtype=np.int64).copy()
    previous_i = previous_q = 0
    trace = []
    for n in range(len(u)):
        u_i, u_q = int(u[n][0]), int(u[n][1])
        y_i, y_q = int(y[n][0]), int(y[n][1])
        big_i, big_q = 4 * y_i, 4 * y_q
        before_i, before_q = 4 * previous_i, 4 * previous_q
        index0 = amplitude_index(big_i, big_q)
        index1 = amplitude_index(before_i, before_q)
        g0 = (int(gains[0, index0, 0]), int(gains[0, index0, 1]))
        g1 = (int(gains[1, index1, 0]), int(gains[1, index1, 1]))

        error_i = 1024 * u_i - (g0[0] * big_i - g0[1] * big_q + g1[0] * before_i - g1[1] * before_q)
        error_q = 1024 * u_q - (g0[0] * big_q + g0[1] * big_i + g1[0] * before_q + g1[1] * before_i)
        sign_i = 1 if error_i >= 0 else -1
        sign_q = 1 if error_q >= 0 else -1

        step0 = (sign_i * y_i + sign_q * y_q, sign_q * y_i - sign_i * y_q)
        step1 = (sign_i * previous_i + sign_q * previous_q, sign_q * previous_i - sign_i * previous_q)
        written0 = (sat(g0[0] + (step0[0] >> step), 12), sat(g0[1] + (step0[1] >> step), 12))
        written1 = (sat(g1[0] + (step1[0] >> step), 12), sat(g1[1] + (step1[1] >> step), 12))
        gains[0, index0] = written0
        gains[1, index1] = written1
        trace.append((index0, index1, g0, g1, sign_i, sign_q, written0, written1))
        previous_i, previous_q = y_i, y_q
    return gains, trace


def block_feedback(u):
    return np.array(pa_block(u), dtype=np.int64).reshape(-1, 3)

# ------------------------------------------------------------------------------
# Mapper items and bench commands
# ------------------------------------------------------------------------------

ITEM = 0
WAIT_BLOCKS = 1
CORE_RESET = 2
CORE_RESET_AFTER_DAC = 3
WAIT_DAC = 4
CONV_RESET_AFTER_DAC = 5

HDR_MODE = 0x00
HDR_BOOST = 0x01
STEP = 0x02
FB_DELAY = 0x03
CAPTURE = 0x04
TBL_ADDR = 0x05
TBL_I = 0x06
TBL_Q = 0x07
CLIP_GUARD = 0x08
FRAMES_OUT = 0x10
FRAMES_MISSED = 0x11
SHORT_FRAMES = 0x12
ORPHAN_SYMBOLS = 0x13
UNDERRUNS = 0x14
TRIGGERS_IGNORED = 0x15
TABLE_WRITES_IGNORED = 0x16
BLOCKS_DONE = 0x17
OVR_COUNT = 0x18

READ_IDLE = 16


class Item:
    def __init__(self, opcode, argument=0, idle=0):
        self.opcode = opcode
        self.argument = argument
        self.idle = idle

    @property
    def is_packet(self):
        return self.opcode == ITEM and (self.argument >> 21) & 1

    @property
    def is_symbol(self):
        return self.opcode == ITEM and not (self.argument >> 21) & 1

    def __repr__(self):
        return f"Item({self.opcode}, 0x{self.argument:x}, idle={self.idle})"


def symbol(i, q, sof=False, idle=0):
    return Item(ITEM, (int(sof) << 20) | symbol_word(int(i), int(q)), idle)


def write(address, data, idle=0):
    return Item(ITEM, (1 << 21) | (1 << 19) | ((address & 0x1F) << 14) | (data & 0x3FFF), idle)


def read(address, idle=READ_IDLE):
    return Item(ITEM, (1 << 21) | ((address & 0x1F) << 14), idle)


def frame(symbols, idle=0):
    """Items of one frame body; the first symbol carries sof."""
    items = [symbol(i, q, sof=(number == 0)) for number, (i, q) in enumerate(symbols)]
    if items:
        items[0].idle = idle
    return items


def wait_dac(index, idle=0):
    return Item(WAIT_DAC, index, idle)


def wait_blocks(count, table_set, idle=0):
    return Item(WAIT_BLOCKS, (table_set << 16) | count, idle)


def core_reset(idle=0):
    return Item(CORE_RESET, 0, idle)


def core_reset_after_dac(index, idle=0):
    return Item(CORE_RESET_AFTER_DAC, index, idle)


def conv_reset_after_dac(index, idle=0):
    return Item(CONV_RESET_AFTER_DAC, index, idle)

# ------------------------------------------------------------------------------
# Timing bounds
# ------------------------------------------------------------------------------

# Times are in DAC words of the segment (word 0 = first word of the first
# frame). Each event is known only within an interval [lo, hi]; a read whose
# interval meets an uncertain change is marked skip, and a decision of the
# design that depends on such an overlap raises Ambiguous.

WORDS_PER_CORE_CYCLE = 30.24 / 103.0
ITEM_CYCLES = 2
PIPELINE_WORDS = 128
BEFORE_START = -1000.0
TRANSFORM_WORDS = 30000 * WORDS_PER_CORE_CYCLE + 64
BENCH_REACTION_WORDS = 16
READBACK_WORDS = 1500
ADAPT_START = 1000
ADAPT_SURE = 1023 + 64
DONE_EARLIEST = 1600
DONE_LATEST = 1800
INFINITY = float("inf")


class Ambiguous(Exception):
    pass


class Event:
    """A change of a status value, known to happen within [low, high].

    Changes caused by a line of input.hex carry its position, so a read knows
    whether the change came before it. Changes of a block become certain for
    every line after the WAIT_BLOCKS that waited for it.
    """

    def __init__(self, low, high, value, position=None, owner=None):
        self.low, self.high, self.value = low, high, value
        self.position, self.owner = position, owner

    def bounds(self, position):
        if position is not None:
            if self.position is not None:
                return (-INFINITY, -INFINITY) if self.position < position else (INFINITY, INFINITY)
            known = self.owner.get("known_at") if self.owner else None
            if known is not None and known < position:
                return -INFINITY, -INFINITY
        return self.low, self.high


def possible_values(events, initial, low, high, position=None):
    """Values a quantity may hold during [low, high], events in time order."""
    values = set()
    value, since = initial, -INFINITY
    for event in events:
        event_low, event_high = event.bounds(position)
        if since <= high and event_high >= low and event_high > -INFINITY:
            values.add(value)
        value, since = event.value, max(since, event_low)
    if since <= high:
        values.add(value)
    return values


def single_value(events, initial, low, high, what, position=None):
    values = possible_values(events, initial, low, high, position)
    if len(values) != 1:
        raise Ambiguous(f"{what} not settled in [{low:.0f}, {high:.0f}]")
    return values.pop()


# ------------------------------------------------------------------------------
# Segment between core resets
# ------------------------------------------------------------------------------


class Segment:
    """Runs the items of one segment (fresh core reset state)."""

    def __init__(self, items, taps=65, bench_delay=16):
        self.items = items
        self.taps = taps
        self.bench_delay = bench_delay

        self.mode, self.boost, self.step, self.fb_delay = 0, 1152, 8, 16
        self.table_address, self.address_known, self.staged_i = 0, True, 0
        self.short_frames = self.orphan_symbols = 0
        self.triggers_ignored = self.table_writes_ignored = 0
        self.pending = False
        self.fill = None
        self.fills = []
        self.frames = []
        self.next_start = 0
        self.low, self.high = -INFINITY, BEFORE_START

        self.header_history = []
        self.fb_delay_history = []
        self.step_history = []
        self.capture_events = []
        self.frames_out_events = []
        self.frames_missed_events = []
        self.blocks = []
        self.table_changes = []
        self.reads = []
        self.skip_windows = []
        self.end = None

    # --- timing ------------------------------------------------------------

    def spend(self, cycles, least=None):
        least = cycles if least is None else least
        if self.low > -INFINITY:
            self.low += least * WORDS_PER_CORE_CYCLE
        if self.fills:
            self.high += cycles * WORDS_PER_CORE_CYCLE

    def wait_for_buffer(self):
        if self.fill is None and len(self.fills) >= 3:
            drained = self.frames[self.fills[-3]["frame"]]
            finish = drained["start"] + drained["length"]
            self.low = max(self.low, finish - PIPELINE_WORDS)
            self.high = max(self.high, finish)

    def register_at(self, history, initial, low, high, what):
        return single_value(history, initial, low, high, what)

    def stream_event(self, value):
        return Event(self.low, self.high, value, position=self.position)

    # --- input stream ------------------------------------------------------

    def run(self):
        for position, item in enumerate(self.items):
            self.position = position
            self.spend(item.idle)
            if item.opcode == ITEM:
                self.wait_for_buffer()
                self.spend(ITEM_CYCLES, 1)
                if item.is_packet:
                    self.packet(item.argument)
                else:
                    self.data_symbol(item.argument)
            elif item.opcode == WAIT_DAC:
                self.require_output(item)
                self.low = max(self.low, item.argument)
                self.high = max(self.high, item.argument + BENCH_REACTION_WORDS)
            elif item.opcode == WAIT_BLOCKS:
                self.wait_for_blocks(item.argument & 0xFFFF)
            elif item.opcode == CONV_RESET_AFTER_DAC:
                self.require_output(item)
                self.converter_reset(item.argument)
            elif item.opcode in (CORE_RESET, CORE_RESET_AFTER_DAC):
                self.end = item
                if item.opcode == CORE_RESET_AFTER_DAC:
                    self.require_output(item)
                    self.low = max(self.low, item.argument)
                    self.high = max(self.high, item.argument + BENCH_REACTION_WORDS)
                self.drop_unfinished_blocks()
                if position != len(self.items) - 1:
                    raise ValueError("a reset must end its segment")
        return self

    def require_output(self, item):
        if not self.fills:
            raise Ambiguous(f"{item} waits for output before any frame is complete")

    def data_symbol(self, argument):
        sof = (argument >> 20) & 1
        value = unpack_symbol(argument & 0xFFFFF)
        if sof:
            capture = self.pending
            self.pending = False
            if self.fill is not None:
                self.short_frames += 1
                capture = capture or self.fill["capture"]
            self.fill = {"symbols": [value], "mode": self.mode, "boost": self.boost, "capture": capture}
        elif self.fill is None:
            self.orphan_symbols += 1
        else:
            self.fill["symbols"].append(value)
        if self.fill is not None and len(self.fill["symbols"]) == FRAME_POINTS:
            self.complete_fill(self.fill)
            self.fill = None

    def packet(self, argument):
        address = (argument >> 14) & 0x1F
        data = argument & 0x3FFF
        if not (argument >> 19) & 1:
            self.read_request(address)
            return
        if address == HDR_MODE:
            self.mode = data & 1
            self.header_history.append(self.stream_event((self.mode, self.boost)))
        elif address == HDR_BOOST:
            self.boost = data
            self.header_history.append(self.stream_event((self.mode, self.boost)))
        elif address == STEP:
            self.step = data & 0xF
            self.step_history.append(self.stream_event(self.step))
        elif address == FB_DELAY:
            self.fb_delay = data & 0x3FF
            self.fb_delay_history.append(self.stream_event(self.fb_delay))
        elif address == CAPTURE:
            self.trigger()
        elif address == TBL_ADDR:
            self.table_address, self.address_known = data & 0x3F, True
        elif address == TBL_I:
            self.staged_i = to_signed(data, 12)
        elif address == TBL_Q:
            self.commit_entry(to_signed(data, 12))

    def capture_busy(self):
        values = possible_values(self.capture_events, 0, self.low, self.high, self.position)
        if self.pending or all(values):
            return True
        if not any(values):
            return False
        raise Ambiguous(f"capture state unknown at trigger [{self.low:.0f}, {self.high:.0f}]")

    def trigger(self):
        if self.capture_busy():
            self.triggers_ignored += 1
            return
        self.pending = True
        self.capture_events.append(self.stream_event(1))

    def commit_entry(self, imag):
        for block in self.blocks:
            if block["dropped"]:
                continue
            sure_low = block["mark"] + block["fb_delay"] + ADAPT_SURE
            sure_high = block["mark"] + block["fb_delay"] + DONE_EARLIEST
            maybe_low = block["mark"] + block["fb_delay"] + ADAPT_START
            maybe_high = block["mark"] + block["fb_delay"] + DONE_LATEST
            if sure_low <= self.low and self.high <= sure_high:
                self.table_writes_ignored += 1
                return
            if self.high >= maybe_low and self.low <= maybe_high:
                raise Ambiguous("table write may meet the adaptation")
        tap, entry = self.table_address >> 5, self.table_address & 31
        if not self.address_known:
            raise Ambiguous("table write with TBL_ADDR unknown")
        self.table_changes.append({"kind": "commit", "low": self.low, "high": self.high,
                                   "position": self.position,
                                   "tap": tap, "entry": entry, "value": (self.staged_i, imag)})

    def read_request(self, address):
        request = {"address": address, "low": self.low, "high": self.high, "value": None, "skip": False,
                   "position": self.position}
        stream_values = {
            HDR_MODE: self.mode, HDR_BOOST: self.boost, STEP: self.step, FB_DELAY: self.fb_delay,
            TBL_ADDR: self.table_address, SHORT_FRAMES: self.short_frames,
            ORPHAN_SYMBOLS: self.orphan_symbols, TRIGGERS_IGNORED: self.triggers_ignored,
            TABLE_WRITES_IGNORED: self.table_writes_ignored,
        }
        if address in stream_values:
            request["value"] = stream_values[address]
            if address == TBL_ADDR and not self.address_known:
                request["skip"] = True
        elif address == UNDERRUNS:
            request["value"] = 0
            request["skip"] = self.high >= -PIPELINE_WORDS
        elif address in (TBL_I, TBL_Q):
            request["entry"] = (self.table_address >> 5, self.table_address & 31)
            request["skip"] = not self.address_known
        elif address not in (CAPTURE, FRAMES_OUT, FRAMES_MISSED, BLOCKS_DONE, OVR_COUNT):
            request["value"] = 0
        self.reads.append(request)

    # --- output sequence ---------------------------------------------------

    def complete_fill(self, fill):
        fill["complete"] = (self.low, self.high)
        if not self.fills:
            fill["ready"] = (0.0, 0.0)
            self.high = max(self.high, BEFORE_START)
        else:
            previous_ready = self.fills[-1]["ready"][1]
            fill["ready"] = (self.low, max(self.high, previous_ready) + TRANSFORM_WORDS)
        self.fills.append(fill)
        ready_low, ready_high = fill["ready"]
        while True:
            start = self.next_start
            if not self.frames or ready_high <= start - PIPELINE_WORDS:
                fill["frame"] = self.add_frame(fill["mode"], fill["boost"], fill)
                return
            if ready_low > start:
                self.add_missed_frame()
                continue
            raise Ambiguous(f"frame {len(self.frames)} may or may not be ready at word {start}")

    def add_missed_frame(self):
        start = self.next_start
        mode, boost = self.register_at(self.header_history, (0, 1152), start - PIPELINE_WORDS, start,
                                       "header registers for a missed frame")
        self.add_frame(mode, boost, None)

    def add_frame(self, mode, boost, fill):
        start = self.next_start
        length = 4 * (HEADER_LENGTH[mode] + FRAME_POINTS)
        record = {"start": start, "length": length, "mode": mode, "boost": boost,
                  "fill": fill, "capture": bool(fill and fill["capture"])}
        if self.frames and self.frames[-1]["mode"] == mode:
            record["number"] = (self.frames[-1]["number"] + 1) % SUPERFRAME[mode]
        else:
            record["number"] = 0
        self.frames.append(record)
        self.frames_out_events.append(Event(start - PIPELINE_WORDS, start, len(self.frames)))
        if fill is None:
            missed = len(self.frames_missed_events) + 1
            self.frames_missed_events.append(Event(start - PIPELINE_WORDS, start, missed))
        self.next_start = start + length
        if record["capture"]:
            self.add_block(start)
        return len(self.frames) - 1

    def add_block(self, mark):
        delay = self.register_at(self.fb_delay_history, 16, mark - PIPELINE_WORDS, mark, "FB_DELAY at a mark")
        adapt = mark + delay + ADAPT_START
        block = {"mark": mark, "fb_delay": delay, "dropped": False,
                 "window": (mark + 1024, mark + delay + DONE_LATEST)}
        self.blocks.append(block)
        done = (mark + delay + DONE_EARLIEST, mark + delay + DONE_LATEST)
        block["events"] = [Event(mark - PIPELINE_WORDS, mark, 2, owner=block),
                           Event(mark + delay + 1023, mark + delay + ADAPT_SURE, 4, owner=block),
                           Event(done[0], done[1], 0, owner=block)]
        self.capture_events += block["events"]
        block["done"] = done
        self.table_changes.append({"kind": "block", "low": adapt, "high": done[1], "block": block})

    def wait_for_blocks(self, count):
        live = [block for block in self.blocks if not block["dropped"]]
        if count < 1 or count > len(live):
            raise Ambiguous(f"WAIT_BLOCKS {count} before that block is known")
        for block in live[:count]:
            if block.get("known_at") is None:
                block["known_at"] = self.position
        done_low, done_high = live[count - 1]["done"]
        self.wait_for_buffer()
        self.low = max(self.low, done_low)
        self.high = max(self.high, done_high) + READBACK_WORDS
        self.address_known = False

    def converter_reset(self, index):
        low, high = index, index + BENCH_REACTION_WORDS
        for block in self.blocks:
            mark, delay = block["mark"], block["fb_delay"]
            if high < mark - PIPELINE_WORDS or low > mark + delay + ADAPT_SURE:
                continue
            if low > mark + 32 and high + 64 < mark + delay + 1023:
                block["dropped"] = True
                self.table_changes = [change for change in self.table_changes if change.get("block") is not block]
                dropped = [event for event in block["events"] if event.low > low]
                self.capture_events = [event for event in self.capture_events if event not in dropped]
                self.capture_events.append(Event(low, high + 64, 0, position=self.position))
                self.capture_events.sort(key=lambda event: event.low)
                continue
            raise Ambiguous(f"converter reset at {index} too close to a capture")
        following = [record["start"] for record in self.frames if record["start"] > index]
        if not following:
            raise Ambiguous("converter reset in the last sequenced frame")
        self.skip_windows.append((index, following[0] - 1))
        self.low, self.high = max(self.low, low), max(self.high, high)

    def drop_unfinished_blocks(self):
        for block in self.blocks:
            if block["dropped"] or block["done"][1] < self.low:
                continue
            if block["mark"] - PIPELINE_WORDS > self.high or block["done"][1] > self.high:
                if block["done"][0] <= self.high and block["done"][1] >= self.low:
                    raise Ambiguous("core reset while a block may be finishing")
                block["dropped"] = True
                self.table_changes = [change for change in self.table_changes if change.get("block") is not block]

    def extend(self, words):
        """Frames after the input has ended: every open slot is a missed frame."""
        while self.frames and self.next_start < words:
            self.add_missed_frame()

    # --- output words ------------------------------------------------------

    def render(self, words):
        needed = words
        for block in self.blocks:
            if not block["dropped"] and block["mark"] < words:
                needed = max(needed, block["mark"] + BLOCK_PAIRS)
        self.extend(needed)
        self.words = words

        pieces = []
        for record in self.frames:
            if record["start"] >= needed:
                break
            pieces.append(pn_header(record["mode"], record["number"], record["boost"]))
            if record["fill"] is None:
                pieces.append(np.zeros((FRAME_POINTS, 2), dtype=np.int64))
            else:
                pieces.append(ifft3780(record["fill"]["symbols"]))
        symbols = np.concatenate(pieces) if pieces else np.zeros((0, 2), dtype=np.int64)
        shaped = halfband(srrc(symbols, self.taps))[:needed]
        self.z = self.predistort_stream(shaped)
        self.x = shaped

        self.frame_start = np.zeros(needed, dtype=bool)
        self.mark = np.zeros(needed, dtype=bool)
        for record in self.frames:
            if record["start"] < needed:
                self.frame_start[record["start"]] = True
                self.mark[record["start"]] = record["capture"]
        nonzero = np.flatnonzero(np.any(self.z[:words] != 0, axis=1))
        self.first_nonzero = int(nonzero[0]) if len(nonzero) else words
        self.evaluate_reads()
        return self

    def change_effect(self, change):
        if change["kind"] == "block":
            return change["block"]["window"][1] + 1
        if change["high"] + PIPELINE_WORDS < 0:
            return 0
        return int(math.ceil(change["high"])) + PIPELINE_WORDS + 1

    def predistort_stream(self, shaped):
        tables = unity_tables()
        z = np.zeros_like(shaped)
        position = 0

        def run(stop, gains):
            nonlocal position
            stop = min(stop, len(shaped))
            if stop > position:
                previous = tuple(shaped[position - 1]) if position else (0, 0)
                z[position:stop] = predistort(shaped[position:stop], gains, previous)
            position = max(position, stop)

        for change in sorted(self.table_changes, key=self.change_effect):
            effect = self.change_effect(change)
            if change["kind"] == "commit":
                if effect < position:
                    raise Ambiguous("table write inside an earlier change")
                run(effect, tables)
                if effect > 0 and change["low"] > -INFINITY:
                    self.skip_windows.append((max(0, int(change["low"])), effect - 1))
                elif effect > 0:
                    self.skip_windows.append((0, effect - 1))
                tables = tables.copy()
                tables[change["tap"], change["entry"]] = change["value"]
                continue

            block = change["block"]
            mark = block["mark"]
            if mark + BLOCK_PAIRS > len(shaped):
                break
            if position > mark:
                raise Ambiguous("table change during the captured words")
            if block["fb_delay"] != self.bench_delay:
                raise ValueError("FB_DELAY differs from the bench loop delay")
            # STEP is looked up only now, because a write later in the stream may still precede the block
            step = self.register_at(self.step_history, 8, change["low"], mark + block["fb_delay"] + ADAPT_SURE,
                                    "STEP at block start")
            run(mark + BLOCK_PAIRS, tables)
            u = z[mark:mark + BLOCK_PAIRS]
            y = block_feedback(u)
            final, trace = adapt_block(u, y, tables, step)
            block.update(step=step, start_tables=tables, tables=final, trace=trace, u=u.copy(), y=y,
                         ovr_count=int(y[:, 2].sum()))
            run(effect, tables)
            self.skip_windows.append(block["window"])
            tables = final
        run(len(shaped), tables)
        self.final_tables = tables
        return z

    # --- status reads ------------------------------------------------------

    def entry_events(self, tap, entry):
        events = []
        for change in sorted(self.table_changes, key=self.change_effect):
            if change["kind"] == "commit":
                if (change["tap"], change["entry"]) == (tap, entry):
                    events.append(Event(change["low"], change["high"], tuple(change["value"]),
                                        position=change["position"]))
                continue
            block = change["block"]
            for index0, index1, _, _, _, _, written0, written1 in block.get("trace", []):
                if (tap, entry) == (0, index0):
                    events.append(Event(change["low"], change["high"], tuple(written0), owner=block))
                if (tap, entry) == (1, index1):
                    events.append(Event(change["low"], change["high"], tuple(written1), owner=block))
        return events

    def evaluate_reads(self):
        live = [block for block in self.blocks if not block["dropped"] and "ovr_count" in block]
        timelines = {
            CAPTURE: (self.capture_events, 0),
            FRAMES_OUT: (self.frames_out_events, 0),
            FRAMES_MISSED: (self.frames_missed_events, 0),
            BLOCKS_DONE: ([Event(b["done"][0], b["done"][1], n + 1, owner=b) for n, b in enumerate(live)], 0),
            OVR_COUNT: ([Event(b["done"][0], b["done"][1], b["ovr_count"], owner=b) for b in live], 0),
        }
        for request in self.reads:
            address = request["address"]
            if request["value"] is not None:
                continue
            if address in (TBL_I, TBL_Q):
                tap, entry = request["entry"]
                unity = (1024, 0) if tap == 0 else (0, 0)
                events, initial = self.entry_events(tap, entry), unity
                part = 0 if address == TBL_I else 1
                values = possible_values(events, initial, request["low"], request["high"], request["position"])
                values = {value[part] for value in values}
            else:
                events, initial = timelines[address]
                values = possible_values(events, initial, request["low"], request["high"], request["position"])
            ordered = sorted(values)
            request["value"] = ordered[0]
            request["skip"] = request["skip"] or len(values) != 1

    def status_words(self):
        return [(request["value"] & 0xFFFF, request["skip"]) for request in self.reads]

# ------------------------------------------------------------------------------
# Whole runs
# ------------------------------------------------------------------------------


def split_segments(items):
    segments, current = [], []
    for item in items:
        current.append(item)
        if item.opcode in (CORE_RESET, CORE_RESET_AFTER_DAC):
            segments.append(current)
            current = []
    segments.append(current)
    return segments


def chain(items, words, taps=65, bench_delay=16):
    """Runs mapper items and bench commands; words is the length of the last segment.

    A segment that ends with CORE_RESET_AFTER_DAC k lists words 0 to k + 32, one
    that ends with CORE_RESET every data frame it has filled, cut 32 words after
    its last WAIT_DAC.
    """
    results = []
    for part in split_segments(items):
        segment = Segment(part, taps, bench_delay).run()
        if segment.end is None:
            length = words
        elif segment.end.opcode == CORE_RESET_AFTER_DAC:
            length = segment.end.argument + 33
        else:
            ends = [record["start"] + record["length"] for record in segment.frames if record["fill"]]
            waits = [item.argument for item in part if item.opcode == WAIT_DAC]
            length = max(ends, default=0)
            if waits:
                length = min(length, waits[-1] + 33)
        results.append(segment.render(length))
    return results
