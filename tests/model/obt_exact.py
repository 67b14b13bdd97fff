from fractions import Fraction

INF = float("inf")
QUIET_NAN = 0x7FC00000
MAX_FINITE = 0x7F7FFFFF
MINUS_INF = 0xFF800000
PLUS_INF = 0x7F800000
IDENTITY_ORDER = 0o76543210

MIN_NORMAL = Fraction(1, 2**126)
SUBNORMAL_STEP = Fraction(1, 2**149)
LARGEST = (2**24 - 1) * Fraction(2) ** 104


# FIELDS
def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed8(value):
    return value - 256 if value & 0x80 else value


def is_special(bits):
    return field(bits, 23, 8) == 0xFF


def is_nan(bits):
    return is_special(bits) and field(bits, 0, 23) != 0


def fp32_value(bits):
    """Exact value of a non-NaN FP32 word (-0 gives 0)."""
    sign = -1 if bits >> 31 else 1
    exponent = field(bits, 23, 8)
    fraction = field(bits, 0, 23)
    if exponent == 0xFF:
        return sign * INF
    if exponent == 0:
        return sign * fraction * SUBNORMAL_STEP
    return sign * (fraction + 2**23) * Fraction(2) ** (exponent - 150)


# ROUNDING
def exponent_of(value):
    """floor(log2(|value|)) for a nonzero Fraction."""
    value = abs(Fraction(value))
    guess = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** guess > value:
        guess -= 1
    return guess


def round_to_step(value, step, mode):
    """Round a Fraction to a multiple of step.

    mode: 'ne' nearest even, 'z' toward zero, 'a' away from zero, 'd' down, 'u' up.
    """
    quotient = Fraction(value) / step
    floor = quotient.numerator // quotient.denominator
    if floor == quotient:
        return floor * step
    ceiling = floor + 1
    if mode == "d":
        chosen = floor
    elif mode == "u":
        chosen = ceiling
    elif mode == "z":
        chosen = floor if value > 0 else ceiling
    elif mode == "a":
        chosen = ceiling if value > 0 else floor
    else:
        remainder = quotient - floor
        if remainder > Fraction(1, 2):
            chosen = ceiling
        elif remainder < Fraction(1, 2):
            chosen = floor
        else:
            chosen = floor if floor % 2 == 0 else ceiling
    return chosen * step


def round_significand(value, bits, mode):
    """Round to a significand of the given width with an unbounded exponent."""
    if value == 0:
        return Fraction(0)
    step = Fraction(2) ** (exponent_of(value) - bits + 1)
    return round_to_step(value, step, mode)


def rne16(value):
    return round_significand(value, 16, "ne")


def round_fp32_nearest(value):
    """IEEE binary32 round to nearest even, with subnormals; returns the word."""
    if value == 0:
        return 0
    if abs(value) < MIN_NORMAL:
        rounded = round_to_step(value, SUBNORMAL_STEP, "ne")
    else:
        rounded = round_significand(value, 24, "ne")
    if abs(rounded) >= Fraction(2) ** 128:
        return 0xFF800000 if value < 0 else 0x7F800000
    return fp32_bits(rounded)


def fp32_bits(value):
    """Word of an FP32-representable Fraction; zero is +0."""
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    if magnitude < MIN_NORMAL:
        return sign | int(magnitude / SUBNORMAL_STEP)
    exponent = exponent_of(magnitude)
    significand = magnitude / Fraction(2) ** (exponent - 23)
    assert significand.denominator == 1 and 2**23 <= significand < 2**24
    return sign | ((exponent + 127) << 23) | (int(significand) - 2**23)


def rd32(value):
    """RD32: toward minus infinity, saturating as the specification states."""
    if value == 0:
        return 0
    if value == INF:
        return PLUS_INF
    if value > LARGEST:
        return MAX_FINITE
    if value < -LARGEST:
        return MINUS_INF
    if abs(value) < MIN_NORMAL:
        rounded = round_to_step(value, SUBNORMAL_STEP, "d")
    else:
        rounded = round_significand(value, 24, "d")
    return fp32_bits(rounded)


# SUBTRACT
def fp32_sub(a, b):
    """a - b in binary32; an exact zero is +0 and every NaN result is 0x7FC00000."""
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    left = fp32_value(a)
    right = fp32_value(b)
    if is_special(a) and is_special(b):
        return QUIET_NAN if left == right else a
    if is_special(a):
        return a
    if is_special(b):
        return b ^ 0x80000000
    return round_fp32_nearest(left - right)


# ENCODINGS
def w16_word(value):
    if value == 0:
        return 0
    exponent = exponent_of(value) - 15
    significand = abs(value) / Fraction(2) ** exponent
    assert significand.denominator == 1 and 2**15 <= significand < 2**16
    return ((1 if value < 0 else 0) << 26) | ((exponent & 0x3FF) << 16) | int(significand)


def w16_from_word(word):
    if word == 0:
        return Fraction(0)
    exponent = field(word, 16, 10)
    if exponent & 0x200:
        exponent -= 0x400
    magnitude = field(word, 0, 16) * Fraction(2) ** exponent
    return -magnitude if word >> 26 else magnitude


def r12_word(value):
    exponent = exponent_of(value) - 11
    significand = abs(value) / Fraction(2) ** exponent
    assert significand.denominator == 1 and 2**11 <= significand < 2**12
    return ((1 if value < 0 else 0) << 22) | ((exponent & 0x3FF) << 12) | int(significand)


# FRONT END
def front(node, ray):
    """Returns (invalid, rotated origin, rotated direction, inv_lo, inv_hi) as exact values."""
    ray_origin = [field(ray, 32 * a, 32) for a in range(3)]
    ray_dir = [field(ray, 96 + 32 * a, 32) for a in range(3)]
    node_origin = [field(node, 32 * a, 32) for a in range(3)]
    rotation = [[signed8(field(node, 96 + 8 * (3 * i + j), 8)) for j in range(3)] for i in range(3)]

    invalid = any(is_special(w) for w in ray_origin + ray_dir + node_origin)
    if invalid:
        return True, None, None, None, None

    differences = [fp32_sub(ray_origin[a], node_origin[a]) for a in range(3)]
    if any(is_special(d) for d in differences):
        return True, None, None, None, None

    v = [rne16(fp32_value(d)) for d in differences]
    u = [rne16(fp32_value(d)) for d in ray_dir]
    origin = [rne16(sum(Fraction(rotation[i][j], 128) * v[j] for j in range(3))) for i in range(3)]
    direction = [rne16(sum(Fraction(rotation[i][j], 128) * u[j] for j in range(3))) for i in range(3)]
    inv_lo = [round_significand(1 / d, 12, "z") if d != 0 else None for d in direction]
    inv_hi = [round_significand(1 / d, 12, "a") if d != 0 else None for d in direction]
    return False, origin, direction, inv_lo, inv_hi


# SLAB TEST
def plane_distance(entry, numerator, direction, inv_lo, inv_hi):
    if numerator == 0:
        return Fraction(0)
    quotient_positive = (numerator > 0) == (direction > 0)
    if entry == quotient_positive:
        return round_significand(round_significand(numerator, 16, "z") * inv_lo, 24,
                                 "d" if entry else "u")
    return round_significand(round_significand(numerator, 16, "a") * inv_hi, 24,
                             "d" if entry else "u")


def child_test(child, scales, origin, direction, inv_lo, inv_hi, t_min, t_max, closed):
    """Returns (hit, t_enter) for one child of a valid pair."""
    low = [field(child, 8 * a, 8) for a in range(3)]
    high = [field(child, 24 + 8 * a, 8) for a in range(3)]
    empty = any(low[a] > high[a] for a in range(3))

    enter = t_min
    leave = t_max
    for a in range(3):
        plane_low = low[a] * Fraction(2) ** scales[a]
        plane_high = high[a] * Fraction(2) ** scales[a]
        if direction[a] == 0:
            if plane_low <= origin[a] <= plane_high:
                entry, exit_ = -INF, INF
            else:
                entry, exit_ = INF, -INF
        else:
            near, far = (plane_low, plane_high) if direction[a] > 0 else (plane_high, plane_low)
            entry = plane_distance(True, near - origin[a], direction[a], inv_lo[a], inv_hi[a])
            exit_ = plane_distance(False, far - origin[a], direction[a], inv_lo[a], inv_hi[a])
        enter = max(enter, entry)
        leave = min(leave, exit_)

    hit = not empty and (enter <= leave if closed else enter < leave)
    return hit, enter


# NODE TEST
def node_test(node, ray, closed, sort_enable, miss_dist):
    """Returns (hit mask, order, dist) for one node and one ray."""
    invalid, origin, direction, inv_lo, inv_hi = front(node, ray)
    t_min_bits = field(ray, 192, 32)
    t_max_bits = field(ray, 224, 32)
    if invalid or is_nan(t_min_bits) or is_nan(t_max_bits):
        return 0, IDENTITY_ORDER, miss_dist

    scales = [signed8(field(node, 168 + 8 * a, 8)) for a in range(3)]
    t_min = fp32_value(t_min_bits)
    t_max = fp32_value(t_max_bits)
    hits = []
    for c in range(8):
        child = field(node, 192 + 48 * c, 48)
        hit, enter = child_test(child, scales, origin, direction, inv_lo, inv_hi, t_min, t_max,
                                closed)
        if hit:
            hits.append((fp32_value(rd32(enter)), c, rd32(enter)))

    if not hits:
        return 0, IDENTITY_ORDER, miss_dist
    mask = sum(1 << c for _, c, _ in hits)
    ranked = sorted(hits)
    nearest = ranked[0][2]
    if sort_enable:
        sequence = [c for _, c, _ in ranked] + [c for c in range(8) if not mask >> c & 1]
    else:
        sequence = list(range(8))
    order = sum(c << (3 * k) for k, c in enumerate(sequence))
    return mask, order, nearest


def node_test_word(node, ray, closed, sort_enable, miss_dist):
    """The 64-bit result {hit, order, dist}."""
    mask, order, nearest = node_test(node, ray, closed, sort_enable, miss_dist)
    return (mask << 56) | (order << 32) | nearest
