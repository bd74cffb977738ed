"""Synthetic street scenes and the balanced k-d tree the CPU would build from them."""

import math
import random
from dataclasses import dataclass, field

from icp_model import (BUCKET_SIZE, INTERNAL_NODES, ONE, SURFELS, Surfel, Tree,
                       node_depth)


def unit_normal(x, y, z):
    length = math.sqrt(x * x + y * y + z * z)
    return tuple(round(ONE * value / length) for value in (x, y, z))


@dataclass
class Wall:
    start: tuple
    end: tuple
    height: int
    # Side of the wall that faces the street, as a horizontal vector
    facing: tuple

    def length(self):
        return math.dist(self.start, self.end)

    def at(self, along, up):
        fraction = along / self.length()
        x = self.start[0] + fraction * (self.end[0] - self.start[0])
        y = self.start[1] + fraction * (self.end[1] - self.start[1])
        return x, y, up


@dataclass
class Pole:
    x: int
    y: int
    height: int = 6000
    radius: int = 150


@dataclass
class Crown:
    """Tree crown mapped as a dense shell, with a pole for its trunk."""
    x: int
    y: int
    height: int = 4500
    radius: int = 600
    count: int = 192


@dataclass
class Sign:
    """Plate on a gantry, mapped in two passes that left two surfels at every spot.

    The second pass sees the plate 6 degrees off, so the two surfels of a
    spot tie on distance but give different sums. The centre is a street
    position, and the plate faces along a map axis so that the clamp run can
    step exactly 4,095 mm away from it.
    """
    centre: tuple
    facing: tuple
    pitch: int = 300


@dataclass
class Target:
    """Cluster of identical surfels near the edge of the coordinate range."""
    position: tuple
    normal: tuple
    copies: int = 8


class MapFrame:
    """Rotation from the level street frame into the frame the map is built in."""

    def __init__(self, yaw=0.0, pitch=0.0, roll=0.0):
        cy, sy = math.cos(math.radians(yaw)), math.sin(math.radians(yaw))
        cp, sp = math.cos(math.radians(pitch)), math.sin(math.radians(pitch))
        cr, sr = math.cos(math.radians(roll)), math.sin(math.radians(roll))
        self.rows = ((cy * cp, cy * sp * sr - sy * cr, cy * sp * cr + sy * sr),
                     (sy * cp, sy * sp * sr + cy * cr, sy * sp * cr - cy * sr),
                     (-sp, cp * sr, cp * cr))

    def rotate(self, vector):
        return tuple(sum(row[k] * vector[k] for k in range(3)) for row in self.rows)

    def point(self, world):
        return tuple(round(value) for value in self.rotate(world))


# The map is built in a frame that sends the street's up direction to
# (1, 1, 1)/sqrt(3). The road's normal is then 54.7 degrees from every axis and
# a facade's normal, at any heading, at least 35.3 degrees. In a level frame
# every z split inside a stretch of flat road divides interleaved surfels, and
# a query there scans about eight buckets instead of two.
UP_PITCH = math.degrees(math.acos(1 / math.sqrt(3)))
TILTED = MapFrame(yaw=45.0, pitch=UP_PITCH, roll=0.0)
LEVEL = MapFrame()


@dataclass
class Scene:
    streets: list
    walls: list
    poles: list
    signs: list = field(default_factory=list)
    targets: list = field(default_factory=list)
    crowns: list = field(default_factory=list)
    seed: int = 1
    frame: MapFrame = TILTED

    def on_street(self, x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in self.streets)

    def street_area(self):
        # Overlapping rectangles are counted by sampling a 100 mm grid.
        x_low = min(box[0] for box in self.streets)
        y_low = min(box[1] for box in self.streets)
        x_high = max(box[2] for box in self.streets)
        y_high = max(box[3] for box in self.streets)
        step = 100
        cells = sum(1 for x in range(x_low, x_high, step) for y in range(y_low, y_high, step)
                    if self.on_street(x, y))
        return cells * step * step

    def surfels(self):
        rng = random.Random(self.seed)
        frame = self.frame
        surfels = []

        # Facades
        for wall in self.walls:
            along_count = max(1, int(wall.length() // 800))
            for k in range(along_count):
                for up in range(400, wall.height, 800):
                    x, y, z = wall.at((k + 0.5) * wall.length() / along_count, up)
                    along = rng.gauss(0, 30)
                    across = rng.gauss(0, 8)
                    world = (x - along * wall.facing[1] + across * wall.facing[0],
                             y + along * wall.facing[0] + across * wall.facing[1], z)
                    normal = unit_normal(*frame.rotate((wall.facing[0], wall.facing[1],
                                                        rng.gauss(0.0, 0.02))))
                    surfels.append(Surfel(frame.point(world), normal))

        # Poles
        for pole in self.poles:
            for up in range(500, pole.height + 1, 750):
                for side in range(4):
                    angle = math.pi / 2 * side + math.pi / 4
                    dx, dy = math.cos(angle), math.sin(angle)
                    world = (pole.x + pole.radius * dx, pole.y + pole.radius * dy, up)
                    surfels.append(Surfel(frame.point(world),
                                          unit_normal(*frame.rotate((dx, dy, 0.0)))))

        # Tree crowns, spread evenly over the shell
        for crown in self.crowns:
            for k in range(crown.count):
                up = 1 - (2 * k + 1) / crown.count
                ring = math.sqrt(1 - up * up)
                angle = k * math.pi * (3 - math.sqrt(5))
                direction = (ring * math.cos(angle), ring * math.sin(angle), up)
                world = (crown.x + crown.radius * direction[0],
                         crown.y + crown.radius * direction[1],
                         crown.height + crown.radius * direction[2])
                surfels.append(Surfel(frame.point(world),
                                      unit_normal(*frame.rotate(direction))))

        # Signs, both mapping passes at every spot
        for sign in self.signs:
            facing_axis = [abs(value) for value in sign.facing].index(1)
            up_axis = (facing_axis + 2) % 3
            second = [value * math.cos(math.radians(6)) for value in sign.facing]
            second[up_axis] = math.sin(math.radians(6))
            for position in self.sign_spots(sign):
                surfels.append(Surfel(position, unit_normal(*sign.facing)))
                surfels.append(Surfel(position, unit_normal(*second)))

        # Far targets
        for target in self.targets:
            surfels += [Surfel(target.position, target.normal)] * target.copies

        # Ground fills the rest. The grid is made finer until it has enough
        # surfels, and those nearest the crossing are kept.
        needed = SURFELS - len(surfels)
        spacing = math.sqrt(self.street_area() / needed)
        while True:
            ground = self.ground_grid(rng, spacing)
            if len(ground) >= needed:
                break
            spacing *= 0.98
        ground.sort(key=lambda entry: (math.hypot(entry[0][0], entry[0][1]), entry[0]))
        for world, normal in ground[:needed]:
            surfels.append(Surfel(frame.point(world), unit_normal(*frame.rotate(normal))))
        return surfels

    def ground_grid(self, rng, spacing):
        x_low = min(box[0] for box in self.streets)
        y_low = min(box[1] for box in self.streets)
        x_high = max(box[2] for box in self.streets)
        y_high = max(box[3] for box in self.streets)
        jitter = spacing / 6
        ground = []
        row = 0
        y = y_low + spacing / 2
        while y < y_high:
            x = x_low + spacing / 2 + (spacing / 2 if row % 2 else 0)
            while x < x_high:
                px = x + rng.uniform(-jitter, jitter)
                py = y + rng.uniform(-jitter, jitter)
                if self.on_street(px, py):
                    normal = (rng.gauss(0, 0.01), rng.gauss(0, 0.01), 1.0)
                    ground.append(((round(px), round(py), round(rng.gauss(0, 12))), normal))
                x += spacing
            y += spacing * math.sqrt(3) / 2
            row += 1
        return ground

    def sign_spots(self, sign):
        """Map positions of a plate's four surfel pairs."""
        centre = self.frame.point(sign.centre)
        facing_axis = [abs(value) for value in sign.facing].index(1)
        across_axis, up_axis = [axis for axis in range(3) if axis != facing_axis]
        spots = []
        for across in (-1, 1):
            for up in (-1, 1):
                spot = list(centre)
                spot[across_axis] += across * sign.pitch // 2
                spot[up_axis] += up * sign.pitch // 2
                spots.append(tuple(spot))
        return spots

    def sample(self, rng, kind, centre, reach):
        """A lidar return on one kind of surface, in map millimetres.

        The centre is the sensor's street position, and returns lie within
        reach of it.
        """
        for _ in range(10000):
            if kind == "ground":
                x = centre[0] + rng.uniform(-reach, reach)
                y = centre[1] + rng.uniform(-reach, reach)
                if self.on_street(x, y) and math.dist((x, y), centre[:2]) < reach:
                    return self.frame.rotate((x, y, rng.gauss(0, 15)))
            elif kind == "wall":
                wall = rng.choice(self.walls)
                x, y, z = wall.at(rng.uniform(0, wall.length()), rng.uniform(100, wall.height))
                if math.dist((x, y), centre[:2]) < reach:
                    offset = rng.gauss(0, 15)
                    return self.frame.rotate((x + offset * wall.facing[0],
                                              y + offset * wall.facing[1], z))
            elif kind == "pole":
                pole = rng.choice(self.poles)
                if math.dist((pole.x, pole.y), centre[:2]) < reach:
                    angle = rng.uniform(0, 2 * math.pi)
                    radius = pole.radius + rng.gauss(0, 10)
                    return self.frame.rotate((pole.x + radius * math.cos(angle),
                                              pole.y + radius * math.sin(angle),
                                              rng.uniform(300, pole.height)))
            elif kind == "sign":
                sign = rng.choice(self.signs)
                spot = rng.choice(self.sign_spots(sign))
                side = rng.choice((-1, 1))
                return tuple(value + rng.uniform(-120, 120) * (1 - abs(facing)) + side * 5 * facing
                             for value, facing in zip(spot, sign.facing))
            else:
                raise ValueError(f"unknown surface {kind}")
        raise RuntimeError(f"no {kind} surface within {reach} mm of {centre}")


def build_tree(surfels):
    """Balanced k-d tree with median splits, the surfels renumbered in leaf order.

    A split value lies between the largest coordinate on its left and the
    smallest on its right, so the pruning test of the search is exact.
    """
    if len(surfels) != SURFELS:
        raise ValueError(f"a map holds {SURFELS} surfels, not {len(surfels)}")
    splits = [0] * INTERNAL_NODES
    ordered = [None] * SURFELS
    pending = [(0, list(surfels))]
    while pending:
        node, members = pending.pop()
        if node >= INTERNAL_NODES:
            first = (node - INTERNAL_NODES) * BUCKET_SIZE
            ordered[first:first + BUCKET_SIZE] = members
            continue
        axis = node_depth(node) % 3
        members.sort(key=lambda surfel: (surfel.position[axis],
                                         surfel.position[(axis + 1) % 3],
                                         surfel.position[(axis + 2) % 3]))
        half = len(members) // 2
        splits[node] = (members[half - 1].position[axis] + members[half].position[axis]) >> 1
        pending.append((2 * node + 1, members[:half]))
        pending.append((2 * node + 2, members[half:]))
    return Tree(splits, ordered)


# Scene A: a crossing of two streets with facades at its four corners
def scene_a():
    streets = [(-21000, -9000, 21000, 9000), (-9000, -21000, 9000, 21000)]
    walls = []
    for sx in (-1, 1):
        for sy in (-1, 1):
            walls.append(Wall((sx * 9000, sy * 9000), (sx * 21000, sy * 9000),
                              8000 if sx == sy else 6400, (0, -sy)))
            walls.append(Wall((sx * 9000, sy * 9000), (sx * 9000, sy * 21000),
                              7200 if sx == sy else 5600, (-sx, 0)))
    poles = [Pole(x, y) for x in (-17000, -11500, 11500, 17000) for y in (-7600, 7600)]
    poles += [Pole(x, y) for x in (-7600, 7600) for y in (-15000, 15000)]
    signs = [Sign((-15000, 2500, 9500), (1, 0, 0)), Sign((15000, -2500, 9500), (-1, 0, 0)),
             Sign((2500, 15000, 9500), (0, -1, 0)), Sign((-2500, -15000, 9500), (0, 0, 1))]
    # Two clusters with full-scale normal codes near the edge of the range, far from every street
    targets = [Target((521925, 470000, 250000), (32767, -32768, -32768)),
               Target((-521926, -470000, -250000), (-32768, 32767, -32768))]
    crowns = [Crown(6000, 12500), Crown(-13500, -6500)]
    poles += [Pole(crown.x, crown.y, crown.height - crown.radius - 250, 120) for crown in crowns]
    return Scene(streets, walls, poles, signs, targets, crowns, seed=101)


# Scene B: one long street, facades broken by side streets
def scene_b():
    streets = [(-23000, -7000, 23000, 7000), (-4000, -20000, 4000, 20000),
               (14000, -20000, 19000, 20000)]
    walls = []
    for y, facing in ((7000, -1), (-7000, 1)):
        for start, end in ((-23000, -4000), (4000, 14000), (19000, 23000)):
            walls.append(Wall((start, y), (end, y), 7000 if y > 0 else 9000, (0, facing)))
    poles = [Pole(x, y) for x in (-19000, -13000, -7000, 7000, 11000, 22000)
             for y in (-5800, 5800)]
    signs = [Sign((-10000, 0, 9500), (1, 0, 0)), Sign((9000, 0, 9500), (0, 1, 0))]
    return Scene(streets, walls, poles, signs, [], seed=202)


@dataclass
class Plaza(Scene):
    """Scene whose ground is a disc about the origin, inside the bounds of its one street box."""
    radius: int = 12000

    def on_street(self, x, y):
        return math.hypot(x, y) <= self.radius


# Scene C: a plaza ringed by 24 facades, one facing every 15 degrees. The even
# ones front the plaza 12 m out, and the odd ones stand 16 m out behind the gaps.
def scene_c():
    walls = []
    for k in range(24):
        angle = math.radians(15 * k)
        reach, half = (12000, 3500) if k % 2 == 0 else (16000, 4000)
        centre = (reach * math.cos(angle), reach * math.sin(angle))
        along = (-math.sin(angle), math.cos(angle))
        start = tuple(round(c - half * a) for c, a in zip(centre, along))
        end = tuple(round(c + half * a) for c, a in zip(centre, along))
        walls.append(Wall(start, end, (6400, 8000, 7200, 9600)[k % 4],
                          (-math.cos(angle), -math.sin(angle))))
    poles = [Pole(round(9000 * math.cos(angle)), round(9000 * math.sin(angle)))
             for angle in (math.radians(22.5 + 45 * k) for k in range(8))]
    signs = [Sign((-6000, 4000, 9500), (1, 0, 0)), Sign((5000, -6000, 9500), (0, 1, 0))]
    return Plaza([(-12000, -12000, 12000, 12000)], walls, poles, signs, seed=303,
                 radius=12000)
