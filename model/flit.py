from dataclasses import dataclass

from . import gf

FLIT_BYTES = 256
BEAT_BYTES = 64
BEATS = 4
LANES = 8
SYMBOLS = 8
CODEWORDS = 3

HEADER_BYTES = 242
CRC_FIRST = 242
CRC_BYTES = 8
CHECK_FIRST = 250
CHECK_BYTES = {0: (252, 255), 1: (250, 253), 2: (251, 254)}

CRC_POLY = 0x42F0E1EBA9EA3693
CRC_MASK = (1 << 64) - 1

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2
VERDICT_NAMES = {CLEAN: "clean", CORRECTED: "corrected", UNCORRECTABLE: "uncorrectable"}


# byte placement

def codeword(index):
    return index % CODEWORDS


def locator(index):
    beat, byte = divmod(index, BEAT_BYTES)
    return 22 * (BEATS - 1 - beat) + byte // 3


def codeword_bytes(j):
    return [index for index in range(FLIT_BYTES) if index % CODEWORDS == j]


def beat_words(beat):
    words = []
    for lane in range(LANES):
        word = 0
        for symbol in range(SYMBOLS):
            word |= beat[SYMBOLS * symbol + lane] << (8 * symbol)
        words.append(word)
    return words


def words_beat(words):
    beat = bytearray(BEAT_BYTES)
    for lane, word in enumerate(words):
        for symbol in range(SYMBOLS):
            beat[SYMBOLS * symbol + lane] = (word >> (8 * symbol)) & 0xFF
    return bytes(beat)


def flit_words(flit):
    return [beat_words(flit[BEAT_BYTES * b:BEAT_BYTES * (b + 1)]) for b in range(BEATS)]


def words_flit(beats):
    return b"".join(words_beat(words) for words in beats)


def pack_beat(words):
    value = 0
    for lane, word in enumerate(words):
        value |= word << (64 * lane)
    return value


def unpack_beat(value):
    return [(value >> (64 * lane)) & CRC_MASK for lane in range(LANES)]


# crc-64

def _crc_table():
    table = []
    for byte in range(256):
        state = byte << 56
        for _ in range(8):
            if state >> 63:
                state = ((state << 1) & CRC_MASK) ^ CRC_POLY
            else:
                state = (state << 1) & CRC_MASK
        table.append(state)
    return table


CRC_TABLE = _crc_table()


def crc64(data, state=0):
    for byte in data:
        state = ((state << 8) & CRC_MASK) ^ CRC_TABLE[(state >> 56) ^ byte]
    return state


def flit_crc(flit):
    return crc64(bytes(flit[:HEADER_BYTES]) + bytes(FLIT_BYTES - HEADER_BYTES))


def crc_field(flit):
    return int.from_bytes(bytes(flit[CRC_FIRST:CRC_FIRST + CRC_BYTES]), "big")


def crc_ok(flit):
    return flit_crc(flit) == crc_field(flit)


# reed-solomon

def syndromes(flit):
    result = [[0, 0] for _ in range(CODEWORDS)]
    for index, value in enumerate(flit):
        if value:
            pair = result[index % CODEWORDS]
            pair[0] ^= value
            pair[1] ^= gf.mul(value, gf.power(locator(index)))
    return [tuple(pair) for pair in result]


def fill_check_bytes(flit):
    flit = bytearray(flit)
    for j, (first, second) in CHECK_BYTES.items():
        flit[first] = 0
        flit[second] = 0
    found = syndromes(flit)
    for j, (first, second) in CHECK_BYTES.items():
        s0, s1 = found[j]
        a = gf.power(locator(first))
        b = gf.power(locator(second))
        value_second = gf.div(s1 ^ gf.mul(s0, a), a ^ b)
        flit[second] = value_second
        flit[first] = s0 ^ value_second
    return bytes(flit)


def encode(header):
    if len(header) != HEADER_BYTES:
        raise ValueError(f"flit header must be {HEADER_BYTES} bytes")
    flit = bytearray(header) + bytearray(FLIT_BYTES - HEADER_BYTES)
    flit[CRC_FIRST:CRC_FIRST + CRC_BYTES] = flit_crc(flit).to_bytes(CRC_BYTES, "big")
    return fill_check_bytes(flit)


def locate(j, s0, s1):
    if s0 == 0 and s1 == 0:
        return CLEAN, None
    if s0 == 0 or s1 == 0:
        return UNCORRECTABLE, None
    exponent = (gf.log(s1) - gf.log(s0)) % gf.ORDER
    if exponent > 87:
        return UNCORRECTABLE, None
    beat = 3 - exponent // 22
    byte = 3 * (exponent % 22) + (j - beat) % 3
    if byte > 63:
        return UNCORRECTABLE, None
    return CORRECTED, BEAT_BYTES * beat + byte


@dataclass
class Decoded:
    flit: bytes
    verdict: int
    codewords: list
    positions: list
    crc_fail: bool

    @property
    def code(self):
        return self.verdict | (4 if self.crc_fail else 0)


def decode(received):
    found = syndromes(received)
    corrected = bytearray(received)
    verdicts = []
    positions = []
    for j, (s0, s1) in enumerate(found):
        verdict, position = locate(j, s0, s1)
        verdicts.append(verdict)
        positions.append(position)
        if verdict == CORRECTED:
            corrected[position] ^= s0
    if UNCORRECTABLE in verdicts:
        return Decoded(bytes(received), UNCORRECTABLE, verdicts, positions, False)
    verdict = CORRECTED if CORRECTED in verdicts else CLEAN
    return Decoded(bytes(corrected), verdict, verdicts, positions, not crc_ok(corrected))


# per-lane partials as the slices form them

def lane_syndrome_partials(word, lane):
    partials = [[0, 0] for _ in range(CODEWORDS)]
    for symbol in range(SYMBOLS):
        value = (word >> (8 * symbol)) & 0xFF
        byte = SYMBOLS * symbol + lane
        pair = partials[byte % 3]
        pair[0] ^= value
        pair[1] ^= gf.mul(value, gf.power(byte // 3))
    return [tuple(pair) for pair in partials]


def syndromes_by_beats(beats):
    result = [[0, 0] for _ in range(CODEWORDS)]
    alpha22 = gf.power(22)
    for beat, words in enumerate(beats):
        classes = [[0, 0] for _ in range(CODEWORDS)]
        for lane, word in enumerate(words):
            for byte_class, (p0, p1) in enumerate(lane_syndrome_partials(word, lane)):
                classes[byte_class][0] ^= p0
                classes[byte_class][1] ^= p1
        for byte_class, (p0, p1) in enumerate(classes):
            pair = result[(beat + byte_class) % CODEWORDS]
            pair[0] ^= p0
            pair[1] = gf.mul(pair[1], alpha22) ^ p1
    return [tuple(pair) for pair in result]


def lane_crc_mask(lane, beat):
    mask = 0
    for symbol in range(SYMBOLS):
        index = BEAT_BYTES * beat + SYMBOLS * symbol + lane
        if index < HEADER_BYTES:
            mask |= 0xFF << (8 * symbol)
    return mask


def lane_crc_partial(word, lane, beat):
    word &= lane_crc_mask(lane, beat)
    block = bytearray(BEAT_BYTES)
    for symbol in range(SYMBOLS):
        block[SYMBOLS * symbol + lane] = (word >> (8 * symbol)) & 0xFF
    return crc64(block)


def crc_by_beats(beats):
    state = 0
    for beat, words in enumerate(beats):
        partial = 0
        for lane, word in enumerate(words):
            partial ^= lane_crc_partial(word, lane, beat)
        state = crc64(bytes(BEAT_BYTES), state) ^ partial
    return state
