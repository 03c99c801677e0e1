from .scrambler import Scrambler

WORD_MASK = (1 << 64) - 1

SKP = 0x1E1E1E1E1E1E1E1E
SKP_END = 0xE1E1E1E1E1E1E1E1
ALIGN = 0xF2A74DE452E6B438
PATTERNS = {"SKP": SKP, "SKP_END": SKP_END, "ALIGN": ALIGN}

# rxc_kind
KIND_DATA = 0
KIND_SKP_END = 1
KIND_ALIGN = 2

# txc_kind
TXK_DATA = 0
TXK_SKP = 1
TXK_SKP_END = 2
TXK_ALIGN = 3

SKP_COUNT_MAX = 7
WORDS_PER_FLIT = 4
POSITION_MASK = 0xF
ORDERED_SET_TIMEOUT_FLITS = 128


def marker_word(pattern, position):
    return (pattern & ~POSITION_MASK) | position


def matching_symbols(word, pattern):
    return sum(1 for symbol in range(8) if (word >> (8 * symbol)) & 0xFF == (pattern >> (8 * symbol)) & 0xFF)


def ordered_set(word):
    for name, pattern in PATTERNS.items():
        if matching_symbols(word, pattern) >= 7:
            return name
    return None


class LaneTransmitter:
    def __init__(self, lane):
        self.scrambler = Scrambler(lane)

    def send(self, kind, data=0):
        if kind == TXK_DATA:
            return self.scrambler.word(data)
        if kind == TXK_SKP:
            return SKP
        if kind == TXK_SKP_END:
            return SKP_END
        self.scrambler.reset()
        return ALIGN


class LaneReceiver:
    def __init__(self, lane):
        self.scrambler = Scrambler(lane)
        self.previous = 0
        self.locked = False
        self.offset = None
        self.candidate = None
        self.sightings = 0
        self.word_count = 0
        self.skp_count = 0
        self.quiet_words = 0
        self.lock_events = 0
        self.position = 0

    # offset 64 is the newest word itself, so every offset finds ALIGN in the word that completes it
    def align_offsets(self, window):
        return [o for o in range(1, 65) if (window >> o) & WORD_MASK == ALIGN]

    def drop_lock(self):
        self.locked = False
        self.offset = None
        self.candidate = None
        self.sightings = 0

    def blame(self):
        self.drop_lock()

    def push(self, raw):
        window = (raw << 64) | self.previous
        self.previous = raw
        offsets = self.align_offsets(window)

        # search
        if not self.locked:
            for o in offsets:
                if o == self.candidate:
                    self.sightings += 1
                else:
                    self.candidate = o
                    self.sightings = 1
            if self.sightings < 2:
                return []
            self.locked = True
            self.offset = self.candidate
            self.lock_events += 1
            self.word_count = 0
            self.skp_count = 0
            self.quiet_words = 0

        # loss of lock on a foreign or misplaced ALIGN
        word = (window >> self.offset) & WORD_MASK
        if any(o != self.offset for o in offsets) or (word == ALIGN and self.word_count != 0):
            self.drop_lock()
            self.candidate = offsets[0]
            self.sightings = 1
            return []

        return self.classify(word)

    def classify(self, word):
        if self.word_count == 0:
            name = ordered_set(word)
            if name is not None:
                self.quiet_words = 0
            if name == "SKP":
                self.skp_count = min(self.skp_count + 1, SKP_COUNT_MAX)
                return []
            # markers carry their position, flits since the last ALIGN, in their low bits
            if name == "SKP_END":
                count = self.skp_count
                self.skp_count = 0
                return [(KIND_SKP_END, count, marker_word(SKP_END, self.position))]
            if name == "ALIGN":
                self.skp_count = 0
                self.position = 0
                self.scrambler.reset()
                return [(KIND_ALIGN, 0, marker_word(ALIGN, 0))]

        self.skp_count = 0
        self.word_count = (self.word_count + 1) % WORDS_PER_FLIT
        if self.word_count == 0:
            self.position = (self.position + 1) & POSITION_MASK
        self.quiet_words += 1
        if self.quiet_words >= ORDERED_SET_TIMEOUT_FLITS * WORDS_PER_FLIT:
            self.drop_lock()
        return [(KIND_DATA, 0, self.scrambler.word(word))]

    def receive(self, words):
        out = []
        for raw in words:
            out.extend(self.push(raw))
        return out


# items are ("align",), ("skp", count) or ("flit", beats of lane words)
def transmit_items(items, lane):
    transmitter = LaneTransmitter(lane)
    wire = []
    for item in items:
        if item[0] == "align":
            wire.append(transmitter.send(TXK_ALIGN))
        elif item[0] == "skp":
            wire.extend(transmitter.send(TXK_SKP) for _ in range(item[1]))
            wire.append(transmitter.send(TXK_SKP_END))
        else:
            wire.extend(transmitter.send(TXK_DATA, beat[lane]) for beat in item[1])
    return wire


# the same bit stream delayed by offset bits, led by fill bits
def shift_stream(words, offset, fill=0):
    if offset == 0:
        return list(words)
    out = []
    carry = fill & ((1 << offset) - 1)
    for word in words:
        out.append(((word << offset) | carry) & WORD_MASK)
        carry = word >> (64 - offset)
    return out
