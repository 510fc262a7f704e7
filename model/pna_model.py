"""Bit-accurate reference model of the Mitewort-PNA tile and top."""

import math
import re
from pathlib import Path

import numpy as np

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK36 = (1 << 36) - 1
MASK44 = (1 << 44) - 1
SUM_MAX = (1 << 62) - 1
MARKER = 0x8000_0000
CUT_FLAG = 1 << 20

EPOCH_CYCLES = 512
SAMPLES_PER_EPOCH = 128
OCTAVES = 15
SLICES = 5
TILES = 4

# Cycles counted from p = 0 of an epoch
LOAD_P = 154
FIRST_WORD_P = 155
BOUNDARY_P = 507


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lines_per_tile(package=None):
    if package is None:
        package = Path(__file__).resolve().parent.parent / "rtl" / "pna_pkg.sv"
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+LINES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise RuntimeError(f"LINES not found in {package}")
    return int(match.group(1))


# Quarter-wave table and the derived full-turn sine
SINE_QUARTER = [math.floor(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5) for i in range(256)]


def sine(u):
    quadrant = (u >> 8) & 3
    index = u & 255
    if quadrant == 0:
        return SINE_QUARTER[index]
    if quadrant == 1:
        return SINE_QUARTER[255 - index]
    if quadrant == 2:
        return -SINE_QUARTER[index]
    return -SINE_QUARTER[255 - index]


SINE_TURN = np.array([sine(u) for u in range(1024)], dtype=np.int64)
COSINE_TURN = np.array([sine((u + 256) & 1023) for u in range(1024)], dtype=np.int64)

# FIR taps
FIR_HALF = [13, 48, -17, -144, -41, 291, 234, -434, -647, 454, 1374, -120, -2633, -1215, 5964, 13257]
FIR_TAPS = FIR_HALF + FIR_HALF[::-1]
assert sum(FIR_TAPS) == 32768 and sum(abs(h) for h in FIR_TAPS) == 53772
FIR_VECTOR = np.array(FIR_TAPS, dtype=np.int64)

# CORDIC angles, checked against the specification's table
CORDIC_ANGLES = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
                 10430, 5215, 2608, 1304, 652, 326, 163, 81]
assert CORDIC_ANGLES == [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 24)) for i in range(16)]


def cordic_phase(i_value, q_value):
    if i_value < 0:
        x, y, z = -i_value, -q_value, 1 << 23
    else:
        x, y, z = i_value, q_value, 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        x = signed(x, 27)
        y = signed(y, 27)
        z &= (1 << 24) - 1
    return ((z + 128) >> 8) & MASK16


def wrap_array(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def held_samples(adc, faults, count):
    """Samples mixed in groups 0 .. count-1, with strobe faults applied.

    adc[j][tile] is the sample whose nominal strobe is in port group j - 1.
    faults maps (group, tile) to a list of (slot, data) strobes of that port group.
    Returns the mixed samples and the sticky events (cycle, tile, bit).
    """
    mixed = np.zeros((count, TILES), dtype=np.int64)
    events = []
    held = [0] * TILES
    for j in range(count):
        for tile in range(TILES):
            group = j - 1
            if group >= 0 and (group, tile) in faults:
                strobes = faults[(group, tile)]
                if not strobes:
                    events.append((4 * group + 4, tile, 1))
                else:
                    held[tile] = strobes[-1][1]
                    if len(strobes) > 1:
                        events.append((4 * group + 4, tile, 2))
            elif j < len(adc):
                held[tile] = int(adc[j][tile])
            mixed[j, tile] = held[tile]
    return mixed, events


class Tiles:
    """The four tiles, vectorized over all lines."""

    def __init__(self, lines, freq_group=32):
        self.lines = lines
        self.count = TILES * lines
        self.freq_group = freq_group
        self.acc = np.zeros(self.count, dtype=np.int64)
        self.freq_old = np.zeros(self.count, dtype=np.int64)
        self.freq_new = np.zeros(self.count, dtype=np.int64)
        self.integ1 = np.zeros((2, self.count), dtype=np.int64)
        self.integ2 = np.zeros((2, self.count), dtype=np.int64)
        self.comb_s2 = np.zeros((2, self.count), dtype=np.int64)
        self.comb_c1 = np.zeros((2, self.count), dtype=np.int64)
        self.history = np.zeros((2, self.count, 32), dtype=np.int64)
        # Comb outputs before the shift, [I or Q, line] per CIC output
        self.comb_sums = []
        self.w_prev = [0] * self.count
        self.phase = [0] * self.count

    def set_words(self, offset, spacing, indices):
        """freq_valid: words used from the freq_group step of the next epoch."""
        words = [(offset + signed(n, 16) * spacing) & MASK32 for n in indices]
        self.freq_new = np.array(words, dtype=np.int64)

    def run_epoch(self, samples):
        """samples: [128, TILES] mixed samples of this epoch. Returns phases and step events."""
        x = np.repeat(samples, self.lines, axis=1)
        steps = np.empty((SAMPLES_PER_EPOCH, self.count), dtype=np.int64)
        steps[: self.freq_group] = self.freq_old
        steps[self.freq_group:] = self.freq_new
        acc = (self.acc + np.concatenate([np.zeros((1, self.count), dtype=np.int64),
                                          np.cumsum(steps[:-1], axis=0)])) & MASK32
        self.acc = (acc[-1] + steps[-1]) & MASK32
        self.freq_old = self.freq_new.copy()
        u = (acc >> 22) & 1023
        mixed = np.stack([x * COSINE_TURN[u], -(x * SINE_TURN[u])])

        cic_out = []
        for half in (slice(0, 64), slice(64, 128)):
            s1 = self.integ1[:, None, :] + np.cumsum(mixed[:, half, :], axis=1)
            s2 = self.integ2[:, None, :] + np.cumsum(s1, axis=1)
            self.integ1 = wrap_array(s1[:, -1, :], 36)
            self.integ2 = wrap_array(s2[:, -1, :], 36)
            c1 = wrap_array(self.integ2 - self.comb_s2, 36)
            c2 = wrap_array(c1 - self.comb_c1, 36)
            self.comb_s2 = self.integ2.copy()
            self.comb_c1 = c1
            self.comb_sums.append(c2)
            cic_out.append(wrap_array(c2 >> 19, 16))

        for out in cic_out:
            self.history = np.concatenate([out[:, :, None], self.history[:, :, :-1]], axis=2)
        fir = wrap_array((self.history @ FIR_VECTOR) >> 8, 24)

        events = []
        for line in range(self.count):
            w = cordic_phase(int(fir[0, line]), int(fir[1, line]))
            d = signed(w - self.w_prev[line], 16)
            if abs(d) > (1 << 14):
                events.append(line // self.lines)
            self.phase[line] = (self.phase[line] + d) & MASK32
            self.w_prev[line] = w
        return list(self.phase), events


def round_word(value44):
    word = ((value44 + (1 << 11)) >> 12) & MASK32
    return MARKER + 1 if word == MARKER else word


class Octaves:
    def __init__(self, channels):
        self.channels = channels
        self.clear()
        self.count = 0
        self.overflow = False
        self.snapshot = [0] * SLICES

    def clear(self):
        self.entries = [[[0, 0, 0, 0, 0] for _ in range(OCTAVES)] for _ in range(self.channels)]

    def scheduled(self, octave, count):
        if octave == 0:
            return True
        return count % (1 << octave) == (1 << (octave - 1)) - 1

    def octaves_of(self, count):
        return [k for k in range(OCTAVES) if self.scheduled(k, count)]

    def update(self, entry, sample):
        x1, x2, total, fill, terms = entry
        if fill == 0:
            entry[0], entry[3] = sample, 1
        elif fill == 1:
            entry[0], entry[1], entry[3] = sample, x1, 2
        elif fill == 2:
            d2 = signed(sample - 2 * x1 + x2, 32)
            square = d2 * d2
            if total + square > SUM_MAX or terms == MASK32:
                entry[3] = 3
                self.overflow = True
            else:
                entry[:] = [sample, x1, total + square, 2, terms + 1]

    def run_pass(self, words):
        for k in self.octaves_of(self.count):
            for channel in range(self.channels):
                self.update(self.entries[channel][k], words[channel])
        self.count = (self.count + 1) & MASK32

    def slices(self, channel, octave):
        x1, x2, total, fill, terms = self.entries[channel][octave]
        return [x1, x2, total & MASK32, (fill << 30) | (total >> 32), terms]

    def write_slice(self, channel, octave, index, value):
        entry = self.entries[channel][octave]
        if index in (0, 1, 4):
            entry[{0: 0, 1: 1, 4: 4}[index]] = value
        elif index == 2:
            entry[2] = (entry[2] & ~MASK32) | value
        else:
            entry[3] = value >> 30
            entry[2] = (entry[2] & MASK32) | ((value & 0x3FFF_FFFF) << 32)

    def read_slice(self, channel, octave, index):
        if index == 0:
            self.snapshot = self.slices(channel, octave)
        return self.snapshot[index]


# Register map
ID_VALUE = 0x504E_4102
REGISTERS = {
    0x00: ("ID", "ro", ID_VALUE),
    0x04: ("CTRL", "rw", 0),
    0x08: ("STATUS", "w1c", 0),
    0x0C: ("EPOCH", "rw", 0),
    0x10: ("CUT_FRAMES", "ro", 0),
    0x14: ("OFFSET_WORD", "rw", 0),
    0x18: ("SPACING_WORD", "rw", 0),
    0x1C: ("OFFSET_NOW", "ro", 0),
    0x20: ("SPACING_NOW", "ro", 0),
    0x24: ("C00", "rw", 0x0200_0000),
    0x28: ("C01", "rw", 0),
    0x2C: ("C10", "rw", 0),
    0x30: ("C11", "rw", 0),
    0x34: ("KP_OFFSET", "rw", 0),
    0x38: ("KI_OFFSET", "rw", 0),
    0x3C: ("KP_SPACING", "rw", 0),
    0x40: ("KI_SPACING", "rw", 0),
    0x44: ("LIMIT_OFFSET", "rw", 0x0010_0000),
    0x48: ("LIMIT_SPACING", "rw", 0x0000_1000),
    0x4C: ("A_WORD", "ro", 0),
    0x50: ("B_WORD", "ro", 0),
}
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}
LINE_INDEX_BASE = 0x100
ENTRY_BASE = 0x4000


def entry_address(channel, octave, index):
    return ENTRY_BASE + 512 * channel + 32 * octave + 4 * index


def decode_entry(address, channels):
    offset = address - ENTRY_BASE
    channel, rest = divmod(offset, 512)
    octave, rest = divmod(rest, 32)
    index = rest // 4
    if channel < channels and octave < OCTAVES and index < SLICES:
        return channel, octave, index
    return None


class Loop:
    def __init__(self):
        self.word = 0
        self.integ = 0
        self.held = 0
        # Closed-loop cases reached, as (error, limit sign, change against the limit)
        self.seen = set()

    def step(self, closed, host_word, value44, kp, ki, limit):
        if not closed:
            self.word = host_word
            self.integ = host_word
            self.held = value44
            return self.word
        wide = signed((value44 - self.held) & MASK44, 44)
        error = max(-(1 << 31), min((1 << 31) - 1, wide))
        self.integ = (self.integ + ((error * signed(ki, 32)) >> 28)) & MASK32
        target = (self.integ + ((error * signed(kp, 32)) >> 28)) & MASK32
        bound = signed(limit, 32)
        difference = signed(target - self.word, 32)
        change = max(-bound, min(bound, difference))
        self.word = (self.word + change) & MASK32
        self.seen.add(("high" if wide > error else "low" if wide < error else "in range",
                       "negative" if bound < 0 else "zero" if bound == 0 else "positive",
                       "above" if difference > bound else "below" if difference < -bound else "within"))
        return self.word


class Chip:
    """Register-level model of pna_top from one release of rst_smp_n.

    Host accesses are applied in program order at the block (epoch) in which
    they are served; processing of epoch e happens when block e + 1 is entered.
    """

    def __init__(self, lines, adc, freq_group=32, faults=None, blocks=64):
        self.lines = lines
        self.line_count = TILES * lines
        self.channels = 2 + self.line_count
        self.tiles = Tiles(lines, freq_group)
        self.samples, self.strobe_events = held_samples(adc, faults or {}, blocks * SAMPLES_PER_EPOCH)
        self.regs = {name: reset for _, (name, _, reset) in REGISTERS.items()}
        self.line_index = [0] * 32
        self.octaves = Octaves(self.channels)
        self.offset_loop = Loop()
        self.spacing_loop = Loop()
        self.tile_indices = [0] * self.line_count
        self.block = 0
        self.done = 0
        self.a = 0
        self.b = 0
        self.prev = [0] * self.line_count
        self.frames = []
        self.loop_closed = []
        self.words_sent = []
        self.pending_load = None
        self.deferred = []
        self.tile_clear_pending = False
        # Tile sticky events as (cycle, tile, bit); bits 1 missing, 2 extra, 3 phase step
        self.events = [e for e in self.strobe_events]
        self.tile_clears = []
        # Cycles of the stream's marker transfers and of STATUS writes that clear bit 20
        self.marker_cycles = []
        self.cut_clears = []
        self.load_epochs = []
        self.phase_log = []
        self.step_events = []

    # Processing of epochs
    def advance(self, block):
        while self.done < block:
            self.process(self.done)
            self.done += 1
        self.block = max(self.block, block)

    def process(self, epoch):
        start = epoch * SAMPLES_PER_EPOCH
        phases, steps = self.tiles.run_epoch(self.samples[start:start + SAMPLES_PER_EPOCH])
        self.phase_log.append(phases)
        for tile in steps:
            self.events.append((EPOCH_CYCLES * (epoch + 1) + 60, tile, 3))

        indices = [signed(self.line_index[k], 16) for k in range(self.line_count)]
        if epoch == 0:
            deltas = [0] * self.line_count
        else:
            deltas = [signed(phases[k] - self.prev[k], 32) for k in range(self.line_count)]
        self.prev = list(phases)
        s0 = sum(deltas)
        s1 = sum(n * d for n, d in zip(indices, deltas))
        c = [signed(self.regs[name], 32) for name in ("C00", "C01", "C10", "C11")]
        da = (c[0] * s0 + c[1] * s1 + (1 << 17)) >> 18
        db = (c[2] * s0 + c[3] * s1 + (1 << 17)) >> 18
        self.a = (self.a + da) & MASK44
        self.b = (self.b + db) & MASK44
        words = [round_word(self.a), round_word(self.b)]
        for k in range(self.line_count):
            raw = ((phases[k] << 12) - self.a - self.b * indices[k]) & MASK44
            words.append(round_word(raw))
        self.frames.append(words)
        self.regs["A_WORD"], self.regs["B_WORD"] = words[0], words[1]

        closed = bool(self.regs["CTRL"] & 1)
        offset = self.offset_loop.step(closed, self.regs["OFFSET_WORD"], self.a, self.regs["KP_OFFSET"],
                                       self.regs["KI_OFFSET"], self.regs["LIMIT_OFFSET"])
        spacing = self.spacing_loop.step(closed, self.regs["SPACING_WORD"], self.b, self.regs["KP_SPACING"],
                                         self.regs["KI_SPACING"], self.regs["LIMIT_SPACING"])
        self.loop_closed.append(closed)
        self.words_sent.append((offset, spacing))
        self.regs["OFFSET_NOW"], self.regs["SPACING_NOW"] = offset, spacing
        self.tiles.set_words(offset, spacing, [self.line_index[k] & MASK16 for k in range(self.line_count)])

        if self.pending_load is not None:
            self.load_epochs.append(epoch)
            self.octaves.count = self.pending_load
            self.octaves.clear()
            self.pending_load = None
            for channel, octave, index, value in self.deferred:
                self.octaves.write_slice(channel, octave, index, value)
            self.deferred = []
        self.pass_octaves = self.octaves.octaves_of(self.octaves.count)
        self.octaves.run_pass(words)

        if self.tile_clear_pending:
            self.tile_clears.append(EPOCH_CYCLES * (epoch + 1) + 8)
            self.tile_clear_pending = False

    # Host accesses
    def kind(self, address):
        if address in REGISTERS:
            return REGISTERS[address][1]
        if LINE_INDEX_BASE <= address < LINE_INDEX_BASE + 4 * self.line_count:
            return "rw"
        if ENTRY_BASE <= address < ENTRY_BASE + 512 * self.channels and decode_entry(address, self.channels):
            return "entry"
        return None

    def write(self, address, value, cycle=None):
        """Returns 'ok' or 'error'. A write that clears STATUS bit 20 needs the cycle in which it lands."""
        kind = self.kind(address)
        if kind is None or kind == "ro" or address & 3:
            return "error"
        if kind == "entry":
            channel, octave, index = decode_entry(address, self.channels)
            if self.pending_load is not None:
                self.deferred.append((channel, octave, index, value))
            else:
                self.octaves.write_slice(channel, octave, index, value)
            return "ok"
        if address >= LINE_INDEX_BASE and address < ENTRY_BASE:
            self.line_index[(address - LINE_INDEX_BASE) // 4] = value
            return "ok"
        name = REGISTERS[address][0]
        if name == "STATUS":
            if value & 4:
                self.octaves.overflow = False
            if value & 0xFFF00:
                self.tile_clear_pending = True
            if value & CUT_FLAG:
                if cycle is None:
                    raise RuntimeError("STATUS write of bit 20 without its cycle")
                self.cut_clears.append(cycle)
            return "ok"
        if name == "EPOCH":
            self.pending_load = value
            return "ok"
        self.regs[name] = value
        return "ok"

    def clearing(self, cycle):
        """Bits 0 and 7:4 from the clears after reset and after EPOCH loads."""
        bits = 0
        starts = [0] + [EPOCH_CYCLES * (epoch + 1) for epoch in self.load_epochs]
        for start in starts:
            if -8 <= cycle - start <= 270 and 230 <= cycle - start:
                raise RuntimeError(f"STATUS read at cycle {cycle} is too close to the end of a clear")
            if start - 12 <= cycle < start + 250:
                bits |= 1
        if cycle < 250:
            bits |= 0xF0
        return bits

    def sticky(self, cycle):
        last_clear = max([c for c in self.tile_clears if c <= cycle], default=-1)
        bits = 0
        for when, tile, bit in self.events:
            if last_clear < when <= cycle:
                bits |= 1 << (4 + 4 * bit + tile)
        return bits

    def cut_flag(self, cycle):
        """STATUS bit 20. A marker in the cycle of a clear keeps it set."""
        last_clear = max([c for c in self.cut_clears if c <= cycle], default=-1)
        return any(last_clear <= m <= cycle for m in self.marker_cycles)

    def read(self, address, cycle=None):
        """Returns (value, 'ok' or 'error')."""
        kind = self.kind(address)
        if kind is None or address & 3:
            return 0, "error"
        if kind == "entry":
            channel, octave, index = decode_entry(address, self.channels)
            return self.octaves.read_slice(channel, octave, index), "ok"
        if address >= LINE_INDEX_BASE and address < ENTRY_BASE:
            return signed(self.line_index[(address - LINE_INDEX_BASE) // 4], 16) & MASK32, "ok"
        name = REGISTERS[address][0]
        if name == "EPOCH":
            return self.octaves.count, "ok"
        if name == "STATUS":
            value = self.sticky(cycle) | self.clearing(cycle)
            if self.octaves.overflow:
                value |= 4
            if self.loop_closed and self.loop_closed[-1]:
                value |= 8
            if self.pending_load is not None:
                value |= 2
            if self.cut_flag(cycle):
                value |= CUT_FLAG
            return value, "ok"
        if name == "CTRL":
            return self.regs[name] & 1, "ok"
        if name == "CUT_FRAMES":
            if cycle is None and self.marker_cycles:
                raise RuntimeError("CUT_FRAMES read without its cycle")
            return sum(1 for m in self.marker_cycles if m <= cycle) & MASK32, "ok"
        return self.regs[name], "ok"


class Stream:
    """Cycle-level model of the east stream for a given res_ready pattern."""

    def __init__(self, words_per_frame):
        self.words = words_per_frame
        self.presented = None
        self.buffer = None
        self.next_word = 0
        self.owed = 0
        self.cut_frames = 0
        self.transfers = []
        self.loads = []

    def run(self, frames, ready, cycles):
        """frames[e] is loaded at 512 (e + 1) + LOAD_P; ready(cycle) gives res_ready."""
        counts = []
        for cycle in range(cycles):
            if self.presented is not None and ready(cycle):
                data, last = self.presented
                self.transfers.append((cycle, data, last))
                if data == MARKER and last:
                    self.cut_frames += 1
                self.presented = None
            counts.append(self.cut_frames)
            block, p = divmod(cycle, EPOCH_CYCLES)
            if p == LOAD_P and 1 <= block <= len(frames):
                busy = self.presented is not None or self.owed > 0 or (
                    self.buffer is not None and self.next_word < self.words)
                self.loads.append((cycle, busy))
                self.load(frames[block - 1])
            if self.presented is None:
                if self.owed:
                    self.owed -= 1
                    self.presented = (MARKER, 1)
                elif self.buffer is not None and self.next_word < self.words:
                    word = self.buffer[self.next_word]
                    self.next_word += 1
                    self.presented = (word, int(self.next_word == self.words))
        return counts

    def load(self, frame):
        if self.buffer is not None and self.next_word < self.words:
            # Frame still open: cut when a word went out, lost when none did
            self.owed = min(self.owed + 1, 255)
        self.buffer = list(frame)
        self.next_word = 0


def marker_cycles(words_per_frame, frames, ready, cycles):
    """Cycles of the marker transfers. The stream's timing does not depend on the words, so zeros stand in."""
    stream = Stream(words_per_frame)
    stream.run([[0] * words_per_frame] * frames, ready, cycles)
    return [cycle for cycle, data, last in stream.transfers if data == MARKER and last]
