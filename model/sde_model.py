from dataclasses import dataclass, field

LANES = 4
SEGMENTS = 64
DEPTH = 128
HISTORY = 128
CHANNELS = 4
SAMPLES = 16

TIME_BITS = 48
BEAT_BITS = 44
AGE_BITS = 14
PERIOD_MIN = 40
PERIOD_MAX = 1024
COUNTER_MASK = 0xFFFFFFFF

PROTOCOL_8B10B = 0
PROTOCOL_64B66B = 1

START_8B10B = 0x1FB
START_64B66B = 0x78

# ten bits in time order, first bit in the most significant place
COMMA_POSITIVE_AFTER = 0b0011111010
COMMA_NEGATIVE_AFTER = 0b1100000101

ADDR_LANE_BASE = 0x400
LANE_STRIDE = 0x100
RESET_THRESHOLD = 0x000060A0
RESET_PERIOD = 0x00000028


# 8b/10b code tables

# abcdei for D.0 to D.31 in the negative running disparity column
SIX_NEGATIVE = (
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
)
SIX_K28_NEGATIVE = "001111"

# fghj for D.x.0 to D.x.7 (primary 7) in the negative column
FOUR_DATA_NEGATIVE = ("1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110")
FOUR_ALTERNATE_NEGATIVE = "0111"
FOUR_K28_NEGATIVE = ("1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111")

CONTROL_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)


def complement(bits):
    return "".join("1" if bit == "0" else "0" for bit in bits)


def unbalanced(bits):
    return bits.count("1") * 2 != len(bits)


def column(negative, positive_disparity, always_complement=False):
    if positive_disparity and (always_complement or unbalanced(negative) or negative in ("111000", "1100")):
        return complement(negative)
    return negative


def after(bits, positive_disparity):
    return positive_disparity ^ unbalanced(bits)


def code_group(value, control, positive_disparity):
    low = value & 0x1F
    high = value >> 5
    if control and low == 28:
        six = column(SIX_K28_NEGATIVE, positive_disparity, always_complement=True)
        middle = after(six, positive_disparity)
        four = column(FOUR_K28_NEGATIVE[high], middle, always_complement=True)
    else:
        six = column(SIX_NEGATIVE[low], positive_disparity)
        middle = after(six, positive_disparity)
        if control:
            four = column(FOUR_ALTERNATE_NEGATIVE, middle)
        elif high == 7 and ((not middle and low in (17, 18, 20)) or (middle and low in (11, 13, 14))):
            four = column(FOUR_ALTERNATE_NEGATIVE, middle)
        else:
            four = column(FOUR_DATA_NEGATIVE[high], middle)
    return six + four


def build_decode_table():
    table = {}
    for positive_disparity in (False, True):
        symbols = [(value, False) for value in range(256)] + [(value, True) for value in CONTROL_CODES]
        for value, control in symbols:
            key = (positive_disparity, int(code_group(value, control, positive_disparity), 2))
            if key in table:
                raise RuntimeError("8b/10b table collision at %r" % (key,))
            table[key] = (0x100 if control else 0) | value
    return table


DECODE_TABLE = build_decode_table()


def disparity_after(sub_block, width, positive_disparity):
    ones = bin(sub_block).count("1")
    if 2 * ones > width:
        return True
    if 2 * ones < width:
        return False
    if (width, sub_block) in ((6, 0b000111), (4, 0b0011)):
        return True
    if (width, sub_block) in ((6, 0b111000), (4, 0b1100)):
        return False
    return positive_disparity


def decode_8b10b(code, positive_disparity):
    """Decode ten bits (first bit most significant) at the given running
    disparity. Returns (symbol, error, running disparity after)."""
    symbol = DECODE_TABLE.get((positive_disparity, code))
    disparity = disparity_after(code >> 4, 6, positive_disparity)
    disparity = disparity_after(code & 0xF, 4, disparity)
    if symbol is None:
        return 0, True, disparity
    return symbol, False, disparity


# C1 to G4

def sampling_points(phase, period, first_edge):
    points = []
    limit = 256 if first_edge is None else 16 * first_edge
    position = phase
    while position < limit:
        points.append(position)
        position += period
    if first_edge is not None:
        position = 16 * first_edge + period // 2
        while position < 256:
            points.append(position)
            position += period
    return points, position - 256


@dataclass
class Pattern:
    values: list = field(default_factory=lambda: [0] * 8)
    masks: list = field(default_factory=lambda: [0] * 8)


@dataclass
class LaneRegisters:
    control: int = 0
    threshold: int = RESET_THRESHOLD
    period: int = RESET_PERIOD
    patterns: list = field(default_factory=lambda: [Pattern() for _ in range(4)])

    @property
    def enabled(self):
        return bool(self.control & 1)

    @property
    def freeze(self):
        return bool(self.control & 4)

    @property
    def pattern_enables(self):
        return (self.control >> 4) & 0xF

    @property
    def high(self):
        return self.threshold & 0xFF

    @property
    def low(self):
        return (self.threshold >> 8) & 0xFF


@dataclass
class SegmentState:
    level: int = 0
    phase: int = 0
    beats: int = 0
    locked: bool = False
    recent: int = 0
    pair: list = field(default_factory=list)
    pair_times: list = field(default_factory=lambda: [0, 0])
    pending: bool = False
    pending_positive: bool = False
    block: list = field(default_factory=list)
    block_time: int = 0
    previous: int = 0
    good: int = 0
    bad: int = 0
    positive_disparity: bool = False
    scrambler: int = 0
    frame_active: bool = False
    lock_lost: bool = False
    compared: int = 0
    flags: int = 0
    frame_time: int = 0


# carry-state record

class CarryFieldError(ValueError):
    pass


def put(record, value, low, width):
    if value < 0 or value >= 1 << width:
        raise CarryFieldError("value %d does not fit %d bits at bit %d" % (value, width, low))
    return record | (value << low)


def get(record, low, width):
    return (record >> low) & ((1 << width) - 1)


def bits_to_int(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return value


def int_to_bits(value, count):
    return [(value >> index) & 1 for index in range(count)]


def age(state, time):
    return 16 * state.beats - time


def pack(state, protocol):
    record = put(0, state.level, 0, 1)
    record = put(record, state.phase, 1, 10)
    record = put(record, state.beats, 11, BEAT_BITS)

    a5 = 55
    record = put(record, int(state.locked), a5, 1)
    if protocol == PROTOCOL_8B10B:
        record = put(record, state.recent & 0x1FF, a5 + 1, 9)
        record = put(record, len(state.pair), a5 + 10, 5)
        record = put(record, bits_to_int(state.pair), a5 + 15, 19)
        if len(state.pair) > 0:
            record = put(record, age(state, state.pair_times[0]), a5 + 34, AGE_BITS)
        if len(state.pair) > 10:
            record = put(record, age(state, state.pair_times[1]), a5 + 48, AGE_BITS)
        record = put(record, int(state.pending), a5 + 62, 1)
        record = put(record, int(state.pending_positive), a5 + 63, 1)
        record = put(record, int(state.positive_disparity), 150, 1)
    else:
        record = put(record, len(state.block), a5 + 1, 7)
        record = put(record, state.previous, a5 + 8, 1)
        record = put(record, state.good, a5 + 9, 3)
        record = put(record, state.bad, a5 + 12, 2)
        record = put(record, bits_to_int(state.block), a5 + 14, 65)
        if len(state.block) > 0:
            record = put(record, age(state, state.block_time), a5 + 79, AGE_BITS)
        record = put(record, state.scrambler, 150, 58)

    record = put(record, int(state.frame_active), 208, 1)
    record = put(record, state.compared, 209, 4)
    record = put(record, state.flags, 213, 4)
    if state.frame_active:
        record = put(record, age(state, state.frame_time), 217, AGE_BITS)
    return record


def unpack(record, protocol):
    state = SegmentState()
    state.level = get(record, 0, 1)
    state.phase = get(record, 1, 10)
    state.beats = get(record, 11, BEAT_BITS)

    def time(low):
        return 16 * state.beats - get(record, low, AGE_BITS)

    a5 = 55
    state.locked = bool(get(record, a5, 1))
    if protocol == PROTOCOL_8B10B:
        state.recent = get(record, a5 + 1, 9)
        count = get(record, a5 + 10, 5)
        state.pair = int_to_bits(get(record, a5 + 15, 19), count)
        state.pair_times = [time(a5 + 34), time(a5 + 48)]
        state.pending = bool(get(record, a5 + 62, 1))
        state.pending_positive = bool(get(record, a5 + 63, 1))
        state.positive_disparity = bool(get(record, 150, 1))
    else:
        count = get(record, a5 + 1, 7)
        state.previous = get(record, a5 + 8, 1)
        state.good = get(record, a5 + 9, 3)
        state.bad = get(record, a5 + 12, 2)
        state.block = int_to_bits(get(record, a5 + 14, 65), count)
        state.block_time = time(a5 + 79)
        state.scrambler = get(record, 150, 58)

    state.frame_active = bool(get(record, 208, 1))
    state.compared = get(record, 209, 4)
    state.flags = get(record, 213, 4)
    state.frame_time = time(217)
    return state


@dataclass
class Mark:
    lane: int
    segment: int
    pattern: int
    time: int

    def word(self):
        return (self.pattern << 56) | (self.lane << 54) | (self.segment << 48) | self.time


class Lane:
    def __init__(self, index):
        self.index = index
        self.registers = LaneRegisters()
        self.protocol = PROTOCOL_8B10B
        self.period = PERIOD_MIN
        self.valid = [False] * SEGMENTS
        self.carry = [0] * SEGMENTS
        self.segment = None
        self.state = None
        self.history = []
        self.marks = []
        self.frames = 0
        self.matches = 0
        self.code_errors = 0
        self.skipped = 0
        self.events = []

    # configuration

    def write(self, offset, data):
        registers = self.registers
        if offset == 0x00:
            rising = not registers.enabled and bool(data & 1)
            falling = registers.enabled and not data & 1
            registers.control = data & 0xF7
            if rising:
                self.protocol = (data >> 1) & 1
                self.period = min(max(registers.period & 0x7FF, PERIOD_MIN), PERIOD_MAX)
            if falling:
                self.disable()
        elif offset == 0x04:
            registers.threshold = data & 0xFFFF
        elif offset == 0x08:
            registers.period = data & 0x7FF
        elif offset == 0x0C:
            if data & 1:
                self.valid = [False] * SEGMENTS
        elif 0x80 <= offset < 0x100:
            pattern = registers.patterns[(offset - 0x80) >> 5]
            symbol = (offset >> 2) & 7
            pattern.values[symbol] = data & 0x1FF
            pattern.masks[symbol] = (data >> 16) & 0x1FF

    def disable(self):
        self.valid = [False] * SEGMENTS
        self.segment = None
        self.state = None

    # segment swap

    def swap(self, tag, first):
        if self.segment is not None and self.state is not None and self.valid[self.segment]:
            self.carry[self.segment] = pack(self.state, self.protocol)
        self.segment = tag
        if first:
            self.valid[tag] = True
            self.state = SegmentState()
        elif self.valid[tag]:
            self.state = unpack(self.carry[tag], self.protocol)
        else:
            self.state = None

    def beat(self, samples, swap, tag, first):
        if not self.registers.enabled:
            return
        if swap:
            self.swap(tag, first)
        if self.state is None:
            self.skipped = (self.skipped + 1) & COUNTER_MASK
            return
        self.decode(self.state, samples, tag)

    # pipeline

    def decode(self, state, samples, segment):
        registers = self.registers
        level = state.level
        levels = []
        first_edge = None
        for index, sample in enumerate(samples):
            if sample > registers.high:
                next_level = 1
            elif sample < registers.low:
                next_level = 0
            else:
                next_level = level
            if next_level != level and first_edge is None:
                first_edge = index
            level = next_level
            levels.append(level)
        state.level = level

        points, state.phase = sampling_points(state.phase, self.period, first_edge)
        if len(points) > 7:
            raise RuntimeError("more than seven sampling points in one beat")
        beat = state.beats
        state.beats += 1
        if state.beats >= 1 << BEAT_BITS:
            raise CarryFieldError("beat count overflow")
        # a bit begins half a period before its sampling point
        bits = [(levels[point >> 4], 16 * beat + ((point - self.period // 2) >> 4)) for point in points]

        if self.protocol == PROTOCOL_8B10B:
            pairs = self.align_8b10b(state, bits)
            for pair in pairs:
                self.decode_8b10b(state, pair, segment)
        else:
            state.lock_lost = False
            blocks = self.align_64b66b(state, bits)
            for block in blocks:
                self.decode_64b66b(state, block, segment)
            # loss of lock ends the frame after the beat's own block is compared
            if state.lock_lost:
                state.frame_active = False

        # the pipeline keeps pending times as ages of the record's width, so
        # a stimulus that overflows them has no defined result
        pack(state, self.protocol)

    def align_8b10b(self, state, bits):
        pairs = []
        for bit, time in bits:
            if state.locked:
                if len(state.pair) == 0:
                    state.pair_times[0] = time
                elif len(state.pair) == 10:
                    state.pair_times[1] = time
                state.pair.append(bit)
                if len(state.pair) == 20:
                    pairs.append((state.pair, list(state.pair_times), state.pending, state.pending_positive))
                    state.pair = []
                    state.pending = False
            state.recent = ((state.recent << 1) | bit) & 0x3FF
            if state.recent in (COMMA_POSITIVE_AFTER, COMMA_NEGATIVE_AFTER):
                if not state.locked or len(state.pair) not in (0, 10):
                    state.locked = True
                    state.pair = []
                    state.pending = True
                    state.pending_positive = state.recent == COMMA_POSITIVE_AFTER
        if len(pairs) > 1:
            raise RuntimeError("two 8b/10b pairs in one beat")
        return pairs

    def align_64b66b(self, state, bits):
        blocks = []
        for bit, time in bits:
            if len(state.block) == 0:
                state.block_time = time
            state.block.append(bit)
            if len(state.block) == 2:
                valid = state.block[0] != state.block[1]
                if state.locked:
                    if valid:
                        state.bad = 0
                    else:
                        state.bad += 1
                        self.code_errors = (self.code_errors + 1) & COUNTER_MASK
                        if state.bad == 4:
                            state.locked = False
                            state.lock_lost = True
                            state.good = 0
                            state.bad = 0
                elif valid:
                    state.good += 1
                    if state.good == 8:
                        state.locked = True
                        state.good = 0
                else:
                    state.good = 0
                    state.block = [bit]
                    state.block_time = time
            elif len(state.block) == 66:
                if state.locked:
                    blocks.append((state.block, state.block_time))
                state.block = []
            state.previous = bit
        if len(blocks) > 1:
            raise RuntimeError("two 64b/66b blocks in one beat")
        return blocks

    def decode_8b10b(self, state, pair, segment):
        bits, times, pending, pending_positive = pair
        if pending:
            state.positive_disparity = pending_positive
        symbols = []
        errors = []
        for half in (bits[:10], bits[10:]):
            code = 0
            for bit in half:
                code = (code << 1) | bit
            symbol, error, state.positive_disparity = decode_8b10b(code, state.positive_disparity)
            symbols.append(symbol)
            errors.append(error)
            if error:
                self.code_errors = (self.code_errors + 1) & COUNTER_MASK
        self.store(
            (segment << 56) | (int(errors[1]) << 19) | (int(errors[0]) << 18) | (symbols[1] << 9) | symbols[0]
        )
        self.events.append(("pair", segment, state.beats - 1))
        for symbol, time in zip(symbols, times):
            if symbol == START_8B10B:
                self.start_frame(state, time)
            elif state.frame_active:
                self.compare(state, [symbol], segment)

    def decode_64b66b(self, state, block, segment):
        bits, time = block
        header = bits[:2]
        payload = []
        scrambler = state.scrambler
        for bit in bits[2:]:
            payload.append(bit ^ ((scrambler >> 38) & 1) ^ ((scrambler >> 57) & 1))
            scrambler = ((scrambler << 1) | bit) & ((1 << 58) - 1)
        state.scrambler = scrambler
        invalid = int(header[0] == header[1])
        self.store((1 << 62) | (segment << 56) | (invalid << 2) | (header[1] << 1) | header[0])
        self.store(bits_to_int(payload))
        self.events.append(("block", segment, state.beats - 1))
        control = header[0]
        octets = [bits_to_int(payload[8 * index:8 * index + 8]) for index in range(8)]
        if control and octets[0] == START_64B66B:
            self.start_frame(state, time)
        elif state.frame_active:
            self.compare(state, [(control << 8) | octet for octet in octets], segment)

    def start_frame(self, state, time):
        state.frame_active = True
        state.compared = 0
        state.flags = 0xF
        state.frame_time = time

    def compare(self, state, symbols, segment):
        patterns = self.registers.patterns
        for symbol in symbols:
            for number, pattern in enumerate(patterns):
                if (symbol ^ pattern.values[state.compared]) & pattern.masks[state.compared]:
                    state.flags &= ~(1 << number)
            state.compared += 1
            if state.compared == 8:
                self.complete(state, segment)
                return

    def complete(self, state, segment):
        state.frame_active = False
        state.compared = 0
        flags = state.flags & self.registers.pattern_enables
        self.frames = (self.frames + 1) & COUNTER_MASK
        self.events.append(("frame", segment, state.beats - 1))
        if flags:
            self.matches = (self.matches + 1) & COUNTER_MASK
        for number in range(4):
            if flags & (1 << number):
                time = state.frame_time & ((1 << TIME_BITS) - 1)
                self.marks.append(Mark(self.index, segment, number, time))

    def store(self, entry):
        if not self.registers.freeze:
            self.history.append(entry)

    # results

    @property
    def pointer(self):
        return len(self.history) % HISTORY

    def history_image(self):
        image = [0] * HISTORY
        start = max(0, len(self.history) - HISTORY)
        for number in range(start, len(self.history)):
            image[number % HISTORY] = self.history[number]
        return image


class Model:
    def __init__(self, lanes=LANES):
        self.lanes = [Lane(index) for index in range(lanes)]
        self.current = None
        self.writes = 0
        self.beats = 0
        self.consumed = 0
        self.buffered = 0

    def write(self, address, data):
        self.writes += 1
        address &= 0x3FFC
        if address < ADDR_LANE_BASE or address >= ADDR_LANE_BASE + LANE_STRIDE * len(self.lanes):
            return
        lane = (address - ADDR_LANE_BASE) // LANE_STRIDE
        self.lanes[lane].write((address - ADDR_LANE_BASE) % LANE_STRIDE, data)

    def beat(self, tag, first, channels):
        """Issue one beat to every lane. channels holds four lists of
        sixteen samples, channel k for lane k."""
        if not any(lane.registers.enabled for lane in self.lanes):
            self.buffered += 1
            if self.buffered > DEPTH:
                raise RuntimeError("beat sent without a credit")
            self.beats += 1
            return
        swap = first or tag != self.current
        self.current = tag
        for lane in self.lanes:
            lane.beat(channels[lane.index], swap, tag, first)
        self.beats += 1
        self.consumed += 1

    def beat_word(self, tag, first, word):
        self.beat(tag, first, split_beat(word))

    @property
    def credits_returned(self):
        return DEPTH + self.consumed

    @property
    def credits_held(self):
        return DEPTH - self.buffered

    @property
    def marks(self):
        return [mark for lane in self.lanes for mark in lane.marks]


def split_beat(word):
    return [
        [(word >> (channel * 128 + sample * 8)) & 0xFF for sample in range(SAMPLES)]
        for channel in range(CHANNELS)
    ]


def join_beat(channels):
    word = 0
    for channel, samples in enumerate(channels):
        for sample, value in enumerate(samples):
            word |= (value & 0xFF) << (channel * 128 + sample * 8)
    return word
