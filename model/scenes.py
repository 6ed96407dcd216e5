#!/usr/bin/env python3
"""Scene generator: BVH images, rays, opaque hits and expected results."""

import argparse
import itertools
import math
import pathlib
import random

import box_vectors
from bvh import Image, Leaf, Node, Ray, Traverser, f32_bits, MAX_DEPTH

NODE_BASE = 0x00100000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000


# geometry

def random_triangle(rng, center, size):
    return [[center[axis] + rng.uniform(-size, size) for axis in range(3)] for _ in range(3)]


def triangle_leaf(triangles):
    lo = [min(vertex[axis] for triangle in triangles for vertex in triangle) for axis in range(3)]
    hi = [max(vertex[axis] for triangle in triangles for vertex in triangle) for axis in range(3)]
    return Leaf(lo, hi, triangles)


def build(triangles, leaf_size, depth=0):
    """Median-split four-wide BVH over triangle centroids."""
    def centroid(triangle, axis):
        return sum(vertex[axis] for vertex in triangle)

    def split(items):
        lo = [min(centroid(t, axis) for t in items) for axis in range(3)]
        hi = [max(centroid(t, axis) for t in items) for axis in range(3)]
        axis = max(range(3), key=lambda a: hi[a] - lo[a])
        items = sorted(items, key=lambda t: centroid(t, axis))
        middle = len(items) // 2
        return items[:middle], items[middle:]

    halves = split(triangles)
    groups = []
    for half in halves:
        groups.extend(split(half) if len(half) > leaf_size else [half])
    groups = [group for group in groups if group]

    children = []
    for group in groups:
        if len(group) <= leaf_size:
            children.append(triangle_leaf(group))
        else:
            assert depth < MAX_DEPTH, "tree too deep"
            children.append(build(group, leaf_size, depth + 1))
    return Node(children)


def point_on(triangle, rng):
    a = rng.random()
    b = rng.random() * (1 - a)
    return [triangle[0][axis] + a * (triangle[1][axis] - triangle[0][axis])
            + b * (triangle[2][axis] - triangle[0][axis]) for axis in range(3)]


def segment_ray(start, end, root, t_min=0.0, t_max=1.0):
    reciprocal = []
    for axis in range(3):
        direction = end[axis] - start[axis]
        reciprocal.append(f32_bits(1.0 / direction) if direction else POSITIVE_INFINITY)
    return Ray([f32_bits(value) for value in start], reciprocal, f32_bits(t_min), f32_bits(t_max), root)


# scenes

def soup_triangles(rng, count, extent, size):
    return [random_triangle(rng, [rng.uniform(0, extent) for _ in range(3)], size) for _ in range(count)]


def terrain_triangles(cells, extent, offset):
    def height(x, y):
        return 6.0 + 4.0 * math.sin(x * 0.21) * math.cos(y * 0.17) + 2.0 * math.sin(x * 0.05 + y * 0.11)

    step = extent / cells
    triangles = []
    for i in range(cells):
        for j in range(cells):
            corners = [[offset[0] + (i + di) * step, offset[1] + (j + dj) * step, 0.0]
                       for di, dj in ((0, 0), (1, 0), (1, 1), (0, 1))]
            for corner in corners:
                corner[2] = offset[2] + height(corner[0], corner[1])
            triangles.append([corners[0], corners[1], corners[2]])
            triangles.append([corners[0], corners[2], corners[3]])
    return triangles


def workload(rng):
    image = Image(NODE_BASE)
    soup = soup_triangles(rng, 8000, 64.0, 1.2)
    soup_root = image.add_tree(build(soup, 3))
    terrain = terrain_triangles(56, 96.0, [100.0, 0.0, 0.0])
    terrain_root = image.add_tree(build(terrain, 4))

    rays = []
    for _ in range(2000):
        choice = rng.random()
        if choice < 0.1:
            start = [rng.choice([-1.0, 65.0]), rng.uniform(0, 64), rng.uniform(0, 64)]
            light = [64.0 - start[0], rng.uniform(0, 64), rng.uniform(0, 64)]
        else:
            start = point_on(rng.choice(soup), rng)
            if choice < 0.75:
                light = [rng.uniform(-40, 104), rng.uniform(-40, 104), 120.0]
            else:
                light = [start[axis] + rng.uniform(-16, 16) for axis in range(3)]
        rays.append(segment_ray(start, light, soup_root, t_min=1e-4))
    for _ in range(1000):
        start = point_on(rng.choice(terrain), rng)
        start[2] += 0.01
        angle = rng.uniform(0, 2 * math.pi)
        reach = rng.uniform(20, 90)
        light = [start[0] + reach * math.cos(angle), start[1] + reach * math.sin(angle),
                 start[2] + rng.uniform(0.5, 8.0)]
        rays.append(segment_ray(start, light, terrain_root, t_min=1e-4))
    return image, rays


def bushy_tree(rng, lo, hi, depth, budget):
    """Nested boxes that overlap heavily, so that rays hit most children.

    The node budget is shared out unevenly among the internal children, which
    gives some long chains beside the bushy upper levels.
    """
    boxes = []
    for _ in range(4):
        child_lo = []
        child_hi = []
        for axis in range(3):
            extent = hi[axis] - lo[axis]
            width = extent * rng.uniform(0.7, 0.95)
            start = lo[axis] + rng.uniform(0, extent - width)
            child_lo.append(start)
            child_hi.append(start + width)
        boxes.append((child_lo, child_hi))

    weights = [rng.random() ** 2 if rng.random() < 0.9 else 0.0 for _ in range(4)]
    total = sum(weights) or 1.0
    children = []
    for (child_lo, child_hi), weight in zip(boxes, weights):
        share = int((budget - 1) * weight / total)
        if share >= 1 and depth < MAX_DEPTH:
            children.append(bushy_tree(rng, child_lo, child_hi, depth + 1, share))
        else:
            children.append(Leaf(child_lo, child_hi, [None] * rng.randint(1, 2)))
    return Node(children)


def overflow(rng):
    image = Image(NODE_BASE)
    roots = []
    for tree in range(3):
        roots.append(image.add_tree(bushy_tree(rng, [0.0] * 3, [64.0] * 3, 0, 600)))

    rays = []
    for index in range(400):
        start = [rng.uniform(-10, 74), rng.uniform(-10, 74), -20.0]
        end = [rng.uniform(10, 54), rng.uniform(10, 54), 84.0]
        if index % 4 == 3:
            end = [start[0] + rng.uniform(-3, 3), start[1] + rng.uniform(-3, 3), rng.uniform(10, 40)]
        rays.append(segment_ray(start, end, roots[index % len(roots)]))
    return image, rays


def axis(rng):
    cells = [(x, y, z) for x in range(16) for y in range(16) for z in range(16) if rng.random() < 0.25]
    image = Image(NODE_BASE)

    def cell_leaf(cell):
        return Leaf([float(value) for value in cell], [float(value + 1) for value in cell], [None, None])

    def build_cells(items, depth=0):
        groups = [items]
        for _ in range(2):
            next_groups = []
            for group in groups:
                if len(group) <= 1:
                    next_groups.append(group)
                    continue
                spans = [max(c[a] for c in group) - min(c[a] for c in group) for a in range(3)]
                split_axis = max(range(3), key=lambda a: spans[a])
                group = sorted(group, key=lambda c: c[split_axis])
                middle = len(group) // 2
                next_groups.extend([group[:middle], group[middle:]])
            groups = next_groups
        children = []
        for group in groups:
            if not group:
                continue
            children.append(cell_leaf(group[0]) if len(group) == 1 else build_cells(group, depth + 1))
        return Node(children)

    root = image.add_tree(build_cells(cells))

    rays = []
    for _ in range(600):
        along = rng.randrange(3)
        origin = []
        for axis_index in range(3):
            if axis_index == along:
                origin.append(float(rng.choice([-1, 17, rng.randint(0, 16)])))
            else:
                origin.append(rng.choice([float(rng.randint(0, 16)), rng.randint(0, 15) + 0.5]))
        forward = origin[along] < 8 if rng.random() < 0.8 else origin[along] >= 8
        reciprocal = [rng.choice([POSITIVE_INFINITY, NEGATIVE_INFINITY]) for _ in range(3)]
        reciprocal[along] = f32_bits(1.0 if forward else -1.0)
        t_max = float(rng.choice([3, 8, 20]))
        rays.append(Ray([f32_bits(value) for value in origin], reciprocal, f32_bits(0.0), f32_bits(t_max), root))
    return image, rays


def small(rng):
    image = Image(NODE_BASE)
    triangles = soup_triangles(rng, 300, 16.0, 1.0)
    root = image.add_tree(build(triangles, 3))
    rays = []
    for _ in range(300):
        start = point_on(rng.choice(triangles), rng)
        end = [start[axis] + rng.uniform(-4, 4) for axis in range(3)]
        rays.append(segment_ray(start, end, root, t_min=1e-4))
    return image, rays


SCENES = {"workload": workload, "overflow": overflow, "axis": axis, "small": small}


# box-test edge cases, one root node a ray

def cancelling_cases(rng, count):
    """Node origins and ray origins that almost cancel a plane, so that sums lose many leading bits."""
    f32 = box_vectors.f32
    for _ in range(count):
        exponents = [rng.randint(118, 128) for _ in range(3)]
        lo = [rng.randint(1, 200) for _ in range(3)]
        hi = [value + rng.randint(0, 55) for value in lo]
        origin = []
        for axis in range(3):
            scale = 2.0 ** (exponents[axis] - 127)
            plane = rng.choice([lo[axis], hi[axis]])
            origin.append(-plane * scale * (1 + rng.choice([-1, 1]) * 2.0 ** -rng.randint(1, 22)))
        box = {"node_origin": [f32(value) for value in origin], "exponents": exponents, "planes": lo + hi}
        low, high = box_vectors.box_bounds(box)
        face = [rng.choice([low[axis], high[axis]]) for axis in range(3)]
        start = [value * (1 + rng.choice([-1, 0, 1]) * 2.0 ** -rng.randint(8, 22)) + rng.uniform(-1, 1) * 2.0 ** -rng.randint(0, 12)
                 for value in face]
        target = box_vectors.point_in(rng, low, high, snap=0.5)
        ray = box_vectors.ray_through(rng, start, target, t_max=rng.choice([1.0, 4.0, 1e30]))
        yield {**box, **ray, "valid": 1}


BOX_GROUPS = [box_vectors.grazing_cases, box_vectors.touching_cases, box_vectors.axis_cases,
              box_vectors.extreme_cases, box_vectors.special_cases, box_vectors.random_cases,
              cancelling_cases, cancelling_cases]
FP32_INFINITY_KEY = 0x7F800000


def last_true(low, high, test):
    """Largest value in [low, high] for which test holds, given that it holds at low and not at high."""
    while high - low > 1:
        middle = (low + high) // 2
        if test(middle):
            low = middle
        else:
            high = middle
    return low


def boundary_planes(rng, hit, planes):
    """Planes with one face moved to where the child's hit bit flips, on the hit side or the miss side."""
    sides = [(axis, upper) for axis in range(3) for upper in (False, True)]
    rng.shuffle(sides)
    for axis, upper in sides:
        def moved(value):
            result = list(planes)
            result[axis + 3 if upper else axis] = value
            return result
        if upper:
            low, high = planes[axis], 255
            if hit(moved(low)) or not hit(moved(high)):
                continue
            value = last_true(low, high, lambda v: not hit(moved(v))) + rng.randint(0, 1)
        else:
            low, high = 0, planes[axis + 3]
            if not hit(moved(low)) or hit(moved(high)):
                continue
            value = last_true(low, high, lambda v: hit(moved(v))) + rng.randint(0, 1)
        return moved(value)
    result = list(planes)
    index = rng.randrange(6)
    result[index] = min(255, max(0, result[index] + rng.choice([-2, -1, 1, 2])))
    return result


def tight_range(rng, hit, case, crossing=None):
    """Move t_max or t_min onto the child's entry or exit, within one step of FP32 either way.

    The crossing is drawn unless it is given ("entry" or "exit").
    """
    mode = rng.random()
    if crossing == "entry" or (crossing is None and mode < 0.4):
        test = lambda bits: hit({**case, "t_max": bits})
        if test(0) or not test(FP32_INFINITY_KEY):
            return case
        edge = last_true(0, FP32_INFINITY_KEY, lambda bits: not test(bits)) + 1
        return {**case, "t_max": edge - rng.randint(0, 1)}
    if crossing == "exit" or (crossing is None and mode < 0.8):
        test = lambda bits: hit({**case, "t_min": bits})
        if not test(0) or test(FP32_INFINITY_KEY):
            return case
        edge = last_true(0, FP32_INFINITY_KEY, test)
        return {**case, "t_min": edge + rng.randint(0, 1)}
    return case


# Cases whose hit bits turn on seldom used steps inside the box test: a carry in the far-path adder of a
# distance (box-test vectors 16181 and 3082), the leading-zero count of a plane sum that cancels four to seven
# leading bits (scene ray 766), the sticky bit of an exit product that is exact (scene ray 674), and the
# sticky bit of an x exit distance that only the middle one of its three dropped bits sets (box-test vector
# 20005). They were picked by simulating the box-test pipeline on the scene's cases and on the box-test
# vectors with each of these steps altered, which changes the hit bits of every listed ray. Every tile has its
# own box test, so the testbench sends each of these rays to every tile (every_tile.hex). The vectors of
# LATE_BOX_VECTOR_CASES come after the tile 0 rays, so that those stay as they were.
BOX_VECTOR_CASES = [16181, 3082]
LATE_BOX_VECTOR_CASES = [20005]
EVERY_TILE_RAYS = [766, 674]


def box_ray(rng, image, case, valid_share):
    """A root node whose child 0 holds the case's planes and children 1 to 3 its boundary planes."""
    def hit(planes):
        return box_vectors.evaluate({**case, "planes": planes, "valid": 1})

    child_planes = [case["planes"]] + [boundary_planes(rng, hit, case["planes"]) for _ in range(3)]
    root = image.allocate_block()
    beat0 = 0
    for axis in range(3):
        beat0 |= case["node_origin"][axis] << (32 * axis)
        beat0 |= case["exponents"][axis] << (96 + 8 * axis)
    beat0 |= (root >> 6) << 152
    beat1 = 0
    for child, planes in enumerate(child_planes):
        valid = 0x80 if rng.random() < valid_share else 0
        beat0 |= (valid | 0x40 | rng.randint(0, 1)) << (184 + 8 * child)
        for plane, value in enumerate(planes):
            beat1 |= value << (48 * child + 8 * plane)
    word = (root - NODE_BASE) // 32
    image.words[word] = beat0
    image.words[word + 1] = beat1
    return Ray(case["origin"], case["reciprocal"], case["t_min"], case["t_max"], root)


# Limit cases for tile 0. One axis of each case holds a value at a limit of the box test's arithmetic, and the
# other two set no limit, because the ray starts inside their slabs with an infinite reciprocal direction. Where
# the limit value makes a distance infinite or overflow, the ray's reciprocal direction is below one and its t
# range lies near the times that such a distance gives, so that a time that is wrongly infinite or wrongly
# finite moves the hit bit. The other cases get the tight t range of the scene's own rays.
FP32_MAX = 0x7F7FFFFF
SIGN_BIT = 0x80000000
LIMIT_KINDS = (["infinite_node"] * 4 + ["overflow"] * 3 + ["scale"] * 3 + ["origin", "reciprocal"]
               + ["cancel"] * 4 + ["rounding"] * 3)
LIMIT_RECIPROCALS = [0, box_vectors.NEGATIVE_ZERO, 1, 0x807FFFFF, POSITIVE_INFINITY, NEGATIVE_INFINITY,
                     box_vectors.QUIET_NAN, FP32_MAX, 0xFF7FFFFF, 0x00800000, 0x80800000]


def either_sign(rng, value):
    return value if rng.random() < 0.5 else -value


def rounding_byte(rng, bits):
    """FP32 bits whose low byte, the part that RD32 and RU32 drop, is a single bit, one or all ones."""
    return (bits & ~0xFF) | rng.choice([0x80, 0x80, 0x80, 0x01, 0x7F, 0xFF])


def near_face(rng, box, axis, upper, reciprocal):
    """A ray origin a few FP24 steps outside the face if the ray enters through it, else inside."""
    low, high = box_vectors.box_bounds(box)
    face = high[axis] if upper else low[axis]
    entering = upper == bool(reciprocal >> 31)
    outward = 1.0 if upper else -1.0
    step = 2.0 ** (math.frexp(face)[1] - 16 + rng.uniform(0, 10)) if face else 2.0 ** -100
    if not entering:
        step = min(step, (high[axis] - low[axis]) / 2)
    return face + (outward if entering else -outward) * step


def top_time(rng, factor_log):
    """A t bound near the time of a distance at the top of the range, for a reciprocal of 2^factor_log."""
    exponent = 128 + factor_log + rng.uniform(-3, 3)
    if exponent >= 127.99:
        return rng.choice([FP32_MAX, POSITIVE_INFINITY])
    return box_vectors.f32(2.0 ** exponent)


def limit_cases(rng, count):
    f32 = box_vectors.f32
    for index in range(count):
        axis = index % 3
        kind = LIMIT_KINDS[(index // 3) % len(LIMIT_KINDS)]
        exponents = [rng.randint(122, 128) for _ in range(3)]
        lo = [rng.randint(0, 200) for _ in range(3)]
        hi = [value + rng.randint(0, 55) for value in lo]
        node = [f32(rng.uniform(-16, 16)) for _ in range(3)]
        box = {"node_origin": node, "exponents": exponents, "planes": lo + hi}
        low, high = box_vectors.box_bounds(box)
        origin = [f32(rng.uniform(low[other], high[other])) for other in range(3)]
        reciprocal = [rng.choice([POSITIVE_INFINITY, NEGATIVE_INFINITY]) for _ in range(3)]

        spread = high[axis] - low[axis] + 1.0
        origin[axis] = f32(rng.uniform(low[axis] - 4 * spread, high[axis] + 4 * spread))
        factor_log = rng.uniform(-40, 0)
        reciprocal[axis] = f32(either_sign(rng, 2.0 ** factor_log))
        upper = rng.random() < 0.5
        at_top = True

        if kind == "infinite_node":
            node[axis] = rng.choice([POSITIVE_INFINITY, NEGATIVE_INFINITY, box_vectors.QUIET_NAN, 0xFFC00001])
        elif kind == "overflow":
            sign = rng.choice([-1, 1])
            node[axis] = f32(sign * 2.0 ** rng.uniform(126.5, 127.99))
            exponents[axis] = rng.randint(100, 128)
            origin[axis] = f32(-sign * 2.0 ** rng.uniform(126.5, 127.99))
        elif kind == "scale":
            exponents[axis] = rng.randint(249, 255) if rng.random() < 0.75 else rng.randint(0, 8)
            box["planes"][axis] = rng.randint(0, 255)
            box["planes"][axis + 3] = rng.randint(box["planes"][axis], 255)
            at_top = exponents[axis] > 128
        elif kind == "origin":
            origin[axis] = rng.choice([POSITIVE_INFINITY, NEGATIVE_INFINITY,
                                       f32(either_sign(rng, 2.0 ** rng.uniform(120, 127.99))),
                                       f32(either_sign(rng, 2.0 ** rng.uniform(-126, -100)))])
        elif kind == "reciprocal":
            reciprocal[axis] = rng.choice(LIMIT_RECIPROCALS)
        elif kind == "cancel":
            # The node origin almost cancels one plane, and the ray starts near that face.
            at_top = False
            plane = (hi[axis] if upper else lo[axis]) or 1
            scale = 2.0 ** (exponents[axis] - 127)
            bits_kept = rng.choice([1, 2, 3, 4, 5, 6, 7, 8, rng.randint(9, 22)])
            node[axis] = f32(-plane * scale * (1 + rng.choice([-1, 1]) * 2.0 ** -bits_kept))
            reciprocal[axis] = f32(either_sign(rng, 2.0 ** rng.uniform(-8, 8)))
            origin[axis] = f32(near_face(rng, box, axis, upper, reciprocal[axis]))
        else:
            # FP32 fields that RD32 and RU32 round by their low byte alone, with small plane offsets so that the
            # node origin's last place reaches the plane. The node origin's sign makes its conversion round away
            # from zero on the chosen face.
            at_top = False
            exponents[axis] = rng.randint(105, 118)
            node[axis] = rounding_byte(rng, f32((1 if upper else -1) * rng.uniform(16, 64)))
            reciprocal[axis] = rounding_byte(rng, f32(either_sign(rng, 2.0 ** rng.uniform(-8, 8))))
            origin[axis] = rounding_byte(rng, f32(near_face(rng, box, axis, upper, reciprocal[axis])))

        case = {**box, "origin": origin, "reciprocal": reciprocal, "valid": 1}
        entering = upper == bool(reciprocal[axis] >> 31)
        if at_top:
            times = [top_time(rng, factor_log) for _ in range(3)]
            case["t_min"] = rng.choice([0, NEGATIVE_INFINITY, times[0], times[1] | SIGN_BIT, times[2] | SIGN_BIT])
            times = [top_time(rng, factor_log) for _ in range(3)]
            case["t_max"] = rng.choice([POSITIVE_INFINITY] + times)
            yield case
        else:
            # the t range ends where the ray crosses the chosen face
            case["t_min"] = f32(0.0)
            case["t_max"] = f32(rng.choice([1.0, 4.0, 1e30]))
            yield tight_range(rng, box_vectors.evaluate, case, "entry" if entering else "exit")


# The node origin and the ray origin of one axis are infinities of the same sign, so that both distances are the
# undefined difference of two infinities and the axis sets no limit.
def opposite_infinity_cases(rng, count):
    f32 = box_vectors.f32
    for index in range(count):
        axis = index % 3
        box = box_vectors.random_box(rng, exponent_range=(122, 128), origin_range=16.0)
        low, high = box_vectors.box_bounds(box)
        origin = [f32(rng.uniform(low[other], high[other])) for other in range(3)]
        reciprocal = [rng.choice([POSITIVE_INFINITY, NEGATIVE_INFINITY]) for _ in range(3)]
        infinity = rng.choice([POSITIVE_INFINITY, NEGATIVE_INFINITY])
        box["node_origin"][axis] = infinity | rng.choice([0, 0x400000])
        origin[axis] = infinity
        reciprocal[axis] = rng.choice([f32(either_sign(rng, 2.0 ** rng.uniform(-40, 40))), 0,
                                       POSITIVE_INFINITY, NEGATIVE_INFINITY])
        yield {**box, "origin": origin, "reciprocal": reciprocal, "t_min": f32(rng.choice([0.0, 1.0])),
               "t_max": f32(rng.choice([2.0, 1e30])), "valid": 1}


LIMIT_RAYS = 480
INFINITY_RAYS = 24


def boxes(rng, count=2000):
    image = Image(NODE_BASE)
    sources = [group(rng, 1 << 20) for group in BOX_GROUPS]
    rays = []
    for index in range(count):
        case = next(sources[index % len(sources)])
        case = tight_range(rng, box_vectors.evaluate, case)
        rays.append(box_ray(rng, image, case, 0.95))

    # box-test vectors, after the scene's own rays so that those stay as they were
    vectors = (pathlib.Path("tests/cases/box_vectors") / "inputs.hex").read_text().split()
    every_tile = list(EVERY_TILE_RAYS)
    for index in BOX_VECTOR_CASES:
        case = box_vectors.unpack_vector(int(vectors[index], 16))
        every_tile.append(len(rays))
        rays.append(box_ray(rng, image, case, 1.0))

    tile_zero = []
    for case in itertools.chain(limit_cases(rng, LIMIT_RAYS), opposite_infinity_cases(rng, INFINITY_RAYS)):
        tile_zero.append(len(rays))
        rays.append(box_ray(rng, image, case, 1.0))

    for index in LATE_BOX_VECTOR_CASES:
        case = box_vectors.unpack_vector(int(vectors[index], 16))
        every_tile.append(len(rays))
        rays.append(box_ray(rng, image, case, 1.0))
    return image, rays, {"every_tile": every_tile, "tile_zero": tile_zero}


RAY_LIST_USES = {
    "every_tile": "rays that the testbench sends to every tile",
    "tile_zero": "rays that the testbench sends to tile 0 alone",
}

# Scenes whose rays have their own root node and few candidates: every candidate is emitted, none is
# opaque, and candidates.hex lists each ray's candidates.
LISTED_SCENES = {"boxes": boxes}
LISTED_CANDIDATES = 8


# hits and files

def choose_hits(rng, candidates, occluded_share):
    if not candidates or rng.random() >= occluded_share:
        return []
    mode = rng.random()
    if mode < 0.2:
        return [candidates[-1]]
    if mode < 0.4 and len(candidates) > 1:
        return [candidates[0], candidates[-1]]
    count = min(len(candidates), rng.randint(1, 4))
    return rng.sample(candidates, count)


def generate(name, seed, out):
    rng = random.Random(f"{name}:{seed}")
    listed = name in LISTED_SCENES
    ray_lists = {}
    if listed:
        image, rays, ray_lists = LISTED_SCENES[name](rng)
    else:
        image, rays = SCENES[name](rng)
    traverser = Traverser(image)

    results = []
    for ray in rays:
        results.append(traverser.run(ray))

    with_candidates = sum(1 for candidates, *_ in results if candidates)
    occluded_share = 0.0 if listed else min(1.0, 0.5 * len(rays) / max(with_candidates, 1))
    hit_lines = []
    expected_lines = []
    occluded_count = 0
    for candidates, visits, _, _ in results:
        hits = choose_hits(rng, candidates, occluded_share)
        occluded = bool(set(hits) & set(candidates))
        occluded_count += occluded
        word = 0
        for slot, address in enumerate(hits):
            word |= (1 << 41 | address) << (42 * slot)
        hit_lines.append(f"{word:042x}\n")
        assert visits < 1 << 16
        expected_lines.append(f"{visits << 16 | min(len(candidates), 255) << 8 | occluded:08x}\n")

    visit_counts = [visits for _, visits, _, _ in results]
    average_x16 = sum(visit_counts) * 16 // len(rays)
    meta = [image.word_count(), len(rays), NODE_BASE, average_x16, occluded_count]

    out.mkdir(parents=True, exist_ok=True)
    (out / "meta.hex").write_text("".join(f"{word:08x}\n" for word in meta))
    (out / "nodes.hex").write_text("".join(image.hex_lines()))
    (out / "rays.hex").write_text("".join(f"{ray.bits(index):080x}\n" for index, ray in enumerate(rays)))
    (out / "hits.hex").write_text("".join(hit_lines))
    (out / "expected.hex").write_text("".join(expected_lines))
    command = f"python3 model/scenes.py --scene {name} --seed {seed}"
    if out != pathlib.Path("tests/cases") / name:
        command += f" --out {out}"
    readme = f"Generated by: {command}\n"
    if listed:
        lines = []
        for candidates, *_ in results:
            assert len(candidates) <= LISTED_CANDIDATES
            lines.append(f"{sum(address << (40 * slot) for slot, address in enumerate(candidates)):080x}\n")
        (out / "candidates.hex").write_text("".join(lines))
        readme += ("candidates.hex: one line a ray, its candidates' triangle addresses in traversal order, "
                   "40 bits each from the low end, zero where unused\n")
    for list_name, indices in ray_lists.items():
        (out / f"{list_name}.hex").write_text("".join(f"{index:08x}\n" for index in indices))
        readme += f"{list_name}.hex: {RAY_LIST_USES[list_name]}, one ray index a line\n"
    (out / "README").write_text(readme)

    restarts = [restart for *_, restart in results]
    tile_visits = [visits for _, _, visits, _ in results]
    nodes = len(image.words) // 2
    print(f"{name}: {len(rays)} rays, {nodes} nodes ({image.word_count()} words), depth {image.depth}, "
          f"visits average {sum(visit_counts) / len(rays):.1f} max {max(visit_counts)}, "
          f"tile visits average {sum(tile_visits) / len(rays):.1f}, "
          f"restarts {sum(restarts)} in {sum(1 for r in restarts if r)} rays, "
          f"candidates average {sum(len(c) for c, *_ in results) / len(rays):.1f}, "
          f"occluded {occluded_count} ({100 * occluded_count / len(rays):.0f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scene", choices=sorted(SCENES) + sorted(LISTED_SCENES), action="append")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    names = arguments.scene or list(SCENES) + list(LISTED_SCENES)
    for name in names:
        out = pathlib.Path(arguments.out) if arguments.out and len(names) == 1 else pathlib.Path("tests/cases") / name
        generate(name, arguments.seed, out)


if __name__ == "__main__":
    main()
