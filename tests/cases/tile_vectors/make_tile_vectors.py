#!/usr/bin/env python3
import argparse
import pathlib
import struct
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import obt_exact as model  # noqa: E402
from make_edge_vectors import CLOSED, EMPTY, MINUS_INF, MISS, PLUS_INF, SORT, answer, probe  # noqa: E402
from make_vectors import pack_node, pack_ray  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
NEGATE = [[-128 if i == j else 0 for j in range(3)] for i in range(3)]


def fp32(value):
    bits = struct.unpack("<I", struct.pack("<f", float(value)))[0]
    assert model.fp32_value(bits) == Fraction(value), value
    return bits


# NODE FRAME
# The rotation is -I with the node origin at zero, so the node frame sees the ray origin and direction
# negated. Each vector is written down in that frame.
def framed(origin, direction, box, scales=(0, 0, 0), t_min=MINUS_INF):
    low, high = box
    children = [(low, high)] + [EMPTY] * 7
    node = pack_node([0, 0, 0], NEGATE, list(scales), children)
    ray = pack_ray([fp32(-o) for o in origin], [fp32(-d) for d in direction], t_min, PLUS_INF)
    return node, ray


def slab(origin, direction, low, high, scale):
    """Exact entry and exit of one moving axis."""
    near = Fraction(low) * Fraction(2) ** scale - origin
    far = Fraction(high) * Fraction(2) ** scale - origin
    if direction < 0:
        near, far = far, near
    return near / direction, far / direction


# EXIT ORDER OF NEGATIVE DISTANCES
# The x and y slabs both lie behind the origin and do not overlap, with the x slab the nearer one, so the
# smaller exit is the one of larger magnitude. Taking the other exit turns the miss into a hit.
def behind_cases():
    cases = [
        ((3, 5, 0), (1, 1, 0), ([0, 0, 0], [1, 1, 255]), (0, 0, 0), MINUS_INF),
        ((-3, -5, 0), (-1, -1, 0), ([0, 0, 0], [1, 1, 255]), (0, 0, 0), MINUS_INF),
        ((Fraction(45, 4), Fraction(77, 4), 0), (Fraction(3, 4), Fraction(5, 16), 0),
         ([4, 8, 0], [6, 12, 255]), (-2, -2, 0), fp32(-1000.0)),
        ((40, 90, 3), (2, 1, Fraction(1, 8)), ([8, 10, 0], [12, 30, 255]), (1, 1, 0), fp32(-4096.0)),
        ((-20, -36, 0), (-1, Fraction(-3, 2), 0), ([2, 2, 0], [5, 9, 255]), (0, 0, 0), MINUS_INF),
    ]
    vectors = []
    for origin, direction, box, scales, t_min in cases:
        x = slab(Fraction(origin[0]), Fraction(direction[0]), box[0][0], box[1][0], scales[0])
        y = slab(Fraction(origin[1]), Fraction(direction[1]), box[0][1], box[1][1], scales[1])
        assert x[1] < 0 and y[1] < 0 and y[1] < x[0], (x, y)
        node, ray = framed(origin, direction, box, scales, t_min)
        assert answer(node, ray) >> 56 == 0
        vectors.append((node, ray))
    return vectors


# PLANE EXPONENTS
# Large and small scales give near-plane exponents whose bit 6 is clear. The origin is zero or lies within
# the plane's binade, so the plane side of the exponent select is taken.
def plane_exponent_cases():
    cases = [
        (20, 0, 1, [1, 200]),
        (40, 0, Fraction(3, 2), [200, 255]),
        (-70, 0, Fraction(1, 4), [1, 9]),
        (-100, 0, 1, [37, 40]),
        (30, Fraction(1, 2) ** 6, Fraction(5, 4), [96, 120]),
        (20, 250, -1, [0, 200]),
        (-90, Fraction(250), Fraction(-3, 4), [3, 200]),
    ]
    vectors = []
    for scale, position, direction, (low, high) in cases:
        near = low if direction > 0 else high
        lead = 8 - near.bit_length()
        grid_exp = (scale - 8 - lead) & 0x3FF
        assert near and not grid_exp & 0x40
        origin = position * Fraction(2) ** scale
        box = ([0, 0, low], [255, 255, high])
        node, ray = framed((0, 0, origin), (0, 0, direction), box, (0, 0, scale), 0)
        assert answer(node, ray) >> 56 == 1
        vectors.append((node, ray))
    return vectors


# DIRECTIONS IN THE LOWEST NORMAL BINADES
# A biased exponent of 2 (and 1 beside it) on each axis, with entry distances of 20 to 32.
def low_binade_cases():
    vectors = []
    for axis in range(3):
        for biased, fraction, sign in ((2, 0, 0), (2, 0x4CCCCD, 1), (1, 0x200000, 0)):
            direction = (sign << 31) | (biased << 23) | fraction
            origin = (sign ^ 1) << 31 | ((biased + 5) << 23)
            vectors.append(probe(axis, origin, 0, direction))
    return vectors


def main():
    parser = argparse.ArgumentParser(description="Write node-test vectors that every tile of a block tests.")
    parser.add_argument("--output", type=pathlib.Path, default=HERE / "tile_vectors.hex")
    arguments = parser.parse_args()

    groups = [
        ("behind", behind_cases()),
        ("plane exponent", plane_exponent_cases()),
        ("low binade", low_binade_cases()),
    ]
    lines = []
    for name, vectors in groups:
        hits = 0
        for node, ray in vectors:
            result = answer(node, ray)
            hits += (result >> 56) != 0
            lines.append(f"{node:0144x} {ray:064x} {CLOSED} {SORT} {MISS:08x} {result:016x}")
        print(f"{name}: {len(vectors)} vectors, {hits} with a hit", file=sys.stderr)

    command = "tests/cases/tile_vectors/make_tile_vectors.py"
    arguments.output.write_text(f"// Generated by {command}; do not edit.\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
