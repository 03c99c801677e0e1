import argparse

TAPS = 0x210125
WIDTH = 23
STATE_MASK = (1 << WIDTH) - 1
SEEDS = [0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB, 0x010F12, 0x19CFC9, 0x0277CE, 0x1BB807]


def step(state):
    bit = (state >> (WIDTH - 1)) & 1
    state = (state << 1) & STATE_MASK
    if bit:
        state ^= TAPS
    return bit, state


def keystream(state):
    word = 0
    for t in range(64):
        bit, state = step(state)
        word |= bit << t
    return word, state


class Scrambler:
    def __init__(self, lane):
        self.lane = lane
        self.reset()

    def reset(self):
        self.state = SEEDS[self.lane]

    def word(self, data):
        mask, self.state = keystream(self.state)
        return data ^ mask


def main():
    from . import lane as lane_model

    parser = argparse.ArgumentParser(description="print scrambler output words and ordered-set patterns")
    parser.add_argument("lane", type=int, choices=range(8))
    parser.add_argument("words", type=int, nargs="?", default=8)
    args = parser.parse_args()

    print(f"lane {args.lane} seed 0x{SEEDS[args.lane]:06X} taps 0x{TAPS:06X}")
    state = SEEDS[args.lane]
    for index in range(args.words):
        mask, next_state = keystream(state)
        print(f"word {index:4d}  state 0x{state:06X}  mask 0x{mask:016X}")
        state = next_state

    for name, pattern in lane_model.PATTERNS.items():
        print(f"{name:8s} 0x{pattern:016X}")


if __name__ == "__main__":
    main()
