#!/usr/bin/env python3
"""Writes the bench's test cases into tests/cases."""

import math
import os
import random
import statistics
import sys
from dataclasses import dataclass, field, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hexfiles
from icp_model import (BUCKET_SIZE, COORD_MAX, COORD_MIN, DISTANCE_MAX, INTERNAL_NODES,
                       LEAF_DEPTH, MAP_BEATS, ONE, PACKET_BEATS, PAIRS, SQUARER_LIMIT, SUM_MAX,
                       SUM_MIN, Config, Sums, Surfel, add_point, inside_box, map_beats,
                       node_depth, point_word, rotate, run_scan, search, segment_bytes,
                       transform)
from map_builder import (LEVEL, TILTED, MapFrame, Target, build_tree, scene_a, scene_b,
                         scene_c, unit_normal)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# Configurations

def pose(frame, yaw, pitch=0.0, roll=0.0, offset=(0, 0, 0)):
    """Rotation codes and translation of a sensor placed in the street, seen from the map."""
    sensor = MapFrame(yaw, pitch, roll).rows
    rows = [[sum(frame.rows[r][k] * sensor[k][c] for k in range(3)) for c in range(3)]
            for r in range(3)]
    return tuple(round(ONE * value) for row in rows for value in row), frame.point(offset)


def huber_table(knee):
    return tuple(min(0xFFFF, round(0xFFFF * knee / (index + 0.5))) for index in range(32))


def cauchy_table(width):
    return tuple(round(0xFFFF / (1 + ((index + 0.5) / width) ** 2)) for index in range(32))


# Sensor positions in the street
SENSOR_A = (350, -220, 180)
SENSOR_B = (1500, -800, 120)


def config_a(frame=TILTED):
    rotation, translation = pose(frame, 5.0, offset=SENSOR_A)
    return Config(tag=0xA, rotation=rotation, translation=translation,
                  box_min=(-21000,) * 3, box_max=(21000,) * 3, gate=500 * 500,
                  weight_shift=4, weight_table=huber_table(2.0))


def config_b(frame=TILTED):
    rotation, translation = pose(frame, -12.0, 2.0, -1.5, offset=SENSOR_B)
    return Config(tag=0xB, rotation=rotation, translation=translation,
                  box_min=(-22000, -22000, -20000), box_max=(22000, 22000, 20000),
                  gate=400 * 400, weight_shift=3, weight_table=cauchy_table(8.0))


CONFIG_A = config_a()
CONFIG_B = config_b()

# The overflow run has the wide gate of a first iteration. The clamp and
# saturation runs open the gate to its largest code and the box to the whole
# coordinate range. The saturation run also takes a weight shift that keeps
# every residual on the first table entry, and its sensor is aligned with the
# map, so that points reach the corners of the range. Its translation carries
# points past the edge at the top of x and the bottom of y.
CONFIG_OVERFLOW = replace(CONFIG_A, gate=2000 * 2000)
CONFIG_CLAMP = replace(CONFIG_A, gate=DISTANCE_MAX, box_min=(COORD_MIN,) * 3,
                       box_max=(COORD_MAX,) * 3)
CONFIG_SATURATE = replace(CONFIG_A, rotation=(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE),
                          translation=(6000, -6000, 0), gate=DISTANCE_MAX, weight_shift=18,
                          box_min=(COORD_MIN,) * 3, box_max=(COORD_MAX,) * 3)
# The saturation run's clamp flag scans use the same pose and weights under their own tag, with
# a box that drops the top of z, so that one scan can have all its points dropped.
FLAG_BOX_TOP = 400000
CONFIG_FLAG = replace(CONFIG_SATURATE, tag=0xB, box_max=(COORD_MAX, COORD_MAX, FLAG_BOX_TOP))


# Placing points

def to_sensor(config, spot):
    """Nearest sensor point whose transform lands on a spot of the map."""
    rotation = [value / ONE for value in config.rotation]
    shifted = [w - t for w, t in zip(spot, config.translation)]
    sensor = [sum(rotation[3 * row + column] * shifted[row] for row in range(3))
              for column in range(3)]
    return tuple(min(COORD_MAX, max(COORD_MIN, round(value))) for value in sensor)


def place_exactly(config, spot, axis):
    """Sensor point whose transform hits a spot exactly on one axis, or None."""
    base = to_sensor(config, spot)
    best = None
    for dx in range(-2, 3):
        for dy in range(-2, 3):
            for dz in range(-2, 3):
                sensor = (base[0] + dx, base[1] + dy, base[2] + dz)
                moved = transform(config, sensor)
                if moved[axis] != spot[axis]:
                    continue
                miss = sum((m - w) ** 2 for m, w in zip(moved, spot))
                if best is None or miss < best[0]:
                    best = (miss, sensor)
    return None if best is None else best[1]


def street_scan(rng, scene, config, sensor, count, drop_share=0.1):
    """One lidar sweep around the sensor, in azimuth order."""
    kinds = ["ground"] * 58 + ["wall"] * 30 + ["pole"] * 8 + ["sign"] * 4
    points = []
    for _ in range(count):
        if rng.random() < drop_share:
            spot = outside_box(rng, scene, config)
        else:
            spot = scene.sample(rng, rng.choice(kinds), sensor, 19000)
        points.append(to_sensor(config, spot))
    points.sort(key=lambda point: math.atan2(point[1], point[0]))
    return points


def outside_box(rng, scene, config):
    """A far return that the box test drops."""
    while True:
        angle = rng.uniform(0, 2 * math.pi)
        reach = rng.uniform(30000, 60000)
        spot = scene.frame.rotate((reach * math.cos(angle), reach * math.sin(angle),
                                    rng.uniform(0, 6000)))
        if not all(low <= value <= high
                   for low, value, high in zip(config.box_min, spot, config.box_max)):
            return spot


# Cases

# Configuration and map of every scan, by run
SCAN_PLAN = {
    "workload": [("cfgA", "mapA")] * 4 + [("cfgA", "mapC")] * 4,
    "stalls": [("cfgA", "mapA")] * 3,
    "core_reset": [("cfgA", "mapA")] * 3 + [("cfgB", "mapA")],
    "ring_reset": [("cfgA", "mapA")] + [("cfgB", "mapA")] * 2,
    "saturate": [("cfgA", "mapA")] * 2 + [("cfgB", "mapA")] * 7,
    "overflow": [("cfgA", "mapA")] * 2,
    "reload": [("cfgA", "mapA")] * 2 + [("cfgB", "mapB")],
    "empty_scans": [("cfgA", "mapA")] * 6,
    "clamp": [("cfgA", "mapA")] * 7,
    "conflicts": [("cfgA", "mapA")] * 65,
    "ring_ops": [("cfgA", "mapA")] + [("cfgB", "mapA")] * 2,
    "map_errors": [("cfgA", "mapA")],
}


@dataclass
class Scan:
    points: list
    config: str
    map: str


@dataclass
class Case:
    name: str
    configs: dict
    maps: dict
    scans: list = field(default_factory=list)
    # Maps with a misplaced TLAST: beats and the beat that carries TLAST
    broken_maps: dict = field(default_factory=dict)
    # Figures that show the case does its job: (description, test on the figures)
    expect: list = field(default_factory=list)
    # Configuration whose copy waits for the end of scan 0
    copy_probe: str = None


SCENES = {"mapA": scene_a, "mapB": scene_b, "mapC": scene_c}


def scene_maps():
    return {name: build_tree(scene().surfels()) for name, scene in SCENES.items()}


def street_case(name, seed, maps, plan):
    """Ordinary street scans, one for each (points, configuration, map) entry of the plan."""
    rng = random.Random(seed)
    scenes = {name: scene() for name, scene in SCENES.items()}
    configs = {"cfgA": (CONFIG_A, SENSOR_A), "cfgB": (CONFIG_B, SENSOR_B)}
    case = Case(name, {}, {})
    for count, config_name, map_name in plan:
        config, sensor = configs[config_name]
        case.configs[config_name] = config
        case.maps[map_name] = maps[map_name]
        points = street_scan(rng, scenes[map_name], config, sensor, count)
        case.scans.append(Scan(points, config_name, map_name))
    case.expect = [
        ("drops near 10 %", lambda figure: 0.06 <= figure["drops"] / figure["points"] <= 0.14),
        ("most kept points match", lambda figure: figure["matches"] >= 0.85 * figure["kept"]),
    ]
    return case


# Configuration fields in the order the pipeline uses them
PIPELINE_FIELDS = [("rotation",), ("translation",), ("box_min", "box_max"), ("gate",),
                   ("weight_shift", "weight_table")]


def late_copies(early, late):
    """What a point would use if a copy landed at each depth of the pipeline while it passed."""
    return [replace(early, **{name: getattr(late, name)
                              for group in PIPELINE_FIELDS[depth:] for name in group})
            for depth in range(len(PIPELINE_FIELDS))]


def late_copy_sums(case, late):
    """Sums of scan 0 with its TLAST point under each late copy."""
    scan = case.scans[0]
    early = case.configs[scan.config]
    tree = case.maps[scan.map]
    results = []
    for mixed in late_copies(early, late):
        sums = Sums()
        for point in scan.points[:-1]:
            add_point(sums, early, tree, point)
        add_point(sums, mixed, tree, scan.points[-1])
        results.append(sums.values())
    return results


def copy_probe(case, candidates, late_name):
    """A matched point whose sums change under every late copy of another configuration."""
    early = case.configs[case.scans[0].config]
    tree = case.maps[case.scans[0].map]

    def alone(config, point):
        sums = Sums()
        add_point(sums, config, tree, point)
        return sums

    for point in reversed(candidates):
        own = alone(early, point)
        if own.matches and all(alone(mixed, point).values() != own.values()
                               for mixed in late_copies(early, case.configs[late_name])):
            return point
    raise RuntimeError(f"{case.name}: no point shows a late copy of {late_name}")


def workload(maps):
    case = street_case("workload", 1, maps,
                       [(400, "cfgA", "mapA")] * 4 + [(400, "cfgA", "mapC")] * 4)
    case.expect.append(("lane slots well under 48", lambda figure: figure["slots_mean"] <= 38))
    case.expect.append(("lane slots well under 48 on each scene",
                        lambda figure: max(figure["scene_slots"].values()) <= 38))
    case.expect.append(("2,000 different split and surfel differences on every axis",
                        lambda figure: min(figure["differences"]) >= 2000))
    return case


def difference_counts(case):
    """Different magnitudes below 4,096 that the squarers see, for splits and surfels by axis."""
    seen = [set() for _ in range(6)]
    for scan in case.scans:
        config = case.configs[scan.config]
        for point in scan.points:
            moved = transform(config, point)
            if not inside_box(config, moved):
                continue
            trace = []
            search(case.maps[scan.map], moved, config.gate, trace)
            for kind, index, value in trace:
                if kind == "split":
                    seen[node_depth(index) % 3].add(abs(value))
                else:
                    for axis in range(3):
                        seen[3 + axis].add(abs(value[axis]))
    return [len({value for value in values if value <= SQUARER_LIMIT}) for values in seen]


def level_frame_slots(scene_name):
    """Workload estimate for one scene with the map built in a level frame."""
    scene = SCENES[scene_name]()
    scene.frame = LEVEL
    scene.targets = []
    tree = build_tree(scene.surfels())
    config = config_a(LEVEL)
    rng = random.Random(1)
    slots = []
    for _ in range(4):
        for point in street_scan(rng, scene, config, SENSOR_A, 400):
            moved = transform(config, point)
            if inside_box(config, moved):
                slots.append(search(tree, moved, config.gate).lane_slots)
    return statistics.mean(slots)


def empty_scans(maps):
    rng = random.Random(8)
    scene = scene_a()

    def kept(count):
        return [to_sensor(CONFIG_A, scene.sample(rng, "ground", SENSOR_A, 15000))
                for _ in range(count)]

    def dropped(count):
        return [to_sensor(CONFIG_A, outside_box(rng, scene, CONFIG_A)) for _ in range(count)]

    case = Case("empty_scans", {"cfgA": CONFIG_A}, {"mapA": maps["mapA"]})
    scans = [kept(40), dropped(40) + kept(40), dropped(1), kept(40) + dropped(1), kept(40)]
    case.scans = [Scan(points, "cfgA", "mapA") for points in scans]
    case.expect = [
        ("scan 2 is one dropped point",
         lambda figure: figure["scan_points"][2] == 1 == figure["scan_drops"][2]),
        ("scans 0 and 4 keep every point",
         lambda figure: figure["scan_drops"][0] == 0 == figure["scan_drops"][4]),
        ("scan 1 opens with 40 drops", lambda figure: figure["scan_drops"][1] == 40),
        ("scan 3 ends on its only drop", lambda figure: figure["scan_drops"][3] == 1),
    ]
    case.scans.append(Scan(drop_bound_scan(rng, scene, DROP_BOUND_GROUPS), "cfgA", "mapA"))
    case.expect += drop_bound_checks(len(scans))
    return case


# Drop bound
#
# Every point takes three transform cycles, kept or dropped, so four lanes get
# a kept point every 12 cycles only while at most three points in four are
# dropped. The last scan of the empty_scans run sits exactly at that bound.

DROP_BOUND_GROUPS = 100


def drop_bound_scan(rng, scene, groups):
    """Groups of three far returns and one ground return."""
    points = []
    for _ in range(groups):
        points += [to_sensor(CONFIG_A, outside_box(rng, scene, CONFIG_A)) for _ in range(3)]
        points.append(to_sensor(CONFIG_A, scene.sample(rng, "ground", SENSOR_A, 15000)))
    return points


def drop_bound_checks(scan):
    return [
        ("the drop-bound scan drops the first three points of every four",
         lambda figure: figure["scan_kept"][scan] == [index % 4 == 3 for index in
                                                      range(4 * DROP_BOUND_GROUPS)]),
        ("the drop-bound scan ends the run", lambda figure: figure["scans"] == scan + 1),
    ]


def overflow(maps):
    """Queries beside poles under a wide gate, where many splits lie inside it."""
    rng = random.Random(9)
    scene = scene_a()
    tree = maps["mapA"]
    config = CONFIG_OVERFLOW
    overflowing, others = [], []
    for _ in range(600):
        kind = rng.choice(["pole", "pole", "pole", "wall"])
        sensor = to_sensor(config, scene.sample(rng, kind, SENSOR_A, 19000))
        found = search(tree, transform(config, sensor), config.gate)
        (overflowing if found.overflow else others).append((found.lane_slots, sensor))

    # The ten slowest overflowing queries close scan 0, so that they are
    # still in flight when scan 1 starts.
    overflowing.sort()
    tail = overflowing[-10:]
    overflowing = overflowing[:-10]
    rng.shuffle(overflowing)
    first = overflowing[:90] + others[:20]
    rng.shuffle(first)
    second = overflowing[90:180] + others[20:40]
    rng.shuffle(second)
    case = Case("overflow", {"cfgA": config}, {"mapA": tree})
    case.scans = [Scan([sensor for _, sensor in first + tail], "cfgA", "mapA"),
                  Scan([sensor for _, sensor in second], "cfgA", "mapA")]
    case.expect = [
        ("most queries overflow", lambda figure: figure["overflowed"] >= 0.6 * figure["kept"]),
        ("scan 0 ends on overflowing queries", lambda figure: figure["tail_overflows"] >= 10),
    ]
    return case


def conflicts(maps):
    """Every query at one tree crown, with a slow one among them."""
    rng = random.Random(10)
    scene = scene_a()
    tree = maps["mapA"]
    crown = scene.crowns[0]
    centre = scene.frame.point((crown.x, crown.y, crown.height))

    # Slow query: near the middle of the shell, where every surfel lies
    # just outside the gate and no bucket can be ruled out early
    slowest = None
    for _ in range(4000):
        spot = tuple(value + rng.randint(-400, 400) for value in centre)
        sensor = to_sensor(CONFIG_A, spot)
        found = search(tree, transform(CONFIG_A, sensor), CONFIG_A.gate)
        if slowest is None or found.lane_slots > slowest[0]:
            slowest = (found.lane_slots, sensor)

    # Fast queries on the surfels of the bucket nearest the middle and the next one
    nearest = min(range(len(tree.surfels)),
                  key=lambda index: math.dist(tree.surfels[index].position, centre))
    bucket = nearest // 8
    spots = [surfel.position for surfel in tree.surfels[8 * bucket:8 * bucket + 16]]

    def fast(count):
        points = []
        for _ in range(count):
            if rng.random() < 0.1:
                spot = outside_box(rng, scene, CONFIG_A)
            else:
                spot = tuple(value + rng.randint(-2, 2) for value in rng.choice(spots))
            points.append(to_sensor(CONFIG_A, spot))
        return points

    case = Case("conflicts", {"cfgA": CONFIG_A}, {"mapA": tree})
    case.scans = [Scan([slowest[1]] + fast(150), "cfgA", "mapA"),
                  Scan(fast(60) + [slowest[1]] + fast(100), "cfgA", "mapA")]
    case.expect = [
        ("one slow query with many backtracks", lambda figure: figure["backtracks_max"] >= 12),
        ("slow query over seven fast ones",
         lambda figure: figure["slots_max"] >= 7 * figure["slots_median"]),
        ("drops near 10 %", lambda figure: 0.05 <= figure["drops"] / figure["points"] <= 0.15),
        ("fast queries start in few buckets", lambda figure: figure["first_buckets"] <= 4),
    ]
    return case


# Scans that the conflicts run sends one at a time after its two streamed scans
FULL_CONTEXT_POINTS = 40
LONE_SCANS = 6


def held_and_lone_scans(case):
    """Copies of the slow query that hold every context, then lone fast points.

    The slow copies keep every context busy long after the intake has stopped,
    so the bench can count the points that the block holds. Each lone point is
    a scan of its own and goes to the next lane, so the bench can compare the
    latency of the lanes.
    """
    config = case.configs["cfgA"]
    tree = case.maps["mapA"]
    slow = case.scans[0].points[0]

    def matched(point):
        moved = transform(config, point)
        return inside_box(config, moved) and search(tree, moved, config.gate).matched

    lone = next(point for point in case.scans[0].points[1:] if matched(point))
    case.scans.append(Scan([slow] * FULL_CONTEXT_POINTS, "cfgA", "mapA"))
    case.scans += [Scan([lone], "cfgA", "mapA") for _ in range(LONE_SCANS)]
    case.expect.append(("the held scan repeats the slow query",
                        lambda figure: figure["scan_points"][2] == FULL_CONTEXT_POINTS
                        and figure["scan_drops"][2] == 0))
    case.expect.append(("every lone point matches",
                        lambda figure: figure["scan_matches"][3:3 + LONE_SCANS] == [1] * LONE_SCANS))
    return case


PAIR_SCANS = 56


def leaf_query(tree, config, point):
    """The model's search of a transformed point and the bucket where it starts its scan."""
    trace = []
    found = search(tree, point, config.gate, trace)
    return found, next(index for kind, index, _ in trace if kind == "surfel") // 8


def pair_scans(case):
    """Scans of an unmatched point and a matched one, which the bench sends at varied gaps.

    Both queries descend nine levels and scan one bucket without a pop. The
    unmatched one starts in an odd bucket and the matched one in an even
    bucket, so their surfel reads never meet, and the matched one keeps a best
    surfel outside bank 0, where an unmatched result's best index points.
    """
    rng = random.Random(11)
    config = case.configs["cfgA"]
    tree = case.maps["mapA"]
    chosen = {}
    while len(chosen) < 2:
        surfel = tree.surfels[rng.randrange(len(tree.surfels))].position
        spot = tuple(value + rng.randint(-1500, 1500) for value in surfel)
        sensor = to_sensor(config, spot)
        moved = transform(config, sensor)
        if not inside_box(config, moved):
            continue
        found, bucket = leaf_query(tree, config, moved)
        if found.bucket_scans != 1 or found.pops != 0 or found.matched == bucket % 2:
            continue
        if found.matched and found.best % 16 == 0:
            continue
        chosen.setdefault(found.matched, sensor)
    case.scans += [Scan([chosen[False], chosen[True]], "cfgA", "mapA")
                   for _ in range(PAIR_SCANS)]
    case.expect.append(("every pair matches its second point only",
                        lambda figure: figure["scan_matches"][3 + LONE_SCANS:] == [1] * PAIR_SCANS))
    return case


ORDINARY_CLAMP_POINTS = 200


def clamp(maps):
    """Differences of exactly 4,095 and 4,096 mm against surfels and splits, then the probes."""
    rng = random.Random(11)
    config = CONFIG_CLAMP
    scene = scene_a()
    tree, region = probe_map(config)
    points = []

    # Away from a sign plate: both ways along its facing axis, and outwards
    # along the other two, where the plate's other spots lie farther.
    for sign in scene.signs:
        corner = scene.sign_spots(sign)[0]
        facing_axis = [abs(value) for value in sign.facing].index(1)
        moves = [(facing_axis, 1), (facing_axis, -1)]
        moves += [(axis, -1) for axis in range(3) if axis != facing_axis]
        for reach in (SQUARER_LIMIT, SQUARER_LIMIT + 1):
            for axis, side in moves:
                spot = list(corner)
                spot[axis] += side * reach
                sensor = place_exactly(config, tuple(spot), axis)
                if sensor is not None:
                    points.append(sensor)

    # Split tests, in the register levels and in the bank levels
    for axis in range(3):
        for difference in (SQUARER_LIMIT, -SQUARER_LIMIT, SQUARER_LIMIT + 1,
                           -SQUARER_LIMIT - 1):
            for shallow in (True, False):
                sensor = split_probe(tree, config, axis, difference, shallow,
                                     region.nodes)
                if sensor is not None:
                    points.append(sensor)

    # Ordinary returns in between, which under the widest gate test thousands of
    # different differences on every axis
    for _ in range(ORDINARY_CLAMP_POINTS):
        spot = scene.sample(rng, rng.choice(["ground", "wall", "pole"]), SENSOR_A, 15000)
        points.append(to_sensor(config, spot))
    rng.shuffle(points)
    half = len(points) // 2

    case = Case("clamp", {"cfgA": config}, {"mapA": tree})
    case.scans = [Scan(points[:half], "cfgA", "mapA"), Scan(points[half:], "cfgA", "mapA")]
    probes = region.scan_points()
    for first in range(0, len(probes), PROBE_SCAN_POINTS):
        case.scans.append(Scan(probes[first:first + PROBE_SCAN_POINTS], "cfgA", "mapA"))

    for value in (4095, -4095, 4096, -4096):
        case.expect.append((f"split difference {value}",
                            lambda figure, value=value: figure["split_hits"][value] >= 2))
    for axis in range(3):
        case.expect.append((f"match at 4,095 on axis {axis}",
                            lambda figure, axis=axis: figure["match_4095"][axis] >= 1))
        case.expect.append((f"surfel at 4,096 on axis {axis}",
                            lambda figure, axis=axis: figure["surfel_4096"][axis] >= 1))
    case.expect.append(("ties between the passes of a sign", lambda figure: figure["ties"] >= 1))
    case.expect.append(("400 different split differences on every axis",
                        lambda figure: min(figure["differences"][:3]) >= 400))
    case.expect.append(("1,900 different surfel differences on every axis",
                        lambda figure: min(figure["differences"][3:]) >= 1900))
    case.expect.append(("no sum reaches a rail, so that every changed match shows",
                        lambda figure: figure["rail_hits"] == 0))
    case.expect += probe_checks()
    return case


def split_probe(tree, config, axis, difference, shallow, avoid=()):
    """A point that meets a split of one axis at exactly the given difference."""
    depths = [d for d in range(LEAF_DEPTH) if d % 3 == axis and (d <= 4) == shallow]
    for node in range(INTERNAL_NODES):
        if node_depth(node) not in depths or node in avoid:
            continue
        # The first surfel under the node gives the other two coordinates.
        first = node
        while first < INTERNAL_NODES:
            first = 2 * first + 1
        spot = list(tree.surfels[(first - INTERNAL_NODES) * 8].position)
        spot[axis] = tree.splits[node] + difference
        sensor = place_exactly(config, tuple(spot), axis)
        if sensor is None:
            continue
        trace = []
        search(tree, transform(config, sensor), config.gate, trace)
        if ("split", node, difference) in trace:
            return sensor
    return None


# Probe region of the clamp run
#
# Node 5 and its subtree of 128 buckets hold a region away from the streets,
# laid out by hand in cubes of 20 m, one a bucket. Each probe point sees only
# the surfels placed for it, so that one compare decides its result. Points go
# to the lanes in turn, so every probe point is sent PROBE_REPEATS times in a row.

PROBE_ROOT = 5
PROBE_LOW = (40000, -120000, 40000)
PROBE_HIGH = (120000, -40000, 200000)
PROBE_REPEATS = 5
PROBE_SCAN_POINTS = 250
# A point stays this far from every split it must not push on, and probe points
# stay twice the squarer range apart, so that none sees another one's surfels.
PROBE_MARGIN = SQUARER_LIMIT + 9
PROBE_SPACING = 2 * SQUARER_LIMIT + 1
# Neither the gate 2^24 - 1 nor 2^24 - 4 is a sum of three squares, and 2^24
# only as 4096^2, so these are the nearest distances to the gate a surfel can
# have. The two above it reach the sum clamp.
GATE_OFFSETS = (-4, -2, -1, 2, 3)
PAIR_STEPS = range(24)
POP_DEPTHS = range(2, LEAF_DEPTH)


def three_squares(rng, total):
    """A random difference vector with the given squared length, or None."""
    # Numbers of the form 4^a (8b + 7) are not sums of three squares.
    reduced = total
    while reduced and reduced % 4 == 0:
        reduced //= 4
    if reduced % 8 == 7:
        return None

    firsts = list(range(min(SQUARER_LIMIT, math.isqrt(total)) + 1))
    rng.shuffle(firsts)
    for first in firsts:
        rest = total - first * first
        found = []
        for second in range(min(SQUARER_LIMIT, math.isqrt(rest)) + 1):
            third = math.isqrt(rest - second * second)
            if third <= SQUARER_LIMIT and third * third == rest - second * second:
                found.append((first, second, third))
        if found:
            vector = list(rng.choice(found))
            rng.shuffle(vector)
            return tuple(value * rng.choice((-1, 1)) for value in vector)
    return None


def shorter_vector(rng, total):
    """A random difference vector whose squared length is below total."""
    reach = math.isqrt(total - 1)
    while True:
        vector = tuple(rng.randint(-reach, reach) for _ in range(3))
        if sum(value * value for value in vector) < total:
            return vector


def random_normal(rng):
    return unit_normal(rng.gauss(0, 1), rng.gauss(0, 1), rng.gauss(0, 1))


def common_offsets(rng, used):
    """Offsets on two axes that keep a surfel inside the gate."""
    while True:
        offsets = [rng.randint(-SQUARER_LIMIT, SQUARER_LIMIT) for _ in range(2)]
        if used + sum(value * value for value in offsets) < DISTANCE_MAX:
            return offsets


def axis_pair(rng, axis, step):
    """Two difference vectors that differ on one axis, the first 2^step farther.

    The squares of two differences differ by 2^step when their difference and
    their sum are powers of two. No two squares differ by 2, so for step 1 the
    pair also moves on the next axis, as (y + 2, y) against (y + 1, y + 1).
    """
    if step == 1:
        low = rng.randint(0, SQUARER_LIMIT - 2)
        first = {axis: low + 2, (axis + 1) % 3: low}
        second = {axis: low + 1, (axis + 1) % 3: low + 1}
    elif step == 0:
        first, second = {axis: 1}, {axis: 0}
    else:
        choices = [power for power in range(1, step // 2 + 1)
                   if (1 << (power - 1)) + (1 << (step - power - 1)) <= SQUARER_LIMIT]
        power = rng.choice(choices)
        first = {axis: (1 << (power - 1)) + (1 << (step - power - 1))}
        second = {axis: (1 << (step - power - 1)) - (1 << (power - 1))}
    used = max(sum(value * value for value in first.values()),
               sum(value * value for value in second.values()))
    rest = [k for k in range(3) if k not in first]
    offsets = common_offsets(rng, used)
    vectors = []
    for changed in (first, second):
        vector = [0, 0, 0]
        for k, value in changed.items():
            vector[k] = value * rng.choice((-1, 1))
        for k, value in zip(rest, offsets):
            vector[k] = value
        vectors.append(tuple(vector))
    return vectors


def spread_pair(rng, step):
    """Two difference vectors that differ on every axis, the first farther by step."""
    while True:
        second = shorter_vector(rng, DISTANCE_MAX - step)
        length = sum(value * value for value in second)
        first = three_squares(rng, length + step)
        if first is not None and all(a != b for a, b in zip(first, second)):
            return first, second


class ProbeRegion:
    """The hand-laid subtree of the clamp run's map and the points aimed into it."""

    def __init__(self, rng, config, tree):
        self.rng = rng
        self.config = config
        self.tree = tree
        self.boxes = {}
        self.nodes = set()
        self.slots = {}
        self.points = []
        self.probes = []
        pending = [(PROBE_ROOT, PROBE_LOW, PROBE_HIGH)]
        while pending:
            node, low, high = pending.pop()
            self.boxes[node] = (low, high)
            if node >= INTERNAL_NODES:
                self.slots[node - INTERNAL_NODES] = []
                continue
            self.nodes.add(node)
            axis = node_depth(node) % 3
            middle = (low[axis] + high[axis]) // 2
            tree.splits[node] = middle
            pending.append((2 * node + 1, low, high[:axis] + (middle,) + high[axis + 1:]))
            pending.append((2 * node + 2, low[:axis] + (middle,) + low[axis + 1:], high))

    def descend(self, point, node):
        """Splits within the squarer range on the way from a node, and the leaf reached."""
        near = []
        while node < INTERNAL_NODES:
            difference = point[node_depth(node) % 3] - self.tree.splits[node]
            if abs(difference) <= SQUARER_LIMIT:
                near.append((node, difference))
            node = 2 * node + 1 if difference <= 0 else 2 * node + 2
        return near, node

    def leaves(self, node):
        if node >= INTERNAL_NODES:
            return [node]
        return self.leaves(2 * node + 1) + self.leaves(2 * node + 2)

    def site(self, leaf, axis=None, plane=None, difference=None):
        """A transformed point in a leaf's cube, clear of the other probe points."""
        low, high = self.boxes[leaf]
        spot = [self.rng.randint(low[k] + PROBE_MARGIN, high[k] - PROBE_MARGIN) for k in range(3)]
        if axis is not None:
            spot[axis] = plane + difference
        sensor = to_sensor(self.config, tuple(spot))
        moved = transform(self.config, sensor)
        if any(max(abs(a - b) for a, b in zip(moved, other)) < PROBE_SPACING
               for other in self.points):
            return None
        return sensor, moved

    def room(self, bucket, count):
        return len(self.slots[bucket]) + count <= BUCKET_SIZE

    def add(self, kind, sensor, moved, placed, winner):
        """Records a probe. placed lists (bucket, surfel), members of one bucket in order."""
        group = len(self.probes)
        for rank, (bucket, surfel) in enumerate(placed):
            self.slots[bucket].append((surfel, group, rank))
        self.points.append(moved)
        self.probes.append((kind, sensor, moved, winner))

    def surfel(self, moved, vector):
        return Surfel(tuple(p - v for p, v in zip(moved, vector)), random_normal(self.rng))

    def burst(self, kind, vectors, winner):
        """A point whose own bucket holds a surfel at each difference vector, in order.

        winner is the position of the surfel that must match, or None.
        """
        while True:
            bucket = self.rng.choice([b for b in self.slots if self.room(b, len(vectors))])
            leaf = bucket + INTERNAL_NODES
            placed = self.site(leaf)
            if placed is None:
                continue
            sensor, moved = placed
            near, reached = self.descend(moved, PROBE_ROOT)
            if near or reached != leaf:
                continue
            surfels = [self.surfel(moved, vector) for vector in vectors]
            self.add(kind, sensor, moved, [(bucket, surfel) for surfel in surfels],
                     None if winner is None else surfels[winner])
            return

    def pop(self, depth, at_best):
        """A point near a split at one depth, whose pop finds its square at the best or best - 1.

        The first descent pushes at that split alone and finds a surfel at the
        square of the split difference (or one more). The far child leads to a
        bucket that holds a nearer surfel, so the result shows whether the pop
        went there.
        """
        axis = depth % 3
        nodes = sorted(node for node in self.nodes if node_depth(node) == depth)
        while True:
            node = self.rng.choice(nodes)
            plane = self.tree.splits[node]
            difference = self.rng.randint(1, SQUARER_LIMIT - 8) * self.rng.choice((-1, 1))
            near_child = 2 * node + 1 if difference <= 0 else 2 * node + 2
            far_child = 4 * node + 3 - near_child
            leaf = self.rng.choice([leaf for leaf in self.leaves(near_child)
                                    if plane in (self.boxes[leaf][0][axis],
                                                 self.boxes[leaf][1][axis])])
            placed = self.site(leaf, axis, plane, difference)
            if placed is None:
                continue
            sensor, moved = placed
            near, reached = self.descend(moved, PROBE_ROOT)
            far_near, far_leaf = self.descend(moved, far_child)
            if [entry[0] for entry in near] != [node] or reached != leaf or far_near:
                continue
            best = near[0][1] ** 2 + (0 if at_best else 1)
            bucket, far_bucket = leaf - INTERNAL_NODES, far_leaf - INTERNAL_NODES
            if best == 0 or not (self.room(bucket, 1) and self.room(far_bucket, 1)):
                continue
            first = self.surfel(moved, three_squares(self.rng, best))
            nearer = self.surfel(moved, shorter_vector(self.rng, best))
            self.add("pop at best" if at_best else "pop below best", sensor, moved,
                     [(bucket, first), (far_bucket, nearer)], first if at_best else nearer)
            return

    def fill(self):
        """Fills the free slots, shuffles every bucket and writes the subtree into the tree.

        A filler sits at the low corner of its cube, more than the squarer range
        away from every point that visits the bucket. Pair members keep their order.
        """
        index_of = {}
        for bucket, entries in self.slots.items():
            low = self.boxes[bucket + INTERNAL_NODES][0]
            while len(entries) < BUCKET_SIZE:
                entries.append((Surfel(low, random_normal(self.rng)), None, 0))
            self.rng.shuffle(entries)
            for group in {entry[1] for entry in entries if entry[1] is not None}:
                places = [k for k, entry in enumerate(entries) if entry[1] == group]
                members = sorted((entries[k] for k in places), key=lambda entry: entry[2])
                for place, member in zip(places, members):
                    entries[place] = member
            for slot, (surfel, _, _) in enumerate(entries):
                self.tree.surfels[bucket * BUCKET_SIZE + slot] = surfel
                index_of[id(surfel)] = bucket * BUCKET_SIZE + slot
        return index_of

    def check(self, index_of):
        """Every probe point gets exactly the result it was built for."""
        for kind, _, moved, winner in self.probes:
            found = search(self.tree, moved, self.config.gate)
            wanted = None if winner is None else index_of[id(winner)]
            got = found.best if found.matched else None
            if got != wanted or found.overflow:
                raise RuntimeError(f"clamp: {kind} probe at {moved} gives surfel {got}, "
                                   f"built for {wanted}")

    def scan_points(self):
        order = list(range(len(self.probes)))
        self.rng.shuffle(order)
        return [self.probes[k][1] for k in order for _ in range(PROBE_REPEATS)]


def probe_map(config):
    """Scene A with the probe region laid into node 5's subtree, and the region.

    Placeholders at the region's corner nearest the streets make the balanced
    tree give node 5 exactly those 1,024 surfels, and the splits above it then
    lie far from the region.
    """
    rng = random.Random(15)
    scene = scene_a()
    corner = (PROBE_LOW[0], PROBE_HIGH[1], PROBE_LOW[2])
    count = BUCKET_SIZE << (LEAF_DEPTH - node_depth(PROBE_ROOT))
    scene.targets.append(Target(corner, (0, 0, ONE), count))
    tree = build_tree(scene.surfels())
    region = ProbeRegion(rng, config, tree)
    buckets = sorted(region.slots)
    placeholders = tree.surfels[buckets[0] * BUCKET_SIZE:(buckets[-1] + 1) * BUCKET_SIZE]
    if len(placeholders) != count or any(surfel.position != corner for surfel in placeholders):
        raise RuntimeError(f"clamp: node {PROBE_ROOT} does not hold the probe region")

    for offset in GATE_OFFSETS:
        for _ in range(4):
            vector = three_squares(rng, config.gate + offset)
            region.burst("gate", [vector], 0 if offset < 0 else None)
    for axis in range(3):
        for step in PAIR_STEPS:
            region.burst("pair", axis_pair(rng, axis, step), 1)
        for _ in range(4):
            first = [rng.randint(1, SQUARER_LIMIT)] + common_offsets(rng, SQUARER_LIMIT ** 2)
            first = tuple(first[(k - axis) % 3] for k in range(3))
            second = tuple(-value if k == axis else value for k, value in enumerate(first))
            region.burst("tie", [first, second], 0)
    for step in PAIR_STEPS:
        for _ in range(2):
            region.burst("pair", list(spread_pair(rng, 1 << step)), 1)
    for _ in range(6):
        region.burst("tie", list(spread_pair(rng, 0)), 0)
    for depth in POP_DEPTHS:
        for at_best in (True, False):
            for _ in range(6):
                region.pop(depth, at_best)

    region.check(region.fill())
    return tree, region


def in_region(point):
    return all(low <= value <= high for low, value, high in zip(PROBE_LOW, point, PROBE_HIGH))


def probe_figures(case):
    """Compares in the case that one unit decides, from the model's log of every compare.

    A surfel compare counts against the gate when no surfel has been taken yet,
    as a tie or a pair when it meets the best at the same distance or nearer by
    a power of two. A pair is listed by the axes on which the two difference
    vectors differ. A split compare counts when its square is the best or the
    best - 1.
    """
    gate_hits = {offset: 0 for offset in GATE_OFFSETS}
    pairs = {}
    split_hits = {0: 0, -1: 0}
    split_depths = set()
    best_bits = set()
    split_bits = set()
    operand_bits = [set() for _ in range(3)]
    runs = []
    for scan in case.scans:
        config = case.configs[scan.config]
        tree = case.maps[scan.map]
        previous = None
        for point in scan.points:
            moved = transform(config, point)
            if in_region(moved):
                if point == previous:
                    runs[-1] += 1
                else:
                    runs.append(1)
            previous = point
            if not inside_box(config, moved):
                continue
            compares = []
            search(tree, moved, config.gate, compares=compares)
            best_vector = None
            for entry in compares:
                if entry[0] == "split":
                    _, node, difference, best = entry
                    margin = difference * difference - best
                    if best < config.gate and abs(difference) <= SQUARER_LIMIT and margin in (0, -1):
                        split_hits[margin] += 1
                        split_depths.add((node_depth(node), margin))
                        best_bits.update((bit, best >> bit & 1) for bit in range(24))
                        split_bits.update((bit, abs(difference) >> bit & 1) for bit in range(12))
                        split_bits.add(("sign", difference < 0))
                    continue
                _, _, vector, distance, best = entry
                total = sum(value * value for value in vector)
                nearer = best - distance
                sensitive = False
                if best_vector is None:
                    if max(map(abs, vector)) <= SQUARER_LIMIT and total - best in gate_hits:
                        gate_hits[total - best] += 1
                        sensitive = True
                elif nearer >= 0 and nearer & (nearer - 1) == 0:
                    axes = tuple(k for k in range(3) if vector[k] != best_vector[k])
                    key = ("tie" if nearer == 0 else nearer.bit_length() - 1, axes)
                    pairs[key] = pairs.get(key, 0) + 1
                    sensitive = True
                if sensitive:
                    for axis in range(3):
                        operand_bits[axis].update((bit, abs(vector[axis]) >> bit & 1)
                                                  for bit in range(12))
                        operand_bits[axis].add(("sign", vector[axis] < 0))
                if distance < best:
                    best_vector = vector
    return {"gate_hits": gate_hits, "pairs": pairs, "split_at_best": split_hits,
            "split_depths": split_depths, "best_bits": best_bits, "split_bits": split_bits,
            "operand_bits": operand_bits, "probe_runs": runs}


def pair_count(figure, step, axes):
    return figure["pairs"].get((step, axes), 0)


def pair_on_axis(figure, step, axis):
    """Pairs nearer by 2^step that differ on one axis alone, or for step 1 on it and the next."""
    axes = tuple(sorted((axis, (axis + 1) % 3))) if step == 1 else (axis,)
    return pair_count(figure, step, axes)


def probe_checks():
    every_bit = {(bit, value) for bit in range(12) for value in (0, 1)}
    every_bit |= {("sign", False), ("sign", True)}
    return [
        (f"every probe point is sent {PROBE_REPEATS} times in a row",
         lambda figure: figure["probe_runs"] and min(figure["probe_runs"]) >= PROBE_REPEATS),
        ("split compares at the best and the best - 1 at every depth of the region",
         lambda figure: all((depth, margin) in figure["split_depths"]
                            for depth in POP_DEPTHS for margin in (0, -1))),
        ("30 probe points meet the best and 30 the best - 1 at a split",
         lambda figure: min(figure["split_at_best"].values()) >= 30 * PROBE_REPEATS),
        ("every bit of the best is 0 and 1 in those split compares",
         lambda figure: figure["best_bits"] == {(bit, value) for bit in range(24)
                                                for value in (0, 1)}),
        ("every bit of the split difference is 0 and 1, with both signs",
         lambda figure: figure["split_bits"] == every_bit),
        ("four probe points at each distance next to the gate",
         lambda figure: min(figure["gate_hits"].values()) >= 4 * PROBE_REPEATS),
        ("ties on every axis alone and on all three",
         lambda figure: all(pair_count(figure, "tie", axes) >= PROBE_REPEATS
                            for axes in ((0,), (1,), (2,), (0, 1, 2)))),
        ("pairs nearer by every power of two from 1 to 2^23 on every axis",
         lambda figure: all(pair_on_axis(figure, step, axis) >= PROBE_REPEATS
                            for step in PAIR_STEPS for axis in range(3))),
        ("pairs nearer by every power of two that differ on all three axes",
         lambda figure: all(pair_count(figure, step, (0, 1, 2)) >= PROBE_REPEATS
                            for step in PAIR_STEPS)),
        ("every bit of every axis difference is 0 and 1, with both signs, in those compares",
         lambda figure: all(bits == every_bit for bits in figure["operand_bits"])),
    ]


# Sums of the packet by block: a = p' x n gives index 0 to 2 and n gives 3 to 5
A_BLOCK = [beat for beat, (i, j) in enumerate(PAIRS) if j < 3]
AN_ROWS = [[beat for beat, (i, j) in enumerate(PAIRS) if i == row and j >= 3] for row in range(3)]
AN_BLOCK = sum(AN_ROWS, [])
GA_BLOCK = [len(PAIRS) + i for i in range(3)]
DIAGONAL = [beat for beat, (i, j) in enumerate(PAIRS) if i == j]

# A point sits this far from its target on every axis, which keeps it just
# inside the widest gate (3 x 2,364^2 < 2^24 - 1) with a residual near its
# largest.
REACH = 2362


def range_end(config, axis, side):
    """The transformed coordinate at one end of an axis."""
    point = [0, 0, 0]
    point[axis] = COORD_MAX if side > 0 else COORD_MIN
    return transform(config, point)[axis]


def far_target(config, place, facing):
    """Surfels near a corner or an edge of the range, with a full-scale normal.

    place gives the end of each axis (0 for the middle) and facing the sign of
    each normal code. On an axis where the normal faces out of the range the
    surfel sits REACH mm in, so that points in front of it reach the end. Where
    it faces in, the surfel sits REACH mm in as well, and points behind it
    reach the end.
    """
    spot = [range_end(config, axis, side) if side else 0 for axis, side in enumerate(place)]
    normal = tuple(32767 if sign > 0 else -32768 for sign in facing)
    position = tuple(value - REACH * sign if side in (0, sign) else value + REACH * sign
                     for value, side, sign in zip(spot, place, facing))
    return Target(position, normal)


class SaturationScan:
    """Points aimed at far targets, added until the sums reach the rails wanted."""

    def __init__(self, rng, config, tree):
        self.rng = rng
        self.config = config
        self.tree = tree
        self.sums = Sums()
        self.points = []

    def aim(self, target, side):
        # In front of the surfel (side 1) or behind it, 2,360 to 2,364 mm out on
        # every axis. In front, a coordinate at the edge of the range goes past
        # it, so the transform saturates where the translation allows.
        spot = [p + side * (REACH + self.rng.randint(-2, 2)) * (1 if n > 0 else -1)
                for p, n in zip(target.position, target.normal)]
        point = to_sensor(self.config, spot)
        self.points.append(point)
        add_point(self.sums, self.config, self.tree, point)

    def goal(self, target, side, blocks):
        """Rails that the large terms of a target push the sums of some blocks to.

        A term below 2^33 would need more than 16,000 adds to fill a sum, so
        such sums are not waited for.
        """
        probe = Sums()
        spot = [p + side * REACH * (1 if n > 0 else -1)
                for p, n in zip(target.position, target.normal)]
        add_point(probe, self.config, self.tree, to_sensor(self.config, spot))
        return {(beat, 1 if probe.values()[beat] > 0 else -1)
                for block in blocks for beat in block if abs(probe.values()[beat]) >= 1 << 33}

    def fill(self, target, side, blocks, extra=16):
        wanted = self.goal(target, side, blocks)
        assert wanted, "a phase with nothing to fill"
        while not wanted <= self.sums.rail_hits:
            self.aim(target, side)
            assert len(self.points) < 20000, "the rails are out of reach"
        for _ in range(extra):
            self.aim(target, side)


def saturation_scene(config):
    """Scene A with surfel clusters at far corners and edges of the range.

    A corner target makes two components of a full scale, so that a term of the
    a-n block is about 2^36 and some 2,060 terms fill 48 bits. An edge target
    makes all three components large, which gives the a-a block every sign
    pattern.
    """
    corners = {
        "xz": far_target(config, (1, 1, 1), (1, -1, 1)),
        "-xz": far_target(config, (-1, -1, -1), (1, -1, 1)),
        "yz": far_target(config, (1, -1, 1), (1, 1, -1)),
        "-yz": far_target(config, (-1, 1, -1), (1, 1, -1)),
    }
    edges = [far_target(config, (1, 0, -1), (-1, 1, -1)),
             far_target(config, (1, 0, 1), (-1, -1, 1)),
             far_target(config, (-1, 0, -1), (-1, 1, 1))]
    scene = scene_a()
    scene.targets = list(corners.values()) + edges + [LEVER_TARGET]
    return scene, corners, edges


def saturate(maps):
    """Every sum that a few thousand terms can fill goes to both of its rails and back.

    Scans 0 and 1 use configuration A. Scan 0 drives rows x and z of the a-n block and scan 1 rows y and z: points
    in front of one corner target take those six sums to one rail, the opposite
    corner takes them to the other, and points behind the first target, where the
    residual changes sign, first take g0 to g2 the other way. Short runs at the
    edge targets then give the a-a block both signs, and a last few points take
    sums off their rails, so that the packet carries whatever a saturated add left.
    The n-n sums (at most about 2^30 a term) and g3 to g5 (about 2^33) would need
    tens of thousands of terms and are left alone.
    """
    rng = random.Random(12)
    config = CONFIG_SATURATE
    scene, corners, edges = saturation_scene(config)
    tree = build_tree(scene.surfels())
    case = Case("saturate", {"cfgA": config, "cfgB": CONFIG_FLAG}, {"mapA": tree})

    for first, second in (("xz", "-xz"), ("yz", "-yz")):
        scan = SaturationScan(rng, config, tree)
        scan.fill(corners[first], -1, [GA_BLOCK])
        scan.fill(corners[first], 1, [AN_BLOCK, GA_BLOCK])
        scan.fill(corners[second], 1, [AN_BLOCK])
        for edge in edges:
            scan.fill(edge, 1, [A_BLOCK])
        for _ in range(16):
            scan.aim(corners[first], -1)
        case.scans.append(Scan(scan.points, "cfgA", "mapA"))

    flag_scans(case, rng, tree, corners, edges)

    case.expect = [
        ("the a-a block reaches every rail its terms allow, in each scan",
         lambda figure: all(both_rails(hits, A_BLOCK, DIAGONAL)
                            for hits in figure["scan_rails"][:2])),
        ("rows x and z of the a-n block reach both rails in scan 0",
         lambda figure: both_rails(figure["scan_rails"][0], AN_ROWS[0] + AN_ROWS[2])),
        ("rows y and z of the a-n block reach both rails in scan 1",
         lambda figure: both_rails(figure["scan_rails"][1], AN_ROWS[1] + AN_ROWS[2])),
        ("g0 to g2 reach both rails",
         lambda figure: both_rails(set().union(*figure["scan_rails"]), GA_BLOCK)),
        ("in each scan a sum of each block leaves each rail",
         lambda figure: all({sign for beat, sign in exits if beat in block} == {1, -1}
                            for exits in figure["scan_exits"][:2]
                            for block in (A_BLOCK, AN_BLOCK, GA_BLOCK))),
        ("the transform saturates at both ends",
         lambda figure: figure["transform_saturations"] == {1, -1}),
    ]
    case.expect += flag_checks()
    return case


# Clamp flag scans of the saturation run
#
# A clamp is an add whose exact result leaves 48 bits. The engine finds it when it reads that sum
# again: the lane does at the next correspondence, and the sum output at the snapshot if the add
# was the scan's last. Lane 0 holds the a-a block and g0 to g2, lanes 1 and 2 the rest.

LANE0_BEATS = A_BLOCK + GA_BLOCK
HALF_RAIL = 1 << 46

# A point at the map's origin has no lever arm, so it adds 0 to the a-a and a-n blocks and to g0
# to g2. As the last point of a scan it brings every sum that a lever arm took past a rail back
# onto it, and the packet then shows no sum outside 48 bits.
ORIGIN = (0, 0, 0)

# Points of the two scans cut by a reset: the reset comes after this many points, with the
# scan's first clamp read at least CUT_MARGIN points earlier.
CORE_CUT_POINTS = 48
RING_CUT_POINTS = 48
CUT_MARGIN = 8

# Scans of the run, after the two saturation scans under A
FLAG_SCANS = ["negative", "near_rails", "last_add", "dropped", "core_cut", "after_core_reset",
              "ring_cut"]
FLAG_FIRST = 2

# Lever target: full-scale normal codes along the diagonal, and a place where the lever arm is
# (204,000, -68,000, -136,000), about nine tenths of the largest residual. Points behind it take
# g0 past the bottom rail while H00 stays under the top one, which would take some 2^17 points
# for any sum of lanes 1 and 2.
LEVER_TARGET = Target((150000, 218000, 116000), (32767, 32767, 32767))


@dataclass
class TracedSums(Sums):
    """Sums that log every clamp by add and beat, and the values after each add."""
    adds: int = 0
    clamps: list = field(default_factory=list)
    after: list = field(default_factory=list)

    def accumulate(self, beat, value, term):
        if not SUM_MIN <= value + term <= SUM_MAX:
            self.clamps.append((self.adds, beat, 1 if value + term > 0 else -1))
        return super().accumulate(beat, value, term)

    def add(self, config, point, surfel):
        super().add(config, point, surfel)
        self.after.append(self.values())
        self.adds += 1


class FlagScan(SaturationScan):
    """A scan of the flag's cases, built point by point against the traced sums."""

    def __init__(self, rng, config, tree):
        super().__init__(rng, config, tree)
        self.sums = TracedSums()

    def at(self, spot):
        point = to_sensor(self.config, spot)
        self.points.append(point)
        add_point(self.sums, self.config, self.tree, point)

    def until(self, target, side, done):
        while not done(self.sums):
            self.aim(target, side)
            assert len(self.points) < 5000, "the flag scan does not get there"


def lane_clamps(sums):
    """Clamps that a lane reads, because another add follows in the scan."""
    return [clamp for clamp in sums.clamps if clamp[0] < sums.adds - 1]


def flag_scans(case, rng, tree, corners, edges):
    config = CONFIG_FLAG

    # g0 past the bottom rail, read there by lane 0, then back in range
    scan = FlagScan(rng, config, tree)
    scan.until(LEVER_TARGET, -1, lambda sums: sums.clamps)
    for _ in range(8):
        scan.aim(LEVER_TARGET, -1)
    for _ in range(16):
        scan.aim(LEVER_TARGET, 1)
    case.scans.append(Scan(scan.points, "cfgB", "mapA"))

    # H11 above half the rail, read there and left there, without a clamp
    scan = FlagScan(rng, config, tree)
    scan.until(edges[0], 1, lambda sums: sums.values()[6] >= HALF_RAIL * 5 // 4)
    case.scans.append(Scan(scan.points, "cfgB", "mapA"))

    # H11 past the top rail at the scan's last add only
    scan = FlagScan(rng, config, tree)
    scan.until(edges[0], 1, lambda sums: sums.clamps)
    case.scans.append(Scan(scan.points, "cfgB", "mapA"))

    # Every point above the box
    scan = FlagScan(rng, config, tree)
    for _ in range(20):
        scan.aim(corners["xz"], 1)
    case.scans.append(Scan(scan.points, "cfgB", "mapA"))

    # H11 past the rail and read there before a core reset, and the scan's rest that is never sent
    scan = FlagScan(rng, config, tree)
    for _ in range(CORE_CUT_POINTS):
        scan.aim(edges[2], 1)
    for _ in range(12):
        scan.aim(edges[2], -1)
    case.scans.append(Scan(scan.points, "cfgB", "mapA"))

    # The first scan after the core reset, without a clamp
    scan = FlagScan(rng, config, tree)
    for _ in range(6):
        scan.aim(LEVER_TARGET, -1)
        scan.aim(LEVER_TARGET, 1)
    case.scans.append(Scan(scan.points, "cfgB", "mapA"))

    # H11 past the rail and read there before a ring reset, then points at the origin through the
    # reset, which add nothing to H11
    scan = FlagScan(rng, config, tree)
    for _ in range(RING_CUT_POINTS):
        scan.aim(edges[0], 1)
    for _ in range(40):
        scan.at(ORIGIN)
    case.scans.append(Scan(scan.points, "cfgB", "mapA"))


def flag_figures(case):
    """The traced sums of each flag scan, with the adds made by the end of each point."""
    traces = {}
    for name, scan in zip(FLAG_SCANS, case.scans[FLAG_FIRST:]):
        config = case.configs[scan.config]
        sums = TracedSums()
        adds = []
        for point in scan.points:
            add_point(sums, config, case.maps[scan.map], point)
            adds.append(sums.adds)
        traces[name] = (sums, adds)
    return {"flag": traces}


def first_read(sums, adds):
    """The point whose add first reads a clamped sum, counted from 1."""
    read = min(clamp[0] for clamp in lane_clamps(sums)) + 1
    return next(index for index, count in enumerate(adds, 1) if count > read)


def flag_checks():
    def check(name, test):
        return lambda figure: test(figure["flag"][name][0])

    def final_in_range(sums):
        return not any(clamp[0] == sums.adds - 1 for clamp in sums.clamps)

    def off_rails(sums):
        return all(SUM_MIN < value < SUM_MAX for value in sums.values())

    def read_above_half(sums):
        return any(abs(value) > HALF_RAIL for values in sums.after[:-1] for value in values)

    def lane0_only(sums):
        return all(beat in LANE0_BEATS for _, beat, _ in sums.clamps)

    return [
        ("negative: clamps at the bottom rail only, all in lane 0",
         check("negative", lambda sums: sums.clamps and lane0_only(sums)
               and {sign for _, _, sign in sums.clamps} == {-1})),
        ("negative: every clamp read by a lane, and every sum back off the rails at the end",
         check("negative", lambda sums: lane_clamps(sums) == sums.clamps and off_rails(sums))),
        ("near_rails: no clamp, a sum above half the rail read by a lane and in the packet",
         check("near_rails", lambda sums: not sums.clamps and read_above_half(sums)
               and max(map(abs, sums.values())) > HALF_RAIL)),
        ("last_add: clamps at the top rail, at the last add only",
         check("last_add", lambda sums: sums.clamps and not lane_clamps(sums)
               and {sign for _, _, sign in sums.clamps} == {1})),
        ("dropped: every point dropped",
         lambda figure: figure["scan_drops"][FLAG_FIRST + FLAG_SCANS.index("dropped")]
         == figure["scan_points"][FLAG_FIRST + FLAG_SCANS.index("dropped")]),
        ("core_cut: a lane reads a clamp well before the cut",
         lambda figure: lane_clamps(figure["flag"]["core_cut"][0]) and first_read(
             *figure["flag"]["core_cut"]) <= CORE_CUT_POINTS - CUT_MARGIN),
        ("after_core_reset: no clamp", check("after_core_reset", lambda sums: not sums.clamps)),
        ("ring_cut: a lane reads a clamp well before the cut, and no add after it clamps",
         lambda figure: lane_clamps(figure["flag"]["ring_cut"][0]) and first_read(
             *figure["flag"]["ring_cut"]) <= RING_CUT_POINTS - CUT_MARGIN
         and max(clamp[0] for clamp in figure["flag"]["ring_cut"][0].clamps)
         < figure["flag"]["ring_cut"][1][RING_CUT_POINTS - 1]),
        ("ring_cut: no sum outside 48 bits at the end", check("ring_cut", final_in_range)),
    ]


def both_rails(hits, beats, positive_only=()):
    """Whether every sum reached both rails, or the top one where no term is negative."""
    return all((beat, 1) in hits and ((beat, -1) in hits or beat in positive_only)
               for beat in beats)


def map_errors(maps):
    case = street_case("map_errors", 13, maps, [(120, "cfgA", "mapA")])
    beats = map_beats(maps["mapB"])
    longer = beats + [0] * 100
    case.broken_maps = {"mapShort": (beats[:4001], 4000), "mapLong": (longer[:4301], 4300),
                        "mapLate": (longer[:4231], 4230)}
    return case


def ring_ops(maps):
    """A copy of B waits for scan 0, whose points are far returns but for its TLAST point.

    Nothing of scan 0 is then in the sums while the copy waits, and the bench
    holds the TLAST point back until everything before it has drained, so
    that only that point keeps the copy from landing.
    """
    plan = [(400, "cfgA", "mapA"), (120, "cfgB", "mapA"), (120, "cfgB", "mapA")]
    case = street_case("ring_ops", 5, maps, plan)
    case.copy_probe = "cfgB"
    rng = random.Random(14)
    scene = scene_a()
    far = [to_sensor(CONFIG_A, outside_box(rng, scene, CONFIG_A)) for _ in range(120)]
    case.scans[0].points = far + [copy_probe(case, case.scans[0].points, "cfgB")]
    case.expect = [
        ("scan 0 keeps only its TLAST point",
         lambda figure: figure["scan_drops"][0] == figure["scan_points"][0] - 1),
        ("every late copy would change scan 0",
         lambda figure: figure["late_copy_changes"] == len(PIPELINE_FIELDS)),
        ("most kept points match", lambda figure: figure["matches"] >= 0.85 * figure["kept"]),
    ]
    return case


def all_cases():
    maps = scene_maps()
    two_configs = [(400, "cfgA", "mapA"), (120, "cfgB", "mapA"), (120, "cfgB", "mapA")]
    return [
        workload(maps),
        street_case("stalls", 2, maps, [(100, "cfgA", "mapA")] * 3),
        street_case("core_reset", 3, maps,
                    [(120, "cfgA", "mapA")] * 3 + [(120, "cfgB", "mapA")]),
        street_case("ring_reset", 4, maps, two_configs),
        saturate(maps),
        overflow(maps),
        street_case("reload", 7, maps, [(120, "cfgA", "mapA")] * 2 + [(120, "cfgB", "mapB")]),
        empty_scans(maps),
        clamp(maps),
        pair_scans(held_and_lone_scans(conflicts(maps))),
        ring_ops(maps),
        map_errors(maps),
    ]


# Running a case through the model

def expected_scans(case):
    results = []
    for number, scan in enumerate(case.scans, 1):
        config = case.configs[scan.config]
        results.append(run_scan(config, case.maps[scan.map], scan.points, number))
    return results


def figures(case, results):
    queries = [query for result in results for query in result.queries]
    found = [query.match for query in queries if query.kept]
    slots = [match.lane_slots for match in found]
    figure = {
        "scans": len(results),
        "points": len(queries),
        "kept": len(found),
        "drops": sum(result.sums.drops for result in results),
        "matches": sum(result.sums.matches for result in results),
        "overflowed": sum(result.sums.overflows for result in results),
        "slots_mean": statistics.mean(slots) if slots else 0.0,
        "slots_median": statistics.median(slots) if slots else 0.0,
        "slots_max": max(slots, default=0),
        "level_steps": statistics.mean(match.level_steps for match in found) if found else 0.0,
        "bucket_scans": statistics.mean(match.bucket_scans for match in found) if found else 0.0,
        "pops": statistics.mean(match.pops for match in found) if found else 0.0,
        "backtracks": sum(match.backtracks for match in found),
        "backtracks_max": max((match.backtracks for match in found), default=0),
        "ties": sum(match.ties for match in found),
        "scan_points": [len(result.queries) for result in results],
        "scan_drops": [result.sums.drops for result in results],
        "scan_matches": [result.sums.matches for result in results],
        "scan_kept": [[query.kept for query in result.queries] for result in results],
    }

    # Lane slots by scene
    by_scene = {}
    for scan, result in zip(case.scans, results):
        by_scene.setdefault(scan.map, []).extend(query.match.lane_slots
                                                 for query in result.queries if query.kept)
    figure["scene_slots"] = {name: statistics.mean(slots) for name, slots in by_scene.items()
                             if slots}

    # Saturation
    rails = {(beat, sign) for result in results for beat, sign in result.sums.rail_hits}
    figure["rail_hits"] = len(rails)
    figure["rail_exits"] = sum(len(result.sums.rail_exits) for result in results)
    figure["scan_rails"] = [result.sums.rail_hits for result in results]
    figure["scan_exits"] = [result.sums.rail_exits for result in results]
    at_rail = [value for result in results for value in result.sums.values()
               if value in (SUM_MAX, SUM_MIN)]
    figure["at_rail"] = len(at_rail)
    saturations = set()
    for scan, result in zip(case.scans, results):
        for query in result.queries:
            for exact, moved in zip(rotate(case.configs[scan.config], query.point), query.moved):
                if exact != moved:
                    saturations.add(1 if exact > moved else -1)
    figure["transform_saturations"] = saturations

    # Overflows that close scan 0
    figure["tail_overflows"] = sum(1 for query in results[0].queries[-10:]
                                   if query.kept and query.match.overflow)

    # Buckets where the queries other than the slowest start their scans
    figure["first_buckets"] = first_buckets(case)

    # Scan 0 against a copy that lands too early
    if case.copy_probe:
        late = case.configs[case.copy_probe]
        figure["late_copy_changes"] = sum(values != results[0].sums.values()
                                          for values in late_copy_sums(case, late))

    if case.name == "saturate":
        figure.update(flag_figures(case))

    # Clamp figures need the trace of every query
    if case.name == "clamp":
        figure.update(clamp_figures(case))
        figure.update(probe_figures(case))
    if case.name in ("workload", "clamp"):
        figure["differences"] = difference_counts(case)
    return figure


def first_buckets(case):
    buckets = set()
    if case.name != "conflicts":
        return 0
    # The streamed scans only, because the later ones are sent one at a time
    for scan in case.scans[:2]:
        config = case.configs[scan.config]
        for point in scan.points:
            moved = transform(config, point)
            if not inside_box(config, moved):
                continue
            trace = []
            found = search(case.maps[scan.map], moved, config.gate, trace)
            if found.backtracks < 10:
                buckets.add(next(index for kind, index, _ in trace if kind == "surfel") // 8)
    return len(buckets)


def clamp_figures(case):
    split_hits = {4095: 0, -4095: 0, 4096: 0, -4096: 0}
    surfel_4096 = [0, 0, 0]
    match_4095 = [0, 0, 0]
    for scan in case.scans:
        config = case.configs[scan.config]
        tree = case.maps[scan.map]
        for point in scan.points:
            moved = transform(config, point)
            trace = []
            found = search(tree, moved, config.gate, trace)
            for kind, index, value in trace:
                if kind == "split" and value in split_hits:
                    split_hits[value] += 1
                if kind == "surfel":
                    for axis in range(3):
                        if abs(value[axis]) == 4096:
                            surfel_4096[axis] += 1
            if found.matched:
                best = tree.surfels[found.best].position
                for axis in range(3):
                    if abs(moved[axis] - best[axis]) == 4095:
                        match_4095[axis] += 1
    return {"split_hits": split_hits, "surfel_4096": surfel_4096, "match_4095": match_4095}


# Files

def write_case(case, results):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        if old.endswith(".hex"):
            os.remove(os.path.join(folder, old))

    for name, config in case.configs.items():
        hexfiles.write(os.path.join(folder, f"{name}.hex"), segment_bytes(config), 2)

    for name, tree in case.maps.items():
        beats = map_beats(tree)
        flags = [index == MAP_BEATS - 1 for index in range(MAP_BEATS)]
        hexfiles.write(os.path.join(folder, f"{name}.hex"),
                       hexfiles.stream_lines(beats, flags, 128), 33)
    for name, (beats, last) in case.broken_maps.items():
        flags = [index == last for index in range(len(beats))]
        hexfiles.write(os.path.join(folder, f"{name}.hex"),
                       hexfiles.stream_lines(beats, flags, 128), 33)

    # Bits 63:60 of a point beat carry the point's number mod 16, which the engine ignores.
    words, flags = [], []
    for scan in case.scans:
        for number, point in enumerate(scan.points):
            words.append(point_word(point, number))
            flags.append(number == len(scan.points) - 1)
    hexfiles.write(os.path.join(folder, "points.hex"), hexfiles.stream_lines(words, flags, 64), 17)

    # The scan number is left as 0, because resets restart the bench's own count.
    beats = []
    for result in results:
        packet = list(result.beats)
        packet[-1] &= ~(0xFF << 44)
        beats += packet
    assert len(beats) == PACKET_BEATS * len(results)
    hexfiles.write(os.path.join(folder, "sums.hex"), hexfiles.sum_lines(beats), 17)


def report(case, figure):
    line = (f"{case.name:<12} scans {figure['scans']}  points {figure['points']}  "
            f"kept {figure['kept']}  drops {figure['drops']}  matches {figure['matches']}  "
            f"overflowed {figure['overflowed']}  backtracks {figure['backtracks']} "
            f"(max {figure['backtracks_max']})  slots/query {figure['slots_mean']:.1f} "
            f"(median {figure['slots_median']:.0f}, max {figure['slots_max']})")
    print(line)
    extras = []
    if figure["rail_hits"]:
        extras.append(f"sums that hit a rail {figure['rail_hits']}, on a rail at the packet "
                      f"{figure['at_rail']}, rail exits {figure['rail_exits']}")
    if figure["transform_saturations"]:
        extras.append("transform saturates at "
                      + " and ".join("+" if sign > 0 else "-"
                                     for sign in sorted(figure["transform_saturations"])))
    if figure["ties"]:
        extras.append(f"ties kept first {figure['ties']}")
    if case.name == "overflow":
        extras.append(f"overflowed among scan 0's last ten {figure['tail_overflows']}")
    if "flag" in figure:
        extras.append("clamp flag scans: " + "; ".join(
            f"{name} {len(adds)} points, {len(sums.clamps)} clamps, flag {int(sums.clamped)}"
            for name, (sums, adds) in figure["flag"].items()))
    if case.name == "conflicts":
        extras.append(f"first buckets of the fast queries {figure['first_buckets']}")
    if case.name == "clamp":
        hits = figure["split_hits"]
        extras.append("split differences " + ", ".join(f"{difference}: {count}"
                                                        for difference, count in hits.items()))
        extras.append(f"matches at 4,095 by axis {figure['match_4095']}, "
                      f"surfel tests at 4,096 by axis {figure['surfel_4096']}")
        runs = figure["probe_runs"]
        extras.append(f"probe points {len(runs)}, each sent {min(runs)} to {max(runs)} "
                      f"times in a row")
        extras.append("surfel compares against the gate by sum of squares - gate: "
                      + ", ".join(f"{offset:+d}: {count}"
                                  for offset, count in figure["gate_hits"].items()))
        extras.append(f"split compares at the best {figure['split_at_best'][0]}, at the "
                      f"best - 1 {figure['split_at_best'][-1]}, at depths "
                      f"{sorted({depth for depth, _ in figure['split_depths']})}")
        ties = {axes: count for (step, axes), count in figure["pairs"].items() if step == "tie"}
        extras.append("ties by differing axes: " + ", ".join(
            f"{''.join('xyz'[k] for k in axes) or 'none'}: {count}"
            for axes, count in sorted(ties.items())))
        for axes in ((0,), (1,), (2,), (0, 1, 2)):
            counts = [pair_count(figure, step, axes) if len(axes) != 1
                      else pair_on_axis(figure, step, axes[0]) for step in PAIR_STEPS]
            extras.append(f"pairs nearer by 2^0 to 2^23 on {''.join('xyz'[k] for k in axes)}: "
                          + " ".join(str(count) for count in counts))
    if case.copy_probe:
        extras.append(f"late copies of {case.copy_probe} that would change scan 0 "
                      f"{figure['late_copy_changes']} of {len(PIPELINE_FIELDS)}")
    if case.name == "empty_scans":
        extras.append(f"points by scan {figure['scan_points']}, drops by scan "
                      f"{figure['scan_drops']}, matches by scan {figure['scan_matches']}")
    if "differences" in figure:
        extras.append("different differences below 4,096 by axis: splits "
                      f"{figure['differences'][:3]}, surfels {figure['differences'][3:]}")
    if case.name == "workload":
        extras.append(f"estimated lane slots per query {figure['slots_mean']:.1f} = level "
                      f"steps {figure['level_steps']:.2f} + 8 x bucket scans "
                      f"{figure['bucket_scans']:.2f} + pops {figure['pops']:.2f}")
        extras.append("by scene: " + ", ".join(f"{name} {slots:.1f}" for name, slots in
                                               figure["scene_slots"].items()))
    for extra in extras:
        print(f"{'':<13}{extra}")


def main():
    failures = []
    for case in all_cases():
        if [(scan.config, scan.map) for scan in case.scans] != SCAN_PLAN[case.name]:
            failures.append(f"{case.name}: scans differ from the scan plan")
        results = expected_scans(case)
        figure = figures(case, results)
        report(case, figure)
        if case.name == "workload":
            print(f"{'':<13}the same scenes in a level map frame: "
                  + ", ".join(f"{name} {level_frame_slots(name):.1f}"
                              for name in figure["scene_slots"]))
        for description, test in case.expect:
            if not test(figure):
                failures.append(f"{case.name}: {description}")
        write_case(case, results)

    if failures:
        print("case checks that failed:", file=sys.stderr)
        for failure in failures:
            print(f"  {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
