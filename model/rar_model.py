#!/usr/bin/env python3
# =============================================================================
# rar_model.py : result-level reference model of the resolver
# =============================================================================

import sys
from dataclasses import dataclass, field
from pathlib import Path

BINS             = 256
TRAINS           = 3
PARTITIONS       = 4
SLOTS            = 4
COUNT_LIMIT      = 255
COUNTER_LIMIT    = 255
MINIMUM_INTERVAL = 3712
MARKER_TRAIN     = 3

# Register bits
STATUS_DROPPED       = 1 << 6
TRACKER_STATES       = {"resync": 0x01, "idle": 0x02, "active": 0x04}
TRACKER_LATE_DROPPED = 1 << 3
TRACKER_SLIPPED      = 1 << 4


# =============================================================================
# Settings
# =============================================================================

@dataclass(frozen=True)
class Settings:
    intervals:   tuple = (3840, 3936, 4032)
    floor:       int   = 4
    threshold:   int   = 24
    alias_width: int   = 2

    def interval(self, train):
        # The core clamps a short interval, so the range check, the unfold
        # and the alias rule all use the clamped value.
        return max(self.intervals[train] & 0xFFF, MINIMUM_INTERVAL)


# =============================================================================
# Lane words
# =============================================================================

@dataclass(frozen=True)
class Word:
    kind:  str
    group: int
    pixel: int
    train: int
    time:  int
    frame: int


def echo_word(pixel, train, time):
    return pixel << 14 | train << 12 | time


def group_end(group):
    return group << 18 | MARKER_TRAIN << 12


def frame_end(frame):
    return MARKER_TRAIN << 12 | 1 << 11 | frame & 0xFF


def decode(word):
    train = word >> 12 & 3
    if train != MARKER_TRAIN:
        kind = "echo"
    elif word >> 11 & 1:
        kind = "frame"
    else:
        kind = "group"
    return Word(kind, word >> 18 & 0x3FFF, word >> 14 & 0x3FFFF, train, word & 0xFFF, word & 0xFF)


# =============================================================================
# Group tracker
# =============================================================================

class Tracker:

    def __init__(self):
        self.state       = "resync"
        self.frames      = [None, None]
        self.done        = [False, False]
        self.reach       = [0, 0]
        self.base        = 0
        self.open        = {}
        self.closed      = []
        self.late_drops  = 0
        self.frame_slips = 0

    # One cycle, lane 0 first
    def cycle(self, heads):
        taken = [False, False]
        for lane in (0, 1):
            if heads[lane] is not None:
                taken[lane] = self.offer(lane, heads[lane], heads)
            self.settle(heads, taken)
        return taken

    def offer(self, lane, word, heads):
        if self.state == "resync":
            return self.discard(lane, word)
        if self.state == "idle":
            if word.kind == "frame":
                return True
            other = heads[1 - lane]
            if other is None or other.kind == "frame":
                return False
            self.state = "active"
            self.base  = min(word.group, other.group)
        return self.accept(lane, word)

    # Resynchronizing state
    def discard(self, lane, word):
        if self.frames[lane] is not None:
            return False
        if word.kind == "frame":
            self.frames[lane] = word.frame
        return True

    # Active state
    def accept(self, lane, word):
        if self.done[lane]:
            return False
        if word.kind == "frame":
            self.done[lane]   = True
            self.frames[lane] = word.frame
            return True

        group = word.group
        if group < self.base:
            if word.kind == "echo":
                self.late_drops = min(self.late_drops + 1, COUNTER_LIMIT)
            return True
        if group > self.base + 1:
            return False

        self.open.setdefault(group, [])
        if word.kind == "echo":
            self.open[group].append(word)
            self.reach[lane] = max(self.reach[lane], group)
        else:
            self.reach[lane] = max(self.reach[lane], group + 1)
        return True

    # Lowest group that a lane has not passed
    def position(self, lane, heads, taken):
        head = heads[lane]
        if head is None or taken[lane] or head.kind == "frame":
            return self.reach[lane]
        return max(self.reach[lane], head.group)

    def settle(self, heads, taken):
        if self.state == "resync" and None not in self.frames:
            self.compare_frames()
        if self.state != "active":
            return

        while True:
            lanes     = [lane for lane in (0, 1) if not self.done[lane]]
            positions = [self.position(lane, heads, taken) for lane in lanes]
            if not all(position > self.base for position in positions):
                break

            # A group number that no word named is passed over once every
            # lane has moved beyond it, so that the base never waits on it.
            if self.base not in self.open:
                following = positions + list(self.open)
                if not following:
                    break
                self.base = min(following)
                continue

            self.closed.append((self.base, self.open.pop(self.base)))
            if self.base + 1 in self.open or not positions:
                self.base += 1
            else:
                self.base = min(positions)

        if all(self.done) and not self.open:
            self.compare_frames()

    def compare_frames(self):
        first, second = self.frames
        if first == second:
            self.state  = "idle"
            self.frames = [None, None]
            self.done   = [False, False]
            self.reach  = [0, 0]
            return

        # The lane behind by a modulo-256 distance of 1 to 127 discards a
        # frame. A distance of exactly 128 is taken as lane 1 behind.
        behind = 0 if 1 <= (second - first) % 256 <= 127 else 1
        self.frames[behind] = None
        self.frame_slips    = min(self.frame_slips + 1, COUNTER_LIMIT)
        self.state          = "resync"
        self.done           = [False, False]
        self.reach          = [0, 0]


class StallError(Exception):
    pass


# Both lanes present a word in every cycle unless presents() says otherwise
def track(lane0, lane1, presents=None):
    words   = [[decode(word) for word in lane0], [decode(word) for word in lane1]]
    index   = [0, 0]
    tracker = Tracker()

    while True:
        pending = [index[lane] < len(words[lane]) for lane in (0, 1)]
        if not any(pending):
            return tracker
        shown = [pending[lane] and (presents is None or presents(lane)) for lane in (0, 1)]
        heads = [words[lane][index[lane]] if shown[lane] else None for lane in (0, 1)]
        taken = tracker.cycle(heads)
        if shown == pending and not any(taken):
            raise StallError(f"no lane moves at words {index[0]} and {index[1]}")
        for lane in (0, 1):
            index[lane] += taken[lane]


# =============================================================================
# Counting
# =============================================================================

def unfold(time, interval):
    return [(time + k * interval) >> 6 & 0xFF for k in range(4)]


def empty_histogram():
    return [[0] * BINS for _ in range(TRAINS)]


def count_group(echoes, settings, range_drops):
    histograms = {}
    for echo in echoes:
        interval = settings.interval(echo.train)
        if echo.time >= interval:
            partition              = echo.pixel >> 2 & 3
            range_drops[partition] = min(range_drops[partition] + 1, COUNTER_LIMIT)
            continue
        counts = histograms.setdefault(echo.pixel, empty_histogram())[echo.train]
        for bin_number in unfold(echo.time, interval):
            counts[bin_number] = min(counts[bin_number] + 1, COUNT_LIMIT)
    return histograms


# =============================================================================
# Peak rule
# =============================================================================

@dataclass(frozen=True)
class Peak:
    bin:   int
    score: int


def is_alias(candidate, first, settings):
    distance = 64 * abs(candidate - first)
    window   = 64 * (settings.alias_width & 3)
    for multiple in (1, 2, 3):
        if all(abs(distance - multiple * settings.interval(train)) <= window for train in range(TRAINS)):
            return True
    return False


def pick(histogram, settings):
    score = [sum(histogram[train][b] for train in range(TRAINS)) for b in range(BINS)]

    def qualifies(b):
        if not 0 <= b < BINS:
            return False
        floor_met = all(histogram[train][b] >= (settings.floor & 0xFF) for train in range(TRAINS))
        return floor_met and score[b] >= (settings.threshold & 0x3FF)

    # Peaks, a plateau giving its lowest bin
    peaks = [b for b in range(BINS)
             if qualifies(b)
             and not (qualifies(b - 1) and score[b - 1] >= score[b])
             and not (qualifies(b + 1) and score[b + 1] > score[b])]

    # Two candidates per quadrant
    order      = lambda b: (-score[b], b)
    candidates = []
    for quadrant in range(4):
        candidates += sorted((b for b in peaks if b >> 6 == quadrant), key=order)[:2]
    candidates.sort(key=order)

    if not candidates:
        return None, None
    first  = candidates[0]
    others = [b for b in candidates[1:] if not is_alias(b, first, settings)]
    second = others[0] if others else None
    return Peak(first, score[first]), (Peak(second, score[second]) if second is not None else None)


def result_word(pixel, histogram, settings):
    if histogram is None:
        histogram = empty_histogram()
    first, second = pick(histogram, settings)
    saturated     = any(COUNT_LIMIT in counts for counts in histogram)

    word = pixel << 46 | saturated << 38
    if second is not None:
        word |= 1 << 37 | second.bin << 29 | second.score << 19
    if first is not None:
        word |= 1 << 18 | first.bin << 10 | first.score
    return word


def decode_result(word):
    return {
        "pixel":     word >> 46 & 0x3FFFF,
        "saturated": word >> 38 & 1,
        "valid1":    word >> 37 & 1,
        "range1":    word >> 29 & 0xFF,
        "score1":    word >> 19 & 0x3FF,
        "valid0":    word >> 18 & 1,
        "range0":    word >> 10 & 0xFF,
        "score0":    word & 0x3FF,
    }


# =============================================================================
# Register flags
# =============================================================================

# A flag is set while its counter is not zero. The counters saturate, so a
# flag stays set from the first count until rst_n clears both.
def status_flags(range_drops):
    return STATUS_DROPPED if range_drops else 0


def tracker_register(state, late_drops, frame_slips):
    value = TRACKER_STATES[state]
    if late_drops:
        value |= TRACKER_LATE_DROPPED
    if frame_slips:
        value |= TRACKER_SLIPPED
    return value


# =============================================================================
# Block
# =============================================================================

@dataclass
class Outcome:
    results:     list = field(default_factory=lambda: [[] for _ in range(PARTITIONS)])
    range_drops: list = field(default_factory=lambda: [0] * PARTITIONS)
    late_drops:  int  = 0
    frame_slips: int  = 0
    groups:      list = field(default_factory=list)
    state:       str  = "resync"

    def status_flags(self, partition):
        return status_flags(self.range_drops[partition])

    def tracker_register(self):
        return tracker_register(self.state, self.late_drops, self.frame_slips)


def run(lane0, lane1, settings, presents=None):
    tracker = track(lane0, lane1, presents)
    outcome = Outcome(late_drops=tracker.late_drops, frame_slips=tracker.frame_slips, state=tracker.state)

    for group, echoes in tracker.closed:
        histograms = count_group(echoes, settings, outcome.range_drops)
        outcome.groups.append(group)
        for partition in range(PARTITIONS):
            for slot in range(SLOTS):
                pixel = group << 4 | partition << 2 | slot
                outcome.results[partition].append(result_word(pixel, histograms.get(pixel), settings))

    # Echoes of groups still open have reached their partitions too
    for echoes in tracker.open.values():
        count_group(echoes, settings, outcome.range_drops)
    return outcome


# =============================================================================
# Case files
# =============================================================================

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def check_case(stem):
    config = read_hex(f"{stem}.cfg.hex")
    lane0  = read_hex(f"{stem}.lane0.hex")
    lane1  = read_hex(f"{stem}.lane1.hex")
    wanted = read_hex(f"{stem}.result.hex")

    settings = Settings(tuple(config[3:6]), config[6], config[7], config[8])
    outcome  = run(lane0, lane1, settings)
    results  = [word for partition in outcome.results for word in partition]
    counters = [outcome.late_drops, outcome.frame_slips, *outcome.range_drops]

    faults = []
    if [len(lane0), len(lane1), len(results)] != config[0:3]:
        faults.append("word counts differ from the configuration")
    if counters != config[9:15]:
        faults.append(f"counters {counters} against {config[9:15]}")
    if results != wanted:
        faults.append("result words differ")
    return faults


def main(stems):
    if not stems:
        print("usage: rar_model.py tests/cases/NAME ...", file=sys.stderr)
        return 2
    failed = 0
    for stem in stems:
        faults = check_case(stem)
        print(f"{Path(stem).name:14} {'FAIL ' + '; '.join(faults) if faults else 'pass'}")
        failed += bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
