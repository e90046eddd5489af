#!/usr/bin/env python3
"""Write the testbench cases into tests/cases/. The output depends only on
the fixed seeds below, so a rerun rewrites the same files."""

import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sde_model
import signals
from sde_model import PROTOCOL_8B10B, PROTOCOL_64B66B, SAMPLES

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SLOTS = 4


def design_lanes():
    """LANES as the top's parameter default sets it; the cases must be
    made for the lanes that the design has."""
    for line in (ROOT / "rtl" / "seychelles_sde.sv").read_text().splitlines():
        words = line.replace("=", " = ").split()
        if words[:4] == ["parameter", "int", "LANES", "="]:
            return int(words[4].rstrip(",;"))
    raise RuntimeError("no LANES parameter in rtl/seychelles_sde.sv")


LANES = design_lanes()

# pattern p as (symbol, value, mask) triples; other symbols are masked out
PATTERNS = (
    ((0, 0x055, 0x1FF), (1, 0x0AA, 0x1FF)),
    ((0, 0x0C0, 0x1F0), (2, 0x001, 0x1FF)),
    ((3, 0x012, 0x1FF), (7, 0x001, 0x001)),
    tuple((index, value, 0x1FF) for index, value in enumerate((0xDE, 0xAD, 0xBE, 0xEF, 0x00, 0x11, 0x22, 0x33))),
)


def compared_octets(rng):
    """Eight octets that a frame offers to the matcher, most of them
    built to hit one of the patterns."""
    octets = [rng.getrandbits(8) for _ in range(8)]
    kind = rng.random()
    if kind < 0.30:
        octets[0:2] = [0x55, 0xAA]
    elif kind < 0.55:
        octets[0] = 0xC0 | (octets[0] & 0x0F)
        octets[2] = 0x01
    elif kind < 0.70:
        octets[3] = 0x12
        octets[7] |= 1
    elif kind < 0.80:
        octets = [0xDE, 0xAD, 0xBE, 0xEF, 0x00, 0x11, 0x22, 0x33]
    return octets


def frame_8b10b(rng):
    return signals.Frame(bytes(compared_octets(rng) + [rng.getrandbits(8) for _ in range(rng.randint(4, 32))]))


def frame_64b66b(rng):
    head = [rng.getrandbits(8) for _ in range(7)]
    tail = [rng.getrandbits(8) for _ in range(rng.randint(0, 17))]
    return signals.Frame(bytes(head + compared_octets(rng) + tail))


@dataclass
class LaneSetup:
    protocol: int
    period: int
    high: int = 0xA0
    low: int = 0x60
    enables: int = 0xF
    jitter: float = 0.08
    band: float = 0.1
    idle: tuple = None
    lead: int = None
    skip_bits: int = None
    symbol_errors: float = 0.0
    bit_errors: float = 0.0
    header_errors: float = 0.0

    @property
    def samples_per_bit(self):
        return self.period / 16

    def levels(self):
        return signals.Levels(
            low=max(8, self.low - 60), high=min(247, self.high + 60), noise=20, band=self.band,
            low_threshold=self.low, high_threshold=self.high,
        )


def inject_errors(setup, stream, rng):
    """Corrupt a stream in ways whose outcome does not depend on how the
    receiver's running disparity recovers. An 8b/10b data symbol gets two
    unequal bits of one sub-block swapped, which keeps every sub-block's
    disparity. A 64b/66b idle block gets one header bit flipped, and
    payload bits of the other blocks are flipped."""
    bits = list(stream.bits)
    if setup.protocol == PROTOCOL_8B10B:
        for number, kind in enumerate(stream.kinds):
            if kind == "data" and rng.random() < setup.symbol_errors:
                swap_bits(bits, 10 * number, rng)
    else:
        for number, kind in enumerate(stream.kinds):
            start = 66 * number
            if kind == "idle" and number >= (setup.lead or 10) and rng.random() < setup.header_errors:
                bits[start + rng.getrandbits(1)] ^= 1
            for index in range(start + 2, start + 66):
                if kind != "idle" and rng.random() < setup.bit_errors:
                    bits[index] ^= 1
    return bits


def swap_bits(bits, start, rng):
    """Swap two unequal bits inside one sub-block of the symbol at start so
    that it is no valid code group, unless that makes a sub-block whose
    disparity rule is special or a comma off the symbol grid."""
    for _ in range(40):
        low, width = rng.choice(((start, 6), (start + 6, 4)))
        first, second = sorted(rng.sample(range(low, low + width), 2))
        if bits[first] == bits[second]:
            continue
        window = max(0, start - 10)
        trial = bits[window:start + 20]
        trial[first - window], trial[second - window] = trial[second - window], trial[first - window]
        text = "".join(map(str, trial))
        symbol = text[start - window:start - window + 10]
        if symbol in signals.CODE_GROUPS or symbol[:6] in ("000111", "111000") or symbol[6:] in ("0011", "1100"):
            continue
        commas = [index for index in range(len(text) - 9)
                  if text[index:index + 10] in ("0011111010", "1100000101") and (index + window - start) % 10]
        if commas:
            continue
        bits[first], bits[second] = bits[second], bits[first]
        return


def lane_samples(setup, count, rng, frames=None):
    """Samples for one lane of one segment, count samples long."""
    if setup is None:
        return [0x20 + rng.randint(0, 8) for _ in range(count)]
    bits_needed = int(count / setup.samples_per_bit) + 200
    if setup.protocol == PROTOCOL_8B10B:
        idle = setup.idle or (4, 12)
        per_frame = 10 * (2 + 12 + idle[0])
        frames = frames or [frame_8b10b(rng) for _ in range(bits_needed // per_frame + 2)]
        stream = signals.stream_8b10b(frames, rng, idle=idle, lead=setup.lead or 6,
                                      positive_disparity=bool(rng.getrandbits(1)))
        skip = rng.randint(0, 9) if setup.skip_bits is None else setup.skip_bits
    else:
        idle = setup.idle or (1, 3)
        per_frame = 66 * (3 + idle[0])
        frames = frames or [frame_64b66b(rng) for _ in range(bits_needed // per_frame + 2)]
        stream = signals.stream_64b66b(frames, rng, idle=idle, lead=setup.lead or 10)
        # start up to two bits ahead of a header, since each slip past a false header costs a block
        skip = rng.choice((0, 64, 65)) if setup.skip_bits is None else setup.skip_bits
    bits = inject_errors(setup, stream, rng)
    phase = rng.uniform(0, setup.samples_per_bit)
    return signals.sample(bits[skip:], setup.samples_per_bit, count, phase=phase,
                          jitter=setup.jitter, levels=setup.levels(), rng=rng)


def record(setups, beats, seed):
    """A segment's beats as 512-bit words, channel k carrying lane k."""
    rng = random.Random(seed)
    channels = [lane_samples(setup, SAMPLES * beats, rng) for setup in setups]
    return [
        sde_model.join_beat([channel[SAMPLES * index:SAMPLES * (index + 1)] for channel in channels])
        for index in range(beats)
    ]


def locked_record(case, beats, seed, limit):
    """A record whose 64b/66b lanes all lock within limit beats. Seeds are
    tried in a fixed order, because a record that starts off a block
    boundary can hunt for several hundred beats."""
    lanes = [lane for lane, setup in enumerate(case.setups[:LANES]) if setup and setup.protocol == PROTOCOL_64B66B]
    for attempt in range(20):
        words = record(case.setups, beats, seed + 1000 * attempt)
        if all(segment_lock(case, words[:limit], lane) for lane in lanes):
            return words
    raise RuntimeError("no record locks within %d beats" % limit)


def segment_lock(case, words, lane):
    states, _ = segment_model(case, words, lane)
    return any(state.locked for state in states)


def configuration(setups):
    writes = []
    for lane, setup in enumerate(setups):
        if setup is None:
            continue
        base = sde_model.ADDR_LANE_BASE + sde_model.LANE_STRIDE * lane
        writes.append((base + 0x04, (setup.low << 8) | setup.high))
        writes.append((base + 0x08, setup.period))
        for number, pattern in enumerate(PATTERNS):
            terms = {index: (value, mask) for index, value, mask in pattern}
            for index in range(8):
                value, mask = terms.get(index, (0, 0))
                writes.append((base + 0x80 + 0x20 * number + 4 * index, (mask << 16) | value))
        writes.append((base + 0x00, 1 | (setup.protocol << 1) | (setup.enables << 4)))
    return writes


@dataclass
class Case:
    name: str
    setups: list
    writes: list = field(default_factory=list)
    beats: list = field(default_factory=list)

    def __post_init__(self):
        self.writes = configuration(self.setups)

    def add(self, tag, first, words):
        for index, word in enumerate(words):
            self.beats.append((tag, first and index == 0, word))

    def run(self):
        model = sde_model.Model(LANES)
        for address, data in self.writes:
            model.write(address, data)
        for tag, first, word in self.beats:
            model.beat_word(tag, first, word)
        return model

    def write(self, root=CASES):
        model = self.run()
        folder = Path(root) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        lines = {
            "config.hex": ["%04x%08x" % (address, data) for address, data in self.writes],
            "beats.hex": ["%02x%0128x" % ((int(first) << 6) | tag, word) for tag, first, word in self.beats],
            "marks.hex": ["%016x" % mark.word() for mark in model.marks],
            "history.hex": ["%016x" % entry for lane in model.lanes for entry in lane.history_image()]
            + ["%016x" % 0] * (128 * (SLOTS - LANES)),
        }
        padding = [0] * (SLOTS - LANES)
        meta = [len(self.writes), len(self.beats), len(model.marks)]
        meta += [len(lane.history) for lane in model.lanes] + padding
        meta += [lane.frames for lane in model.lanes] + padding
        meta += [lane.matches for lane in model.lanes] + padding
        meta += [lane.code_errors for lane in model.lanes] + padding
        meta += [lane.skipped for lane in model.lanes] + padding
        meta += [LANES]
        lines["meta.hex"] = ["%08x" % value for value in meta]
        for name, content in lines.items():
            (folder / name).write_text("\n".join(content) + "\n" if content else "")
        return model


def segment_model(case, words, lane):
    """Decode one segment alone and return, for every beat, the lane's
    state after it and the kinds of event in it."""
    model = sde_model.Model(LANES)
    for address, data in case.writes:
        model.write(address, data)
    states = []
    events = []
    target = model.lanes[lane]
    for index, word in enumerate(words):
        target.events = []
        model.beat_word(0, index == 0, word)
        states.append(sde_model.unpack(sde_model.pack(target.state, target.protocol), target.protocol))
        events.append({kind for kind, _, _ in target.events})
    return states, events


# cases

FAST_8B10B = LaneSetup(PROTOCOL_8B10B, 40, symbol_errors=0.01)
SLOW_8B10B = LaneSetup(PROTOCOL_8B10B, 68, high=0xB0, low=0x50, enables=0xB, symbol_errors=0.01)
FAST_64B66B = LaneSetup(PROTOCOL_64B66B, 40, bit_errors=0.0002, header_errors=0.08)
SLOW_64B66B = LaneSetup(PROTOCOL_64B66B, 56, high=0x90, low=0x70, bit_errors=0.0002, header_errors=0.08)


def workload():
    # with two lanes this case runs both protocols at 2.5 samples per bit,
    # and workload_slow runs them at the slower rates
    return interleaved("workload", [FAST_8B10B, FAST_64B66B, SLOW_8B10B, SLOW_64B66B], 1001, 2000)


def workload_slow():
    return interleaved("workload_slow", [SLOW_64B66B, SLOW_8B10B, FAST_64B66B, FAST_8B10B], 1501, 2500)


def interleaved(name, setups, seed, record_seed):
    case = Case(name, setups)
    rng = random.Random(seed)
    tags = (3, 17, 42, 0, 63, 9)
    records = {tag: locked_record(case, 650, record_seed + tag, 200) for tag in tags}
    position = {tag: 0 for tag in tags}
    current = None
    while any(position[tag] < len(records[tag]) for tag in tags):
        remaining = {tag: len(records[tag]) - position[tag] for tag in tags if position[tag] < len(records[tag])}
        choices = [tag for tag in remaining if tag != current] or list(remaining)
        tag = rng.choices(choices, weights=[remaining[choice] for choice in choices])[0]
        length = rng.randint(16, 256)
        left = remaining[tag] - length
        if left < 16:
            length = remaining[tag] if remaining[tag] <= 256 else remaining[tag] - 16
        case.add(tag, position[tag] == 0, records[tag][position[tag]:position[tag] + length])
        position[tag] += length
        current = tag
    return case


def short_runs():
    setups = [
        LaneSetup(PROTOCOL_8B10B, 40, idle=(2, 4)),
        LaneSetup(PROTOCOL_64B66B, 40, idle=(0, 1)),
        LaneSetup(PROTOCOL_8B10B, 48, idle=(2, 4)),
        LaneSetup(PROTOCOL_64B66B, 44, idle=(0, 1)),
    ]
    case = Case("short_runs", setups)
    segment_a, segment_b, segment_c, segment_d = 1, 2, 3, 4
    records = {tag: record(setups, 400, 3000 + tag) for tag in (segment_a, segment_b, segment_c, segment_d)}
    position = {tag: 0 for tag in records}

    def run(tag, length):
        case.add(tag, position[tag] == 0, records[tag][position[tag]:position[tag] + length])
        position[tag] += length

    # A-B-C with B for one to nine beats
    run(segment_a, 130)
    run(segment_b, 1)
    run(segment_c, 40)
    for length in range(2, 10):
        run(segment_a, 12)
        run(segment_b, length)
        run(segment_c, 12)

    # A-B-A with B for one to nine beats
    for length in range(1, 10):
        run(segment_a, 12)
        run(segment_b, length)
    run(segment_a, 12)

    # one segment replayed twice under the same tag
    case.add(segment_d, True, records[segment_d][:160])
    case.add(segment_d, True, records[segment_d][:160])
    return case


def swap_blocks():
    setups = [
        LaneSetup(PROTOCOL_64B66B, 40, idle=(0, 2)),
        LaneSetup(PROTOCOL_64B66B, 44, idle=(0, 2), high=0xB0, low=0x58),
        None,
        None,
    ]
    case = Case("swap_blocks", setups)
    rng = random.Random(4000)
    segment_a, segment_b, segment_c = 20, 21, 22
    tags = (segment_a, segment_b, segment_c)
    records = {tag: locked_record(case, 900, 4100 + tag, 150) for tag in tags}
    completions = {}
    for tag in tags:
        for lane in (0, 1):
            _, events = segment_model(case, records[tag], lane)
            completions[tag, lane] = {index for index, kinds in enumerate(events) if "block" in kinds}

    # each entry is (segment, lane whose blocks meet at the swap out of this run)
    # A segment never both leaves a meeting and enters the next one, which
    # would need blocks in consecutive beats of one segment; so when A and B
    # change roles the new entrant first runs once freely.
    plan = [(segment_a, None), (segment_b, None), (segment_c, None)]
    for cycle in range(24):
        old, new = (segment_a, segment_b) if (cycle // 2) % 2 == 0 else (segment_b, segment_a)
        if cycle > 0 and cycle % 2 == 0:
            plan += [(new, None), (segment_c, None)]
        plan += [(old, cycle % 2), (new, None), (segment_c, None)]

    # the first run of A and B lasts until both lanes have locked
    locked = {tag: max(min(completions[tag, 0]), min(completions[tag, 1])) + 1 for tag in tags}
    position = {tag: 0 for tag in tags}
    runs = []
    for index, (tag, lane) in enumerate(plan):
        start = position[tag]
        shortest = locked[tag] if start == 0 and tag != segment_c else 9
        later = [number for number in range(index + 1, len(plan)) if plan[number][0] == tag]
        entry_lane = plan[later[0] - 1][1] if later else None
        end = start + shortest - 1
        if lane is None and entry_lane is None:
            end += rng.randint(0, 20)
        while not ((lane is None or end in completions[tag, lane])
                   and (entry_lane is None or end + 1 in completions[tag, entry_lane])):
            end += 1
            if end - start >= max(256, shortest + 64):
                raise RuntimeError("no swap point in segment %d after beat %d" % (tag, start))
        runs.append((tag, start, end + 1, lane))
        position[tag] = end + 1

    for tag, start, stop, _ in runs:
        case.add(tag, start == 0, records[tag][start:stop])

    # check every planned meeting on the interleaved stream
    model = sde_model.Model(LANES)
    for address, data in case.writes:
        model.write(address, data)
    block_beats = {0: set(), 1: set()}
    for number, (tag, first, word) in enumerate(case.beats):
        for lane in (0, 1):
            model.lanes[lane].events = []
        model.beat_word(tag, first, word)
        for lane in (0, 1):
            if any(kind == "block" for kind, _, _ in model.lanes[lane].events):
                block_beats[lane].add(number)
    boundary = 0
    for tag, start, stop, lane in runs:
        boundary += stop - start
        if lane is not None:
            assert boundary - 1 in block_beats[lane] and boundary in block_beats[lane], (tag, boundary, lane)
    return case


def swap_worst():
    setups = [
        LaneSetup(PROTOCOL_64B66B, 1024, idle=(0, 1), lead=8, skip_bits=0, jitter=0.5),
        LaneSetup(PROTOCOL_64B66B, 40, idle=(0, 1)),
        None,
        None,
    ]
    case = Case("swap_worst", setups)
    segment_a, segment_b = 33, 34
    beats = 2700
    rng = random.Random(5000)
    first_frame = signals.Frame(bytes([0x11] * 7 + [0x55, 0xAA, 0x12, 0x34, 0x56, 0x78, 0x9A, 0xBC]))
    channels = [
        lane_samples(setups[0], SAMPLES * beats, rng, frames=[first_frame] * 2),
        lane_samples(setups[1], SAMPLES * beats, rng),
        lane_samples(None, SAMPLES * beats, rng),
        lane_samples(None, SAMPLES * beats, rng),
    ]
    words = [
        sde_model.join_beat([channel[SAMPLES * index:SAMPLES * (index + 1)] for channel in channels])
        for index in range(beats)
    ]
    other = record(setups, 200, 5100)

    def worst(state):
        return state.locked and len(state.block) == 65 and state.frame_active

    # the last such beat before the 66th bit holds the oldest frame start
    slow_states, _ = segment_model(case, words, 0)
    slow = [index for index, state in enumerate(slow_states) if worst(state)]
    if not slow:
        raise RuntimeError("no worst point at 64 samples per bit")
    fast_states, _ = segment_model(case, words, 1)
    fast = [index for index, state in enumerate(fast_states) if worst(state)]
    if len(fast) < 3:
        raise RuntimeError("too few worst points at 2.5 samples per bit")

    picks = min(8, len(fast))
    stops = sorted({fast[len(fast) * number // picks] for number in range(picks)} | {slow[-1]})
    start = 0
    other_position = 0
    for stop in stops:
        case.add(segment_a, start == 0, words[start:stop + 1])
        start = stop + 1
        length = rng.randint(10, 20)
        case.add(segment_b, other_position == 0, other[other_position:other_position + length])
        other_position += length
    case.add(segment_a, False, words[start:])
    return case


def twin():
    """Every lane decodes the same 8b/10b channel at 3.25 samples per bit,
    so their frames complete in the same beats and the mark queue's arbiter
    must hold the other lanes' results while it takes one."""
    setups = [LaneSetup(PROTOCOL_8B10B, 52, idle=(2, 4)) for _ in range(SLOTS)]
    case = Case("twin", setups)
    rng = random.Random(7000)
    records = {}
    for tag in (21, 22):
        channel = lane_samples(setups[0], SAMPLES * 300, random.Random(7000 + tag))
        records[tag] = [
            sde_model.join_beat([channel[SAMPLES * index:SAMPLES * (index + 1)]] * SLOTS)
            for index in range(300)
        ]
    position = {tag: 0 for tag in records}
    tag = 21
    while any(position[other] < 300 for other in records):
        if position[tag] >= 300:
            tag = 43 - tag
        length = min(rng.randint(16, 64), 300 - position[tag])
        case.add(tag, position[tag] == 0, records[tag][position[tag]:position[tag] + length])
        position[tag] += length
        tag = 43 - tag
    return case


def skip():
    setups = [
        LaneSetup(PROTOCOL_8B10B, 40),
        LaneSetup(PROTOCOL_64B66B, 40),
        LaneSetup(PROTOCOL_8B10B, 56),
        LaneSetup(PROTOCOL_64B66B, 48),
    ]
    case = Case("skip", setups)

    # a period written while the lane runs waits for the next enable
    case.writes.append((sde_model.ADDR_LANE_BASE + 2 * sde_model.LANE_STRIDE + 0x08, 0x7FF))

    records = {tag: record(setups, 400, 6000 + tag) for tag in (0, 5, 6, 7)}
    stale = record(setups, 120, 6100)
    case.add(0, False, stale[0:20])
    case.add(5, False, stale[20:50])
    case.add(5, True, records[5][0:150])
    case.add(6, False, stale[50:75])
    case.add(5, False, records[5][150:190])
    case.add(6, True, records[6][0:150])
    case.add(7, False, stale[75:87])
    case.add(5, False, records[5][190:250])
    case.add(6, False, records[6][150:210])
    case.add(0, False, stale[87:97])
    case.add(0, True, records[0][0:120])
    case.add(7, False, stale[97:120])
    case.add(6, False, records[6][210:260])
    return case


BUILDERS = (workload, workload_slow, short_runs, swap_blocks, swap_worst, skip, twin)


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
    for build in BUILDERS:
        case = build()
        model = case.write(root)
        print("%-12s %5d beats %4d marks  frames %s  skipped %s" % (
            case.name, len(case.beats), len(model.marks),
            [lane.frames for lane in model.lanes], [lane.skipped for lane in model.lanes]))


if __name__ == "__main__":
    main()
