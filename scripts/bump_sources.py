#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from collections import Counter

NETS = ("VDD", "VSS")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_def(path, layer, master):
    units = None
    die = None
    wires = {net: [] for net in NETS}
    vias = {net: [] for net in NETS}
    via_layers = {}
    tiles = []
    layers = set()
    net = None
    section = None
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
            elif re.match(r"(VIAS|COMPONENTS) \d+", text):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
                if text == "END SPECIALNETS":
                    break
            elif section == "VIAS" and text.startswith("- "):
                stack = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", text)
                if stack:
                    via_layers[text.split()[1]] = (stack.group(1), stack.group(2))
            elif section == "COMPONENTS" and text.startswith("- ") and text.split()[2] == master:
                place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if not place:
                    fail(f"{path}: {text.split()[1]} is not placed on one line")
                tiles.append((int(place.group(1)), int(place.group(2)), place.group(3)))
            elif text.startswith("SPECIALNETS"):
                inside = True
            elif inside:
                if text.startswith("- "):
                    net = text.split()[1]
                    text = text.partition("+ ROUTED")[2]
                    if not text:
                        continue
                    text = "ROUTED" + text
                wire = re.match(r"(?:\+\s*)?(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)", text)
                if not wire:
                    continue
                layers.add(wire.group(1))
                if net not in wires or "DRCFILL" in wire.group(3):
                    continue

                # A single point is a via. A path of several points gives one segment a step, and "*"
                # repeats the coordinate of the point before.
                points = []
                for x, y in POINT.findall(wire.group(3)):
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                    points.append((x, y))
                if len(points) == 1:
                    name = wire.group(3).split(")")[-1].split()
                    if name:
                        vias[net].append((name[0], *points[0]))
                elif wire.group(1) == layer:
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        wires[net].append((int(wire.group(2)), x0, y0, x1, y1))
    if units is None or not die or not inside:
        fail(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    if layer not in layers:
        fail(f"{path}: no supply wire on layer {layer}; layers used: {' '.join(sorted(layers))}")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    vias = {net: [(via_layers.get(name), x, y) for name, x, y in found] for net, found in vias.items()}
    return units, die, wires, vias, tiles


def inside_polygon(x, y, polygon):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def bump_points(net, wires, die, pitch):
    vertical = [wire for wire in wires if wire[1] == wire[3]]
    horizontal = [wire for wire in wires if wire[2] == wire[4]]
    if len(horizontal) > len(vertical):
        fail(f"{net}: straps run horizontally, expected vertical straps")
    if not vertical:
        fail(f"{net}: no straps")

    # Straps off the bump pitch (the extra straps in the channels between tiles) are left out.
    residues = Counter(wire[1] % pitch for wire in vertical)
    offset = residues.most_common(1)[0][0]
    straps = [wire for wire in vertical if wire[1] % pitch == offset]

    # Each net's bumps sit on a square grid at the pitch, shifted in y as in x, so the two nets form a
    # staggered array.
    points = []
    for _, x, y0, _, y1 in sorted(straps, key=lambda wire: (wire[1], min(wire[2], wire[4]))):
        low, high = min(y0, y1), max(y0, y1)
        first = low + (offset - low) % pitch
        for y in range(first, high + 1, pitch):
            if inside_polygon(x, y, die):
                points.append((x, y))
    return offset, len(straps), len(vertical), sorted(set(points))


def read_tile(path, master):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    size = None
    pin_layers = set()
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif macro != master or not fields:
                continue
            elif fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
            elif fields[0] == "END" and fields[1:2] == [pin]:
                pin = None
            elif fields[0] == "LAYER" and pin in NETS:
                pin_layers.add(fields[1])
    if size is None or len(pin_layers) != 1:
        fail(f"{path}: {master} needs a SIZE and its supply pins on one layer, found {sorted(pin_layers)}")
    return size, pin_layers.pop()


def tile_feed(vias, tiles, size, pin_layer):
    width, height = size
    feed = {}
    for x0, y0, orientation in tiles:
        if orientation not in ("N", "S", "FN", "FS"):
            fail(f"tile at ({x0}, {y0}) is turned ({orientation})")
        for net in NETS:
            points = set()
            for layers, x, y in vias[net]:
                if layers is None or layers[0] != pin_layer:
                    continue
                dx, dy = x - x0, y - y0
                if not (0 <= dx <= width and 0 <= dy <= height):
                    continue
                if orientation in ("S", "FS"):
                    dy = height - dy
                if orientation in ("S", "FN"):
                    dx = width - dx
                points.add((dx, dy))
            if not points:
                fail(f"no {net} via lands on the {pin_layer} pins of the tile at ({x0}, {y0})")
            # A tile under a strap of the intake strip has stacks beyond the others; the least-fed tile counts.
            feed[net] = feed[net] & points if net in feed else points
    return feed


def source_lines(net, layer, points, units):
    entries = [f'["{layer}", {x / units:.3f}, {y / units:.3f}]' for x, y in sorted(points)]
    lines = [f"sources.{net} = ["]
    lines += [f"    {', '.join(entries[index:index + 4])}," for index in range(0, len(entries), 4)]
    return lines + ["]"]


def write_sources(path, lines):
    text = "\n".join(lines) + "\n"
    parsed = tomllib.loads("[power]\n" + text)["power"]["sources"]
    if sorted(parsed) != sorted(NETS):
        fail(f"sources for {path} do not parse back")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"PASS wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Writes the top's supply feed points at the bump pitch.")
    parser.add_argument("--def", dest="layout", required=True, help="top DEF with the power grid")
    parser.add_argument("--layer", default="M9", help="bump layer")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch in um")
    parser.add_argument("--out", required=True, help="TOML lines for the top's [power] table")
    parser.add_argument("--tile-lef", help="tile LEF, to write where the top's via stacks land on the tile")
    parser.add_argument("--tile-out", help="TOML lines for the tile's [power] table")
    parser.add_argument("--master", default="obt_tile")
    options = parser.parse_args()
    if not os.path.isfile(options.layout):
        fail(f"{options.layout} is missing")
    if bool(options.tile_lef) != bool(options.tile_out):
        fail("--tile-lef and --tile-out go together")

    # BUMPS
    units, die, wires, vias, tiles = read_def(options.layout, options.layer, options.master)
    pitch = round(options.pitch * units)
    lines = [f"# Generated by scripts/bump_sources.py from {options.layout}; do not edit."]
    offsets = {}
    for net in NETS:
        offset, used, total, points = bump_points(net, wires[net], die, pitch)
        if not points:
            fail(f"{net}: no bump point on {options.layer}")
        offsets[net] = offset
        print(f"{net}: {len(points)} points on {used} of {total} {options.layer} straps, "
              f"x offset {offset / units:g} um, pitch {options.pitch:g} um")
        lines += source_lines(net, options.layer, points, units)
    if offsets["VDD"] == offsets["VSS"]:
        fail("VDD and VSS straps share one track of the bump grid")
    write_sources(options.out, lines)

    # TILE FEED
    # The top reaches a tile's stripes only through the via stacks on its M7 straps. A tile run fed at
    # these points, rather than along the whole stripe, gives the tile's own share of the drop.
    if options.tile_out:
        size, pin_layer = read_tile(options.tile_lef, options.master)
        if not tiles:
            fail(f"{options.layout}: no instance of {options.master}")
        feed = tile_feed(vias, tiles, tuple(round(value * units) for value in size), pin_layer)
        lines = [f"# Generated by scripts/bump_sources.py from {options.layout}: the top's via stacks on "
                 f"{options.master}; do not edit."]
        for net in NETS:
            columns = sorted({x / units for x, _ in feed[net]})
            print(f"{net}: {len(feed[net])} via stacks on each of {len(tiles)} tiles, at x = "
                  f"{', '.join(f'{x:g}' for x in columns)} um on the tile")
            lines += source_lines(net, pin_layer, feed[net], units)
        write_sources(options.tile_out, lines)


if __name__ == "__main__":
    main()
