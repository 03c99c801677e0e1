import random

from model import scrambler as sc


def reference_bits(seed, count):
    # polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1, state bit r holds x^r
    state = [(seed >> r) & 1 for r in range(23)]
    bits = []
    for _ in range(count):
        out = state[22]
        bits.append(out)
        state = [0] + state[:22]
        if out:
            for r in (21, 16, 8, 5, 2, 0):
                state[r] ^= 1
    return bits


def test_keystream_matches_reference():
    for lane, seed in enumerate(sc.SEEDS):
        bits = reference_bits(seed, 64 * 4)
        scrambler = sc.Scrambler(lane)
        for word in range(4):
            expected = sum(bit << t for t, bit in enumerate(bits[64 * word:64 * (word + 1)]))
            assert scrambler.word(0) == expected


def test_first_word_after_reset():
    rng = random.Random(20)
    for lane, seed in enumerate(sc.SEEDS):
        mask = sum(bit << t for t, bit in enumerate(reference_bits(seed, 64)))
        scrambler = sc.Scrambler(lane)
        scrambler.word(rng.getrandbits(64))
        scrambler.reset()
        data = rng.getrandbits(64)
        assert scrambler.word(data) == data ^ mask


def test_round_trip():
    rng = random.Random(21)
    for lane in range(8):
        sender = sc.Scrambler(lane)
        receiver = sc.Scrambler(lane)
        for _ in range(100):
            data = rng.getrandbits(64)
            assert receiver.word(sender.word(data)) == data


def test_seeds_and_taps():
    assert sc.TAPS == (1 << 21) | (1 << 16) | (1 << 8) | (1 << 5) | (1 << 2) | 1
    assert len(set(sc.SEEDS)) == 8
    assert all(0 < seed < (1 << 23) for seed in sc.SEEDS)
    assert sc.keystream(sc.SEEDS[0])[0] == 0xCED8C6539894BD6C
