COUNTER_MASK = 0xFFFFFFFF

# byte offsets of the counter registers
COUNTER_REGISTERS = {
    "flits": 0x020,
    "corrected": 0x024,
    "uncorrectable": 0x028,
    "crc_fail": 0x02C,
    "skp_added": 0x030,
    "skp_dropped": 0x034,
    "realign": 0x038,
    "deskew_err": 0x03C,
    "flits_dropped": 0x040,
}


class Counters:

    def __init__(self):
        self.counts = dict.fromkeys(COUNTER_REGISTERS, 0)
        self.snapshot = dict.fromkeys(COUNTER_REGISTERS, 0)

    # A capture takes the totals before this cycle's events, which count toward the next period, also after a
    # clear. A cleared snapshot and every later count therefore add up to the events exactly.
    def cycle(self, events=None, capture=False, clear=False):
        events = events or {}
        if capture:
            self.snapshot = dict(self.counts)
        for name in self.counts:
            start = 0 if capture and clear else self.counts[name]
            self.counts[name] = (start + events.get(name, 0)) & COUNTER_MASK
