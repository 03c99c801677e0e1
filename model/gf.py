POLY = 0x11D
ORDER = 255

EXP = [0] * (2 * ORDER)
LOG = [None] * 256

value = 1
for exponent in range(ORDER):
    EXP[exponent] = value
    LOG[value] = exponent
    value <<= 1
    if value & 0x100:
        value ^= POLY
for exponent in range(ORDER, 2 * ORDER):
    EXP[exponent] = EXP[exponent - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def power(exponent):
    return EXP[exponent % ORDER]


def log(a):
    if a == 0:
        raise ValueError("log of zero in GF(2^8)")
    return LOG[a]
