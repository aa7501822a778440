#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : writes the testbench cases into tests/cases
# =============================================================================

import random
import sys
from pathlib import Path

import rar_model as model
from rar_model import Settings, echo_word, frame_end, group_end

CASES     = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = "model/gen_cases.py"
LATE_GAP  = 64


def pixel_of(group, partition, slot):
    return group << 4 | partition << 2 | slot


def centre(bin_number):
    return 64 * bin_number + 32


def time_limit(settings, train):
    return min(settings.intervals[train], settings.interval(train))


# =============================================================================
# Echo content
# =============================================================================

def target_echoes(pixel, fine_range, per_train, settings):
    echoes = []
    for train, count in enumerate(per_train):
        time    = fine_range % settings.interval(train)
        echoes += [echo_word(pixel, train, time)] * count
    return echoes


def noise_echo(rng, pixel, settings):
    train = rng.randrange(3)
    return echo_word(pixel, train, rng.randrange(time_limit(settings, train)))


def workload_group(rng, group, settings, per_partition):
    echoes = []
    for partition in range(4):
        for _ in range(per_partition):
            echoes.append(noise_echo(rng, pixel_of(group, partition, rng.randrange(4)), settings))
    rng.shuffle(echoes)
    return echoes


def scene_group(rng, group, settings):
    span   = 4 * min(settings.interval(train) for train in range(3))
    echoes = []
    for low in range(16):
        pixel   = group << 4 | low
        targets = rng.choice((0, 1, 1, 1, 1, 1, 2, 2))
        for _ in range(targets):
            per_train = [rng.randint(8, 12) for _ in range(3)]
            echoes   += target_echoes(pixel, rng.randrange(span), per_train, settings)
        echoes += [noise_echo(rng, pixel, settings) for _ in range(rng.randrange(5))]
    rng.shuffle(echoes)
    return echoes


def short_group(rng, group, settings):
    span   = 4 * min(settings.interval(train) for train in range(3))
    echoes = []
    for low in range(16):
        pixel = group << 4 | low

        # Times stay below a written interval that the core clamps upward,
        # so that the range check gives the same outcome on either value.
        fine_range = rng.randrange(span)
        while any(fine_range % settings.interval(t) >= time_limit(settings, t) for t in range(3)):
            fine_range = rng.randrange(span)
        echoes += target_echoes(pixel, fine_range, (4, 4, 4), settings)
        echoes += [noise_echo(rng, pixel, settings) for _ in range(4)]
    rng.shuffle(echoes)
    return echoes


def split(rng, echoes):
    lanes = ([], [])
    for echo in echoes:
        lanes[rng.randrange(2)].append(echo)
    return lanes


def add_frame(lanes, frame, contents):
    for group, (lane0, lane1) in contents:
        lanes[0].extend(lane0 + [group_end(group)])
        lanes[1].extend(lane1 + [group_end(group)])
    lanes[0].append(frame_end(frame))
    lanes[1].append(frame_end(frame))


def start(frame):
    return [frame_end(frame)], [frame_end(frame)]


# =============================================================================
# Cases
# =============================================================================

def case_workload(intervals, floor, threshold):
    rng      = random.Random(1001 + intervals[0])
    settings = Settings(intervals=intervals, floor=floor, threshold=threshold)
    lanes    = start(0x1F)
    contents = []
    for group in range(100, 104):
        echoes = workload_group(rng, group, settings, 2048)
        half   = len(echoes) // 2
        contents.append((group, (echoes[:half], echoes[half:])))
    add_frame(lanes, 0x20, contents)
    return lanes, settings


def case_frames():
    rng      = random.Random(1002)
    settings = Settings()
    lanes    = start(254)
    add_frame(lanes, 255, [(g, split(rng, scene_group(rng, g, settings))) for g in (16379, 16380, 16382, 16383)])
    add_frame(lanes, 0, [(g, split(rng, scene_group(rng, g, settings))) for g in (0, 1, 2)])
    return lanes, settings


TARGET_SCENES = [
    [(centre(60), (80, 80, 80)), (centre(100), (22, 22, 22))],
    [(centre(100), (50, 50, 50)), (centre(160), (30, 30, 30))],
    [(centre(40), (25, 25, 25)), (centre(41), (40, 40, 40)), (centre(42), (40, 40, 40)),
     (centre(43), (25, 25, 25)), (centre(150), (20, 20, 20))],
    [(81 * 64 - 8, (20, 20, 20)), (81 * 64 + 8, (35, 35, 35))],
    [(64 * 64 - 8, (25, 25, 25)), (64 * 64 + 8, (25, 25, 25))],
    [(centre(120), (25, 25, 25)), (centre(121), (40, 40, 10))],
    [(128 * 64 - 8, (22, 22, 22)), (128 * 64 + 8, (30, 30, 30))],
    [],
    [(centre(70), (300, 300, 300)), (centre(170), (30, 30, 30))],
    [(centre(10), (300, 0, 0))],
    [(centre(1), (60, 60, 60)), (centre(63), (25, 25, 25)), (centre(30), (26, 26, 26)),
     (centre(200), (23, 23, 23))],
    [(centre(90), (30, 30, 30)), (centre(170), (30, 30, 30))],
    [(centre(200), (40, 40, 40))],
    [(centre(0), (30, 30, 30)), (centre(239), (25, 25, 25))],
    [(centre(190), (70, 70, 70)), (centre(30), (21, 21, 21))],
    [(centre(50), (40, 40, 40)), (centre(111), (30, 30, 30)), (centre(220), (25, 25, 25))],
]
TARGET_GROUP = 37

# Three peaks of one quadrant as (offset, echoes per train), listed in the
# order in which the peak picker meets them, and the expected ranges as
# offsets and scores. Bins 1 to 62 come in rising order, then 63, then 0.
# No train reaches bin 240 at the default intervals, so offsets above 47
# move to 47 in the last quadrant.
LAST_BIN     = 239
ORDER_SCENES = {
    "falling": ([(8, (22, 20, 20)), (30, (20, 21, 20)), (63, (20, 20, 20))], (8, 62), (30, 61)),
    "mixed":   ([(5, (20, 21, 20)), (27, (22, 20, 20)), (49, (20, 20, 20))], (27, 62), (5, 61)),
    "tie":     ([(20, (20, 24, 20)), (44, (20, 20, 24)), (0, (24, 20, 20))], (0, 64), (20, 64)),
}
ORDER_KINDS  = ("falling", "mixed", "tie")

# Each order group is three above the one before. The two numbers between
# are skipped, so both lanes enter a group only when the last has closed,
# and the group counts into the other half while the last is read out.
ORDER_GROUPS = range(TARGET_GROUP + 3, TARGET_GROUP + 51, 3)

# One train just under FLOOR 20 and a score above every ordered peak
FLOOR_MISSES = ((19, 23), (12, 27))

# Burst lengths alternate between groups so that the burst counts carry
# bits 5 and 6
BURST_ECHOES   = (40, 72)
PARTNER_ECHOES = 22


def pixel_histogram(pixel, targets, settings):
    echoes = []
    for bin_number, per_train in targets:
        echoes += target_echoes(pixel, centre(bin_number), per_train, settings)
    counts = model.count_group(map(model.decode, echoes), settings, [0] * 4)
    return echoes, counts.get(pixel, model.empty_histogram())


# Aliases of one target must neither change the counts of another nor
# combine into a bin that every train fills, except where a scene places
# them on purpose.
def clean_scene(pixel, targets, settings, placed=None):
    echoes, histogram = pixel_histogram(pixel, targets, settings)
    placed = placed or dict(targets)
    for bin_number in range(model.BINS):
        counts = tuple(histogram[train][bin_number] for train in range(3))
        if bin_number in placed:
            if counts != placed[bin_number]:
                return None
        elif min(counts) >= settings.floor:
            return None
    return echoes


def place(rng, pixel, fixed, wanted, settings):
    while True:
        targets = list(fixed)
        for quadrant, per_train in wanted:
            choices = [64 * quadrant + offset for offset in range(2, 62)
                       if 64 * quadrant + offset <= LAST_BIN
                       and not any(abs(64 * quadrant + offset - b) <= 2 for b, _ in targets)]
            targets.append((rng.choice(choices), per_train))
        echoes = clean_scene(pixel, targets, settings)
        if echoes is not None:
            return targets, echoes


def floor_miss(train, low, others):
    return tuple(low if t == train else others for t in range(3))


# A burst target and a partner two quadrants away on an alias bin of the
# burst's first train, which the other trains complete into the second
# range. A merge lost in the queue of either bin's bank changes the result.
def burst_scene(rng, pixel, quadrant, first_train, length, settings):
    interval = settings.interval(first_train)
    while True:
        targets, _ = place(rng, pixel, [], [(quadrant, (length,) * 3)], settings)
        target   = targets[0][0]
        partner  = [b for b in model.unfold(centre(target) % interval, interval) if b >> 6 == (quadrant + 2) % 4]
        if not partner:
            continue
        others  = [0 if t == first_train else PARTNER_ECHOES for t in range(3)]
        placed  = {target: (length,) * 3,
                   partner[0]: tuple(length if t == first_train else PARTNER_ECHOES for t in range(3))}
        targets = [(target, (length,) * 3), (partner[0], tuple(others))]
        if clean_scene(pixel, targets, settings, placed) is not None:
            return targets


# Scenes of the order groups. Every (partition, slot[0], quadrant) sees each
# ordering once and two floor misses on every train, and the pixels left
# over stay empty. One slot of every partition holds a burst of identical
# echoes instead. Its first train and slot[0] select one count field of the
# bank queues, and over the groups every field is seen in every bank.
def order_groups(settings):
    rng    = random.Random(1009)
    groups = []
    misses = {}
    for index, group in enumerate(ORDER_GROUPS):
        field       = index % 6
        first_train = field % 3
        burst_slot  = field // 3 + 2 * (index // 6 % 2)
        length      = BURST_ECHOES[index % 2]
        bursts      = []
        scenes      = []
        for partition in range(4):
            for slot in range(4):
                pixel = pixel_of(group, partition, slot)
                if slot == burst_slot:
                    quadrant = (partition + index // 6) % 4
                    targets  = burst_scene(rng, pixel, quadrant, first_train, length, settings)
                    bursts.append((pixel, targets[0][0]))
                    scenes.append((pixel, targets, (targets[0][0], 3 * length),
                                   (targets[1][0], length + 2 * PARTNER_ECHOES)))
                    continue

                # Orderings and floor misses rotate over the slots of a slot[0]
                key   = (partition, slot & 1)
                count = misses.get(key, 0)
                if count == 24:
                    scenes.append((pixel, [], None, None))
                    continue
                misses[key] = count + 2
                quadrant    = count // 2 % 4
                base        = 64 * quadrant
                peaks, first, second = ORDER_SCENES[ORDER_KINDS[count // 8 % 3]]
                fixed       = [(min(base + offset, LAST_BIN), per_train) for offset, per_train in peaks]
                wanted      = []
                for number in (count, count + 1):
                    low, others = FLOOR_MISSES[number % 2]
                    wanted.append(((number // 2 + number % 2 * 2) % 4,
                                   floor_miss(number // 2 % 3, low, others)))
                targets, _ = place(rng, pixel, fixed, wanted, settings)
                scenes.append((pixel, targets, (base + first[0], first[1]), (base + second[0], second[1])))
        groups.append((group, first_train, length, bursts, scenes))
    return groups


def order_group_lanes(rng, group, first_train, length, bursts, scenes, settings):
    # Identical echoes, on both lanes and all partitions in turn, arrive while
    # the previous group is read out. The first train fills every bank queue
    # with merges, since no queue drains then.
    burst = []
    for train in (first_train, (first_train + 1) % 3, (first_train + 2) % 3):
        for _ in range(length // 2):
            for pixel, bin_number in bursts:
                burst += target_echoes(pixel, centre(bin_number), [1 if t == train else 0 for t in range(3)],
                                       settings)
    echoes = []
    for pixel, targets, _, _ in scenes:
        if any(pixel == burst_pixel for burst_pixel, _ in bursts):
            targets = targets[1:]
        echoes += pixel_histogram(pixel, targets, settings)[0]
    rng.shuffle(echoes)
    lane0, lane1 = split(rng, echoes)
    return group, (burst + lane0, burst + lane1)


def case_targets():
    rng      = random.Random(1003)
    settings = Settings(floor=20)
    echoes   = []
    for low, scene in enumerate(TARGET_SCENES):
        for fine_range, per_train in scene:
            echoes += target_echoes(TARGET_GROUP << 4 | low, fine_range, per_train, settings)
    rng.shuffle(echoes)
    contents = [(TARGET_GROUP, split(rng, echoes))]

    order_rng = random.Random(1010)
    for group, first_train, length, bursts, scenes in order_groups(settings):
        contents.append(order_group_lanes(order_rng, group, first_train, length, bursts, scenes, settings))

    lanes = start(9)
    add_frame(lanes, 10, contents)
    return lanes, settings


# Equal intervals put the aliases of a target exactly 60 bins apart, so one
# target fills a bin in every quadrant. Each pixel holds a floor miss on
# every train and a target one short of THRESHOLD, and so gives no range.
HIGH_FLOOR     = 232
HIGH_THRESHOLD = 703
HIGH_GROUP     = 70


def case_high_floor():
    rng      = random.Random(1011)
    settings = Settings(intervals=(3840, 3840, 3840), floor=HIGH_FLOOR, threshold=HIGH_THRESHOLD)
    echoes   = []
    for partition in range(4):
        for slot in range(2):
            pixel   = pixel_of(HIGH_GROUP, partition, slot)
            bins    = rng.sample(range(12, 60, 3), 4)
            targets = [(bins[train], floor_miss(train, HIGH_FLOOR - 1, HIGH_FLOOR + 4)) for train in range(3)]
            targets.append((bins[3], (HIGH_FLOOR, HIGH_FLOOR, HIGH_THRESHOLD - 1 - 2 * HIGH_FLOOR)))
            echoes += pixel_histogram(pixel, targets, settings)[0]
    rng.shuffle(echoes)
    lanes = start(30)
    add_frame(lanes, 31, [(HIGH_GROUP, split(rng, echoes))])
    return lanes, settings


# Intervals one fine unit above a bin edge (3841, 3937 = 61 bins and 33,
# 4033) put the candidates k = 0 to 2 of two echoes 63 fine units apart
# into different bins, while candidate 3 of both lands in one bin of the
# fourth quadrant. 128 echoes at each time give a count of 255 there and
# 128 in every other bin, so only quadrant 3 can set the saturated flag of
# slots 1 and 3.
SATURATION_GROUP   = 90
SATURATION_ECHOES  = 128
SATURATION_SETTING = Settings(intervals=(3841, 3937, 4033))


# Slot 0 holds two peaks in quadrant 3, the weaker one the second range,
# and slot 2 a peak at the second bin of quadrant 3, which is inserted while
# the first pair's selection still reads its quadrant 3 candidates.
HANDOFF_SCENES = {0: [(200, (40, 40, 40)), (230, (25, 25, 25))], 2: [(193, (30, 30, 30))]}


def case_saturation():
    rng      = random.Random(1012)
    settings = SATURATION_SETTING
    echoes   = []
    for partition in range(4):
        for slot, targets in HANDOFF_SCENES.items():
            scene = clean_scene(pixel_of(SATURATION_GROUP, partition, slot), targets, settings)
            if scene is None:
                sys.exit(f"saturation: scene of slot {slot} is not clean")
            echoes += scene
        for slot in (1, 3):
            pixel    = pixel_of(SATURATION_GROUP, partition, slot)
            train    = (slot + partition) % 3
            interval = settings.interval(train)
            top_bin  = 200 + 9 * slot + 2 * partition
            for offset in (0, 63):
                time    = 64 * top_bin + offset - 3 * interval
                echoes += [echo_word(pixel, train, time)] * SATURATION_ECHOES
    counts = model.count_group(map(model.decode, echoes), settings, [0] * 4)
    for pixel, histogram in counts.items():
        full   = [b for t in range(3) for b in range(model.BINS) if histogram[t][b] >= model.COUNT_LIMIT]
        wanted = [b for b in full if b >> 6 == 3][:1] if pixel & 1 else []
        if full != wanted or len(full) != (pixel & 1):
            sys.exit(f"saturation: pixel {pixel} reaches the limit in bins {full}")
    rng.shuffle(echoes)
    lanes = start(40)
    add_frame(lanes, 41, [(SATURATION_GROUP, split(rng, echoes))])
    return lanes, settings


def case_sparse():
    rng      = random.Random(1004)
    settings = Settings()
    lanes    = start(20)
    contents = [(20, split(rng, scene_group(rng, 20, settings)))]
    contents += [(g, (scene_group(rng, g, settings), [])) for g in (21, 22)]
    add_frame(lanes, 21, contents)
    return lanes, settings


def case_idle_order():
    rng      = random.Random(1005)
    settings = Settings()
    lanes    = start(4)

    # Lane 0 sends no end-of-group marker for group 0, so that its first
    # word after the frame marker is of group 1.
    group0 = scene_group(rng, 0, settings)
    group1 = split(rng, scene_group(rng, 1, settings))
    lanes[0].extend(group1[0] + [group_end(1), frame_end(5)])
    lanes[1].extend(group0 + [group_end(0)] + group1[1] + [group_end(1), frame_end(5)])

    add_frame(lanes, 6, [(2, (scene_group(rng, 2, settings), [])), (3, split(rng, scene_group(rng, 3, settings)))])
    return lanes, settings


def case_drops():
    rng      = random.Random(1006)
    settings = Settings()
    groups   = (40, 41, 42, 43)
    content  = {g: scene_group(rng, g, settings) for g in groups}

    # Out-of-range times on every train and partition, the last partition past saturation
    for partition in range(4):
        count = 90 if partition == 3 else 2 + partition
        for train in range(3):
            limit = settings.interval(train)
            times = [limit, 4095] + [rng.randrange(limit, 4096) for _ in range(count - 2)] + [limit - 1]
            for time in times:
                group = rng.choice(groups)
                content[group].append(echo_word(pixel_of(group, partition, rng.randrange(4)), train, time))
    for group in groups:
        rng.shuffle(content[group])

    lanes = start(99)
    add_frame(lanes, 100, [(g, split(rng, content[g])) for g in groups])

    # Late echoes of group h go in after the lane's first word of group h+2
    for lane, late_group in ((0, 40), (1, 41)):
        words = lanes[lane]
        first = next(i for i, w in enumerate(words) if model.decode(w).group == late_group + 2)
        for number in range(6):
            train = number % 3
            time  = 4095 if number == 5 else rng.randrange(settings.interval(train))
            pixel = pixel_of(late_group, number % 4, rng.randrange(4))
            words.insert(first + 8 + 5 * number, echo_word(pixel, train, time))
    return lanes, settings


def case_short(defaults):
    rng   = random.Random(1007)
    short = Settings(intervals=(3600, 3800, 4095), floor=1, threshold=3, alias_width=1)
    lanes = start(0x40)
    add_frame(lanes, 0x41, [(g, split(rng, short_group(rng, g, short))) for g in (2, 3)])
    return lanes, Settings() if defaults else short


def case_slip():
    rng      = random.Random(1008)
    settings = Settings()

    def groups(numbers):
        return [(g, split(rng, scene_group(rng, g, settings))) for g in numbers]

    # Lane 1 holds back its frame marker when the core is reset
    before = start(254)
    add_frame(before, 255, groups((8, 9)))
    held = before[1].pop()

    after = ([], [held])
    add_frame(after, 0, groups((10, 11)))
    add_frame(after, 1, groups((12, 13)))
    return (before, settings), (after, settings)


# Lane 1 loses frame 51 and carries only frame 52, so both lanes deliver
# their end-of-frame markers in the active state with different numbers.
# Lane 0 is behind and discards its own copy of frame 52. The case gives one
# frame slip, the results of group 60 from lane 0 and those of group 61 from
# lane 1.
def case_flag_slip():
    rng          = random.Random(1013)
    settings     = Settings()
    lane0, lane1 = start(50)
    lane0       += short_group(rng, 60, settings) + [group_end(60), frame_end(51)]
    for lane in (lane0, lane1):
        lane += short_group(rng, 61, settings) + [group_end(61), frame_end(52)]
    return (lane0, lane1), settings


# Out-of-range times in partitions 0 and 2 alone, so that only their
# RANGE_DROPS move
FLAG_RANGE_DROPS = {0: 3, 2: 5}


def case_flag_range():
    rng      = random.Random(1014)
    settings = Settings()
    echoes   = short_group(rng, 62, settings)
    for partition, count in FLAG_RANGE_DROPS.items():
        for number in range(count):
            train   = number % 3
            time    = 4095 if number == 0 else rng.randrange(settings.interval(train), 4096)
            echoes += [echo_word(pixel_of(62, partition, rng.randrange(4)), train, time)]
    rng.shuffle(echoes)
    lanes = start(52)
    add_frame(lanes, 53, [(62, split(rng, echoes))])
    return lanes, settings


# Frames of three groups from an even number, with the end-of-group markers
# alone or, in every second frame, up to three echoes of the first group in
# each partition. Each close then reaches a partition's readout while the
# half before it waits, so the results show whether a partition keeps group
# order.
ORDER_FIRST_GROUP = 5894
ORDER_FRAMES      = 10


def case_group_order():
    rng      = random.Random(1015)
    settings = Settings()
    lanes    = start(70)
    for frame in range(ORDER_FRAMES):
        group  = ORDER_FIRST_GROUP + 4 * frame
        most   = 3 if frame % 2 else 0
        echoes = [noise_echo(rng, pixel_of(group, partition, rng.randrange(4)), settings)
                  for partition in range(4) for _ in range(rng.randint(0, most))]
        add_frame(lanes, 71 + frame, [(group, split(rng, echoes)), (group + 1, ([], [])), (group + 2, ([], []))])
    return lanes, settings


# =============================================================================
# Checks and files
# =============================================================================

def check_late_echoes(name, lane_number, words):
    highest = -1
    shown   = []
    for index, word in enumerate(map(model.decode, words)):
        if word.kind == "frame":
            highest = -1
            shown   = []
            continue

        # A late echo must find its group closed under any lane timing
        if word.kind == "echo" and word.group < highest:
            passed = min(at for at, group, kind in shown
                         if group > word.group or (group == word.group and kind == "group"))
            if highest < word.group + 2 or index - passed < LATE_GAP:
                sys.exit(f"{name}: late echo at word {index} of lane {lane_number} may find its group open")

        shown.append((index, word.group, word.kind))
        highest = max(highest, word.group)


def hex_lines(name, suffix, words, digits):
    lines = [f"// {name}.{suffix} : written by {GENERATOR}"]
    lines += [f"{word:0{digits}x}" for word in words]
    return "\n".join(lines) + "\n"


def case_files(name, lanes, settings):
    for lane_number, words in enumerate(lanes):
        check_late_echoes(name, lane_number, words)

    outcome = model.run(lanes[0], lanes[1], settings)
    results = [word for partition in outcome.results for word in partition]
    echoes  = sum(model.decode(w).kind == "echo" for lane in lanes for w in lane)
    config  = [len(lanes[0]), len(lanes[1]), len(results),
               *settings.intervals, settings.floor, settings.threshold, settings.alias_width,
               outcome.late_drops, outcome.frame_slips, *outcome.range_drops, echoes]

    print(f"{name:14} words {len(lanes[0]):6} {len(lanes[1]):6}  echoes {echoes:6}  results {len(results):3}"
          f"  late {outcome.late_drops:3}  slips {outcome.frame_slips}"
          f"  range {' '.join(f'{d:3}' for d in outcome.range_drops)}")
    return {
        f"{name}.cfg.hex":    hex_lines(name, "cfg.hex", config, 8),
        f"{name}.lane0.hex":  hex_lines(name, "lane0.hex", lanes[0], 8),
        f"{name}.lane1.hex":  hex_lines(name, "lane1.hex", lanes[1], 8),
        f"{name}.result.hex": hex_lines(name, "result.hex", results, 16),
    }


def all_cases():
    slip_pre, slip_post = case_slip()
    yield "workload",      *case_workload((3840, 3936, 4032), floor=3, threshold=11)
    yield "workload58",    *case_workload((3712, 3712, 3712), floor=3, threshold=13)
    yield "frames",        *case_frames()
    yield "targets",       *case_targets()
    yield "high_floor",    *case_high_floor()
    yield "saturation",    *case_saturation()
    yield "sparse",        *case_sparse()
    yield "idle_order",    *case_idle_order()
    yield "drops",         *case_drops()
    yield "short",         *case_short(defaults=False)
    yield "short_default", *case_short(defaults=True)
    yield "slip_pre",      *slip_pre
    yield "slip_post",     *slip_post
    yield "flag_slip",     *case_flag_slip()
    yield "flag_range",    *case_flag_range()
    yield "group_order",   *case_group_order()


def main(arguments):
    check = "--check" in arguments
    files = {}
    for name, lanes, settings in all_cases():
        files.update(case_files(name, lanes, settings))

    if check:
        stale = [f for f, text in files.items() if not (CASES / f).exists() or (CASES / f).read_text() != text]
        for file_name in stale:
            print(f"stale or missing: tests/cases/{file_name}")
        return 1 if stale else 0

    CASES.mkdir(parents=True, exist_ok=True)
    for file_name, text in files.items():
        (CASES / file_name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
