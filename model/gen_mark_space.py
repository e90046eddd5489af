#!/usr/bin/env python3
"""Write the mark space case for mark_space_tb into a folder, for a given
lane count. Every frame matches all four patterns, so each frame result
holds four marks and the mark queue fills within a few hundred beats."""

import argparse
import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import sde_model
import signals
from gen_cases import Case, LaneSetup
from sde_model import PROTOCOL_8B10B, SAMPLES

TAGS = (7, 20, 41, 62)
SEGMENT_BEATS = 500
# beats of each segment that go out in runs of nine before the runs of 1 to 12
NINE_RUN_BEATS = 252
FRAMES_PER_SEGMENT = 40
# a beat's frame results reach the queue's free count about ten cycles after
# the beat is issued, so completions within WINDOW cycles are in flight at once
WINDOW = 11
QUEUE = 64
SWAP_SPACING = 9
LEAST_CROWDS = 8

# start symbol and eight symbols: seven data octets, then the terminate
# symbol as the eighth, so frames follow each other with no idle between
STREAM = LaneSetup(PROTOCOL_8B10B, 40, idle=(0, 0))
TERMINATE = 0x100 | signals.K29_7

# pattern p as (symbol, value, mask); every frame below matches each of them
PATTERNS = (
    ((0, 0x055, 0x1FF), (7, TERMINATE, 0x1FF)),
    ((1, 0x0A0, 0x1F0),),
    ((2, 0x001, 0x001), (5, 0x000, 0x100)),
    (),
)


def frame(rng):
    octets = [rng.getrandbits(8) for _ in range(7)]
    octets[0] = 0x55
    octets[1] = 0xA0 | (octets[1] & 0x0F)
    octets[2] |= 1
    return signals.Frame(bytes(octets))


def channel_bits(rng):
    frames = [frame(rng) for _ in range(FRAMES_PER_SEGMENT)]
    return signals.stream_8b10b(frames, rng, idle=(0, 0), lead=6, positive_disparity=bool(rng.getrandbits(1))).bits


def segment_record(bits, delay, phase, rng):
    """Every channel has the same bit timing, so every lane completes its
    frames in the same beats. The line holds its first bit for delay beats."""
    channels = [
        signals.sample(channel, STREAM.samples_per_bit, SAMPLES * SEGMENT_BEATS, phase=SAMPLES * delay + phase,
                       levels=STREAM.levels(), rng=rng)
        for channel in bits
    ]
    return [
        sde_model.join_beat([channel[SAMPLES * index:SAMPLES * (index + 1)] for channel in channels])
        for index in range(SEGMENT_BEATS)
    ]


def configuration(lanes):
    writes = []
    for lane in range(lanes):
        base = sde_model.ADDR_LANE_BASE + sde_model.LANE_STRIDE * lane
        writes.append((base + 0x04, (STREAM.low << 8) | STREAM.high))
        writes.append((base + 0x08, STREAM.period))
        for number, pattern in enumerate(PATTERNS):
            terms = {index: (value, mask) for index, value, mask in pattern}
            for index in range(8):
                value, mask = terms.get(index, (0, 0))
                writes.append((base + 0x80 + 0x20 * number + 4 * index, (mask << 16) | value))
        writes.append((base + 0x00, 1 | (STREAM.protocol << 1) | (0xF << 4)))
    return writes


def issue_cycles(runs):
    """Issue cycle of every beat, each issued as soon as the swap spacing
    allows: a run of n beats, n below nine, holds the next swap for 9 - n
    cycles."""
    cycles = []
    cycle = 0
    last_swap = -SWAP_SPACING
    for _, _, length in runs:
        cycle = max(cycle, last_swap + SWAP_SPACING)
        last_swap = cycle
        cycles += range(cycle, cycle + length)
        cycle += length
    return cycles


def crowds(cycles):
    """Completions of three runs whose beats the issue unit has in flight
    at once: three within WINDOW cycles. One lane completes at most one
    frame in a run of twelve beats or fewer, so they are of three runs."""
    return sum(1 for index in range(len(cycles) - 2) if cycles[index + 2] - cycles[index] < WINDOW)


def filling_spread(cycles, lanes):
    """With mark_ready low the issue unit goes on while the queue has room
    for 2 * lanes results, so it reaches its reserve after QUEUE // lanes - 2
    completions. The spread of the next three is returned."""
    reserve = QUEUE // lanes - 2
    return cycles[reserve + 2] - cycles[reserve]


def nine_runs():
    runs = []
    for start in range(0, NINE_RUN_BEATS, 9):
        runs += [(tag, start, 9) for tag in TAGS]
    return runs


def planned_runs(completions, position):
    """Runs of 1 to 12 beats after the runs of nine. Where it can, the plan
    sends a run of nine or more that ends with a completion, then a run of
    nine with one, then a run that starts with one; other runs set segments
    up for that."""
    runs = []

    def gap(tag):
        ahead = [beat for beat in completions[tag] if beat >= position[tag]]
        return min(ahead) - position[tag] if ahead else SEGMENT_BEATS

    def run(tag, length):
        length = max(1, min(length, 12, SEGMENT_BEATS - position[tag]))
        runs.append((tag, position[tag], length))
        position[tag] += length

    while any(position[tag] < SEGMENT_BEATS for tag in TAGS):
        last = runs[-1][0] if runs else None
        left = [tag for tag in TAGS if position[tag] < SEGMENT_BEATS]
        room = [tag for tag in left if position[tag] + 12 <= SEGMENT_BEATS]
        triple = next(((first, second, third) for first in room if first != last and 8 <= gap(first) <= 11
                       for second in room if second != first and gap(second) <= 8
                       for third in room if third not in (first, second) and gap(third) == 0), None)
        if triple:
            first, second, third = triple
            run(first, gap(first) + 1)
            run(second, 9)
            # the third's next completion then lies ten beats ahead, for a later first run
            following = sorted(beat for beat in completions[third] if beat > position[third])
            run(third, following[0] - position[third] - 10 if following else 12)
            continue
        others = [tag for tag in left if tag != last] or left
        zero = [tag for tag in left if gap(tag) == 0]
        if not zero and [tag for tag in others if 1 <= gap(tag) <= 12]:
            tag = min((tag for tag in others if 1 <= gap(tag) <= 12), key=gap)
            run(tag, gap(tag))
        elif [tag for tag in others if gap(tag) >= 12 and tag not in zero]:
            tag = max((tag for tag in others if gap(tag) >= 12 and tag not in zero), key=gap)
            run(tag, gap(tag) - 10)
        else:
            tag = max(others, key=gap)
            run(tag, max(1, gap(tag) - 4))
    return runs


def build(lanes):
    case = Case("mark_space", [STREAM] * lanes + [None] * (gen_cases.SLOTS - lanes))
    case.writes = configuration(lanes)
    rng = random.Random(9000)
    bits = {tag: [channel_bits(rng) for _ in range(sde_model.CHANNELS)] for tag in TAGS}
    phase = rng.uniform(0, STREAM.samples_per_bit)

    # frame completions of each segment undelayed; a delay of whole beats moves them alike
    completions = {}
    for tag in TAGS:
        _, events = gen_cases.segment_model(case, segment_record(bits[tag], 0, phase, rng), 0)
        completions[tag] = {beat for beat, kinds in enumerate(events) if "frame" in kinds}

    # delays that put completions of three runs in flight where the queue
    # first reaches its reserve with mark_ready low; the runs of nine follow
    # each other with no hold, one segment after the other
    first_runs = nine_runs()
    shifted = {
        tag: [sorted(beat // 9 * 9 * len(TAGS) + number * 9 + beat % 9
                     for beat in (completion + delay for completion in completions[tag]) if beat < NINE_RUN_BEATS)
              for delay in range(14)]
        for number, tag in enumerate(TAGS)
    }
    best = None
    for choice in itertools.product(range(14), repeat=len(TAGS)):
        cycles = sorted(cycle for tag, delay in zip(TAGS, choice) for cycle in shifted[tag][delay])
        spread = filling_spread(cycles, lanes)
        if best is None or spread < best[0]:
            best = (spread, choice)
    delays = dict(zip(TAGS, best[1]))
    moved = {tag: {beat + delays[tag] for beat in completions[tag]} for tag in TAGS}

    runs = first_runs + planned_runs(moved, {tag: NINE_RUN_BEATS for tag in TAGS})
    records = {tag: segment_record(bits[tag], delays[tag], phase, rng) for tag in TAGS}
    for tag, start, length in runs:
        case.add(tag, start == 0, records[tag][start:start + length])
    return case, runs, delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, required=True, choices=(2, 3, 4))
    parser.add_argument("folder", help="cases folder; the case is written to FOLDER/mark_space")
    arguments = parser.parse_args()

    # the case's meta.hex and the model take the lane count from here
    gen_cases.LANES = arguments.lanes
    case, runs, delays = build(arguments.lanes)
    model = case.write(Path(arguments.folder))

    # a frame that lost a match or a symbol would weaken the case, so stop on it
    for lane in model.lanes:
        if lane.frames < 4 * FRAMES_PER_SEGMENT * len(TAGS) // 5:
            raise RuntimeError("lane %d completed only %d frames" % (lane.index, lane.frames))
        if lane.matches != lane.frames or len(lane.marks) != 4 * lane.frames or lane.code_errors:
            raise RuntimeError("lane %d: %d frames, %d matches, %d marks, %d code errors"
                               % (lane.index, lane.frames, lane.matches, len(lane.marks), lane.code_errors))

    # completions on the case itself: every lane's in the same beats, three
    # runs' in flight where the queue fills, and more such crowds after it
    model = sde_model.Model(arguments.lanes)
    for address, data in case.writes:
        model.write(address, data)
    cycles = []
    for (tag, first, word), cycle in zip(case.beats, issue_cycles(runs)):
        before = sum(lane.matches for lane in model.lanes)
        model.beat_word(tag, first, word)
        results = sum(lane.matches for lane in model.lanes) - before
        if results not in (0, arguments.lanes):
            raise RuntimeError("%d lanes complete a frame in the beat at cycle %d" % (results, cycle))
        if results:
            cycles.append(cycle)
    spread = filling_spread(cycles, arguments.lanes)
    if spread >= WINDOW:
        raise RuntimeError("the three completions after the queue's reserve is reached span %d cycles" % spread)
    if crowds(cycles) < LEAST_CROWDS:
        raise RuntimeError("only %d crowds of three completions in %d cycles" % (crowds(cycles), WINDOW))

    print("mark_space %d lanes: %d beats, %d marks, frames %s, segment delays %s, "
          "%d crowds of three completions in %d cycles, spread %d where the queue fills" % (
              arguments.lanes, len(case.beats), len(model.marks), [lane.frames for lane in model.lanes],
              [delays[tag] for tag in TAGS], crowds(cycles), WINDOW, spread))


if __name__ == "__main__":
    main()
