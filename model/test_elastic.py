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
    assert result.counts["flits_dropped"] == 0
    assert result.counts["flits"] == 60 * 64
    assert max(result.fills[1000:]) <= 16

    # once the fill has settled, the mean count sent matches the offset
    counts = [item[1] for item in result.sent if item[0] == "skp"][-40:]
    expected = (64 * 4 + count + 1) / (1 + ppm * 1e-6) - 64 * 4 - 1
    assert abs(sum(counts) / len(counts) - expected) < 0.15


def test_single_word_sets_cannot_absorb_a_fast_partner():
    result = el.simulate_elastic(received_items(120, 1), 3000, target=8)
    assert result.overflow
    assert max(result.fills) == el.FIFO_BEATS

    # every received flit is counted, and each one missing from the output once as dropped
    flits = [item[1] for item in result.sent if item[0] == "flit"]
    assert flits == sorted(flits)
    assert result.counts["flits"] == 120 * 64
    assert result.counts["flits_dropped"] == 120 * 64 - len(flits) > 0


def test_flit_dropped_on_full_fifo():
    fifo = el.ElasticFifo()
    assert all(fifo.arrive(("flit", tag)) for tag in range(16))
    assert fifo.fill == el.FIFO_BEATS
    assert not fifo.arrive(("flit", 16))
    assert fifo.arrive(("align",))
    assert fifo.take_events() == {"flits": 17, "flits_dropped": 1}

    # the slot is free again once the first flit has started to leave
    assert fifo.transmit() == ("flit", 0)
    assert fifo.arrive(("flit", 17))
    assert [item for item in fifo.queue if item[0] == "flit"][-1] == ("flit", 17)
    assert fifo.take_events() == {"flits": 1}


def test_flit_dropped_on_full_queue():
    fifo = el.ElasticFifo()
    for _ in range(el.QUEUE_DEPTH - 2):
        assert fifo.arrive(("align",))

    # two free entries take one more flit, one free entry takes nothing
    assert fifo.arrive(("flit", 0))
    assert len(fifo.queue) == el.QUEUE_DEPTH - 1
    assert not fifo.arrive(("flit", 1))
    assert not fifo.arrive(("align",))
    assert not fifo.arrive(("skp", 3))
    assert fifo.fill == 4
    assert fifo.take_events() == {"flits": 2, "flits_dropped": 1}


def test_cleared_snapshots_add_up_to_the_drops():
    items = received_items(120, 1)
    plain = el.simulate_elastic(items, 3000, target=8)
    drops = [cycle for cycle, events in enumerate(plain.events) if events["flits_dropped"]]
    assert len(drops) > 2

    # clears at a quiet cycle, in the middle of the drops and at the last one
    clears = [drops[0] // 2, drops[len(drops) // 2], drops[-1]]
    cleared = el.simulate_elastic(items, 3000, target=8, clears=clears)
    assert cleared.sent == plain.sent
    assert cleared.snapshots[0]["flits_dropped"] == 0
    for name in ("flits", "flits_dropped"):
        assert sum(snapshot[name] for snapshot in cleared.snapshots) + cleared.counts[name] == plain.counts[name]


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
