#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import struct
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import obt_exact as model  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
MAX_FINITE = 0x7F7FFFFF


# FP32 HELPERS
def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def random_fp32(rng, low, high, sign=None):
    """Random word with a biased exponent in [low, high] (0 gives a subnormal)."""
    exponent = rng.randint(max(low, 0), min(high, 254))
    if rng.random() < 0.25:
        fraction = rng.choice([0, 1 << rng.randrange(23), (1 << 23) - 1, rng.getrandbits(8) << 15])
    else:
        fraction = rng.getrandbits(23)
    if exponent == 0 and fraction == 0:
        fraction = 1
    if sign is None:
        sign = rng.getrandbits(1)
    return (sign << 31) | (exponent << 23) | fraction


def nudge(bits, steps):
    """Move a finite word by a number of ulps within its sign."""
    magnitude = max(0, min(MAX_FINITE, (bits & 0x7FFFFFFF) + steps))
    return (bits & 0x80000000) | magnitude


def special(rng):
    return rng.choice([PLUS_INF, MINUS_INF, 0x7FC00000, 0xFFC00001, 0x7F800001, 0x7FBFFFFF])


# NODE AND RAY PACKING
def pack_node(origin, rotation, scales, children):
    node = 0
    for a in range(3):
        node |= origin[a] << (32 * a)
        node |= (scales[a] & 0xFF) << (168 + 8 * a)
    for i in range(3):
        for j in range(3):
            node |= (rotation[i][j] & 0xFF) << (96 + 8 * (3 * i + j))
    for c, (low, high) in enumerate(children):
        word = 0
        for a in range(3):
            word |= low[a] << (8 * a)
            word |= high[a] << (24 + 8 * a)
        node |= word << (192 + 48 * c)
    return node


def pack_ray(origin, direction, t_min, t_max):
    ray = 0
    for a in range(3):
        ray |= origin[a] << (32 * a)
        ray |= direction[a] << (96 + 32 * a)
    return ray | (t_min << 192) | (t_max << 224)


# ROTATIONS
def clamp8(value):
    return max(-128, min(127, value))


def random_rotation(rng):
    """A random proper rotation quantized to r/128 entries."""
    w, x, y, z = (rng.gauss(0, 1) for _ in range(4))
    norm = math.sqrt(w * w + x * x + y * y + z * z) or 1.0
    w, x, y, z = w / norm, x / norm, y / norm, z / norm
    matrix = [
        [1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
        [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
        [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)],
    ]
    return [[clamp8(round(128 * entry)) for entry in row] for row in matrix]


def axis_rotation(rng):
    """A signed permutation with exact entries (-128, 64, -64, 127 or 1)."""
    permutation = [0, 1, 2]
    rng.shuffle(permutation)
    rotation = [[0] * 3 for _ in range(3)]
    for i in range(3):
        rotation[i][permutation[i]] = rng.choice([-128, -128, 64, -64, 127, 1, -1])
    return rotation


def any_rotation(rng):
    pick = rng.random()
    if pick < 0.55:
        return random_rotation(rng)
    if pick < 0.8:
        return axis_rotation(rng)
    if pick < 0.9:
        return [[rng.randint(-128, 127) for _ in range(3)] for _ in range(3)]
    rotation = random_rotation(rng)
    rotation[rng.randrange(3)] = [0, 0, 0]
    return rotation


# CHILDREN
def random_box(rng, centre=None, spread=255):
    low = []
    high = []
    for a in range(3):
        if centre is None:
            first, second = rng.randint(0, 255), rng.randint(0, 255)
        else:
            first = max(0, min(255, centre[a] + rng.randint(-spread, spread)))
            second = max(0, min(255, centre[a] + rng.randint(-spread, spread)))
        low.append(min(first, second))
        high.append(max(first, second))
    return low, high


def random_children(rng, centre=None, spread=64):
    children = [random_box(rng, centre, spread) for _ in range(8)]
    for c in range(8):
        pick = rng.random()
        if pick < 0.06:
            low, high = list(children[c][0]), list(children[c][1])
            a = rng.randrange(3)
            if low[a] < high[a]:
                low[a], high[a] = high[a], low[a]
            else:
                high[a] = min(high[a], 254)
                low[a] = high[a] + 1
            children[c] = (low, high)
        elif pick < 0.12 and c > 0:
            children[c] = children[rng.randrange(c)]
        elif pick < 0.18:
            low, high = children[c]
            a = rng.randrange(3)
            high = list(high)
            high[a] = low[a]
            children[c] = (low, high)
    return children


# RAY PARAMETERS
def random_interval(rng):
    pick = rng.random()
    if pick < 0.5:
        return 0, PLUS_INF
    if pick < 0.6:
        return random_fp32(rng, 110, 140, 0), random_fp32(rng, 120, 150, 0)
    if pick < 0.68:
        high = random_fp32(rng, 110, 140, 0)
        return nudge(high, rng.randint(1, 1000)), high
    if pick < 0.74:
        return MINUS_INF, rng.choice([PLUS_INF, MINUS_INF, random_fp32(rng, 100, 150)])
    if pick < 0.8:
        return 0x80000000, rng.choice([PLUS_INF, 0, 0x80000000, random_fp32(rng, 0, 0, 0)])
    if pick < 0.86:
        return random_fp32(rng, 100, 150, 1), random_fp32(rng, 100, 150)
    if pick < 0.9:
        return PLUS_INF, PLUS_INF
    if pick < 0.95:
        return random_fp32(rng, 0, 5, rng.getrandbits(1)), random_fp32(rng, 0, 140, 0)
    value = random_fp32(rng, 120, 135)
    return value, value


def random_direction(rng, low=110, high=140):
    direction = [random_fp32(rng, low, high) for _ in range(3)]
    for a in range(3):
        pick = rng.random()
        if pick < 0.12:
            direction[a] = rng.choice([0, 0x80000000])
        elif pick < 0.18:
            direction[a] = random_fp32(rng, 0, 3)
    return direction


def random_config(rng):
    closed = 1 if rng.random() < 0.7 else 0
    sort_enable = 1 if rng.random() < 0.75 else 0
    pick = rng.random()
    if pick < 0.6:
        miss = PLUS_INF
    elif pick < 0.75:
        miss = rng.getrandbits(32)
    else:
        miss = rng.choice([0x7FC00000, 0xFFFFFFFF, 0, 0x80000000, MINUS_INF, MAX_FINITE])
    return closed, sort_enable, miss


# AIMING
def inverse(rotation):
    """Inverse of R/128 by cofactors, or None when R is singular."""
    m = [[entry / 128 for entry in row] for row in rotation]
    cofactor = [[m[(i + 1) % 3][(j + 1) % 3] * m[(i + 2) % 3][(j + 2) % 3]
                 - m[(i + 1) % 3][(j + 2) % 3] * m[(i + 2) % 3][(j + 1) % 3] for j in range(3)]
                for i in range(3)]
    determinant = sum(m[0][j] * cofactor[0][j] for j in range(3))
    if abs(determinant) < 1e-3:
        return None
    return [[cofactor[j][i] / determinant for j in range(3)] for i in range(3)]


def apply(matrix, vector):
    return [sum(matrix[i][j] * vector[j] for j in range(3)) for i in range(3)]


def aim(rng, rotation, scales, children, start=None):
    """World-frame origin offset and direction of a ray that heads for a random child."""
    back = inverse(rotation)
    if back is None:
        return None
    low, high = children[rng.randrange(8)]
    if start is None:
        start = [rng.uniform(-48, 300) for _ in range(3)]
    target = [rng.uniform(min(low[a], high[a]), max(low[a], high[a])) for a in range(3)]
    point = [start[a] * 2.0**scales[a] for a in range(3)]
    heading = [(target[a] - start[a]) * 2.0**scales[a] for a in range(3)]
    if rng.random() < 0.15:
        heading[rng.randrange(3)] = 0.0
    offset = apply(back, point)
    direction = apply(back, heading)
    scale = max(abs(v) for v in direction) or 1.0
    direction = [v / scale * rng.choice([1.0, 0.37, 3.0]) for v in direction]
    return offset, direction


# SCENARIOS
def scenario_general(rng):
    """Ray aimed at a child from inside or near the node's grid, moderate magnitudes."""
    exponent = rng.randint(-20, 20)
    scales = [exponent + rng.choice([0, 0, 0, -1, 1]) for _ in range(3)]
    node_origin = [random_fp32(rng, 127 + exponent, 127 + exponent + 12) for _ in range(3)]
    rotation = any_rotation(rng)
    children = random_children(rng)
    aimed = aim(rng, rotation, scales, children)
    if aimed is None:
        offset = [rng.uniform(-64, 300) * 2.0**exponent for _ in range(3)]
        direction = [value_of(w) for w in random_direction(rng, 120, 132)]
    else:
        offset, direction = aimed
    ray_origin = [bits_of(value_of(node_origin[a]) + offset[a]) for a in range(3)]
    node = pack_node(node_origin, rotation, scales, children)
    t_min, t_max = random_interval(rng)
    ray = pack_ray(ray_origin, [bits_of(v) for v in direction], t_min, t_max)
    return node, ray


def outside_start(rng):
    """A grid point beyond the node's grid on at least one axis."""
    start = [rng.uniform(-40, 295) for _ in range(3)]
    for a in range(3):
        if a == 0 or rng.random() < 0.4:
            start[a] = rng.choice([rng.uniform(-400, -5), rng.uniform(260, 600)])
    rng.shuffle(start)
    return start


def scenario_directed(rng):
    """Hits whose entry comes from a plane, so e_c shows the directed roundings.

    Small scales with large directions put e_c among the subnormals, and t_min
    below zero lets a child that holds the origin return a negative e_c.
    """
    tiny = rng.random() < 0.35
    if tiny:
        scales = [rng.randint(-128, -124) for _ in range(3)]
        node_origin = [random_fp32(rng, 0, 2) for _ in range(3)]
    else:
        exponent = rng.randint(-12, 12)
        scales = [exponent + rng.choice([0, 0, 1, -1]) for _ in range(3)]
        node_origin = [random_fp32(rng, 127 + exponent, 127 + exponent + 9) for _ in range(3)]
    rotation = any_rotation(rng)
    children = random_children(rng)
    inside = rng.random() < 0.4
    start = [rng.uniform(0, 255) for _ in range(3)] if inside else outside_start(rng)
    aimed = aim(rng, rotation, scales, children, start)
    if aimed is None:
        rotation = random_rotation(rng)
        aimed = aim(rng, rotation, scales, children, start)
        if aimed is None:
            return scenario_general(rng)
    offset, direction = aimed
    if tiny:
        gain = 2.0 ** rng.randint(2, 24)
        direction = [v * gain for v in direction]
    ray_origin = [bits_of(value_of(node_origin[a]) + offset[a]) for a in range(3)]
    if inside:
        t_min = rng.choice([MINUS_INF, random_fp32(rng, 100, 130, 1), random_fp32(rng, 0, 1, 1)])
    else:
        t_min = rng.choice([0, 0, 0x80000000, MINUS_INF])
    t_max = PLUS_INF if rng.random() < 0.8 else random_fp32(rng, 110, 140, 0)
    node = pack_node(node_origin, rotation, scales, children)
    ray = pack_ray(ray_origin, [bits_of(v) for v in direction], t_min, t_max)
    return node, ray


def scenario_fine_grid(rng):
    """Ray from far outside the grid, so the 16-bit numerators are coarser than a grid step."""
    exponent = rng.randint(-40, 40)
    scales = [exponent] * 3
    rotation = axis_rotation(rng) if rng.random() < 0.5 else random_rotation(rng)
    children = random_children(rng)
    for c in range(8):
        if rng.random() < 0.3:
            low, high = list(children[c][0]), list(children[c][1])
            a = rng.randrange(3)
            high[a] = min(high[a], 254)
            low[a] = high[a] + 1
            children[c] = (low, high)
    distance = 2.0 ** rng.randint(14, 30)
    start = [rng.uniform(0, 255) for _ in range(3)]
    start[rng.randrange(3)] = rng.choice([-distance, distance])
    node_origin = [random_fp32(rng, 127 + exponent - 4, 127 + exponent + 8) for _ in range(3)]
    aimed = aim(rng, rotation, scales, children, start)
    if aimed is None:
        return scenario_general(rng)
    offset, direction = aimed
    ray_origin = [bits_of(value_of(node_origin[a]) + offset[a]) for a in range(3)]
    t_min, t_max = (MINUS_INF, PLUS_INF) if rng.random() < 0.6 else (0, PLUS_INF)
    if t_min == MINUS_INF and rng.random() < 0.5:
        # the grid then lies behind the origin, so the entries are negative
        direction = [-v for v in direction]
    node = pack_node(node_origin, rotation, scales, children)
    ray = pack_ray(ray_origin, [bits_of(v) for v in direction], t_min, t_max)
    return node, ray


def scenario_equal_origin(rng):
    """Equal or near-equal origins, so the difference is zero or a few ulps."""
    origin = [random_fp32(rng, 1, 254) for _ in range(3)]
    node_origin = list(origin)
    for a in range(3):
        if rng.random() < 0.5:
            node_origin[a] = nudge(origin[a], rng.choice([-2, -1, 1, 2, 3, 100]))
    if rng.random() < 0.5:
        scales = [rng.randint(-128, 127) for _ in range(3)]
    else:
        # grid steps near the size of the origin's ulp
        exponent = max((w >> 23 & 0xFF) for w in origin) - 150
        scales = [max(-128, min(127, exponent + rng.randint(-6, 2))) for _ in range(3)]
    children = random_children(rng, centre=[0, 0, 0], spread=8)
    rotation = any_rotation(rng)
    aimed = aim(rng, rotation, [0, 0, 0], children, start=[0, 0, 0])
    if aimed is None or rng.random() < 0.3:
        direction = random_direction(rng)
    else:
        direction = [bits_of(v) for v in aimed[1]]
    node = pack_node(node_origin, rotation, scales, children)
    t_min, t_max = random_interval(rng)
    ray = pack_ray(origin, direction, t_min, t_max)
    return node, ray


def scenario_spread(rng):
    """Exponents spread small or huge across axes and between origin and direction."""
    if rng.random() < 0.5:
        exponent = rng.randint(-40, 40)
        scales = [exponent + rng.randint(-8, 8) for _ in range(3)]
        node_origin = [random_fp32(rng, 127 + s - 4, 127 + s + 10) for s in scales]
        rotation = any_rotation(rng)
        children = random_children(rng)
        aimed = aim(rng, rotation, scales, children)
        if aimed is not None:
            offset, direction = aimed
            ray_origin = [bits_of(value_of(node_origin[a]) + offset[a]) for a in range(3)]
            node = pack_node(node_origin, rotation, scales, children)
            t_min, t_max = random_interval(rng)
            ray = pack_ray(ray_origin, [bits_of(v) for v in direction], t_min, t_max)
            return node, ray

    centre = rng.randint(20, 230)
    ray_origin = [random_fp32(rng, centre - 120, centre + 120) for _ in range(3)]
    node_origin = [random_fp32(rng, centre - 120, centre + 120) for _ in range(3)]
    direction = [random_fp32(rng, 7, 247) for _ in range(3)]
    if rng.random() < 0.2:
        direction[rng.randrange(3)] = 0
    if rng.random() < 0.5:
        scales = [rng.randint(-128, 127) for _ in range(3)]
    else:
        scales = [max(-128, min(127, rng.randint(centre - 160, centre - 129))) for _ in range(3)]
    node = pack_node(node_origin, any_rotation(rng), scales, random_children(rng))
    t_min, t_max = random_interval(rng)
    ray = pack_ray(ray_origin, direction, t_min, t_max)
    return node, ray


def scenario_cancel(rng):
    """Rows that nearly cancel in the rotation sum."""
    base = random_fp32(rng, 110, 140)
    direction = [base, nudge(base, rng.choice([0, 1, -1, 256, -256, 70000])), random_fp32(rng, 100, 140)]
    difference = random_fp32(rng, 115, 135)
    node_origin = [random_fp32(rng, 120, 130) for _ in range(3)]
    ray_values = [value_of(node_origin[0]) + value_of(difference),
                  value_of(node_origin[1]) + value_of(nudge(difference, rng.randint(-300, 300))),
                  value_of(node_origin[2]) + rng.uniform(-4, 4)]
    ray_origin = [bits_of(v) for v in ray_values]
    weight = rng.choice([64, 127, -128, 1, 37, -91])
    rotation = [[weight, -weight, rng.choice([0, 1, -1])],
                [rng.randint(-128, 127), rng.randint(-128, 127), rng.randint(-128, 127)],
                [-weight, weight, rng.choice([0, 0, 3])]]
    rng.shuffle(rotation)
    exponent = (difference >> 23 & 0xFF) - 127
    scales = [max(-128, min(127, exponent - rng.randint(8, 30))) for _ in range(3)]
    node = pack_node(node_origin, rotation, scales, random_children(rng, [0, 0, 0], 40))
    t_min, t_max = random_interval(rng)
    ray = pack_ray(ray_origin, direction, t_min, t_max)
    return node, ray


def scenario_parallel(rng):
    """Axis-aligned rotation with zero direction components; origins on grid planes."""
    scale_exp = rng.randint(-8, 8)
    scales = [scale_exp] * 3
    grid = [rng.randint(0, 255) for _ in range(3)]
    node_origin = [random_fp32(rng, 125, 133) for _ in range(3)]
    rotation = [[-128 if i == j else 0 for j in range(3)] for i in range(3)]
    if rng.random() < 0.5:
        rotation = axis_rotation(rng)
    # with R = -I the rotated origin is minus the difference
    ray_origin = [bits_of(value_of(node_origin[a]) - grid[a] * 2.0**scale_exp) for a in range(3)]
    direction = [0, 0, 0]
    moving = rng.randrange(3)
    direction[moving] = rng.choice([0x3F800000, 0xBF800000, random_fp32(rng, 120, 134)])
    if rng.random() < 0.4:
        direction[(moving + 1) % 3] = rng.choice([0x80000000, random_fp32(rng, 0, 0)])
    children = []
    for _ in range(8):
        low, high = random_box(rng, grid, 3)
        if rng.random() < 0.5:
            a = rng.randrange(3)
            low = list(low)
            high = list(high)
            low[a] = high[a] = grid[a] + rng.choice([-1, 0, 0, 1]) if 0 < grid[a] < 255 else grid[a]
        children.append((low, high))
    node = pack_node(node_origin, rotation, scales, children)
    t_min, t_max = random_interval(rng)
    ray = pack_ray(ray_origin, direction, t_min, t_max)
    return node, ray


def scenario_touching(rng):
    """Exact arithmetic: power-of-two directions and grid origins, flat and touching boxes."""
    scale_exp = rng.randint(-4, 4)
    scales = [scale_exp] * 3
    rotation = [[-128 if i == j else 0 for j in range(3)] for i in range(3)]
    grid = [rng.randint(20, 235) for _ in range(3)]
    ray_origin = [bits_of(-grid[a] * 2.0**scale_exp) for a in range(3)]
    node_origin = [0, 0, 0]
    direction = [bits_of(rng.choice([1.0, -1.0, 2.0, -0.5, 0.25])) for _ in range(3)]
    if rng.random() < 0.5:
        direction[rng.randrange(3)] = 0
    signs = [1 if value_of(direction[a]) < 0 else -1 for a in range(3)]
    steps = [rng.randint(1, 15) for _ in range(3)]
    children = []
    for _ in range(8):
        # a box whose corner lies on the ray line, flat boxes, and boxes one grid step off it
        corner = [grid[a] + signs[a] * steps[0] * (1 if direction[a] else 0) for a in range(3)]
        corner = [max(0, min(255, v)) for v in corner]
        low = []
        high = []
        for a in range(3):
            kind = rng.random()
            if kind < 0.3:
                low.append(corner[a])
                high.append(corner[a])
            elif kind < 0.6:
                low.append(corner[a])
                high.append(min(255, corner[a] + rng.randint(0, 9)))
            else:
                high.append(corner[a])
                low.append(max(0, corner[a] - rng.randint(0, 9)))
        children.append((low, high))
    node = pack_node(node_origin, rotation, scales, children)
    t_min, t_max = random_interval(rng)
    if rng.random() < 0.5:
        t_min, t_max = 0, PLUS_INF
    ray = pack_ray(ray_origin, direction, t_min, t_max)
    return node, ray


def scenario_special(rng):
    """NaN, infinite and overflowing inputs mixed into otherwise normal pairs."""
    node, ray = scenario_general(rng)
    pick = rng.randrange(6)
    if pick == 0:
        ray &= ~(0xFFFFFFFF << (32 * rng.randrange(6)))
        ray |= special(rng) << (32 * rng.randrange(6))
    elif pick == 1:
        a = rng.randrange(3)
        node &= ~(0xFFFFFFFF << (32 * a))
        node |= special(rng) << (32 * a)
    elif pick == 2:
        a = rng.randrange(3)
        ray &= ~(0xFFFFFFFF << (32 * a))
        node &= ~(0xFFFFFFFF << (32 * a))
        ray |= rng.choice([MAX_FINITE, 0xFF7FFFFF, 0x7F000000]) << (32 * a)
        node |= rng.choice([0xFF7FFFFF, MAX_FINITE, 0xFF000000]) << (32 * a)
    else:
        slot = rng.choice([192, 224])
        ray &= ~(0xFFFFFFFF << slot)
        ray |= rng.choice([0x7FC00000, 0xFF800001, PLUS_INF, MINUS_INF]) << slot
    return node, ray


def scenario_extreme(rng):
    """Largest and smallest magnitudes: scales at their limits, subnormal differences."""
    if rng.random() < 0.5:
        node_origin = [random_fp32(rng, 0, 2) for _ in range(3)]
        ray_origin = [random_fp32(rng, 0, 2) for _ in range(3)]
        scales = [rng.randint(-128, -120) for _ in range(3)]
        direction = random_direction(rng, 0, 30)
    else:
        node_origin = [random_fp32(rng, 250, 254) for _ in range(3)]
        ray_origin = [random_fp32(rng, 248, 254) for _ in range(3)]
        scales = [rng.randint(115, 127) for _ in range(3)]
        direction = random_direction(rng, 220, 254)
    node = pack_node(node_origin, any_rotation(rng), scales, random_children(rng))
    t_min, t_max = random_interval(rng)
    if rng.random() < 0.5:
        t_min, t_max = MINUS_INF, PLUS_INF
    ray = pack_ray(ray_origin, direction, t_min, t_max)
    return node, ray


def scenario_ties(rng):
    """Equal entry distances across children."""
    node, ray = rng.choice([scenario_touching, scenario_general])(rng)
    first = model.field(node, 192, 48)
    low = [model.field(first, 8 * a, 8) for a in range(3)]
    for c in range(1, 8):
        if rng.random() < 0.6:
            word = first
            a = rng.randrange(3)
            grown = min(255, model.field(first, 24 + 8 * a, 8) + rng.randint(0, 20))
            word &= ~(0xFF << (24 + 8 * a))
            word |= max(grown, low[a]) << (24 + 8 * a)
            node &= ~(((1 << 48) - 1) << (192 + 48 * c))
            node |= word << (192 + 48 * c)
    return node, ray


SCENARIOS = [
    (scenario_general, 22),
    (scenario_directed, 18),
    (scenario_fine_grid, 8),
    (scenario_equal_origin, 8),
    (scenario_spread, 12),
    (scenario_cancel, 8),
    (scenario_parallel, 10),
    (scenario_touching, 12),
    (scenario_special, 6),
    (scenario_extreme, 6),
    (scenario_ties, 8),
]


def main():
    parser = argparse.ArgumentParser(description="Write random node-test vectors with expected results.")
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=20250)
    parser.add_argument("--output", type=pathlib.Path, default=CASES / "model_vectors.hex")
    parser.add_argument("--bad-output", type=pathlib.Path, default=CASES / "model_vectors_bad.hex")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    functions = [f for f, _ in SCENARIOS]
    weights = [w for _, w in SCENARIOS]
    lines = []
    hit_vectors = 0
    hit_children = 0
    for _ in range(arguments.count):
        scenario = rng.choices(functions, weights)[0]
        node, ray = scenario(rng)
        closed, sort_enable, miss = random_config(rng)
        result = model.node_test_word(node, ray, closed, sort_enable, miss)
        hits = result >> 56
        hit_vectors += hits != 0
        hit_children += bin(hits).count("1")
        lines.append(f"{node:0144x} {ray:064x} {closed} {sort_enable} {miss:08x} {result:016x}")

    command = f"tests/model/make_vectors.py --count {arguments.count} --seed {arguments.seed}"
    arguments.output.write_text(f"// Generated by {command}; do not edit.\n" + "\n".join(lines) + "\n")

    # one flipped result bit, so the bench can be shown to fail
    flipped = rng.choice([k for k, line in enumerate(lines) if int(line.split()[-1], 16) >> 56])
    fields = lines[flipped].split()
    fields[-1] = f"{int(fields[-1], 16) ^ 1:016x}"
    lines[flipped] = " ".join(fields)
    arguments.bad_output.write_text(
        f"// Generated by {command}; result bit 0 on line {flipped + 2} is flipped on purpose.\n"
        + "\n".join(lines) + "\n")
    print(f"{arguments.count} vectors, {hit_vectors} with a hit, {hit_children} hit children",
          file=sys.stderr)


if __name__ == "__main__":
    main()
