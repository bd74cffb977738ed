#!/usr/bin/env python3
"""Self-check of the reference model and of the written test cases."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hexfiles
from icp_model import (DISTANCE_MAX, MAP_BEATS, ONE, PACKET_BEATS, SUM_MAX, SUM_MIN,
                       SURFELS, Config, Surfel, Sums, config_from_segment, distance,
                       map_beats, point_from_word, push, run_scan, saturate_sum, search,
                       segment_bytes, split_bank, square, status_bytes, status_word,
                       surfel_bank, surfel_from_word, surfel_word, transform, tree_from_beats)
from make_cases import CASES, SCAN_PLAN, scene_maps
from map_builder import TILTED, MapFrame, build_tree

# 5 degrees of yaw: cos and sin in Q1.14 are 16322 and 1428
YAW5 = Config(rotation=(16322, -1428, 0, 1428, 16322, 0, 0, 0, ONE),
              translation=(350, -220, 180))
HALF = Config(rotation=(8192, 0, 0, 0, 8192, 0, 0, 0, 8192))
SHIFTED = Config(translation=(1, -1, 0))
FULL_SCALE = Config(rotation=(-32768, 0, 0, 0, 32767, 0, 0, 0, 0))

TRANSFORMS = [
    (YAW5, (10000, 2000, 500), (10138, 2644, 680)),
    (YAW5, (0, 0, 0), (350, -220, 180)),
    # Halves round up, also below zero
    (HALF, (3, -3, 1), (2, -1, 1)),
    (HALF, (-1, 5, -5), (0, 3, -2)),
    # Saturation at both ends
    (SHIFTED, (524287, -524288, 7), (524287, -524288, 7)),
    (FULL_SCALE, (-524288, 524287, 9), (524287, 524287, 0)),
    (FULL_SCALE, (524287, -524288, 9), (-524288, -524288, 0)),
]


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, actual, wanted):
        if actual == wanted:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}: got {actual!r}, expected {wanted!r}")

    def fail(self, name, reason):
        self.failed += 1
        print(f"FAIL {name}: {reason}")


def check_arithmetic(check, extra_transforms):
    for config, point, wanted in TRANSFORMS + extra_transforms:
        check.expect(f"transform {point}", transform(config, point), wanted)

    # Squarers and the distance clamp
    check.expect("square 4095", square(4095), 16769025)
    check.expect("square -4095", square(-4095), 16769025)
    check.expect("square 4096", square(4096), DISTANCE_MAX)
    check.expect("square -4096", square(-4096), DISTANCE_MAX)
    check.expect("distance 1, 2, 3", distance((1, 2, 3), (0, 0, 0)), 14)
    check.expect("distance 4095 on x", distance((4095, 0, 0), (0, 0, 0)), 16769025)
    check.expect("distance 4095 on x and y", distance((0, 0, 0), (4095, 4095, 0)), DISTANCE_MAX)
    check.expect("distance -4096 on z", distance((0, 0, 0), (0, 0, 4096)), DISTANCE_MAX)

    # Stack mask
    check.expect("push onto empty", push(0, 3), (0b1000, False))
    check.expect("fourth push", push(0b1110, 8), (0b100001110, False))
    check.expect("fifth push", push(0b1111, 5), (0b101110, True))

    # 48-bit saturation at both signs, not sticky
    check.expect("sum above the top", saturate_sum(SUM_MAX + 1), SUM_MAX)
    check.expect("sum below the bottom", saturate_sum(SUM_MIN - 1), SUM_MIN)
    sums = Sums()
    check.expect("leave the top rail", sums.accumulate(0, SUM_MAX, -5), SUM_MAX - 5)
    check.expect("leave the bottom rail", sums.accumulate(0, SUM_MIN, 5), SUM_MIN + 5)
    check.expect("hit the top rail", sums.accumulate(0, SUM_MAX - 3, 1 << 44), SUM_MAX)
    check.expect("hit the bottom rail", sums.accumulate(0, SUM_MIN + 3, -(1 << 44)), SUM_MIN)

    # Clamp flag: an add that lands on a rail is exact, one past it is clamped, and the flag stays
    sums = Sums()
    sums.accumulate(0, SUM_MAX - 3, 3)
    sums.accumulate(0, SUM_MIN + 3, -3)
    check.expect("no clamp on the rails", sums.clamped, False)
    sums.accumulate(0, SUM_MAX - 3, 4)
    check.expect("clamp one past the top", sums.clamped, True)
    sums.accumulate(0, SUM_MAX, -5)
    check.expect("clamp kept after leaving the rail", sums.clamped, True)
    sums = Sums()
    sums.accumulate(0, SUM_MIN + 3, -4)
    check.expect("clamp one past the bottom", sums.clamped, True)

    # One correspondence, 10 mm in front of a level surfel
    table = [0] * 32
    table[10] = 32768
    config = Config(weight_shift=4, weight_table=tuple(table))
    sums = Sums()
    sums.add(config, (1000, 2000, 3000), Surfel((1000, 2000, 2990), (0, 0, ONE)))
    wanted = [0] * 27
    wanted[0] = 2000000          # H00
    wanted[1] = -1000000         # H01
    wanted[5] = 16384000         # H05
    wanted[6] = 500000           # H11
    wanted[10] = -8192000        # H15
    wanted[20] = 134217728       # H55
    wanted[21] = 160000          # g0
    wanted[22] = -80000          # g1
    wanted[26] = 1310720         # g5
    check.expect("sums of one correspondence", sums.values(), wanted)

    # Weight 1 shows the floor of the 16-bit shift
    config = Config(weight_shift=4, weight_table=(1,) * 32)
    sums = Sums()
    sums.add(config, (1000, 2000, 3000), Surfel((1000, 2000, 2990), (0, 0, ONE)))
    check.expect("floor of a positive term", sums.gradient[0], 4)
    check.expect("floor of a negative term", sums.gradient[1], -3)

    # Status word with every count saturated
    check.expect("status word", status_word(70000, 3, 5000, 257, 0xA), 0x00A01FFF0003FFFF)
    check.expect("status word of a clamped scan", status_word(1, 2, 3, 4, 0xB, True),
                 0x01B0400300020001)


def check_packing(check):
    config = Config(tag=0xB, rotation=(-2, 1, 2, 3, 4, 5, 6, 7, -32768),
                    translation=(-1, 524287, -524288), box_min=(-5, -6, -7),
                    box_max=(5, 6, 7), gate=DISTANCE_MAX, weight_shift=31,
                    weight_table=tuple(range(1000, 33000, 1000)))
    data = segment_bytes(config)
    check.expect("segment length", len(data), 117)
    check.expect("segment rotation R00", data[1:3], [0xFE, 0xFF])
    check.expect("segment translation tx", data[19:22], [0xFF, 0xFF, 0x0F])
    check.expect("segment gate", data[46:49], [0xFF, 0xFF, 0xFF])
    check.expect("segment weight 31", data[112:114], [0x00, 0x7D])
    check.expect("segment round trip", config_from_segment(data), config)

    # Status bytes as a capture loads them
    status = status_bytes(1, 0, 1, 0, 1, 1, 300, 0xA)
    check.expect("status bytes", status, [0x35, 44, 0xA])
    check.expect("captured segment", segment_bytes(config, status)[114:], [0x35, 44, 0xA])

    # Memory placement
    check.expect("surfel 29", surfel_bank(29), (13, 1))
    check.expect("surfel 4095", surfel_bank(4095), (15, 255))
    check.expect("split node 31", split_bank(31), (1, 15))
    check.expect("split node 510", split_bank(510), (0, 255))

    surfel = Surfel((1, -1, 2), (ONE, -1, 0))
    word = surfel_word(surfel, 5)
    check.expect("surfel word", word,
                 1 | 0xFFFFF << 20 | 2 << 40 | ONE << 60 | 0xFFFF << 76 | 5 << 108)
    check.expect("surfel round trip", surfel_from_word(word), surfel)


def brute_force(tree, point):
    return min(distance(point, surfel.position) for surfel in tree.surfels)


def check_search(check, name, tree, rng, count):
    """Tree search against every surfel, for queries that did not overflow."""
    gates = [500 * 500, 200 * 200, DISTANCE_MAX, 1]
    # The far targets of the saturation run would stretch the query box.
    nearby = [surfel.position for surfel in tree.surfels
              if max(map(abs, surfel.position)) < 100000]
    low = [min(position[axis] for position in nearby) for axis in range(3)]
    high = [max(position[axis] for position in nearby) for axis in range(3)]
    compared = 0
    matches = 0
    for number in range(count):
        if number % 3 == 2:
            point = tuple(rng.randint(low[axis], high[axis]) for axis in range(3))
        else:
            spread = 60 if number % 3 else 400
            point = tuple(value + round(rng.gauss(0, spread)) for value in rng.choice(nearby))
        gate = gates[number // 3 % len(gates)]
        found = search(tree, point, gate)
        if found.overflow:
            continue
        compared += 1
        nearest = brute_force(tree, point)
        matched = nearest < gate
        matches += matched
        if found.matched != matched or (matched and found.distance != nearest):
            check.fail(f"search on {name}", f"point {point}, gate {gate}: tree gives "
                       f"{found.distance if found.matched else 'no match'}, nearest is {nearest}")
            return
        if matched and distance(point, tree.surfels[found.best].position) != found.distance:
            check.fail(f"search on {name}", f"point {point}: best index and distance disagree")
            return
    if compared < count // 2 or matches < count // 8:
        check.fail(f"search on {name}", f"only {compared} of {count} queries without overflow, "
                   f"{matches} of them matched")
        return
    check.passed += 1
    print(f"search on {name}: {compared} queries, {matches} of them matched, agree with a "
          f"search of every surfel")


def check_frame(check, name, frame):
    """Every facade normal at least 35.26 degrees from every axis.

    A normal square to the up direction u comes within asin(|u_i|) of axis i,
    so the bound holds only with u on a diagonal, (1, 1, 1)/sqrt(3) up to signs.
    """
    up = frame.rotate((0, 0, 1))
    limit = math.degrees(math.asin(1 / math.sqrt(3)))
    worst = None
    for tenth in range(3600):
        heading = math.radians(tenth / 10)
        normal = frame.rotate((math.cos(heading), math.sin(heading), 0))
        angle = math.degrees(math.acos(min(1.0, max(abs(value) for value in normal))))
        if worst is None or angle < worst[0] - 1e-9:
            worst = (angle, tenth / 10)
    text = (f"up lands on ({', '.join(f'{value:.3f}' for value in up)}), and a facade at a "
            f"heading of {worst[1]:.1f} degrees has its normal {worst[0]:.2f} degrees from an axis")
    if worst[0] < limit - 1e-6:
        check.fail(f"frame {name}", text)
    else:
        check.passed += 1
        print(f"frame {name}: {text}")


def parse_frame(text):
    """yaw,pitch,roll in degrees."""
    try:
        angles = tuple(float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected yaw,pitch,roll, got {text!r}")
    if len(angles) != 3:
        raise argparse.ArgumentTypeError(f"expected three angles, got {text!r}")
    return text, MapFrame(*angles)


def random_map(rng):
    surfels = [Surfel(tuple(rng.randint(-6000, 6000) for _ in range(3)),
                      (0, 0, ONE)) for _ in range(SURFELS)]
    return build_tree(surfels)


def read_map(path):
    beats = hexfiles.read_stream(path, 128)
    last = [index for index, (_, tlast) in enumerate(beats) if tlast]
    if len(beats) != MAP_BEATS or last != [MAP_BEATS - 1]:
        raise ValueError(f"{path}: {len(beats)} beats with TLAST on {last}")
    return tree_from_beats([word for word, _ in beats])


def check_cases(check):
    """Every case folder again, from its own files."""
    if not os.path.isdir(CASES):
        check.fail("cases", f"{CASES} is missing; run python3 model/make_cases.py")
        return
    for name, plan in SCAN_PLAN.items():
        folder = os.path.join(CASES, name)
        try:
            configs = {key: config_from_segment(hexfiles.read(os.path.join(folder, key + ".hex"),
                                                              2))
                       for key in {config for config, _ in plan}}
            trees = {key: read_map(os.path.join(folder, key + ".hex"))
                     for key in {tree for _, tree in plan}}
            scans, current = [], []
            for word, tlast in hexfiles.read_stream(os.path.join(folder, "points.hex"), 64):
                current.append(point_from_word(word))
                if tlast:
                    scans.append(current)
                    current = []
            if current:
                raise ValueError("points after the last TLAST")
            sums = hexfiles.read_sums(os.path.join(folder, "sums.hex"))
        except (OSError, ValueError) as error:
            check.fail(f"case {name}", str(error))
            continue

        if len(scans) != len(plan) or len(sums) != PACKET_BEATS * len(plan):
            check.fail(f"case {name}", f"{len(scans)} scans and {len(sums)} sum beats "
                       f"for a plan of {len(plan)} scans")
            continue
        beats = []
        for number, (points, (config, tree)) in enumerate(zip(scans, plan), 1):
            packet = run_scan(configs[config], trees[tree], points, number).beats
            packet[-1] &= ~(0xFF << 44)
            beats += packet
        mismatches = [index for index, (got, wanted) in enumerate(zip(beats, sums))
                      if got != wanted]
        if mismatches:
            check.fail(f"case {name}", f"{len(mismatches)} sum beats differ, first at beat "
                       f"{mismatches[0]} of sums.hex")
        else:
            check.passed += 1
            print(f"case {name}: {len(scans)} scans, {len(beats)} sum beats agree with the model")


def parse_transform(text):
    """x,y,z=x',y',z' under 5 degrees of yaw."""
    try:
        point, moved = text.split("=")
        point = tuple(int(value) for value in point.split(","))
        moved = tuple(int(value) for value in moved.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected x,y,z=x',y',z', got {text!r}")
    if len(point) != 3 or len(moved) != 3:
        raise argparse.ArgumentTypeError(f"expected three coordinates on each side, got {text!r}")
    return YAW5, point, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--transform", type=parse_transform, action="append", default=[],
                        help="another hand-worked point under 5 degrees of yaw and a "
                             "translation of (350, -220, 180), as x,y,z=x',y',z'")
    parser.add_argument("--map", action="append", default=[],
                        help="also compare the search on a map file against every surfel")
    parser.add_argument("--frame", type=parse_frame, action="append", default=[],
                        help="also check a map frame given as yaw,pitch,roll in degrees")
    arguments = parser.parse_args()

    check = Checker()
    check_arithmetic(check, arguments.transform)
    check_packing(check)
    check_frame(check, "of the maps", TILTED)
    for name, frame in arguments.frame:
        check_frame(check, name, frame)

    rng = random.Random(2024)
    maps = scene_maps()
    for name, tree in maps.items():
        check.expect(f"{name} beats round trip", tree_from_beats(map_beats(tree)), tree)
        check_search(check, name, tree, rng, 400)
    check_search(check, "a uniform random map", random_map(rng), rng, 300)
    for path in arguments.map:
        try:
            tree = read_map(path)
        except (OSError, ValueError) as error:
            check.fail(f"map {path}", str(error))
            continue
        check_search(check, path, tree, rng, 400)

    check_cases(check)

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
