#!/usr/bin/env python3
"""Box-test vectors for the tile's box-test pipeline."""

import argparse
import pathlib
import random
import struct

import fp24

POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
NEGATIVE_ZERO = 0x80000000
QUIET_NAN = 0x7FC00000


def f32(value):
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return POSITIVE_INFINITY if value > 0 else NEGATIVE_INFINITY


def f32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def reciprocal_bits(direction):
    if direction == 0.0:
        return NEGATIVE_INFINITY if struct.pack("<d", direction)[7] & 0x80 else POSITIVE_INFINITY
    return f32(1.0 / direction)


def pack_vector(case):
    ray = 0
    for index, field in enumerate(case["origin"] + case["reciprocal"] + [case["t_min"], case["t_max"]]):
        ray |= field << (32 * index)
    origin = sum(bits << (32 * axis) for axis, bits in enumerate(case["node_origin"]))
    exponents = sum(e << (8 * axis) for axis, e in enumerate(case["exponents"]))
    planes = sum(q << (8 * index) for index, q in enumerate(case["planes"]))
    return ray << 176 | origin << 80 | exponents << 56 | planes << 8 | int(case["valid"])


def unpack_vector(word):
    ray = word >> 176
    fields = [(ray >> (32 * index)) & 0xFFFFFFFF for index in range(8)]
    return {
        "origin": fields[0:3],
        "reciprocal": fields[3:6],
        "t_min": fields[6],
        "t_max": fields[7],
        "node_origin": [(word >> (80 + 32 * axis)) & 0xFFFFFFFF for axis in range(3)],
        "exponents": [(word >> (56 + 8 * axis)) & 0xFF for axis in range(3)],
        "planes": [(word >> (8 + 8 * index)) & 0xFF for index in range(6)],
        "valid": word & 1,
    }


def evaluate(case):
    return fp24.box_test(case["origin"], case["reciprocal"], case["t_min"], case["t_max"],
                         case["node_origin"], case["exponents"], case["planes"], case["valid"])


# box and ray builders

def random_box(rng, exponent_range=(118, 128), origin_range=64.0):
    lo = [rng.randint(0, 254) for _ in range(3)]
    hi = [rng.randint(lo[axis], 255) for axis in range(3)]
    return {
        "node_origin": [f32(rng.uniform(-origin_range, origin_range)) for _ in range(3)],
        "exponents": [rng.randint(*exponent_range) for _ in range(3)],
        "planes": lo + hi,
    }


def box_bounds(box):
    """Plane positions in single precision, close to the expanded planes."""
    lo = []
    hi = []
    for axis in range(3):
        base = f32_value(box["node_origin"][axis])
        scale = 2.0 ** (box["exponents"][axis] - 127)
        lo.append(base + box["planes"][axis] * scale)
        hi.append(base + box["planes"][axis + 3] * scale)
    return lo, hi


def ray_through(rng, start, target, t_min=0.0, t_max=None):
    direction = [target[axis] - start[axis] for axis in range(3)]
    return {
        "origin": [f32(value) for value in start],
        "reciprocal": [reciprocal_bits(value) for value in direction],
        "t_min": f32(t_min),
        "t_max": f32(rng.choice([1.0, 2.0, 1e30]) if t_max is None else t_max),
    }


def point_in(rng, lo, hi, snap=0.0):
    point = []
    for axis in range(3):
        choice = rng.random()
        if choice < snap:
            point.append(lo[axis] if rng.random() < 0.5 else hi[axis])
        else:
            point.append(lo[axis] + (hi[axis] - lo[axis]) * rng.random())
    return point


# vector groups

def random_cases(rng, count):
    for _ in range(count):
        box = random_box(rng)
        lo, hi = box_bounds(box)
        center = [(lo[axis] + hi[axis]) / 2 for axis in range(3)]
        spread = max(hi[axis] - lo[axis] for axis in range(3)) + 1.0
        target = point_in(rng, lo, hi) if rng.random() < 0.6 else \
            [center[axis] + rng.uniform(-2, 2) * spread for axis in range(3)]
        start = [center[axis] + rng.uniform(-4, 4) * spread for axis in range(3)]
        ray = ray_through(rng, start, target, t_min=rng.choice([0.0, 0.0, 0.25]),
                          t_max=rng.choice([0.5, 1.0, 1.5, 1e30]))
        yield {**box, **ray, "valid": 1}


def grazing_cases(rng, count):
    for _ in range(count):
        box = random_box(rng, exponent_range=(120, 127))
        lo, hi = box_bounds(box)
        target = point_in(rng, lo, hi, snap=0.7)
        face_axis = rng.randrange(3)
        start = list(target)
        for axis in range(3):
            if axis != face_axis:
                start[axis] += rng.uniform(-8, 8)
        if rng.random() < 0.5:
            start[face_axis] = target[face_axis]
        if rng.random() < 0.4:
            outward = 1.0 if target[face_axis] >= (lo[face_axis] + hi[face_axis]) / 2 else -1.0
            target[face_axis] += outward * abs(target[face_axis] or 1.0) * rng.choice([2.0 ** -22, 2.0 ** -14, 2.0 ** -10])
            start[face_axis] = target[face_axis]
        ray = ray_through(rng, start, target, t_max=rng.choice([1.0, 1.0, 4.0]))
        yield {**box, **ray, "valid": 1}


def axis_cases(rng, count):
    yield {
        "origin": [f32(1.0), f32(0.5), f32(0.0)],
        "reciprocal": [POSITIVE_INFINITY, POSITIVE_INFINITY, f32(1.0)],
        "t_min": f32(0.0),
        "t_max": f32(10.0),
        "node_origin": [f32(0.0), f32(0.0), f32(5.0)],
        "exponents": [127, 127, 127],
        "planes": [0, 0, 0, 1, 1, 1],
        "valid": 1,
    }
    for _ in range(count):
        exponent = rng.randint(124, 128)
        scale = 2.0 ** (exponent - 127)
        base = [float(rng.randint(-16, 16)) for _ in range(3)]
        lo = [rng.randint(0, 30) for _ in range(3)]
        hi = [lo[axis] + rng.randint(0, 20) for axis in range(3)]
        box = {"node_origin": [f32(value) for value in base], "exponents": [exponent] * 3, "planes": lo + hi}
        along = rng.randrange(3)
        origin = []
        for axis in range(3):
            low = base[axis] + lo[axis] * scale
            high = base[axis] + hi[axis] * scale
            if axis == along:
                origin.append(rng.choice([low - 3.0, high + 3.0, low, high, (low + high) / 2]))
            else:
                origin.append(rng.choice([low, high, (low + high) / 2, low - scale, high + scale,
                                          low - 2.0 ** -20, high + 2.0 ** -20]))
        reciprocal = []
        for axis in range(3):
            if axis == along:
                reciprocal.append(f32(rng.choice([1.0, -1.0, 0.5, -0.25, 3.0])))
            else:
                reciprocal.append(rng.choice([POSITIVE_INFINITY, NEGATIVE_INFINITY]))
        if rng.random() < 0.2:
            second = (along + 1) % 3
            reciprocal[second] = f32(rng.choice([2.0, -2.0]))
        yield {**box, "origin": [f32(value) for value in origin], "reciprocal": reciprocal,
               "t_min": f32(rng.choice([0.0, 0.0, 1.0])), "t_max": f32(rng.choice([2.0, 10.0, 100.0, 1e30])),
               "valid": 1}


def extreme_cases(rng, count):
    for _ in range(count):
        kind = rng.randrange(4)
        if kind == 0:
            box = random_box(rng, exponent_range=(0, 12), origin_range=1e-36)
            magnitude = 1e-36
        elif kind == 1:
            box = random_box(rng, exponent_range=(240, 255), origin_range=1e38)
            magnitude = 1e38
        elif kind == 2:
            box = random_box(rng, exponent_range=(0, 255), origin_range=1e20)
            magnitude = 1e20
        else:
            box = random_box(rng, exponent_range=(200, 255), origin_range=3e38)
            magnitude = 3e38
        start = [rng.uniform(-magnitude, magnitude) for _ in range(3)]
        reciprocal = [f32(rng.choice([1.0, -1.0]) * 10.0 ** rng.uniform(-38, 38)) for _ in range(3)]
        if rng.random() < 0.5:
            lo, hi = box_bounds(box)
            target = point_in(rng, lo, hi, snap=0.3)
            reciprocal = [reciprocal_bits(target[axis] - start[axis]) if abs(target[axis] - start[axis]) > 1e-300
                          else POSITIVE_INFINITY for axis in range(3)]
        yield {**box, "origin": [f32(value) for value in start], "reciprocal": reciprocal,
               "t_min": f32(rng.choice([0.0, -1e38, 1e-38])),
               "t_max": rng.choice([f32(1e38), POSITIVE_INFINITY, f32(1.0), 0x7F7FFFFF]),
               "valid": 1}


SPECIAL_FIELDS = [0, NEGATIVE_ZERO, 1, 0x807FFFFF, 0x00400000, POSITIVE_INFINITY, NEGATIVE_INFINITY,
                  QUIET_NAN, 0xFFC00001, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000]


def special_cases(rng, count):
    for _ in range(count):
        box = random_box(rng, exponent_range=(122, 128), origin_range=8.0)
        lo, hi = box_bounds(box)
        start = [value + rng.uniform(-20, 20) for value in point_in(rng, lo, hi)]
        ray = ray_through(rng, start, point_in(rng, lo, hi), t_max=rng.choice([1.0, 1e30]))
        case = {**box, **ray, "valid": 1}
        for _ in range(rng.randint(1, 3)):
            field = rng.choice(["origin", "reciprocal", "t_min", "t_max", "node_origin"])
            value = rng.choice(SPECIAL_FIELDS)
            if field in ("t_min", "t_max"):
                case[field] = value
            else:
                case[field] = list(case[field])
                case[field][rng.randrange(3)] = value
        yield case


def touching_cases(rng, count):
    """t ranges whose end lies on the entry or exit point, give or take one FP32 step."""
    produced = 0
    while produced < count:
        box = random_box(rng, exponent_range=(122, 127), origin_range=16.0)
        lo, hi = box_bounds(box)
        start = [rng.uniform(-40, 40) for _ in range(3)]
        target = point_in(rng, lo, hi)
        ray = ray_through(rng, start, target)
        entry = 0.0
        exit_ = float("inf")
        for axis in range(3):
            reciprocal = f32_value(ray["reciprocal"][axis])
            origin = f32_value(ray["origin"][axis])
            t0 = (lo[axis] - origin) * reciprocal
            t1 = (hi[axis] - origin) * reciprocal
            entry = max(entry, min(t0, t1))
            exit_ = min(exit_, max(t0, t1))
        if not entry < exit_:
            continue
        step = rng.choice([-2, -1, 0, 0, 1, 2, -256, 256, -1024, 1024, -4096, 4096])
        if rng.random() < 0.5:
            ray["t_max"] = max(f32(entry) + step, 0)
        else:
            ray["t_min"] = max(f32(exit_) + step, 0)
            ray["t_max"] = f32(exit_ * 4 + 1)
        produced += 1
        yield {**box, **ray, "valid": 1}


def invalid_cases(rng, count):
    for case in random_cases(rng, count):
        case["valid"] = 0
        yield case


def raw_cases(rng, count):
    for _ in range(count):
        word = rng.getrandbits(432) & ~(0x7F << 1)
        yield unpack_vector(word)


def sticky_cases(rng, count):
    """Exits through an upper face whose distance rests on the sticky bit of its sum.

    The ray starts on the negative side of zero and leaves through a face on the positive side, so the
    distance to the face is a sum of two magnitudes. The origin lies 4 to 16 binades below the face, with
    its three guard bits clear and some bits below them set, so that only the sticky bit makes the sum
    inexact and rounds it up. t_min sits on the exit, where the sum without those bits would miss. The
    ray is nearly parallel to the other two axes.
    """
    produced = 0
    while produced < count:
        axis = rng.randrange(3)
        box = random_box(rng, exponent_range=(118, 126), origin_range=16.0)
        upper = fp24.expand_plane(fp24.ru32(box["node_origin"][axis]), box["planes"][axis + 3],
                                  box["exponents"][axis], True)
        m_upper, e_upper = fp24.decode(upper)
        if m_upper <= 0:
            continue
        gap = rng.randint(4, 16)
        low_mask = (1 << (gap - 3)) - 1
        high_bits = rng.getrandbits(16 - gap) << gap if gap < 16 else 0
        m_origin = 1 << 15 | high_bits | rng.randint(1, low_mask)

        lo, hi = box_bounds(box)
        origin = [f32((lo[other] + hi[other]) / 2) for other in range(3)]
        reciprocal = [f32(rng.choice([1.0, -1.0]) * 2.0 ** 20) for _ in range(3)]
        origin[axis] = f32(-m_origin * 2.0 ** (e_upper - gap))
        reciprocal[axis] = f32(rng.uniform(0.5, 2.0))
        case = {**box, "origin": origin, "reciprocal": reciprocal, "t_min": 0, "t_max": POSITIVE_INFINITY,
                "valid": 1}
        if not evaluate(case):
            continue

        low, high = 0, POSITIVE_INFINITY
        while high - low > 1:
            middle = (low + high) // 2
            if evaluate({**case, "t_min": middle}):
                low = middle
            else:
                high = middle
        case["t_min"] = low

        # without the dropped bits the sum is exact, and the exit falls before t_min
        truncated = fp24._round((m_upper << gap) + (m_origin & ~low_mask), e_upper - gap, True)
        exit_time = fp24.mul(truncated, fp24.ru32(reciprocal[axis]), True)
        if fp24.order_key(exit_time) >= fp24.order_key(fp24.rd32(low)):
            continue
        produced += 1
        yield case


GROUPS = [
    (random_cases, 5000),
    (grazing_cases, 3000),
    (axis_cases, 3000),
    (extreme_cases, 2500),
    (special_cases, 2500),
    (touching_cases, 2500),
    (invalid_cases, 500),
    (raw_cases, 1000),
    (sticky_cases, 300),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/box_vectors")
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    words = []
    results = []
    for group, count in GROUPS:
        for case in group(rng, count):
            words.append(pack_vector(case))
            results.append(evaluate(case))

    example = unpack_vector(words[sum(count for _, count in GROUPS[:2])])
    assert example["planes"] == [0, 0, 0, 1, 1, 1] and evaluate(example), "axis example must hit"

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "inputs.hex").write_text("".join(f"{word:0108x}\n" for word in words))
    (out / "expected.hex").write_text("".join(f"{int(hit)}\n" for hit in results))
    (out / "README").write_text(f"Generated by: python3 model/box_vectors.py --out {arguments.out} "
                                f"--seed {arguments.seed}\n")
    print(f"{len(words)} vectors, {sum(results)} hits, written to {out}")


if __name__ == "__main__":
    main()
