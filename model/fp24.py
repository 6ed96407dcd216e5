"""Bit-exact 24-bit float and box test of the Rognac-RTU tile."""

SIGN = 1 << 23
INF = 0xFF << 15
MAX = (0xFE << 15) | 0x7FFF
MIN_NORMAL = 1 << 15
FRACTION_BITS = 15


def _round(m, e, up):
    """Round the exact value m * 2^e (m a signed integer) up or down to FP24 bits."""
    if m == 0:
        return 0
    negative = m < 0
    magnitude = -m if negative else m
    sign = SIGN if negative else 0
    away = up != negative

    width = magnitude.bit_length()
    exponent = width - 1 + e
    if exponent < -126:
        return sign | MIN_NORMAL if away else 0

    shift = width - (FRACTION_BITS + 1)
    if shift > 0:
        significand = magnitude >> shift
        if away and magnitude & ((1 << shift) - 1):
            significand += 1
            if significand >> (FRACTION_BITS + 1):
                significand >>= 1
                exponent += 1
    else:
        significand = magnitude << -shift

    if exponent > 127:
        return sign | (INF if away else MAX)
    return sign | ((exponent + 127) << FRACTION_BITS) | (significand & 0x7FFF)


def decode(bits):
    """Return (m, e) for a finite FP24 value m * 2^e, or (+1 or -1, None) for infinity."""
    exponent = (bits >> FRACTION_BITS) & 0xFF
    negative = bits & SIGN
    if exponent == 0:
        return 0, 0
    if exponent == 0xFF:
        return (-1 if negative else 1), None
    m = (1 << FRACTION_BITS) | (bits & 0x7FFF)
    return (-m if negative else m), exponent - 127 - FRACTION_BITS


def _fp32(bits):
    exponent = (bits >> 23) & 0xFF
    negative = bits >> 31 & 1
    if exponent == 0:
        return 0, 0
    if exponent == 0xFF:
        return (-1 if negative else 1), None
    m = (1 << 23) | (bits & 0x7FFFFF)
    return (-m if negative else m), exponent - 150


def rd32(bits):
    m, e = _fp32(bits)
    if e is None:
        return (SIGN if m < 0 else 0) | INF
    return _round(m, e, False)


def ru32(bits):
    m, e = _fp32(bits)
    if e is None:
        return (SIGN if m < 0 else 0) | INF
    return _round(m, e, True)


def _add(a, b, up):
    ma, ea = a
    mb, eb = b
    if ea is None or eb is None:
        if ea is None and eb is None and ma != mb:
            return INF if up else SIGN | INF
        sign = ma if ea is None else mb
        return (SIGN if sign < 0 else 0) | INF
    if ma == 0:
        return _round(mb, eb, up)
    if mb == 0:
        return _round(ma, ea, up)
    if ea >= eb:
        return _round((ma << (ea - eb)) + mb, eb, up)
    return _round(ma + (mb << (eb - ea)), ea, up)


def _mul(a, b, up):
    ma, ea = a
    mb, eb = b
    if ea is None or eb is None:
        if ma == 0 or mb == 0:
            return INF if up else SIGN | INF
        return (SIGN if (ma < 0) != (mb < 0) else 0) | INF
    return _round(ma * mb, ea + eb, up)


def add(a, b, up):
    return _add(decode(a), decode(b), up)


def sub(a, b, up):
    return _add(decode(a), decode(b ^ SIGN), up)


def mul(a, b, up):
    return _mul(decode(a), decode(b), up)


def order_key(bits):
    """Sort key of a canonical FP24 value (+0 only, infinities with zero fraction)."""
    magnitude = bits & 0x7FFFFF
    return -magnitude if bits & SIGN else magnitude


def expand_plane(origin24, plane, scale_exponent, up):
    """RD or RU of origin + plane * 2^(scale_exponent - 127); the product is exact."""
    return _add(decode(origin24), (plane, scale_exponent - 127), up)


def box_test(ray_origin, ray_reciprocal, t_min, t_max, node_origin, scale_exponents, planes, valid=True):
    """Box test of one child.

    ray_origin, ray_reciprocal and node_origin hold three FP32 bit patterns
    each, t_min and t_max are FP32 bits, scale_exponents holds three 8-bit
    exponents and planes the six quantized planes (lo x, y, z, hi x, y, z).
    """
    near = order_key(rd32(t_min))
    far = order_key(ru32(t_max))

    for axis in range(3):
        lower = expand_plane(rd32(node_origin[axis]), planes[axis], scale_exponents[axis], False)
        upper = expand_plane(ru32(node_origin[axis]), planes[axis + 3], scale_exponents[axis], True)
        origin = ray_origin[axis]
        reciprocal = ray_reciprocal[axis]

        if reciprocal >> 31 & 1:
            near_distance = sub(upper, rd32(origin), True)
            far_distance = sub(lower, ru32(origin), False)
        else:
            near_distance = sub(lower, ru32(origin), False)
            far_distance = sub(upper, rd32(origin), True)

        near_factor = ru32(reciprocal) if near_distance & SIGN else rd32(reciprocal)
        far_factor = rd32(reciprocal) if far_distance & SIGN else ru32(reciprocal)
        near_t = order_key(mul(near_distance, near_factor, False))
        far_t = order_key(mul(far_distance, far_factor, True))

        if near_t > near:
            near = near_t
        if far_t < far:
            far = far_t

    return bool(valid) and near <= far


def fp24_to_float(bits):
    """Nearest Python float, for printing and statistics only."""
    m, e = decode(bits)
    if e is None:
        return float("inf") if m > 0 else float("-inf")
    return float(m) * 2.0 ** e
