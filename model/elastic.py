from collections import Counter, deque
from dataclasses import dataclass, field

from .counters import Counters
from .lane import KIND_ALIGN, KIND_SKP_END, SKP_COUNT_MAX

FIFO_BEATS = 64
QUEUE_DEPTH = 32
DESKEW_DEPTH = 30
DESKEW_THRESHOLD = 5


def regenerate_count(count, fill, target):
    if fill > target:
        count -= 1
    elif fill < target:
        count += 1
    return max(1, min(SKP_COUNT_MAX, count))


# the control loop's register delays are left out
class Deskew:

    def __init__(self, lanes=8, depth=DESKEW_DEPTH, threshold=DESKEW_THRESHOLD):
        self.depth = depth
        self.threshold = threshold
        self.buffers = [deque() for _ in range(lanes)]
        self.aligned = False
        self.errors = 0

    def flush(self):
        for buffer in self.buffers:
            buffer.clear()
        self.aligned = False
        self.errors += 1

    @staticmethod
    def is_marker(entry):
        return entry[0] in (KIND_SKP_END, KIND_ALIGN)

    def cycle(self, arrivals):
        for buffer, entry in zip(self.buffers, arrivals):
            if entry is not None:
                buffer.append(entry)
        if any(len(buffer) > self.depth for buffer in self.buffers):
            self.flush()
            return None

        # search for a common marker
        if not self.aligned:
            for buffer in self.buffers:
                while buffer and not self.is_marker(buffer[0]):
                    buffer.popleft()
            if not all(buffer and self.is_marker(buffer[0]) for buffer in self.buffers):
                return None

        if not all(len(buffer) >= self.threshold for buffer in self.buffers):
            return None
        heads = [buffer[0] for buffer in self.buffers]
        markers = [self.is_marker(head) for head in heads]
        if any(markers) and len({head[0] for head in heads}) > 1:
            self.flush()
            return None
        self.aligned = True
        return [buffer.popleft() for buffer in self.buffers]


@dataclass
class ElasticResult:
    sent: list = field(default_factory=list)
    fills: list = field(default_factory=list)
    events: list = field(default_factory=list)
    totals: Counter = field(default_factory=Counter)
    counts: dict = field(default_factory=dict)
    snapshots: list = field(default_factory=list)

    @property
    def skp_added(self):
        return self.totals["skp_added"]

    @property
    def skp_dropped(self):
        return self.totals["skp_dropped"]

    @property
    def flits(self):
        return self.totals["flits"]

    @property
    def flits_dropped(self):
        return self.totals["flits_dropped"]

    @property
    def idle_sets(self):
        return sum(1 for item in self.sent if item[0] == "idle")

    @property
    def overflow(self):
        return self.flits_dropped > 0


class ElasticFifo:

    def __init__(self, target=8):
        self.target = target
        self.queue = deque()
        self.fill = 0
        self.busy = 0
        self.idle_open = 0
        self.events = Counter()

    def queue_room(self):
        return len(self.queue) < QUEUE_DEPTH - 1

    # A flit that finds all 16 slots taken, or fewer than two free queue entries, is dropped whole and still
    # counts as received. A token that finds no room is lost without a count.
    def arrive(self, item):
        if item[0] == "flit":
            self.events["flits"] += 1
            if self.fill >= FIFO_BEATS or not self.queue_room():
                self.events["flits_dropped"] += 1
                return False
            self.fill += 4
        elif not self.queue_room():
            return False
        elif item[0] == "skp":
            count = regenerate_count(item[1], self.fill, self.target)
            self.events["skp_added"] += max(0, count - item[1])
            self.events["skp_dropped"] += max(0, item[1] - count)
            item = ("skp", count)
        self.queue.append(item)
        return True

    # one core cycle of the transmit side, returning the item or idle set that it completes or starts
    def transmit(self):
        if self.busy:
            self.busy -= 1
            return None
        if self.queue:
            if self.idle_open:
                return self.close_idle(0)
            item = self.queue.popleft()
            if item[0] == "flit":
                self.fill -= 4
                self.busy = 3
            elif item[0] == "skp":
                self.busy = item[1]
            return item
        self.idle_open += 1
        self.events["skp_added"] += 1
        if self.idle_open == SKP_COUNT_MAX:
            return self.close_idle(1)
        return None

    def close_idle(self, busy):
        item = ("idle", self.idle_open)
        self.idle_open = 0
        self.busy = busy
        return item

    def take_events(self):
        events = self.events
        self.events = Counter()
        return events


# Received items are ("flit", tag), ("align",) or ("skp", count), one wire beat
# every 1 / (1 + ppm) core cycles. SKP words never reach the FIFO but still take
# their beat times. Sent sets opened because no flit was ready are ("idle", count).
# A cycle listed in clears captures the counters with a clear.
def simulate_elastic(items, ppm, target=8, cycles=None, clears=()):
    arrivals = []
    time = 0.0
    beat_time = 1.0 / (1.0 + ppm * 1e-6)
    for item in items:
        if item[0] == "flit":
            beats = 4
        elif item[0] == "align":
            beats = 1
        else:
            beats = item[1] + 1
        time += beats * beat_time
        arrivals.append((time, item))
    if cycles is None:
        cycles = int(time) + 64

    result = ElasticResult()
    fifo = ElasticFifo(target)
    counters = Counters()
    clears = set(clears)
    next_arrival = 0
    for cycle in range(cycles):
        while next_arrival < len(arrivals) and arrivals[next_arrival][0] <= cycle:
            fifo.arrive(arrivals[next_arrival][1])
            next_arrival += 1
        result.fills.append(fifo.fill)

        sent = fifo.transmit()
        if sent is not None:
            result.sent.append(sent)

        events = fifo.take_events()
        result.events.append(events)
        result.totals.update(events)
        counters.cycle(events, capture=cycle in clears, clear=True)
        if cycle in clears:
            result.snapshots.append(counters.snapshot)
    result.counts = counters.counts
    return result
