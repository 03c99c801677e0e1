import random

from model import flit as fl
from model import lane as ln


def random_items(rng, flits=40):
    items = [("align",), ("align",)]
    for index in range(flits):
        if index % 8 == 7:
            items.append(("skp", rng.randrange(1, 10)))
        if index == 25:
            items.append(("align",))
        items.append(("flit", fl.flit_words(rng.randbytes(fl.FLIT_BYTES))))
    return items


def expected_entries(items, lane):
    out = []
    position = 0
    for item in items[1:]:
        if item[0] == "align":
            position = 0
            out.append((ln.KIND_ALIGN, 0, ln.marker_word(ln.ALIGN, 0)))
        elif item[0] == "skp":
            out.append((ln.KIND_SKP_END, min(item[1], 7), ln.marker_word(ln.SKP_END, position)))
        else:
            out.extend((ln.KIND_DATA, 0, words[lane]) for words in item[1])
            position = (position + 1) % 16
    return out


def test_pattern_distances():
    names = list(ln.PATTERNS)
    for first in names:
        for second in names:
            if first != second:
                assert ln.matching_symbols(ln.PATTERNS[first], ln.PATTERNS[second]) == 0


def test_one_damaged_symbol_accepted_two_rejected():
    rng = random.Random(30)
    for name, pattern in ln.PATTERNS.items():
        for symbol in range(8):
            for flip in range(1, 256):
                assert ln.ordered_set(pattern ^ (flip << (8 * symbol))) == name
        for first in range(8):
            for second in range(first + 1, 8):
                for _ in range(20):
                    word = pattern ^ (rng.randrange(1, 256) << (8 * first)) ^ (rng.randrange(1, 256) << (8 * second))
                    assert ln.ordered_set(word) is None


def test_ordered_sets_not_scrambled_and_do_not_advance():
    transmitter = ln.LaneTransmitter(3)
    first = transmitter.send(ln.TXK_DATA, 0)
    transmitter.send(ln.TXK_ALIGN)
    assert transmitter.send(ln.TXK_SKP) == ln.SKP
    assert transmitter.send(ln.TXK_SKP_END) == ln.SKP_END
    assert transmitter.send(ln.TXK_DATA, 0) == first


def test_receive_at_every_bit_offset():
    rng = random.Random(31)
    items = random_items(rng)
    for lane in (0, 5):
        wire = ln.transmit_items(items, lane)
        for offset in range(64):
            # a shifted stream needs one more word to complete its last word
            tail = [0] if offset else []
            shifted = ln.shift_stream([rng.getrandbits(64)] + wire + tail, offset, rng.getrandbits(64))
            receiver = ln.LaneReceiver(lane)
            out = receiver.receive(shifted)
            assert out == expected_entries(items, lane)
            assert receiver.locked and receiver.offset == (offset or 64)


def test_damaged_ordered_sets_keep_the_flit_boundary():
    rng = random.Random(32)
    items = random_items(rng)
    wire = ln.transmit_items(items, 2)
    damaged = 0
    for index, word in enumerate(wire[4:], start=4):
        if word in (ln.SKP, ln.SKP_END) or (word == ln.ALIGN and index > 4):
            wire[index] ^= rng.randrange(1, 256) << (8 * rng.randrange(8))
            damaged += 1
    assert damaged > 10
    assert ln.LaneReceiver(2).receive(wire) == expected_entries(items, 2)


def test_align_alone_only_at_its_offset():
    # ALIGN beside any ordered-set word or the scrambled first word of a zero flit
    neighbours = list(ln.PATTERNS.values()) + [ln.LaneTransmitter(lane).send(ln.TXK_DATA, 0) for lane in range(8)]
    for before in neighbours:
        for after in neighbours:
            stream = (after << 128) | (ln.ALIGN << 64) | before
            hits = [o for o in range(1, 128) if (stream >> o) & ln.WORD_MASK == ln.ALIGN]
            assert hits == [64]


def test_lock_lost_on_foreign_align():
    wire = [ln.ALIGN, ln.ALIGN, 0, 0, 0, 0]
    receiver = ln.LaneReceiver(0)
    receiver.receive(wire)
    assert receiver.locked and receiver.offset == 64
    receiver.receive(ln.shift_stream([ln.ALIGN, 0], 8))
    assert not receiver.locked


def test_lock_lost_without_ordered_sets():
    receiver = ln.LaneReceiver(1)
    out = receiver.receive([ln.ALIGN, ln.ALIGN] + [0] * (128 * 4 - 1))
    assert len(out) == 128 * 4
    assert receiver.locked
    receiver.receive([0])
    assert not receiver.locked


def test_skp_count_saturates():
    wire = ln.transmit_items([("align",), ("align",), ("skp", 12), ("skp", 1)], 4)
    out = ln.LaneReceiver(4).receive(wire)
    assert [entry[:2] for entry in out[:3]] == [(ln.KIND_ALIGN, 0), (ln.KIND_SKP_END, 7), (ln.KIND_SKP_END, 1)]
