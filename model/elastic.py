from collections import deque
from dataclasses import dataclass, field

from .lane import KIND_ALIGN, KIND_SKP_END, SKP_COUNT_MAX

FIFO_BEATS = 64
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
    skp_added: int = 0
    skp_dropped: int = 0
    idle_sets: int = 0
    overflow: bool = False


# Received items are ("flit", tag), ("align",) or ("skp", count), one wire beat
# every 1 / (1 + ppm) core cycles. SKP words never reach the FIFO but still take
# their beat times. Sent sets opened because no flit was ready are ("idle", count).
def simulate_elastic(items, ppm, target=8, cycles=None):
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
    queue = deque()
    fill = 0
    next_arrival = 0
    busy = 0
    idle_open = 0
    for cycle in range(cycles):
        while next_arrival < len(arrivals) and arrivals[next_arrival][0] <= cycle:
            item = arrivals[next_arrival][1]
            next_arrival += 1
            if item[0] == "flit":
                fill += 4
            if item[0] == "skp":
                count = regenerate_count(item[1], fill, target)
                result.skp_added += max(0, count - item[1])
                result.skp_dropped += max(0, item[1] - count)
                item = ("skp", count)
            queue.append(item)
        if fill > FIFO_BEATS:
            result.overflow = True
        result.fills.append(fill)

        if busy:
            busy -= 1
            continue

        # transmit boundary
        if queue:
            if idle_open:
                result.sent.append(("idle", idle_open))
                result.idle_sets += 1
                idle_open = 0
                continue
            item = queue.popleft()
            result.sent.append(item)
            if item[0] == "flit":
                fill -= 4
                busy = 3
            elif item[0] == "skp":
                busy = item[1]
        else:
            idle_open += 1
            result.skp_added += 1
            if idle_open == SKP_COUNT_MAX:
                result.sent.append(("idle", idle_open))
                result.idle_sets += 1
                idle_open = 0
                busy = 1
    return result
