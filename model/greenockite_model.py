import math
from dataclasses import dataclass, field

import numpy as np

SUM_LIMIT = (1 << 32) - 1
PHASE_MASK = (1 << 32) - 1
SIZES = (64, 256, 1024)
COMB_SPACING = {0: 2, 1: 4, 2: 8}
SHIFT_COUNT = {0: 8, 1: 12, 2: 6}
REPETITION = {0: 1, 1: 2, 2: 4}
TABLE_ENTRIES = 32
SHADOW_SIZE = 8
SYMBOLS_PER_SLOT = 14

FLAG_UNSUPPORTED = 1 << 8
FLAG_NO_NOISE = 1 << 9
FLAG_INCOMPLETE = 1 << 10
FLAG_SATURATED = 1 << 11


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return np.clip(value, -32768, 32767)


def q15(value):
    return int(math.floor(32767 * value + 0.5))


def pack_complex(real, imaginary):
    return ((imaginary & 0xFFFF) << 16) | (real & 0xFFFF)


def is_prime(value):
    if value < 2:
        return False
    divisor = 2
    while divisor * divisor <= value:
        if value % divisor == 0:
            return False
        divisor += 1
    return True


def largest_prime_below(value):
    candidate = value - 1
    while candidate >= 2 and not is_prime(candidate):
        candidate -= 1
    return candidate


def digit_reverse(value, digits):
    result = 0
    for _ in range(digits):
        result = (result << 2) | (value & 3)
        value >>= 2
    return result


def stage_count(size):
    return {64: 3, 256: 4, 1024: 5}[size]


# firmware tables

def sine_words():
    words = []
    for k in range(256):
        angle = 2 * math.pi * k / 1024
        words.append(pack_complex(q15(math.cos(angle)), q15(math.sin(angle))))
    return words


def twiddle_value(exponent):
    angle = 2 * math.pi * exponent / 1024
    return pack_complex(q15(math.cos(angle)), q15(math.sin(angle)))


def twiddle_words():
    return [tuple(twiddle_value(part * k) for part in (1, 2, 3)) for k in range(256)]


def split_words(words):
    words = np.asarray(words, dtype=np.int64)
    low = words & 0xFFFF
    high = (words >> 16) & 0xFFFF
    low = np.where(low >= 0x8000, low - 0x10000, low)
    high = np.where(high >= 0x8000, high - 0x10000, high)
    return low, high


# resource table

ENTRY_FIELDS = (
    ("tag", 0, 2),
    ("first_symbol", 2, 4),
    ("repetition", 6, 2),
    ("comb", 8, 2),
    ("first_tone", 10, 12),
    ("m_rb", 22, 9),
    ("root", 31, 11),
    ("cyclic_shift", 42, 4),
)


@dataclass
class Entry:
    tag: int = 0
    first_symbol: int = 0
    repetition: int = 0
    comb: int = 0
    first_tone: int = 0
    m_rb: int = 0
    root: int = 1
    cyclic_shift: int = 0

    def pack(self):
        value = 0
        for name, low, width in ENTRY_FIELDS:
            field_value = getattr(self, name)
            if field_value < 0 or field_value >= (1 << width):
                raise ValueError(f"entry field {name} = {field_value} does not fit {width} bits")
            value |= field_value << low
        return value

    @classmethod
    def unpack(cls, value):
        return cls(**{name: (value >> low) & ((1 << width) - 1) for name, low, width in ENTRY_FIELDS})

    def words(self):
        value = self.pack()
        return value & 0xFFFFFFFF, value >> 32


class Resource:
    def __init__(self, entry_index, entry, branches):
        self.entry_index = entry_index
        self.entry = entry
        self.reasons = []
        spacing = COMB_SPACING.get(entry.comb)
        self.spacing = spacing
        self.tones = None
        if spacing is None:
            self.reasons.append("comb code 3")
        elif (12 * entry.m_rb) % spacing != 0:
            self.reasons.append("M not whole")
        else:
            self.tones = 12 * entry.m_rb // spacing
            if self.tones < 36:
                self.reasons.append("M < 36")
        if entry.repetition not in REPETITION:
            self.reasons.append("repetition code 3")
        if spacing is not None and entry.cyclic_shift >= SHIFT_COUNT[entry.comb]:
            self.reasons.append("n_cs >= C")
        if self.tones is not None and self.tones >= 36:
            self.n_zc = largest_prime_below(self.tones)
            if entry.root == 0 or entry.root >= self.n_zc:
                self.reasons.append("q out of range")
            if entry.first_tone + spacing * (self.tones - 1) > 4095:
                self.reasons.append("last tone beyond 4095")
        if entry.repetition in REPETITION and entry.first_symbol + REPETITION[entry.repetition] > SYMBOLS_PER_SLOT:
            self.reasons.append("symbols beyond 13")
        self.supported = not self.reasons
        if not self.supported:
            return
        self.repetition = REPETITION[entry.repetition]
        self.symbols = range(entry.first_symbol, entry.first_symbol + self.repetition)
        self.halves = 2 if self.tones > 1024 else 1
        self.group_tones = self.tones // self.halves
        self.size = next(size for size in SIZES if size >= self.group_tones)
        self.shifts = SHIFT_COUNT[entry.comb]
        self.width = 4 * (self.size // (4 * self.shifts))
        self.fraction = (entry.root << 32) // self.n_zc
        self.passes = branches * self.repetition * self.halves
        self.pass_shift = self.passes.bit_length() - 1
        self.zero_tap = (self.size - (self.size * entry.cyclic_shift) // self.shifts) % self.size
        self.margin = 4 if self.width > 4 else 0
        self.start_tap = (4 * (self.zero_tap // 4) - self.margin) % self.size
        self.zero_position = (self.zero_tap - self.start_tap) % self.size

    def mark_unsupported(self, reason):
        self.reasons.append(reason)
        self.supported = False

    def set_key(self):
        entry = self.entry
        return (entry.first_symbol, entry.repetition, entry.comb, entry.first_tone, entry.m_rb, entry.root)

    def window_taps(self):
        return (self.start_tap + np.arange(self.width)) % self.size


def mark_repeated_shifts(resources):
    for position, resource in enumerate(resources):
        if not resource.supported:
            continue
        for earlier in resources[:position]:
            if earlier.supported and earlier.set_key() == resource.set_key() \
                    and earlier.entry.cyclic_shift == resource.entry.cyclic_shift:
                resource.mark_unsupported("n_cs repeated in the set")
                break


# descrambler

def phases_direct(fraction, first_index, count):
    index = np.arange(first_index, first_index + count, dtype=np.uint64)
    triangle = index * (index + np.uint64(1)) // np.uint64(2)
    return (np.uint64(fraction) * triangle) & np.uint64(PHASE_MASK)


def phases_by_lanes(fraction, first_index, count, lanes):
    result = np.zeros(count, dtype=np.uint64)
    mask = np.uint64(PHASE_MASK)
    step = (fraction * lanes * lanes) & PHASE_MASK
    for lane in range(min(lanes, count)):
        index = first_index + lane
        theta = (fraction * (index * (index + 1) // 2)) & PHASE_MASK
        increment = (fraction * (lanes * index + lanes * (lanes + 1) // 2)) & PHASE_MASK
        steps = len(range(lane, count, lanes))
        increments = (np.uint64(increment) + np.uint64(step) * np.arange(steps, dtype=np.uint64)) & mask
        values = np.empty(steps, dtype=np.uint64)
        values[0] = theta
        values[1:] = (np.uint64(theta) + np.cumsum(increments[:-1], dtype=np.uint64)) & mask
        result[lane::lanes] = values
    return result


def sine_lookup(theta, sine_table):
    cosine, sine = sine_table
    point = ((theta.astype(np.uint64) + np.uint64(1 << 21)) >> np.uint64(22)) & np.uint64(1023)
    quadrant = (point >> np.uint64(8)).astype(np.int64)
    index = (point & np.uint64(255)).astype(np.int64)
    a = cosine[index]
    b = sine[index]
    negative_a = np.minimum(-a, 32767)
    negative_b = np.minimum(-b, 32767)
    real = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [a, negative_b, negative_a], b)
    imaginary = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [b, a, negative_b], negative_a)
    return real, imaginary


def descramble_product(tone_real, tone_imaginary, real, imaginary):
    product_real = sat16((tone_real * real - tone_imaginary * imaginary + (1 << 15)) >> 16)
    product_imaginary = sat16((tone_real * imaginary + tone_imaginary * real + (1 << 15)) >> 16)
    return product_real, product_imaginary


# inverse transform

def twiddle_multiply(real, imaginary, weight_real, weight_imaginary):
    out_real = sat16((real * weight_real - imaginary * weight_imaginary + (1 << 14)) >> 15)
    out_imaginary = sat16((real * weight_imaginary + imaginary * weight_real + (1 << 14)) >> 15)
    return out_real, out_imaginary


def transform_stage(real, imaginary, stage, twiddle_table):
    size = len(real)
    span = size >> (2 * stage)
    quarter = span // 4
    x_real = real.reshape(size // span, 4, quarter)
    x_imaginary = imaginary.reshape(size // span, 4, quarter)
    r0, r1, r2, r3 = (x_real[:, i, :] for i in range(4))
    i0, i1, i2, i3 = (x_imaginary[:, i, :] for i in range(4))
    y_real = (r0 + r1 + r2 + r3, r0 - i1 - r2 + i3, r0 - r1 + r2 - r3, r0 + i1 - r2 - i3)
    y_imaginary = (i0 + i1 + i2 + i3, i0 + r1 - i2 - r3, i0 - i1 + i2 - i3, i0 - r1 - i2 + r3)
    weight_real, weight_imaginary = twiddle_table
    word = np.arange(quarter) * (1024 // span)
    out_real = np.empty_like(x_real)
    out_imaginary = np.empty_like(x_imaginary)
    for i in range(4):
        u_real = sat16((y_real[i] + 2) >> 2)
        u_imaginary = sat16((y_imaginary[i] + 2) >> 2)
        if i > 0:
            u_real, u_imaginary = twiddle_multiply(
                u_real, u_imaginary, weight_real[word, i - 1], weight_imaginary[word, i - 1])
        out_real[:, i, :] = u_real
        out_imaginary[:, i, :] = u_imaginary
    return out_real.reshape(size), out_imaginary.reshape(size)


def inverse_transform(real, imaginary, twiddle_table, stages_out=None):
    size = len(real)
    real = np.asarray(real, dtype=np.int64)
    imaginary = np.asarray(imaginary, dtype=np.int64)
    for stage in range(stage_count(size)):
        real, imaginary = transform_stage(real, imaginary, stage, twiddle_table)
        if stages_out is not None:
            stages_out.append((real.copy(), imaginary.copy()))
    return real, imaginary


def tap_order(size):
    digits = stage_count(size)
    return np.array([digit_reverse(t, digits) for t in range(size)], dtype=np.int64)


def taps_from_positions(real, imaginary):
    order = tap_order(len(real))
    return real[order], imaginary[order]


def tap_power(real, imaginary):
    return (real * real + imaginary * imaginary) >> 4


def buffer_words(real, imaginary):
    words = []
    for w in range(len(real) // 4):
        word = 0
        for slot in range(4):
            word |= pack_complex(int(real[4 * w + slot]), int(imaginary[4 * w + slot])) << (32 * slot)
        words.append(word)
    return words


def update_average(previous, value, shift):
    return previous + ((value - previous) >> shift)


# tone writer

class SymbolBuffer:
    def __init__(self, number):
        self.number = number
        self.real = np.zeros((2, 4096), dtype=np.int64)
        self.imaginary = np.zeros((2, 4096), dtype=np.int64)
        self.written = np.zeros(256, dtype=bool)

    def read(self, branch, tone_indices):
        words = np.unique(tone_indices // 16)
        missing = words[~self.written[words]]
        if len(missing):
            raise StaleReadError(
                f"symbol {self.number} branch {branch}: words {missing.tolist()} were not written in this symbol")
        return self.real[branch, tone_indices], self.imaginary[branch, tone_indices]


class StaleReadError(Exception):
    pass


class ToneWriter:
    def __init__(self, last_tone):
        self.last_tone = last_tone
        self.open = None
        self.staged_word = None
        self.staged = np.zeros((2, 2, 16), dtype=np.int64)

    def flush(self):
        if self.staged_word is None:
            return
        base = 16 * self.staged_word
        self.open.real[:, base:base + 16] = self.staged[:, 0, :]
        self.open.imaginary[:, base:base + 16] = self.staged[:, 1, :]
        self.open.written[self.staged_word] = True
        self.staged[:] = 0
        self.staged_word = None

    def accept(self, symbol, index, data):
        closed = []
        if self.open is not None and symbol != self.open.number:
            self.flush()
            closed.append(self.open)
            self.open = None
        if self.open is None:
            self.open = SymbolBuffer(symbol)
        elif self.staged_word is not None and index // 16 != self.staged_word:
            self.flush()
        self.staged_word = index // 16
        position = index % 16
        for branch in range(2):
            self.staged[branch, 0, position] = signed16(data >> (32 * branch))
            self.staged[branch, 1, position] = signed16(data >> (32 * branch + 16))
        if index == self.last_tone:
            self.flush()
            closed.append(self.open)
            self.open = None
        return closed


# engine

@dataclass
class Group:
    slot: int
    symbol: int
    set_index: int
    branch: int
    half: int
    first_tone: int
    spacing: int
    count: int
    first_index: int
    fraction: int
    size: int
    first_pass: bool
    descrambled: list = field(default_factory=list)
    result: list = field(default_factory=list)


class SetState:
    def __init__(self, index, members, resources):
        self.index = index
        self.members = members
        leader = resources[members[0]]
        self.leader = leader
        self.size = leader.size
        self.noise = 0
        self.noise_count = leader.size - sum(resources[r].width for r in members)
        self.passes_run = 0
        owner = np.full(self.size // 4, -1, dtype=np.int64)
        for r in members:
            blocks = resources[r].window_taps()[::4] // 4
            if np.any(owner[blocks] >= 0):
                raise AssertionError("windows of one set overlap")
            owner[blocks] = r
        self.owner = owner


class Engine:
    def __init__(self, sine=None, twiddle=None, lanes=2, keep_groups=False):
        self.sine_words = list(sine) if sine is not None else sine_words()
        self.twiddle_words = [tuple(row) for row in twiddle] if twiddle is not None else twiddle_words()
        self.sine_table = split_words(self.sine_words)
        self.twiddle_table = split_words(np.array(self.twiddle_words, dtype=np.int64))
        self.lanes = lanes
        self.keep_groups = keep_groups
        self.table = [0] * TABLE_ENTRIES
        self.enabled = False
        self.reports = []
        self.groups = []
        self.slots = []
        self.slot = None
        self.slot_count = -1
        self.unsupported_count = 0
        self.copied = False
        self.irq_report = False
        self.irq_unsupported = False
        self.irq_overflow = False
        self.tone_wait = False

    def write_entry(self, index, value):
        if isinstance(value, Entry):
            value = value.pack()
        self.table[index] = value & ((1 << 46) - 1)

    def enable(self, branches, average_shift, last_tone):
        self.enabled = True
        self.settings = (branches, average_shift, last_tone)
        self.branches = 2 if branches else 1
        self.average_shift = average_shift
        self.writer = ToneWriter(last_tone)
        self.started = False
        self.slot = None
        self.slot_count = -1
        self.previous_number = None
        self.average = [0] * TABLE_ENTRIES
        self.measured = [False] * TABLE_ENTRIES
        self.unsupported_count = 0
        self.irq_report = False
        self.irq_unsupported = False
        self.irq_overflow = False
        self.copied = False
        self.tone_wait = False

    # only between slots, so that no slot is dropped
    def disable(self):
        if self.slot is not None:
            raise AssertionError("the model disables the engine only between slots")
        self.enabled = False

    # rst_n alone: the clk domain restarts, and the engine with it where ENABLE is 1; IRQ is kept
    def clk_reset(self):
        irq = self.irq()
        if self.enabled:
            self.enable(*self.settings)
        else:
            self.slot = None
            self.slot_count = -1
            self.unsupported_count = 0
            self.copied = False
            self.tone_wait = False
        self.irq_report, self.irq_unsupported, self.irq_overflow = bool(irq & 1), bool(irq & 2), bool(irq & 4)

    def status(self):
        slot = max(self.slot_count, 0) & 0xFF
        return (slot | (self.unsupported_count << 8) | (int(self.enabled) << 16) | (int(self.copied) << 17)
                | (int(self.tone_wait) << 19))

    # a tone offered while tone_ready is 0; the model has no cycle timing, so the caller says when one waits
    def tone_held(self):
        if self.enabled:
            self.tone_wait = True

    # IRQ bits REPORT, UNSUPPORTED and OVERFLOW, set by events since enable or by IRQ_SET, and not cleared since
    def irq(self):
        return int(self.irq_report) | (int(self.irq_unsupported) << 1) | (int(self.irq_overflow) << 2)

    def clear_irq(self, bits):
        self.irq_report = self.irq_report and not bits & 1
        self.irq_unsupported = self.irq_unsupported and not bits & 2
        self.irq_overflow = self.irq_overflow and not bits & 4

    # a write of IRQ_SET
    def set_irq(self, bits):
        self.irq_report = self.irq_report or bool(bits & 1)
        self.irq_unsupported = self.irq_unsupported or bool(bits & 2)
        self.irq_overflow = self.irq_overflow or bool(bits & 4)

    def tone(self, symbol, index, data):
        if not 0 <= symbol < SYMBOLS_PER_SLOT or not 0 <= index < 4096:
            raise ValueError(f"tone_symbol {symbol}, tone_index {index} cannot be sent")
        if not self.enabled:
            return []
        reports_before = len(self.reports)
        for buffer in self.writer.accept(symbol, index, data):
            self.symbol_closed(buffer)
        return self.reports[reports_before:]

    def symbol_closed(self, buffer):
        number = buffer.number
        if not self.started:
            if number != 0:
                return
            self.started = True
            self.begin_slot()
        elif self.slot is not None and number > self.previous_number:
            pass
        else:
            if self.slot is not None:
                self.end_slot()
            self.begin_slot()
        self.previous_number = number
        self.slot["symbols"].append(buffer)
        if number == SYMBOLS_PER_SLOT - 1:
            self.end_slot()

    def begin_slot(self):
        self.slot_count += 1
        tag = self.slot_count % 4
        active = [index for index, value in enumerate(self.table)
                  if (value & 3) == tag and Entry.unpack(value).m_rb != 0]
        shadow = [(index, Entry.unpack(self.table[index])) for index in active[:SHADOW_SIZE]]
        resources = [Resource(index, entry, self.branches) for index, entry in shadow]
        mark_repeated_shifts(resources)
        unsupported = sum(1 for resource in resources if not resource.supported)
        self.unsupported_count = min(255, self.unsupported_count + unsupported)
        if unsupported:
            self.irq_unsupported = True
        if len(active) > SHADOW_SIZE:
            self.irq_overflow = True
        self.copied = True
        self.slot = {
            "count": self.slot_count,
            "overflow": len(active) > SHADOW_SIZE,
            "resources": resources,
            "symbols": [],
        }

    def form_sets(self, resources):
        sets = []
        keys = []
        for position, resource in enumerate(resources):
            if not resource.supported:
                continue
            key = resource.set_key()
            if key in keys:
                sets[keys.index(key)].append(position)
            else:
                keys.append(key)
                sets.append([position])
        return [SetState(index, members, resources) for index, members in enumerate(sets)]

    def run_group(self, group, buffer):
        tone_indices = group.first_tone + group.spacing * np.arange(group.count)
        tone_real, tone_imaginary = buffer.read(group.branch, tone_indices)
        theta = phases_by_lanes(group.fraction, group.first_index, group.count, self.lanes)
        real, imaginary = sine_lookup(theta, self.sine_table)
        product_real, product_imaginary = descramble_product(tone_real, tone_imaginary, real, imaginary)
        samples_real = np.zeros(group.size, dtype=np.int64)
        samples_imaginary = np.zeros(group.size, dtype=np.int64)
        samples_real[:group.count] = product_real
        samples_imaginary[:group.count] = product_imaginary
        position_real, position_imaginary = inverse_transform(samples_real, samples_imaginary, self.twiddle_table)
        if self.keep_groups:
            group.descrambled = buffer_words(samples_real, samples_imaginary)
            group.result = buffer_words(position_real, position_imaginary)
        tap_real, tap_imaginary = taps_from_positions(position_real, position_imaginary)
        return tap_power(tap_real, tap_imaginary), tap_real, tap_imaginary

    def end_slot(self):
        slot = self.slot
        self.slot = None
        self.copied = False
        resources = slot["resources"]
        sets = self.form_sets(resources)
        set_of = {}
        for state in sets:
            for r in state.members:
                set_of[r] = state
        profile = {r: np.zeros(resources[r].width, dtype=np.int64) for r in set_of}
        for buffer in slot["symbols"]:
            for state in sets:
                leader = state.leader
                if buffer.number not in leader.symbols:
                    continue
                for branch in range(self.branches):
                    for half in range(leader.halves):
                        group = Group(
                            slot=slot["count"], symbol=buffer.number, set_index=state.index, branch=branch,
                            half=half, first_tone=leader.entry.first_tone + leader.spacing * half * leader.group_tones,
                            spacing=leader.spacing, count=leader.group_tones, first_index=half * leader.group_tones,
                            fraction=leader.fraction, size=leader.size, first_pass=state.passes_run == 0)
                        power, _, _ = self.run_group(group, buffer)
                        for r in state.members:
                            profile[r] += power[resources[r].window_taps()]
                        blocks = power.reshape(-1, 4)
                        state.noise += int(blocks[state.owner < 0].sum())
                        state.passes_run += 1
                        self.groups.append(group)
        records = self.search(resources, sets, set_of, profile)
        header = (slot["count"] & 0xFF) | (len(resources) << 8) | (int(slot["overflow"]) << 12)
        words = [header]
        for word0, word1 in records:
            words += [word0, word1]
        report = [(word, index == len(words) - 1) for index, word in enumerate(words)]
        self.reports.append(report)
        self.irq_report = True
        self.slots.append({"count": slot["count"], "resources": resources, "sets": sets,
                           "symbols": [buffer.number for buffer in slot["symbols"]],
                           "details": self.last_details})

    def search(self, resources, sets, set_of, profile):
        details = {}
        for state in sets:
            state.saturated = state.noise > SUM_LIMIT
            state.noise = min(state.noise, SUM_LIMIT)
            state.empty = state.passes_run == 0
        for r, resource in enumerate(resources):
            if r not in set_of or set_of[r].empty:
                continue
            state = set_of[r]
            exact = profile[r]
            saturated = bool(np.any(exact > SUM_LIMIT))
            taps = np.minimum(exact, SUM_LIMIT)
            spans = np.array([int(taps[s:s + 4].sum()) for s in range(resource.width - 3)], dtype=np.int64)
            saturated = saturated or bool(np.any(spans > SUM_LIMIT))
            spans = np.minimum(spans, SUM_LIMIT)
            peak = int(np.argmax(spans))
            low = max(0, peak - 2)
            high = min(resource.width, peak + 6)
            remainder = int(taps.sum()) - int(taps[low:high].sum())
            state.noise += remainder
            state.noise_count += resource.width - (high - low)
            details[r] = {"profile": taps, "spans": spans, "peak": peak, "saturated": saturated,
                          "span": int(spans[peak])}
        for state in sets:
            if state.empty:
                continue
            state.saturated = state.saturated or state.noise > SUM_LIMIT
            state.noise = min(state.noise, SUM_LIMIT)
            state.floor = state.noise // state.noise_count if state.noise_count else 0
        records = []
        for r, resource in enumerate(resources):
            entry_index = resource.entry_index
            if not resource.supported:
                records.append((entry_index | FLAG_UNSUPPORTED, 0))
                continue
            state = set_of[r]
            if state.empty:
                records.append((entry_index | FLAG_INCOMPLETE, self.average[entry_index]))
                continue
            detail = details[r]
            flags = 0
            if state.noise_count == 0:
                flags |= FLAG_NO_NOISE
            if state.passes_run < resource.passes:
                flags |= FLAG_INCOMPLETE
            if detail["saturated"] or state.saturated:
                flags |= FLAG_SATURATED
            value = max(0, detail["span"] - 4 * state.floor) >> resource.pass_shift
            if self.measured[entry_index]:
                self.average[entry_index] = update_average(self.average[entry_index], value, self.average_shift)
            else:
                self.average[entry_index] = value
                self.measured[entry_index] = True
            detail.update(value=value, floor=state.floor, noise_count=state.noise_count, flags=flags)
            records.append((entry_index | flags | (detail["peak"] << 16), self.average[entry_index]))
        self.last_details = details
        return records
