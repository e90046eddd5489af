import random
from dataclasses import dataclass

# 5b/6b code groups abcdei as (negative disparity, positive disparity)
FIVE_SIX = (
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
)
K28_SIX = ("001111", "110000")

# 3b/4b code groups fghj as (negative disparity, positive disparity)
THREE_FOUR = (
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
)
ALTERNATE_SEVEN = ("0111", "1000")
K28_THREE_FOUR = (
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
)
CONTROL_7 = (23, 27, 29, 30)

K28_5 = 0xBC
K27_7 = 0xFB
K29_7 = 0xFD

BLOCK_IDLE = 0x1E
BLOCK_START = 0x78
BLOCK_TERMINATE = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)


class Encoder8b10b:
    def __init__(self, positive_disparity=False):
        self.positive = positive_disparity

    def encode(self, value, control=False):
        low = value & 0x1F
        high = value >> 5
        column = 1 if self.positive else 0
        if control and low == 28:
            six = K28_SIX[column]
        elif control and not (low in CONTROL_7 and high == 7):
            raise ValueError("no such control code K%d.%d" % (low, high))
        else:
            six = FIVE_SIX[low][column]
        if six.count("1") != 3:
            self.positive = not self.positive
        column = 1 if self.positive else 0
        if control and low == 28:
            four = K28_THREE_FOUR[high][column]
        elif control:
            four = ALTERNATE_SEVEN[column]
        elif high == 7 and ((column == 0 and low in (17, 18, 20)) or (column == 1 and low in (11, 13, 14))):
            four = ALTERNATE_SEVEN[column]
        else:
            four = THREE_FOUR[high][column]
        if four.count("1") != 2:
            self.positive = not self.positive
        return [int(bit) for bit in six + four]


def code_groups():
    """Every valid 8b/10b code group, as a string in time order."""
    groups = set()
    for positive in (False, True):
        for value in range(256):
            groups.add("".join(map(str, Encoder8b10b(positive).encode(value))))
        for low in (23, 27, 28, 29, 30):
            for high in range(8) if low == 28 else (7,):
                groups.add("".join(map(str, Encoder8b10b(positive).encode((high << 5) | low, True))))
    return groups


CODE_GROUPS = code_groups()


class Scrambler:
    """Transmit scrambler 1 + x^39 + x^58 over payload bits."""

    def __init__(self, state=0):
        self.state = state

    def scramble(self, bits):
        out = []
        state = self.state
        for bit in bits:
            scrambled = bit ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)
            out.append(scrambled)
            state = ((state << 1) | scrambled) & ((1 << 58) - 1)
        self.state = state
        return out


def octet_bits(octets):
    return [(octet >> index) & 1 for octet in octets for index in range(8)]


@dataclass
class Frame:
    payload: bytes


@dataclass
class Stream:
    bits: list
    starts: list
    units: list

    @property
    def kinds(self):
        return [kind for kind, _ in self.units]


def stream_8b10b(frames, rng, idle=(4, 12), lead=8, positive_disparity=False):
    """Idle commas, then each frame as /S/, data, /T/ and idle commas.
    starts holds the bit index of each /S/."""
    encoder = Encoder8b10b(positive_disparity)
    bits = []
    starts = []
    units = []

    def put(kind, value, control=False):
        bits.extend(encoder.encode(value, control))
        units.append((kind, (0x100 if control else 0) | value))

    for _ in range(lead):
        put("idle", K28_5, True)
    for frame in frames:
        starts.append(len(bits))
        put("start", K27_7, True)
        for octet in frame.payload:
            put("data", octet)
        put("terminate", K29_7, True)
        for _ in range(rng.randint(*idle)):
            put("idle", K28_5, True)
    return Stream(bits, starts, units)


def block(control, octets, scrambler):
    header = [1, 0] if control else [0, 1]
    return header + scrambler.scramble(octet_bits(octets))


def stream_64b66b(frames, rng, idle=(1, 3), lead=10, scrambler_state=None):
    """Idle blocks, then each frame as a start block with the first seven
    payload octets, data blocks, and a terminate block with the rest.
    starts holds the bit index of each start block's first header bit."""
    if scrambler_state is None:
        scrambler_state = rng.getrandbits(58)
    scrambler = Scrambler(scrambler_state)
    bits = []
    starts = []
    units = []

    def put(kind, control, octets):
        bits.extend(block(control, octets, scrambler))
        units.append((kind, (control, octets)))

    for _ in range(lead):
        put("idle", True, [BLOCK_IDLE] + [0] * 7)
    for frame in frames:
        payload = list(frame.payload)
        starts.append(len(bits))
        put("start", True, [BLOCK_START] + payload[:7] + [0] * (7 - len(payload[:7])))
        rest = payload[7:]
        while len(rest) >= 8:
            put("data", False, rest[:8])
            rest = rest[8:]
        put("terminate", True, [BLOCK_TERMINATE[len(rest)]] + rest + [0] * (7 - len(rest)))
        for _ in range(rng.randint(*idle)):
            put("idle", True, [BLOCK_IDLE] + [0] * 7)
    return Stream(bits, starts, units)


@dataclass
class Levels:
    """Line levels for a lane. Noise may reach into the hysteresis band
    but never past the far threshold. The first sample of a new level is
    always past its own threshold, so edges are sharp."""

    low: int = 40
    high: int = 216
    noise: int = 20
    band: float = 0.0
    low_threshold: int = 0x60
    high_threshold: int = 0xA0

    def value(self, bit, new, rng):
        if bit:
            value = self.high + rng.randint(-self.noise, self.noise)
            floor = self.high_threshold + 1 if new else self.low_threshold
            if not new and rng.random() < self.band:
                value = rng.randint(self.low_threshold, self.high_threshold)
            return min(255, max(floor, value))
        value = self.low + rng.randint(-self.noise, self.noise)
        ceiling = self.low_threshold - 1 if new else self.high_threshold
        if not new and rng.random() < self.band:
            value = rng.randint(self.low_threshold, self.high_threshold)
        return max(0, min(ceiling, value))


def sample(bits, samples_per_bit, count, phase=0.0, jitter=0.0, levels=None, rng=None):
    """Sample a bit stream at instants 0, 1, ... count-1. Bit k spans
    phase + k*samples_per_bit to the next boundary, each boundary moved by
    up to +-jitter samples. Before the first bit and after the last the
    line holds the nearest bit."""
    levels = levels or Levels()
    rng = rng or random.Random(0)
    boundaries = [phase + index * samples_per_bit for index in range(len(bits) + 1)]
    if jitter:
        boundaries = [edge + rng.uniform(-jitter, jitter) for edge in boundaries]
    samples = []
    index = 0
    last = None
    for instant in range(count):
        while index < len(bits) - 1 and instant >= boundaries[index + 1]:
            index += 1
        bit = bits[index]
        samples.append(levels.value(bit, bit != last, rng))
        last = bit
    return samples
