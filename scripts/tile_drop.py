#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

from def_text import read_components

NETS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


# INPUTS

def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != HEADER:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[3:6]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
                rows.append((fields[0].replace("\\", ""), fields[1], fields[2], *values))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'") from None
    if not rows:
        raise InputError(f"{path} has no nodes")
    return rows


def read_supply(folder):
    path = os.path.join(folder, "VDD.log")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                volts = float(match.group(1))
                if volts <= 0:
                    raise InputError(f"{path}: supply of {volts} V")
                return volts
    raise InputError(f"{path} states no supply voltage")


def read_tiles(path, master):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    header, _, components = read_components(path)
    units = header.get("units")
    die = header.get("die")
    tiles = {}
    for fields in components:
        if len(fields) < 3 or fields[2] != master:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(fields))
        if not place:
            raise InputError(f"{path}: tile {fields[1]} is not placed")
        tiles[fields[1].replace("\\", "")] = (int(place.group(2)), int(place.group(3)), place.group(4))
    if units is None or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not tiles:
        raise InputError(f"{path}: no instance of {master}")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    scale = 1 / units
    tiles = {name: (x * scale, y * scale, orientation) for name, (x, y, orientation) in tiles.items()}
    return [(x * scale, y * scale) for x, y in die], tiles


def read_pins(path, master):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    size = None
    pins = {net: [] for net in NETS}
    macro = pin = layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif macro != master:
                continue
            elif fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] in (pin, master):
                pin = layer = None
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT" and pin in pins:
                pins[pin].append((layer, *(float(value) for value in fields[1:5])))
    if size is None:
        raise InputError(f"{path}: no SIZE for {master}")
    for net in NETS:
        if not pins[net]:
            raise InputError(f"{path}: {master} has no {net} pin shapes")
    return size, pins


def read_limit(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        raise InputError(f"{path} has no limits.ir_drop_pct") from None


# GEOMETRY

def place_box(box, origin, orientation, size):
    x0, y0, x1, y1 = box
    width, height = size
    corners = [(x0, y0), (x1, y1)]
    moves = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orientation not in moves:
        raise InputError(f"unknown orientation {orientation}")
    moved = [moves[orientation](x, y) for x, y in corners]
    xs = sorted(x for x, _ in moved)
    ys = sorted(y for _, y in moved)
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


def die_edges_touched(box, die, tolerance):
    x0, y0, x1, y1 = box
    touched = 0
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if ax == bx:
            low, high = sorted((ay, by))
            sides = (x0, x1)
            overlap = min(high, y1) - max(low, y0)
            line = ax
        else:
            low, high = sorted((ax, bx))
            sides = (y0, y1)
            overlap = min(high, x1) - max(low, x0)
            line = ay
        if overlap > 0 and any(abs(side - line) <= tolerance for side in sides):
            touched += 1
    return touched


def tile_index(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Adds each tile's own static drop to the top's drop at its pins.")
    parser.add_argument("--def", dest="layout", required=True, help="top DEF")
    parser.add_argument("--lef", required=True, help="tile LEF")
    parser.add_argument("--top-ir", required=True, help="ir folder of the top's sign-off run")
    parser.add_argument("--tile-ir", required=True, help="ir folder of the tile's sign-off run")
    parser.add_argument("--limits", required=True, action="append",
                        help="TOML with limits.ir_drop_pct; the shares of every level given add up to the limit of the sum")
    parser.add_argument("--master", default="obt_tile")
    parser.add_argument("--tiles", type=int, help="tile instances that the top DEF must hold")
    parser.add_argument("--edge-tolerance", type=float, default=1.0, help="um between a tile and a die edge it touches")
    options = parser.parse_args()

    try:
        shares = [read_limit(path) for path in options.limits]
        limit = sum(shares)
        die, tiles = read_tiles(options.layout, options.master)
        if options.tiles is not None and len(tiles) != options.tiles:
            raise InputError(f"{options.layout}: {len(tiles)} instances of {options.master}, expected {options.tiles}")
        size, pins = read_pins(options.lef, options.master)
        supply = read_supply(options.top_ir)
        tile_supply = read_supply(options.tile_ir)
        if abs(supply - tile_supply) > 1e-6:
            raise InputError(f"top supply {supply} V against tile supply {tile_supply} V")
        top = {net: read_voltages(os.path.join(options.top_ir, f"{net}.voltage.csv")) for net in NETS}
        own = {net: read_voltages(os.path.join(options.tile_ir, f"{net}.voltage.csv")) for net in NETS}
    except (InputError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        return 1

    # TILE DROP
    tile_drop = {
        "VDD": supply - min(row[5] for row in own["VDD"]),
        "VSS": max(row[5] for row in own["VSS"]),
    }

    # TILE PINS IN THE TOP
    shapes = {}
    position = {}
    for name, (x, y, orientation) in tiles.items():
        outline = place_box((0.0, 0.0, size[0], size[1]), (x, y), orientation, size)
        edges = die_edges_touched(outline, die, options.edge_tolerance)
        position[name] = "corner" if edges >= 2 else "edge" if edges == 1 else "interior"
        for net in NETS:
            shapes[name, net] = [place_box(box, (x, y), orientation, size) for _, *box in pins[net]]

    # TOP DROP AT THE PINS
    # The solver reports a tile as one node per supply net, on the tile's pin shape nearest its centre.
    # Its layer column reads M1 whatever the pin's layer, so only the position is checked.
    epsilon = 1e-3
    top_drop = {}
    nodes = {}
    for net in NETS:
        for instance, _, _, x, y, volts in top[net]:
            if instance not in tiles:
                continue
            on_pin = any(x0 - epsilon <= x <= x1 + epsilon and y0 - epsilon <= y <= y1 + epsilon
                         for x0, y0, x1, y1 in shapes[instance, net])
            if not on_pin:
                print(f"FAIL input: {net} node of {instance} at ({x}, {y}) is not on its {net} pins")
                return 1
            drop = supply - volts if net == "VDD" else volts
            nodes[instance, net] = nodes.get((instance, net), 0) + 1
            top_drop[instance, net] = max(top_drop.get((instance, net), drop), drop)

    # TABLE
    print(f"supply {supply:g} V, limit {limit:g}% of supply ({limit * supply * 10:.2f} mV) for top and tile together")
    print(f"tile's own worst drop: VDD {tile_drop['VDD'] * 1e3:.3f} mV, VSS {tile_drop['VSS'] * 1e3:.3f} mV")
    print()
    print(f"{'tile':>4}  {'instance':<20} {'position':<9} {'net':<4} {'nodes':>6} {'top mV':>8} {'tile mV':>8} "
          f"{'sum mV':>8} {'sum %':>7}")
    failures = []

    # The first limits file is the tile's own share of the rail limit.
    for net in NETS:
        tile_share = 100 * tile_drop[net] / supply
        if len(shares) > 1 and tile_share > shares[0]:
            failures.append(f"tile's own {net} drop {tile_share:.3f}% of supply, its share {shares[0]:g}%")

    worst = {}
    for name in sorted(tiles, key=lambda name: (tile_index(name), name)):
        for net in NETS:
            if (name, net) not in top_drop:
                failures.append(f"no top node at the {net} pins of {name}")
                continue
            total = top_drop[name, net] + tile_drop[net]
            share = 100 * total / supply
            print(f"{tile_index(name):>4}  {name:<20} {position[name]:<9} {net:<4} {nodes[name, net]:>6} "
                  f"{top_drop[name, net] * 1e3:>8.3f} {tile_drop[net] * 1e3:>8.3f} {total * 1e3:>8.3f} {share:>7.3f}")
            if share > limit:
                failures.append(f"{name} {net}: {share:.3f}% of supply, limit {limit:g}%")
            key = position[name], net
            if key not in worst or total > worst[key][0]:
                worst[key] = (total, name)

    # CORNER AGAINST INTERIOR
    print()
    for net in NETS:
        corner = worst.get(("corner", net))
        interior = worst.get(("interior", net))
        if corner and interior:
            print(f"{net}: worst corner tile {corner[1]} {corner[0] * 1e3:.3f} mV, "
                  f"worst interior tile {interior[1]} {interior[0] * 1e3:.3f} mV, "
                  f"ratio {corner[0] / interior[0]:.2f}")
        else:
            failures.append(f"{net}: no corner or no interior tile to compare")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {len(tiles)} tiles within {limit:g}% on VDD and VSS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
