import random

from model import flit as fl
from model import gf


def random_flit(seed):
    return fl.encode(random.Random(seed).randbytes(fl.HEADER_BYTES))


def test_codeword_layout():
    sizes = [len(fl.codeword_bytes(j)) for j in range(fl.CODEWORDS)]
    assert sizes == [86, 85, 85]
    for j in range(fl.CODEWORDS):
        exponents = [fl.locator(i) for i in fl.codeword_bytes(j)]
        assert len(set(exponents)) == len(exponents)
        assert min(exponents) >= 0 and max(exponents) <= 87
        assert all(i % 3 == j for i in fl.CHECK_BYTES[j])
    for lane in range(fl.LANES):
        for symbol in range(fl.SYMBOLS):
            for beat in range(fl.BEATS):
                index = fl.BEAT_BYTES * beat + fl.SYMBOLS * symbol + lane
                assert fl.codeword(index) == (beat + 2 * symbol + lane) % 3


def test_striping_round_trip():
    flit = random.Random(4).randbytes(fl.FLIT_BYTES)
    beats = fl.flit_words(flit)
    assert fl.words_flit(beats) == flit
    assert (beats[2][5] >> 24) & 0xFF == flit[64 * 2 + 8 * 3 + 5]
    for words in beats:
        assert fl.unpack_beat(fl.pack_beat(words)) == words


def test_encoded_flit_is_clean():
    for seed in range(20):
        flit = random_flit(seed)
        assert fl.syndromes(flit) == [(0, 0)] * 3
        result = fl.decode(flit)
        assert result.verdict == fl.CLEAN and not result.crc_fail and result.flit == flit


def test_horner_syndromes_match_direct():
    rng = random.Random(5)
    for _ in range(50):
        flit = rng.randbytes(fl.FLIT_BYTES)
        assert fl.syndromes_by_beats(fl.flit_words(flit)) == fl.syndromes(flit)


def test_single_error_at_every_position():
    flit = random_flit(6)
    rng = random.Random(7)
    for position in range(fl.FLIT_BYTES):
        value = rng.randrange(1, 256)
        received = bytearray(flit)
        received[position] ^= value
        found = fl.syndromes_by_beats(fl.flit_words(received))
        assert found == fl.syndromes(received)
        j = position % 3
        assert found[j] == (value, gf.mul(value, gf.power(fl.locator(position))))
        result = fl.decode(received)
        assert result.verdict == fl.CORRECTED
        assert result.positions[j] == position
        assert result.flit == flit
        assert not result.crc_fail


def test_every_value_at_check_and_crc_bytes():
    flit = random_flit(8)
    for position in list(range(fl.CRC_FIRST, fl.FLIT_BYTES)):
        for value in range(1, 256):
            received = bytearray(flit)
            received[position] ^= value
            result = fl.decode(received)
            assert (result.verdict, result.flit, result.crc_fail) == (fl.CORRECTED, flit, False)


def test_one_error_in_each_codeword():
    rng = random.Random(9)
    flit = random_flit(10)
    for _ in range(200):
        received = bytearray(flit)
        for j in range(fl.CODEWORDS):
            received[rng.choice(fl.codeword_bytes(j))] ^= rng.randrange(1, 256)
        result = fl.decode(received)
        assert result.codewords == [fl.CORRECTED] * 3
        assert result.flit == flit and not result.crc_fail


def double_error_counts(j):
    positions = fl.codeword_bytes(j)
    miscorrected = uncorrectable = 0
    for first in range(len(positions)):
        for second in range(first + 1, len(positions)):
            a = gf.power(fl.locator(positions[first]))
            b = gf.power(fl.locator(positions[second]))
            # the verdict depends only on the ratio of the two error values
            for ratio in range(1, 256):
                s0 = 1 ^ ratio
                s1 = a ^ gf.mul(ratio, b)
                verdict, position = fl.locate(j, s0, s1)
                if verdict == fl.UNCORRECTABLE:
                    uncorrectable += 1
                else:
                    assert verdict == fl.CORRECTED
                    assert position not in (positions[first], positions[second])
                    miscorrected += 1
    return miscorrected, uncorrectable


def test_double_error_miscorrection_rate():
    for j, size in enumerate([86, 85, 85]):
        miscorrected, uncorrectable = double_error_counts(j)
        pairs = size * (size - 1) // 2
        assert miscorrected + uncorrectable == pairs * 255
        assert miscorrected == pairs * (size - 2)
        print(f"codeword {j}: miscorrected {miscorrected / (pairs * 255):.4f} of double errors")


def test_double_error_never_passes_unflagged():
    rng = random.Random(11)
    flit = random_flit(12)
    outcomes = {"uncorrectable": 0, "miscorrected": 0}
    for trial in range(3000):
        received = bytearray(flit)
        for position in rng.sample(fl.codeword_bytes(trial % 3), 2):
            received[position] ^= rng.randrange(1, 256)
        result = fl.decode(received)
        if result.verdict == fl.UNCORRECTABLE:
            assert result.flit == bytes(received)
            outcomes["uncorrectable"] += 1
        else:
            assert result.flit != flit
            assert result.crc_fail
            outcomes["miscorrected"] += 1
    rate = outcomes["miscorrected"] / 3000
    print(f"flit-level double errors: {outcomes}, miscorrection rate {rate:.4f}, all caught by the CRC")
    assert 0.28 < rate < 0.38


def test_crc_only_error():
    rng = random.Random(13)
    flit = random_flit(14)
    for _ in range(100):
        changed = bytearray(flit)
        changed[rng.randrange(fl.HEADER_BYTES)] ^= rng.randrange(1, 256)
        received = fl.fill_check_bytes(changed)
        result = fl.decode(received)
        assert result.verdict == fl.CLEAN
        assert result.crc_fail
        assert result.flit == received
        assert result.code == 4
