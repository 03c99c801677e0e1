import random

from model import flit as fl

POLY = (1 << 64) | 0x42F0E1EBA9EA3693


def poly_mod(value, modulus=POLY):
    degree = modulus.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= modulus << (value.bit_length() - 1 - degree)
    return value


def bitwise_crc(data):
    message = int.from_bytes(bytes(data), "big") if data else 0
    return poly_mod(message << 64)


def test_check_values():
    assert fl.crc64(b"123456789") == 0x6C40DF5F0B497347
    assert bitwise_crc(b"123456789") == 0x6C40DF5F0B497347
    assert fl.crc64(b"") == 0
    assert fl.crc64(b"\x00" * 16) == 0
    assert fl.crc64(b"\x01") == 0x42F0E1EBA9EA3693


def test_table_matches_bitwise():
    rng = random.Random(1)
    for length in (1, 2, 7, 64, 242, 256):
        data = rng.randbytes(length)
        assert fl.crc64(data) == bitwise_crc(data)


def test_flit_crc_covers_header_only():
    rng = random.Random(2)
    flit = bytearray(fl.encode(rng.randbytes(fl.HEADER_BYTES)))
    assert fl.crc_ok(flit)
    assert fl.flit_crc(flit) == poly_mod(bitwise_crc(flit[:fl.HEADER_BYTES]) << 112)
    assert fl.crc_field(flit).to_bytes(8, "big") == bytes(flit[242:250])
    flit[250] ^= 0xFF
    flit[245] ^= 0x01
    assert fl.flit_crc(flit) == poly_mod(bitwise_crc(flit[:fl.HEADER_BYTES]) << 112)


def test_lane_partials_combine_to_flit_crc():
    rng = random.Random(3)
    for _ in range(20):
        flit = rng.randbytes(fl.FLIT_BYTES)
        beats = fl.flit_words(flit)
        state = 0
        for beat, words in enumerate(beats):
            partial = 0
            for lane, word in enumerate(words):
                partial ^= fl.lane_crc_partial(word, lane, beat)
            state = poly_mod(state << 512) ^ partial
        assert state == fl.flit_crc(flit)
        assert fl.crc_by_beats(beats) == fl.flit_crc(flit)


def test_lane_mask_in_last_beat():
    for lane in range(fl.LANES):
        for beat in range(3):
            assert fl.lane_crc_mask(lane, beat) == (1 << 64) - 1
        mask = fl.lane_crc_mask(lane, 3)
        for symbol in range(8):
            kept = (mask >> (8 * symbol)) & 0xFF
            assert kept == (0xFF if 8 * symbol + lane < 50 else 0)
