"""FP24 rounding and box test checked against exact rational arithmetic."""

import math
import random
import struct
from fractions import Fraction

import pytest

import fp24
from fp24 import INF, MAX, MIN_NORMAL, SIGN

TWO = Fraction(2)


# exact values of bit patterns

def value24(bits):
    exponent = (bits >> 15) & 0xFF
    sign = -1 if bits & SIGN else 1
    if exponent == 0:
        assert bits == 0, f"non-canonical zero {bits:06x}"
        return Fraction(0)
    if exponent == 0xFF:
        assert bits & 0x7FFF == 0, f"infinity with fraction {bits:06x}"
        return sign * math.inf
    return sign * (1 + Fraction(bits & 0x7FFF, 1 << 15)) * TWO ** (exponent - 127)


def value32(bits):
    exponent = (bits >> 23) & 0xFF
    sign = -1 if bits >> 31 else 1
    if exponent == 0:
        return Fraction(0)
    if exponent == 0xFF:
        return sign * math.inf
    return sign * (1 + Fraction(bits & 0x7FFFFF, 1 << 23)) * TWO ** (exponent - 127)


def next_up(value):
    """Next value above `value` in the FP24 set {-inf, normals, 0, +inf}."""
    if value == math.inf:
        return math.inf
    if value == -math.inf:
        return -(2 - TWO ** -15) * TWO ** 127
    if value == 0:
        return TWO ** -126
    magnitude = abs(value)
    exponent = math.floor(math.log2(magnitude))
    while TWO ** exponent > magnitude:
        exponent -= 1
    while TWO ** (exponent + 1) <= magnitude:
        exponent += 1
    if value > 0:
        result = value + TWO ** (exponent - 15)
        return math.inf if result >= TWO ** 128 else result
    if magnitude == TWO ** -126:
        return Fraction(0)
    step = TWO ** (exponent - 16) if magnitude == TWO ** exponent else TWO ** (exponent - 15)
    return value + step


def next_down(value):
    return -next_up(-value) if value != 0 else -(TWO ** -126)


def is_directed_rounding(bits, exact, up):
    """True when bits is the correct RU or RD of the exact value onto FP24."""
    result = value24(bits)
    if up:
        return result >= exact and next_down(result) < exact
    return result <= exact and next_up(result) > exact


# operand generators

EDGE24 = [0, MIN_NORMAL, MIN_NORMAL + 1, MAX, MAX - 1, INF, 0x3F8000, 0x3F8001, 0x3F7FFF,
          0x400000, 0x008000 | 0x7FFF, 0x7F0000, 0x000000]
EDGE24 += [bits | SIGN for bits in EDGE24 if bits]


def random24(rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.choice(EDGE24)
    if choice < 0.45:
        exponent = rng.randint(120, 134)
    elif choice < 0.55:
        exponent = rng.choice([1, 2, 3, 252, 253, 254])
    else:
        exponent = rng.randint(1, 254)
    return rng.getrandbits(1) << 23 | exponent << 15 | rng.getrandbits(15)


def random32(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([0, 0x80000000, 1, 0x807FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000,
                           0xFFFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000,
                           0x3F800000, 0x3F800001, 0xBF800001, 0x3F80FFFF, 0x3F807FFF])
    if choice < 0.2:
        return rng.getrandbits(1) << 31 | rng.getrandbits(23)
    if choice < 0.6:
        return rng.getrandbits(1) << 31 | rng.randint(115, 140) << 23 | rng.getrandbits(23)
    return rng.getrandbits(32)


def exact_sum(a, b):
    if math.isinf(a) or math.isinf(b):
        return None
    return a + b


# rounding against Fraction

@pytest.mark.parametrize("up", [False, True])
def test_conversion(up):
    rng = random.Random(11 + up)
    convert = fp24.ru32 if up else fp24.rd32
    for _ in range(20000):
        bits = random32(rng)
        result = convert(bits)
        exact = value32(bits)
        if math.isinf(exact):
            assert value24(result) == exact, f"{bits:08x}"
        else:
            assert is_directed_rounding(result, exact, up), f"{bits:08x} -> {result:06x}"


@pytest.mark.parametrize("up", [False, True])
@pytest.mark.parametrize("operation", ["add", "sub", "mul"])
def test_arithmetic(operation, up):
    rng = random.Random(f"{operation}{up}")
    for _ in range(20000):
        a = random24(rng)
        b = random24(rng)
        if operation == "sub" and rng.random() < 0.3:
            b = a ^ rng.choice([0, 1, 2, 1 << 15, SIGN]) if a else a
            if (b >> 15) & 0xFF in (0, 0xFF) and b & 0x7FFF or b == SIGN:
                b = a
        result = getattr(fp24, operation)(a, b, up)
        x = value24(a)
        y = value24(b) if operation != "sub" else -value24(b)
        if operation == "mul":
            if (math.isinf(x) and y == 0) or (math.isinf(y) and x == 0):
                exact = None
            elif math.isinf(x) or math.isinf(y):
                exact = math.copysign(math.inf, (1 if x > 0 else -1) * (1 if y > 0 else -1))
            else:
                exact = x * y
        else:
            if math.isinf(x) and math.isinf(y):
                exact = x if x == y else None
            elif math.isinf(x) or math.isinf(y):
                exact = x if math.isinf(x) else y
            else:
                exact = x + y
        message = f"{operation} {a:06x} {b:06x} up={up} -> {result:06x}"
        if exact is None:
            assert result == (INF if up else SIGN | INF), message
        elif isinstance(exact, float):
            assert value24(result) == exact, message
        else:
            assert is_directed_rounding(result, exact, up), message


@pytest.mark.parametrize("up", [False, True])
def test_plane_expansion(up):
    rng = random.Random(31 + up)
    for _ in range(20000):
        origin = random24(rng)
        plane = rng.randint(0, 255)
        exponent = rng.randint(0, 255)
        result = fp24.expand_plane(origin, plane, exponent, up)
        base = value24(origin)
        if math.isinf(base):
            assert value24(result) == base
        else:
            exact = base + plane * TWO ** (exponent - 127)
            assert is_directed_rounding(result, exact, up), f"{origin:06x} {plane} {exponent}"


def test_special_values():
    assert fp24.rd32(0x3F800001) == 0x3F8000
    assert fp24.ru32(0x3F800001) == 0x3F8001
    assert fp24.ru32(0x80000001) == 0
    assert fp24.rd32(0x80000000) == 0
    assert fp24.ru32(0x7F7FFFFF) == INF
    assert fp24.rd32(0x7F7FFFFF) == MAX
    assert fp24.rd32(0xFF7FFFFF) == SIGN | INF
    assert fp24.ru32(0xFF7FFFFF) == SIGN | MAX
    assert fp24.rd32(0x7FC00001) == INF
    assert fp24.ru32(0xFFC00000) == SIGN | INF
    assert fp24.add(INF, SIGN | INF, False) == SIGN | INF
    assert fp24.add(INF, SIGN | INF, True) == INF
    assert fp24.sub(INF, INF, True) == INF
    assert fp24.mul(0, INF, False) == SIGN | INF
    assert fp24.mul(SIGN | INF, 0, True) == INF
    assert fp24.mul(MIN_NORMAL, MIN_NORMAL, True) == MIN_NORMAL
    assert fp24.mul(MIN_NORMAL, MIN_NORMAL, False) == 0
    assert fp24.mul(SIGN | MIN_NORMAL, MIN_NORMAL, False) == SIGN | MIN_NORMAL
    assert fp24.mul(SIGN | MIN_NORMAL, MIN_NORMAL, True) == 0
    assert fp24.sub(0x3F8000, 0x3F8000, False) == 0
    assert fp24.add(MAX, MAX, True) == INF
    assert fp24.add(MAX, MAX, False) == MAX
    assert fp24.add(SIGN | MAX, SIGN | MAX, True) == SIGN | MAX


def test_checker_rejects_wrong_rounding():
    rng = random.Random(5)
    rejected = 0
    for _ in range(2000):
        a = random24(rng)
        b = random24(rng)
        result = fp24.add(a, b, False)
        if math.isinf(value24(a)) or math.isinf(value24(b)) or result in (0, MAX, SIGN | INF):
            continue
        wrong = result + 1 if not result & SIGN else result - 1
        if (wrong >> 15) & 0xFF in (0, 0xFF):
            continue
        assert not is_directed_rounding(wrong, value24(a) + value24(b), False)
        rejected += 1
    assert rejected > 1000


# box test against exact arithmetic

def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def exact_box_hit(origin, reciprocal, t_min, t_max, node_origin, exponents, planes):
    near = value32(t_min)
    far = value32(t_max)
    for axis in range(3):
        base = value32(node_origin[axis])
        scale = TWO ** (exponents[axis] - 127)
        lo = base + planes[axis] * scale
        hi = base + planes[axis + 3] * scale
        o = value32(origin[axis])
        r = value32(reciprocal[axis])
        t0 = (lo - o) * r
        t1 = (hi - o) * r
        near = max(near, min(t0, t1))
        far = min(far, max(t0, t1))
    return near <= far


def test_box_conservative():
    rng = random.Random(77)
    hits = misses = 0
    for index in range(6000):
        node_origin = [f32(rng.uniform(-50, 50)) for _ in range(3)]
        exponents = [rng.randint(120, 127) for _ in range(3)]
        lo = [rng.randint(0, 200) for _ in range(3)]
        planes = lo + [lo[axis] + rng.randint(0, 55) for axis in range(3)]
        box_lo = [value32(node_origin[a]) + planes[a] * TWO ** (exponents[a] - 127) for a in range(3)]
        box_hi = [value32(node_origin[a]) + planes[a + 3] * TWO ** (exponents[a] - 127) for a in range(3)]
        target = [float(box_lo[a] + (box_hi[a] - box_lo[a]) * Fraction(rng.choice([0, 1, rng.random()])))
                  for a in range(3)]
        if index % 3 == 0:
            target = [t + rng.uniform(-1, 1) for t in target]
        start = [rng.uniform(-80, 80) for _ in range(3)]
        direction = [target[a] - start[a] for a in range(3)]
        reciprocal = []
        for d in direction:
            if rng.random() < 0.05:
                d = 0.0
            reciprocal.append(f32(1.0 / d) if d else rng.choice([0x7F800000, 0xFF800000]))
        if any(value32(r) == 0 for r in reciprocal):
            continue
        origin = [f32(s) for s in start]
        t_min = f32(rng.choice([0.0, 0.5, 1e-3]))
        t_max = f32(rng.choice([1.0, 1.0 + 1e-6, 0.99999, 100.0]))
        expected = exact_box_hit(origin, reciprocal, t_min, t_max, node_origin, exponents, planes) \
            if all(not math.isinf(value32(r)) for r in reciprocal) else None
        result = fp24.box_test(origin, reciprocal, t_min, t_max, node_origin, exponents, planes)
        if expected:
            assert result, f"missed exact hit {index}"
        hits += result
        misses += not result
    assert hits > 1000 and misses > 300


def test_box_axis_example():
    origin = [f32(1.0), f32(0.5), f32(0.0)]
    reciprocal = [0x7F800000, 0x7F800000, f32(1.0)]
    node_origin = [f32(0.0), f32(0.0), f32(5.0)]
    exponents = [127, 127, 127]
    planes = [0, 0, 0, 1, 1, 1]
    assert fp24.box_test(origin, reciprocal, f32(0.0), f32(10.0), node_origin, exponents, planes)
    assert not fp24.box_test(origin, reciprocal, f32(0.0), f32(4.99), node_origin, exponents, planes)
    assert not fp24.box_test(origin, reciprocal, f32(0.0), f32(10.0), node_origin, exponents, planes,
                             valid=False)
    outside = [f32(1.0 + 2 ** -10), f32(0.5), f32(0.0)]
    assert not fp24.box_test(outside, reciprocal, f32(0.0), f32(10.0), node_origin, exponents, planes)
