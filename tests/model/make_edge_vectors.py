#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import obt_exact as model  # noqa: E402
from make_vectors import nudge, pack_node, pack_ray  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
MAX_FINITE = 0x7F7FFFFF
SIGN = 0x80000000
CLOSED = 1
SORT = 1
MISS = 0xFFC00A5A   # a NaN, so that a miss is returned bit for bit and never mistaken for a distance
EMPTY = ([1, 1, 1], [0, 0, 0])


# FP32 WORDS
def word(sign, exponent, significand):
    """Normal word from a 24-bit significand (hidden bit set) and a biased exponent."""
    assert 1 <= exponent <= 254 and 2**23 <= significand < 2**24
    return (sign << 31) | (exponent << 23) | (significand - 2**23)


def power2(exponent, sign=0):
    """Word of +-2^exponent, subnormal when below 2^-126."""
    if exponent < -126:
        return (sign << 31) | (1 << (exponent + 149))
    return (sign << 31) | ((exponent + 127) << 23)


def subnormal(sign, fraction):
    return (sign << 31) | fraction


def w16_word(rng, sign, exponent):
    """A value with a 16-bit significand, so that RNE16 keeps it exactly."""
    significand = rng.getrandbits(15) | 2**15
    if exponent < -126:
        return subnormal(sign, significand << (exponent + 134))
    return word(sign, exponent + 127, significand << 8)


# PROBE
# Rotation -I, one moving axis and a child whose planes on that axis lie at 0 (flat) or span 0..255.
# The other axes have equal origins and a zero direction, so they are parallel and inside the child.
# The moving axis then gives the child's entry exactly as diff / -dir, with no other term in t_enter.
def probe(axis, ray_origin, node_origin, direction, flat=True, rotation=None, origins=None,
          t_min=MINUS_INF):
    ray_o = list(origins) if origins else [0, 0, 0]
    node_o = [0, 0, 0]
    ray_d = [0, 0, 0]
    ray_o[axis] = ray_origin
    node_o[axis] = node_origin
    ray_d[axis] = direction
    if rotation is None:
        rotation = [[-128 if i == j else 0 for j in range(3)] for i in range(3)]
    high = [255, 255, 255]
    if flat:
        high[axis] = 0
    children = [([0, 0, 0], high)] + [EMPTY] * 7
    node = pack_node(node_o, rotation, [0, 0, 0], children)
    ray = pack_ray(ray_o, ray_d, t_min, PLUS_INF)
    return node, ray


def answer(node, ray):
    return model.node_test_word(node, ray, CLOSED, SORT, MISS)


def moves_rounding(operands, steps):
    """True when the difference, off by some ulps, rounds to another W16 value."""
    exact = model.fp32_sub(*operands)
    return model.rne16(model.fp32_value(exact)) != model.rne16(model.fp32_value(nudge(exact, steps)))


def sticky_score(operands, swap):
    """How many ways of losing or inventing the smaller operand's sticky bit show in the W16 value, less
    those that move the FP32 difference unseen. Each cut keeps the guard bits above it exactly: bits
    below it are cleared when any is set, or one is added far below when none is."""
    a, b = operands
    exact = model.fp32_sub(a, b)
    rounded = model.rne16(model.fp32_value(exact))
    smaller = model.fp32_value(a if swap else b)
    larger = model.fp32_value(b if swap else a)
    unit = Fraction(2) ** (model.exponent_of(larger) - 23)
    score = 0
    for guard_bits in (1, 2, 3):
        cut = unit / 2**guard_bits
        below = abs(smaller) % cut
        changed = abs(smaller) - below if below else abs(smaller) + cut / 256
        changed = changed if smaller > 0 else -changed
        left, right = (changed, larger) if swap else (larger, changed)
        other = model.round_fp32_nearest(left - right)
        if other != exact:
            score += 1 if model.rne16(model.fp32_value(other)) != rounded else -3
    return score


# OVERFLOW
def overflow_cases(rng):
    """Differences just above the largest finite value: ties and beyond overflow, the rest round down."""
    pairs = [
        (MAX_FINITE, power2(102, 1)),
        (MAX_FINITE, power2(103, 1)),
        (MAX_FINITE, power2(103, 1) + 1),
        (MAX_FINITE, power2(103, 1) - 1),
        (MAX_FINITE, power2(104, 1)),
        (MAX_FINITE, MAX_FINITE | SIGN),
        (MAX_FINITE, power2(0, 1)),
        (MAX_FINITE - 1, power2(103, 1)),
        (MAX_FINITE - 1, power2(103, 1) + 1),
        (MAX_FINITE - 1, power2(104, 1)),
        (MAX_FINITE - 1, word(1, 104 + 127, 3 << 22)),
        (power2(127), power2(127, 1)),
        (power2(127), 0x7EFFFFFF | SIGN),
        (power2(127), 0x7EFFFFFE | SIGN),
        (power2(127) + 1, 0x7EFFFFFF | SIGN),
        (power2(102, 1), MAX_FINITE),
        (power2(103, 1), MAX_FINITE),
        (power2(103, 1) - 1, MAX_FINITE),
        (power2(104, 1), MAX_FINITE - 1),
        (0x7EFFFFFF, 0xFEFFFFFF),
        (0x7EFFFFFF, 0xFEFFFFFE),
    ]
    pairs += [(a ^ SIGN, b ^ SIGN) for a, b in pairs]
    for _ in range(24):
        a = word(0, rng.randint(252, 254), rng.randrange(2**23, 2**24))
        b = word(1, rng.randint(252, 254), rng.randrange(2**23, 2**24))
        pairs.append((a, b) if rng.random() < 0.5 else (b, a))
    vectors = []
    for index, (a, b) in enumerate(pairs):
        axis = index % 3
        direction = power2(-20, 1) if index % 2 else power2(20, 1)
        vectors.append(probe(axis, a, b, direction))
    return vectors


# STICKY BITS
def sticky_operands(rng, shift, positions, swap, add, kind, low_byte):
    """Operands whose smaller one is shifted right by `shift`, with its shifted-out bits all zero but
    for the given positions."""
    exponent = rng.randint(30, 230)
    if kind == 0:
        large = 2**23 | low_byte                     # subtraction then renormalizes left
    elif kind == 1:
        large = 2**24 - 256 + low_byte               # addition then carries out
    else:
        large = rng.randrange(2**15, 2**16) << 8 | low_byte
    if shift >= 24:
        small = 2**23
    else:
        small = 2**23 | (rng.getrandbits(23 - shift) << shift)
    for position in positions:
        small |= 1 << position
    sign = rng.getrandbits(1)
    larger = word(sign, exponent, large)
    smaller = word(sign ^ add, exponent - shift, small)
    return (smaller, larger) if swap else (larger, smaller)


def sticky_vector(rng, shift, positions, swap, add, index, seen):
    kind = (shift + sum(positions) + add) % 3
    steps = 1 if index % 2 else -1
    # the low byte of the larger operand steers the difference onto a W16 rounding edge
    state = rng.getstate()
    best = None
    for low_byte in range(256):
        rng.setstate(state)
        operands = sticky_operands(rng, shift, positions, swap, add, kind, low_byte)
        score = (sticky_score(operands, swap), moves_rounding(operands, steps))
        if best is None or score > best[0]:
            best = (score, operands)
        if score == (3, True):
            break
    seen[0] += best[0][0] > 0
    seen[1] += best[0][1]
    return probe(index % 3, *best[1], power2(0, 1))


def sticky_cases(rng):
    vectors = []
    seen = [0, 0]
    for shift in range(1, 27):
        for position in [None] + list(range(min(shift, 24))):
            # near the guard bits both effective operations are taken, elsewhere they alternate
            near_guard = position is None or position >= shift - 3
            positions = [] if position is None else [position]
            for swap in (0, 1):
                for add in ((0, 1) if near_guard else ((shift + position + swap) % 2,)):
                    vectors.append(sticky_vector(rng, shift, positions, swap, add, len(vectors), seen))

    # a tie at the guard bit, broken by one sticky bit at each position below it
    for shift in range(2, 25):
        for position in range(shift - 1):
            for swap in (0, 1):
                add = (shift + position + swap) % 2
                vectors.append(sticky_vector(rng, shift, [shift - 1, position], swap, add, len(vectors),
                                             seen))
    return vectors, seen


# SUBNORMAL DIFFERENCES
def rounded_fraction(rng, length, kind):
    """A fraction of the given bit length whose rounding to 16 bits is a tie, or just above or below."""
    if length <= 16:
        return (1 << (length - 1)) | rng.getrandbits(length - 1)
    extra = length - 16
    half = 1 << (extra - 1)
    if kind == "tie":
        rest = half
    elif kind == "above":
        rest = rng.randint(half + 1, 2 * half - 1) if extra > 1 else half
    elif kind == "below":
        rest = rng.randint(1, half - 1) if extra > 1 else 0
    else:
        rest = rng.getrandbits(extra)
    return ((rng.getrandbits(15) | 2**15) << extra) | rest


def subnormal_difference_cases(rng):
    vectors = []
    for axis in range(3):
        for length in range(1, 24):
            for kind in (["tie", "above", "below", "random"] if length > 16 else ["random"]):
                fraction = rounded_fraction(rng, length, kind)
                sign = rng.getrandbits(1)
                pick = rng.randrange(3)
                if pick == 0:
                    a, b = subnormal(sign, fraction), 0
                elif pick == 1:
                    other = rng.randrange(2**23 - fraction)
                    a, b = subnormal(sign, other + fraction), subnormal(sign, other)
                else:
                    # two normals whose difference falls below 2^-126
                    base = rng.randrange(2**23, 2**24 - fraction)
                    a, b = word(sign, 1, base + fraction), word(sign, 1, base)
                if rng.random() < 0.5:
                    a, b = b, a
                direction = power2(0, 1) if rng.random() < 0.7 else power2(-rng.randint(1, 20), 1)
                vectors.append(probe(axis, a, b, direction))
    return vectors


# SUBNORMAL DIRECTIONS
def direction_fraction(rng, length, kind):
    """Subnormal fraction of the given length. The kinds from_above and from_below round to a power of
    two at 16 bits, so a one-step error in the rounding moves one of the two reciprocals."""
    if kind == "exact":
        return 1 << (length - 1)
    if kind not in ("from_above", "from_below"):
        return rounded_fraction(rng, length, kind)
    half = 1 << (length - 17)
    if kind == "from_above":
        return (1 << (length - 1)) + rng.randint(1, half)
    return (1 << length) - rng.randint(1, half)


def subnormal_direction_cases(rng):
    vectors = []
    for axis in range(3):
        for length in range(1, 24):
            kinds = ["exact", "random"]
            if length > 16:
                kinds += ["from_above", "from_below", "tie"]
            for kind in kinds:
                for negative_quotient in (0, 1):
                    fraction = direction_fraction(rng, length, kind)
                    dir_sign = rng.getrandbits(1)
                    # |d'| is near 2^(length - 150), so the entry lands near 2^0 .. 2^24
                    origin_exponent = max(-134, length - 150 + rng.randint(0, 24))
                    ray_origin = w16_word(rng, dir_sign ^ negative_quotient ^ 1, origin_exponent)
                    flat = dir_sign == 0 or rng.random() < 0.5
                    vectors.append(probe(axis, ray_origin, 0, subnormal(dir_sign, fraction), flat=flat))
    return vectors


# TINY ENTRY DISTANCES
def tiny_value(rng, sign, exponent):
    """A difference with its leading bit at 2^exponent, as many bits as FP32 and W16 both hold."""
    if exponent >= -134:
        return w16_word(rng, sign, exponent)
    return subnormal(sign, (1 << (exponent + 149)) | rng.getrandbits(exponent + 149))


def lower_bound(rng, quotient_sign):
    return MINUS_INF if quotient_sign else rng.choice([MINUS_INF, MINUS_INF, 0, SIGN])


def tiny_entry_cases(rng):
    """Entries far below, at and just inside the subnormal range, for every axis and both signs."""
    vectors = []
    far = [-150, -151, -152, -155, -160, -166, -173, -180, -190, -200, -215, -230, -250, -265, -276]
    for axis in range(3):
        for target in far:
            for quotient_sign in (0, 1):
                for dir_sign in (0, 1):
                    # the probe turns the direction d into d' = -d
                    dir_exponent = rng.randint(max(0, -149 - target), 127)
                    ray_origin = tiny_value(rng, quotient_sign ^ dir_sign, target + dir_exponent)
                    direction = power2(dir_exponent, dir_sign ^ 1)
                    flat = dir_sign == 1 or rng.random() < 0.5
                    vectors.append(probe(axis, ray_origin, 0, direction, flat=flat,
                                         t_min=lower_bound(rng, quotient_sign)))

        # a rotation entry of 1/128 takes a minimal difference seven steps further down
        for quotient_sign in (0, 1):
            other = (axis + 1) % 3
            rotation = [[0, 0, 0] for _ in range(3)]
            rotation[axis][axis] = -128
            rotation[axis][other] = 1
            origins = [0, 0, 0]
            origins[other] = power2(-149, quotient_sign ^ 1)
            vectors.append(probe(axis, 0, 0, power2(127, 1), rotation=rotation, origins=origins))

    # multiples and fractions of 2^-149, and the values around 2^-126
    edges = [(-149, 0x8000), (-149, 0xC000), (-150, 0x8000), (-150, 0xC000), (-150, 0xFFFF),
             (-151, 0x8001), (-148, 0xC000), (-127, 0xFFFF), (-126, 0x8000), (-126, 0x8001),
             (-127, 0x8000), (-140, 0xABCD), (-135, 0xFFFF)]
    for axis in range(3):
        for exponent, significand in edges:
            for quotient_sign in (0, 1):
                for divisor in (1, 1, 3):
                    shift = rng.randint(1, 10)
                    origin_exponent = exponent + shift
                    if origin_exponent < -134:
                        continue
                    if origin_exponent >= -126:
                        ray_origin = word(quotient_sign, origin_exponent + 127, significand << 8)
                    else:
                        ray_origin = subnormal(quotient_sign, significand << (origin_exponent + 134))
                    if divisor == 3:
                        # d' = 3 * 2^shift makes the entry a rounded 24-bit product
                        direction = word(1, shift + 128, 3 << 22)
                    else:
                        direction = power2(shift, 1)
                    vectors.append(probe(axis, ray_origin, 0, direction,
                                         t_min=lower_bound(rng, quotient_sign)))
    return vectors


def main():
    parser = argparse.ArgumentParser(description="Write node-test vectors for arithmetic edge cases.")
    parser.add_argument("--seed", type=int, default=7105)
    parser.add_argument("--output", type=pathlib.Path, default=CASES / "edge_vectors.hex")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    groups = []
    groups.append(("overflow", overflow_cases(rng)))
    sticky, sensitive = sticky_cases(rng)
    groups.append(("sticky", sticky))
    groups.append(("subnormal difference", subnormal_difference_cases(rng)))
    groups.append(("subnormal direction", subnormal_direction_cases(rng)))
    groups.append(("tiny entry", tiny_entry_cases(rng)))

    lines = []
    for name, vectors in groups:
        hits = 0
        for node, ray in vectors:
            result = answer(node, ray)
            hits += (result >> 56) != 0
            lines.append(f"{node:0144x} {ray:064x} {CLOSED} {SORT} {MISS:08x} {result:016x}")
        print(f"{name}: {len(vectors)} vectors, {hits} with a hit", file=sys.stderr)
    print(f"sticky: {sensitive[0]} of {len(sticky)} show a changed sticky bit in their answer, "
          f"{sensitive[1]} show the difference one ulp off", file=sys.stderr)

    command = f"tests/model/make_edge_vectors.py --seed {arguments.seed}"
    arguments.output.write_text(f"// Generated by {command}; do not edit.\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
