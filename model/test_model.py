import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import sde_model
import signals
from sde_model import PROTOCOL_8B10B, PROTOCOL_64B66B


def code_text(bits):
    return "".join(map(str, bits))


def configure(model, lane, protocol, period, enables=0x1, patterns=()):
    base = sde_model.ADDR_LANE_BASE + sde_model.LANE_STRIDE * lane
    model.write(base + 0x08, period)
    for number, symbol, value, mask in patterns:
        model.write(base + 0x80 + 0x20 * number + 4 * symbol, (mask << 16) | value)
    model.write(base + 0x00, 1 | (protocol << 1) | (enables << 4))


def feed(model, tag, first, channels, start, stop):
    for index in range(start, stop):
        model.beat(tag, first and index == start, [channel[16 * index:16 * index + 16] for channel in channels])


def planted(protocol, samples_per_bit, phase, seed):
    rng = random.Random(seed)
    frames = [signals.Frame(bytes(rng.getrandbits(8) for _ in range(15))) for _ in range(4)]
    if protocol == PROTOCOL_8B10B:
        stream = signals.stream_8b10b(frames, rng, idle=(4, 6), lead=8)
    else:
        stream = signals.stream_64b66b(frames, rng, idle=(1, 2), lead=12)
    beats = int(len(stream.bits) * samples_per_bit / 16) - 1
    samples = signals.sample(stream.bits, samples_per_bit, 16 * beats, phase=phase, rng=rng)
    model = sde_model.Model(1)
    configure(model, 0, protocol, int(samples_per_bit * 16))
    feed(model, 9, True, [samples], 0, beats)
    starts = [phase + index * samples_per_bit for index in stream.starts]
    return model, starts, stream


# 8b/10b code

def test_known_code_groups():
    assert code_text(signals.Encoder8b10b(False).encode(0xBC, True)) == "0011111010"
    assert code_text(signals.Encoder8b10b(True).encode(0xBC, True)) == "1100000101"
    assert code_text(signals.Encoder8b10b(False).encode(0xFB, True)) == "1101101000"
    assert code_text(signals.Encoder8b10b(False).encode(0xB5)) == "1010101010"
    assert code_text(signals.Encoder8b10b(False).encode(0x00)) == "1001110100"
    assert code_text(signals.Encoder8b10b(False).encode(0xF1)) == "1000110111"
    assert code_text(signals.Encoder8b10b(False).encode(0xEB)) == "1101001110"
    assert code_text(signals.Encoder8b10b(True).encode(0xEB)) == "1101001000"


def test_8b10b_round_trip():
    rng = random.Random(11)
    symbols = [(value, False) for value in range(256)] + [(value, True) for value in sde_model.CONTROL_CODES]
    for start in (False, True):
        encoder = signals.Encoder8b10b(start)
        disparity = start
        sequence = symbols * 4
        rng.shuffle(sequence)
        for value, control in sequence:
            code = int(code_text(encoder.encode(value, control)), 2)
            symbol, error, disparity = sde_model.decode_8b10b(code, disparity)
            assert not error
            assert symbol == (0x100 if control else 0) | value
            assert disparity == encoder.positive


def test_8b10b_errors():
    assert sde_model.decode_8b10b(0b0011111010, True)[:2] == (0, True)
    assert sde_model.decode_8b10b(0b0000000000, False)[:2] == (0, True)
    # D17.7 needs the alternate 4b code after a negative disparity
    assert sde_model.decode_8b10b(0b1000111110, False)[1]
    assert sde_model.decode_8b10b(0b1000110111, False)[:2] == (0xF1, False)


# marks at planted times

@pytest.mark.parametrize("protocol", [PROTOCOL_8B10B, PROTOCOL_64B66B])
@pytest.mark.parametrize("samples_per_bit, phase", [(4, 0), (4, 3), (64, 5)])
def test_mark_time_whole_rate(protocol, samples_per_bit, phase):
    model, starts, _ = planted(protocol, samples_per_bit, phase, 21)
    times = [mark.time for mark in model.marks]
    assert len(times) == len(starts)
    assert times == starts


@pytest.mark.parametrize("protocol", [PROTOCOL_8B10B, PROTOCOL_64B66B])
@pytest.mark.parametrize("phase", [0.0, 0.4, 1.9])
def test_mark_time_fractional_rate(protocol, phase):
    model, starts, _ = planted(protocol, 2.5, phase, 22)
    times = [mark.time for mark in model.marks]
    assert len(times) == len(starts)
    for time, start in zip(times, starts):
        assert math.floor(start) <= time <= math.floor(start + 1)


def test_history_is_transmitted_8b10b():
    model, _, stream = planted(PROTOCOL_8B10B, 2.5, 0.3, 23)
    sent = [value for _, value in stream.units]
    received = []
    for entry in model.lanes[0].history[:-2]:
        assert entry >> 62 == 0 and (entry >> 56) & 0x3F == 9
        assert not entry & (3 << 18)
        received += [entry & 0x1FF, (entry >> 9) & 0x1FF]
    offset = next(index for index in range(len(sent)) if sent[index:index + len(received)] == received)
    assert sent[offset - 1] == 0x1BC
    assert len(received) > 60


def test_history_is_transmitted_64b66b():
    model, _, stream = planted(PROTOCOL_64B66B, 3.5, 0.8, 24)
    history = model.lanes[0].history
    headers = history[0::2]
    payloads = history[1::2]
    for header in headers[:-2]:
        assert header >> 62 == 1 and (header >> 56) & 0x3F == 9 and not header & 4
    sent = [sum(octet << (8 * index) for index, octet in enumerate(octets)) for _, (_, octets) in stream.units]
    received = payloads[1:-2]
    offset = next(index for index in range(len(sent)) if sent[index:index + len(received)] == received)
    kinds = [control for _, (control, _) in stream.units]
    assert [header & 3 for header in headers[1:-2]] == [1 if kind else 2 for kind in kinds[offset:offset + len(received)]]
    assert len(received) > 10


# segments and the carry record

def two_lane_record(beats, seed):
    rng = random.Random(seed)
    fast = gen_cases.LaneSetup(PROTOCOL_8B10B, 40, idle=(2, 4))
    slow = gen_cases.LaneSetup(PROTOCOL_64B66B, 44, idle=(0, 1), skip_bits=0)
    return [gen_cases.lane_samples(fast, 16 * beats, rng), gen_cases.lane_samples(slow, 16 * beats, rng)]


def two_lane_model():
    model = sde_model.Model(2)
    patterns = [(0, 0, 0, 0)]
    configure(model, 0, PROTOCOL_8B10B, 40, patterns=patterns)
    configure(model, 1, PROTOCOL_64B66B, 44, patterns=patterns)
    return model


def per_segment(model, segment):
    marks = [mark for mark in model.marks if mark.segment == segment]
    history = []
    for lane in model.lanes:
        entries = lane.history
        number = 0
        while number < len(entries):
            entry = entries[number]
            width = 2 if entry >> 62 == 1 else 1
            if (entry >> 56) & 0x3F == segment:
                history.append(tuple(entries[number:number + width]))
            number += width
    return marks, history


def test_interleaved_segments_match_alone():
    first = two_lane_record(700, 31)
    second = two_lane_record(400, 32)
    alone = two_lane_model()
    feed(alone, 5, True, first, 0, 700)

    mixed = two_lane_model()
    rng = random.Random(33)
    position = {5: 0, 6: 0}
    records = {5: first, 6: second}
    tag = 5
    while position[5] < 700:
        length = min(rng.randint(1, 30), len(records[tag][0]) // 16 - position[tag])
        feed(mixed, tag, position[tag] == 0, records[tag], position[tag], position[tag] + length)
        position[tag] += length
        tag = 6 if tag == 5 and position[6] < 400 else 5

    expected = per_segment(alone, 5)
    assert len(expected[0]) >= 10
    assert per_segment(mixed, 5) == expected
    for lane, reference in zip(mixed.lanes, alone.lanes):
        assert lane.frames > reference.frames


def test_record_fields_fit():
    records = two_lane_record(300, 34)
    model = two_lane_model()
    for index in range(300):
        model.beat(7, index == 0, [channel[16 * index:16 * index + 16] for channel in records])
        for lane in model.lanes:
            record = sde_model.pack(lane.state, lane.protocol)
            assert record >> 231 == 0
            assert sde_model.pack(sde_model.unpack(record, lane.protocol), lane.protocol) == record


def test_age_overflow_is_refused():
    state = sde_model.SegmentState(beats=2000, frame_active=True, frame_time=0)
    with pytest.raises(sde_model.CarryFieldError):
        sde_model.pack(state, PROTOCOL_64B66B)


def test_replay_first_with_same_tag_restarts():
    records = two_lane_record(250, 35)
    model = two_lane_model()
    feed(model, 12, True, records, 0, 250)
    once = [(mark.lane, mark.time) for mark in model.marks]
    feed(model, 12, True, records, 0, 250)
    both = [(mark.lane, mark.time) for mark in model.marks]
    assert len(once) >= 4
    assert sorted(both) == sorted(once * 2)


def test_unstarted_segment_is_skipped():
    records = two_lane_record(300, 36)
    stale = two_lane_record(40, 37)
    alone = two_lane_model()
    feed(alone, 3, True, records, 0, 300)

    model = two_lane_model()
    feed(model, 3, False, stale, 0, 20)
    feed(model, 3, True, records, 0, 150)
    feed(model, 4, False, stale, 20, 40)
    feed(model, 3, False, records, 150, 300)
    assert [lane.skipped for lane in model.lanes] == [40, 40]
    assert per_segment(model, 3) == per_segment(alone, 3)


def test_period_waits_for_next_enable():
    records = two_lane_record(200, 38)
    reference = two_lane_model()
    feed(reference, 1, True, records, 0, 200)
    model = two_lane_model()
    model.write(sde_model.ADDR_LANE_BASE + 0x08, 0x7FF)
    feed(model, 1, True, records, 0, 200)
    assert [mark.time for mark in model.marks] == [mark.time for mark in reference.marks]
    model.write(sde_model.ADDR_LANE_BASE, 0)
    model.write(sde_model.ADDR_LANE_BASE, 0x13)
    assert model.lanes[0].period == sde_model.PERIOD_MAX


def test_credits():
    idle = [[0x20] * 16] * 4
    held = sde_model.Model(2)
    for _ in range(sde_model.DEPTH):
        held.beat(0, False, idle)
    assert held.credits_held == 0 and held.credits_returned == sde_model.DEPTH
    with pytest.raises(RuntimeError):
        held.beat(0, False, idle)

    running = two_lane_model()
    for index in range(300):
        running.beat(2, index == 0, idle)
    assert running.credits_held == sde_model.DEPTH
    assert running.credits_returned == sde_model.DEPTH + 300
    assert [lane.skipped for lane in running.lanes] == [0, 0]


# generated cases

def test_cases_are_current(tmp_path):
    for build in gen_cases.BUILDERS:
        build().write(tmp_path)
    committed = gen_cases.CASES
    names = sorted(path.name for path in committed.iterdir() if path.is_dir())
    assert names == sorted(path.name for path in tmp_path.iterdir())
    for name in names:
        for path in sorted((tmp_path / name).iterdir()):
            assert path.read_text() == (committed / name / path.name).read_text(), path
