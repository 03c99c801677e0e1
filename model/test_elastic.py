import random

import pytest

from model import elastic as el
from model import lane as ln


def received_items(intervals, count, flits_per_set=64):
    items = [("align",)]
    tag = 0
    for _ in range(intervals):
        for _ in range(flits_per_set):
            items.append(("flit", tag))
            tag += 1
        items.append(("skp", count))
    return items


def test_regenerated_count():
    assert el.regenerate_count(3, fill=12, target=8) == 2
    assert el.regenerate_count(3, fill=4, target=8) == 4
    assert el.regenerate_count(3, fill=8, target=8) == 3
    assert el.regenerate_count(1, fill=12, target=8) == 1
    assert el.regenerate_count(7, fill=4, target=8) == 7
    assert el.regenerate_count(9, fill=8, target=8) == 7


@pytest.mark.parametrize("ppm", [3000, -3000, 300, 0])
@pytest.mark.parametrize("count", [3, 2])
def test_fill_held_near_target(ppm, count):
    items = received_items(60, count)
    result = el.simulate_elastic(items, ppm, target=8)
    flits = [item[1] for item in result.sent if item[0] == "flit"]
    assert flits == list(range(60 * 64))
    assert not result.overflow
    assert max(result.fills[1000:]) <= 16

    # once the fill has settled, the mean count sent matches the offset
    counts = [item[1] for item in result.sent if item[0] == "skp"][-40:]
    expected = (64 * 4 + count + 1) / (1 + ppm * 1e-6) - 64 * 4 - 1
    assert abs(sum(counts) / len(counts) - expected) < 0.15


def test_single_word_sets_cannot_absorb_a_fast_partner():
    result = el.simulate_elastic(received_items(120, 1), 3000, target=8)
    assert result.overflow


def lane_streams(rng, flits, skew):
    entries = [(ln.KIND_ALIGN, 0, ln.ALIGN)]
    for index in range(flits):
        if index % 4 == 3:
            entries.append((ln.KIND_SKP_END, 3, ln.SKP_END))
        entries.extend((ln.KIND_DATA, 0, rng.getrandbits(64)) for _ in range(4))
    streams = []
    for lane in range(8):
        words = [(kind, count, word ^ (lane << 60) if kind == ln.KIND_DATA else word) for kind, count, word in entries]
        streams.append([None] * skew[lane] + words)
    return entries, streams


def run_deskew(streams, cycles):
    deskew = el.Deskew()
    beats = []
    for cycle in range(cycles):
        arrivals = [stream[cycle] if cycle < len(stream) else None for stream in streams]
        beat = deskew.cycle(arrivals)
        if beat is not None:
            beats.append(beat)
    return deskew, beats


@pytest.mark.parametrize("largest", [0, 5, 12, 18])
def test_deskew_lines_up_lanes(largest):
    rng = random.Random(40 + largest)
    skew = [rng.randrange(largest + 1) for _ in range(8)]
    skew[rng.randrange(8)] = largest
    entries, streams = lane_streams(rng, 24, skew)
    deskew, beats = run_deskew(streams, len(entries) + 40)
    assert deskew.errors == 0
    assert len(beats) == len(entries) - el.DESKEW_THRESHOLD + 1
    for index, beat in enumerate(beats):
        for lane, entry in enumerate(beat):
            assert entry == streams[lane][skew[lane] + index]


def test_excess_skew_is_an_error_not_a_wrong_beat():
    rng = random.Random(50)
    skew = [0] * 7 + [el.DESKEW_DEPTH + 4]
    entries, streams = lane_streams(rng, 24, skew)
    deskew, beats = run_deskew(streams, len(entries) + 60)
    assert deskew.errors > 0
    for beat in beats:
        kinds = {entry[0] for entry in beat}
        markers = [el.Deskew.is_marker(entry) for entry in beat]
        assert all(markers) or not any(markers)
        assert len(kinds) == 1


def forwarded_items(sent):
    items = []
    for item in sent:
        if item[0] == "idle":
            items.append(("skp", item[1]))
        else:
            items.append(item)
    return items


# the originator's three-word sets, two retimers each 3,000 ppm slower than the one before
def test_two_retimers_in_series():
    first = el.simulate_elastic(received_items(60, 3), 3000, target=8)
    assert not first.overflow
    assert min(item[1] for item in first.sent if item[0] == "skp") == 2

    second = el.simulate_elastic(forwarded_items(first.sent), 3000, target=8)
    flits = [item[1] for item in second.sent if item[0] == "flit"]
    assert flits == list(range(60 * 64))
    assert not second.overflow
    assert min(item[1] for item in second.sent if item[0] in ("skp", "idle")) >= 1
