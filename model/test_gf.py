from model import gf


def slow_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


def test_antilog_known_values():
    assert gf.EXP[:10] == [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1D, 0x3A]
    assert gf.EXP[25] == 0x03
    assert gf.EXP[254] == 0x8E
    assert gf.EXP[255] == 0x01


def test_log_is_inverse():
    assert sorted(gf.EXP[:255]) == list(range(1, 256))
    for value in range(1, 256):
        assert gf.EXP[gf.LOG[value]] == value
    assert gf.LOG[0x02] == 1
    assert gf.LOG[0x03] == 25
    assert gf.LOG[0x8E] == 254


def test_multiply_matches_shift_and_add():
    for a in range(256):
        for b in range(256):
            assert gf.mul(a, b) == slow_mul(a, b)


def test_divide():
    for a in range(256):
        for b in range(1, 256):
            assert gf.mul(gf.div(a, b), b) == a
