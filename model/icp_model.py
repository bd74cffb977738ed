"""Bit-exact model of the fomalhaut-icp engine."""

from dataclasses import dataclass, field

# Number formats
COORD_MIN = -(1 << 19)
COORD_MAX = (1 << 19) - 1
FRACTION_BITS = 14
ONE = 1 << FRACTION_BITS
DISTANCE_MAX = (1 << 24) - 1
SQUARER_LIMIT = 4095
SUM_MIN = -(1 << 47)
SUM_MAX = (1 << 47) - 1

# Tree shape
SURFELS = 4096
BUCKET_SIZE = 8
BUCKETS = SURFELS // BUCKET_SIZE
INTERNAL_NODES = BUCKETS - 1
LEAF_DEPTH = 9
STACK_LIMIT = 4

# Streams and the ring
SPLIT_BEATS = 128
MAP_BEATS = SPLIT_BEATS + SURFELS
SEGMENT_BYTES = 117
CONFIG_BYTES = 114
PACKET_BEATS = 28
WEIGHTS = 32

# Upper triangle of the 6 x 6 matrix, row by row
PAIRS = [(row, column) for row in range(6) for column in range(row, 6)]


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field_bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass
class Config:
    tag: int = 0
    rotation: tuple = (ONE, 0, 0, 0, ONE, 0, 0, 0, ONE)
    translation: tuple = (0, 0, 0)
    box_min: tuple = (COORD_MIN,) * 3
    box_max: tuple = (COORD_MAX,) * 3
    gate: int = 0
    weight_shift: int = 0
    weight_table: tuple = (0,) * WEIGHTS


@dataclass(frozen=True)
class Surfel:
    position: tuple
    normal: tuple


@dataclass
class Tree:
    splits: list
    surfels: list


# Pose transform and box test

def rotate(config, point):
    """Transformed point before saturation, rounded half up."""
    moved = []
    for row in range(3):
        total = sum(config.rotation[3 * row + column] * point[column] for column in range(3))
        total += (config.translation[row] << FRACTION_BITS) + (ONE >> 1)
        moved.append(total >> FRACTION_BITS)
    return tuple(moved)


def transform(config, point):
    return tuple(clamp(value, COORD_MIN, COORD_MAX) for value in rotate(config, point))


def inside_box(config, point):
    return all(low <= value <= high
               for low, value, high in zip(config.box_min, point, config.box_max))


# Distances

def square(difference):
    # A difference the 12-bit squarer cannot take forces the largest code.
    if abs(difference) > SQUARER_LIMIT:
        return DISTANCE_MAX
    return difference * difference


def distance(point, position):
    return min(sum(square(p - s) for p, s in zip(point, position)), DISTANCE_MAX)


# Search

def node_depth(node):
    return (node + 1).bit_length() - 1


def push(stack, depth):
    """Stack mask after pushing depth, and whether an entry was lost."""
    lost = bin(stack).count("1") == STACK_LIMIT
    if lost:
        stack &= stack - 1
    return stack | (1 << depth), lost


@dataclass
class Match:
    best: int = 0
    distance: int = 0
    matched: bool = False
    overflow: bool = False
    level_steps: int = 0
    bucket_scans: int = 0
    pops: int = 0
    backtracks: int = 0
    ties: int = 0

    @property
    def lane_slots(self):
        return self.level_steps + BUCKET_SIZE * self.bucket_scans + self.pops


def search(tree, point, gate, trace=None, compares=None):
    """Nearest surfel inside the gate, in the engine's exact visiting order.

    With trace a list, every split test is appended as ("split", node,
    difference) and every surfel test as ("surfel", index, differences).
    With compares a list, every split test is appended as ("split", node,
    difference, best) and every surfel test as ("surfel", index, differences,
    distance, best), with the best as it stood before the test.
    """
    found = Match(distance=gate)
    stack = 0
    node = 0

    while True:
        # Descend to a leaf
        while node < INTERNAL_NODES:
            depth = node_depth(node)
            difference = point[depth % 3] - tree.splits[node]
            if trace is not None:
                trace.append(("split", node, difference))
            if compares is not None:
                compares.append(("split", node, difference, found.distance))
            near = 2 * node + 1 if difference <= 0 else 2 * node + 2
            if square(difference) < found.distance:
                stack, lost = push(stack, depth)
                found.overflow |= lost
            node = near
            found.level_steps += 1

        # Scan the bucket
        first = (node - INTERNAL_NODES) * BUCKET_SIZE
        for index in range(first, first + BUCKET_SIZE):
            position = tree.surfels[index].position
            if trace is not None:
                trace.append(("surfel", index, tuple(p - s for p, s in zip(point, position))))
            candidate = distance(point, position)
            if compares is not None:
                compares.append(("surfel", index, tuple(p - s for p, s in zip(point, position)),
                                 candidate, found.distance))
            if candidate < found.distance:
                found.distance = candidate
                found.best = index
            elif candidate == found.distance < gate:
                found.ties += 1
        found.bucket_scans += 1

        # Pop until a far child is worth a visit
        path = node + 1
        node = None
        while stack and node is None:
            depth = stack.bit_length() - 1
            stack &= ~(1 << depth)
            found.pops += 1
            ancestor = (path >> (LEAF_DEPTH - depth)) - 1
            difference = point[depth % 3] - tree.splits[ancestor]
            if trace is not None:
                trace.append(("split", ancestor, difference))
            if compares is not None:
                compares.append(("split", ancestor, difference, found.distance))
            if square(difference) < found.distance:
                node = ((path >> (LEAF_DEPTH - 1 - depth)) ^ 1) - 1
                found.backtracks += 1
        if node is None:
            break

    found.matched = found.distance < gate
    return found


# Normal equations

def saturate_sum(value):
    return clamp(value, SUM_MIN, SUM_MAX)


def residual(point, surfel):
    raw = sum(n * (p - s) for n, p, s in zip(surfel.normal, point, surfel.position))
    return (raw + 512) >> 10


def jacobian(point, normal):
    px, py, pz = point
    nx, ny, nz = normal
    cross = (py * nz - pz * ny, pz * nx - px * nz, px * ny - py * nx)
    return tuple((value + (ONE >> 1)) >> FRACTION_BITS for value in cross) + tuple(normal)


def weight(config, value):
    return config.weight_table[min(abs(value) >> config.weight_shift, WEIGHTS - 1)]


@dataclass
class Sums:
    hessian: list = field(default_factory=lambda: [0] * len(PAIRS))
    gradient: list = field(default_factory=lambda: [0] * 6)
    matches: int = 0
    drops: int = 0
    overflows: int = 0
    # Sums that reached a rail during the scan, and sums that left one, as (beat, sign of the rail)
    rail_hits: set = field(default_factory=set)
    rail_exits: set = field(default_factory=set)
    # An add whose exact result lies outside 48 bits, which the engine clamps when it next reads the sum
    clamped: bool = False

    def accumulate(self, beat, value, term):
        if not SUM_MIN <= value + term <= SUM_MAX:
            self.clamped = True
        total = saturate_sum(value + term)
        if total in (SUM_MAX, SUM_MIN) and total != value:
            self.rail_hits.add((beat, 1 if total > 0 else -1))
        elif value in (SUM_MAX, SUM_MIN) and total != value:
            self.rail_exits.add((beat, 1 if value > 0 else -1))
        return total

    def add(self, config, point, surfel):
        error = residual(point, surfel)
        row = jacobian(point, surfel.normal)
        scale = weight(config, error)
        for beat, (i, j) in enumerate(PAIRS):
            self.hessian[beat] = self.accumulate(
                beat, self.hessian[beat], (scale * row[i] * row[j]) >> 16)
        for i in range(6):
            beat = len(PAIRS) + i
            self.gradient[i] = self.accumulate(
                beat, self.gradient[i], (scale * row[i] * error) >> 16)

    def values(self):
        return self.hessian + self.gradient


# Sum packet

def status_word(matches, drops, overflows, scan_number, tag, clamped=False):
    return (min(matches, 0xFFFF)
            | min(drops, 0xFFFF) << 16
            | min(overflows, 0xFFF) << 32
            | (scan_number & 0xFF) << 44
            | (tag & 0xF) << 52
            | int(clamped) << 56)


def packet(sums, scan_number, tag):
    beats = [value & ((1 << 64) - 1) for value in sums.values()]
    beats.append(status_word(sums.matches, sums.drops, sums.overflows, scan_number, tag,
                             sums.clamped))
    return beats


@dataclass
class Query:
    point: tuple
    moved: tuple
    kept: bool
    match: Match = None


@dataclass
class ScanResult:
    beats: list
    sums: Sums
    queries: list


def add_point(sums, config, tree, point):
    """Take one point through the transform, the box, the search and the sums."""
    moved = transform(config, point)
    if not inside_box(config, moved):
        sums.drops += 1
        return Query(point, moved, False)

    found = search(tree, moved, config.gate)
    if found.overflow:
        sums.overflows += 1
    if found.matched:
        sums.matches += 1
        sums.add(config, moved, tree.surfels[found.best])
    return Query(point, moved, True, found)


def run_scan(config, tree, points, scan_number=0):
    """Process one scan in point order and return its packet."""
    sums = Sums()
    queries = [add_point(sums, config, tree, point) for point in points]
    return ScanResult(packet(sums, scan_number, config.tag), sums, queries)


# Configuration ring segment

def _pack(value, count):
    return list((value & ((1 << (8 * count)) - 1)).to_bytes(count, "little"))


def segment_bytes(config, status=(0, 0, 0)):
    data = [config.tag & 0xF]
    for value in config.rotation:
        data += _pack(value, 2)
    for group in (config.translation, config.box_min, config.box_max):
        for value in group:
            data += _pack(value & 0xFFFFF, 3)
    data += _pack(config.gate, 3)
    data.append(config.weight_shift & 0x1F)
    for value in config.weight_table:
        data += _pack(value, 2)
    assert len(data) == CONFIG_BYTES
    return data + list(status)


def config_from_segment(data):
    def number(first, count):
        return int.from_bytes(bytes(data[first:first + count]), "little")

    def coordinates(first):
        return tuple(signed(number(first + 3 * k, 3), 20) for k in range(3))

    return Config(
        tag=data[0] & 0xF,
        rotation=tuple(signed(number(1 + 2 * k, 2), 16) for k in range(9)),
        translation=coordinates(19),
        box_min=coordinates(28),
        box_max=coordinates(37),
        gate=number(46, 3),
        weight_shift=data[49] & 0x1F,
        weight_table=tuple(number(50 + 2 * k, 2) for k in range(WEIGHTS)),
    )


def status_bytes(map_valid, map_error, configured, copy_busy, update_refused,
                 shadow_valid, last_scan, core_tag):
    flags = (map_valid | map_error << 1 | configured << 2 | copy_busy << 3
             | update_refused << 4 | shadow_valid << 5)
    return [flags, last_scan & 0xFF, core_tag & 0xF]


# Map stream and memory words

def surfel_word(surfel, spare=0):
    word = 0
    for k, value in enumerate(surfel.position):
        word |= (value & 0xFFFFF) << (20 * k)
    for k, value in enumerate(surfel.normal):
        word |= (value & 0xFFFF) << (60 + 16 * k)
    return word | (spare & 0xFFFFF) << 108


def surfel_from_word(word):
    position = tuple(signed(field_bits(word, 20 * k, 20), 20) for k in range(3))
    normal = tuple(signed(field_bits(word, 60 + 16 * k, 16), 16) for k in range(3))
    return Surfel(position, normal)


def map_beats(tree):
    """The 4,224 beats of a map load; TLAST belongs on the last one."""
    beats = []
    for beat in range(SPLIT_BEATS):
        word = 0
        for lane in range(4):
            node = 4 * beat + lane
            if node < INTERNAL_NODES:
                word |= (tree.splits[node] & 0xFFFFF) << (32 * lane)
        beats.append(word)
    # Spare bits carry the surfel index, which helps when reading memory dumps.
    for index, surfel in enumerate(tree.surfels):
        beats.append(surfel_word(surfel, index))
    return beats


def tree_from_beats(beats):
    if len(beats) != MAP_BEATS:
        raise ValueError(f"a map has {MAP_BEATS} beats, not {len(beats)}")
    splits = [signed(field_bits(beats[node // 4], 32 * (node % 4), 20), 20)
              for node in range(INTERNAL_NODES)]
    surfels = [surfel_from_word(word) for word in beats[SPLIT_BEATS:]]
    return Tree(splits, surfels)


def split_bank(node):
    """Split bank and address of an internal node."""
    return node % 2, node >> 1


def surfel_bank(index):
    """Surfel bank and address of a surfel."""
    bucket = index // BUCKET_SIZE
    return BUCKET_SIZE * (bucket % 2) + index % BUCKET_SIZE, bucket >> 1


def point_word(point, spare=0):
    word = 0
    for k, value in enumerate(point):
        word |= (value & 0xFFFFF) << (20 * k)
    return word | (spare & 0xF) << 60


def point_from_word(word):
    return tuple(signed(field_bits(word, 20 * k, 20), 20) for k in range(3))
