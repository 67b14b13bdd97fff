#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Checks, Def, read_config  # noqa: E402

CHANNEL_LIMIT = 10.0
NOTCH_SHARE = (0.15, 0.35)
EDGE_TOLERANCE = 1.0
CLOCK_REACH = 25.0
WEST_PORTS = ("ray_", "res0_", "res1_", "rst_n", "scan_")


def die_polygon(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                return list(zip(numbers[0::2], numbers[1::2]))
    return None


def notch_of(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    width, height = xs[-1], ys[-1]
    notch_x, notch_y = xs[1], ys[1]
    inside = [(x, y) for x, y in points if (x, y) == (notch_x, notch_y)]
    corner_missing = (width, height) not in points
    if not inside or not corner_missing:
        return None
    return notch_x, notch_y, width, height


def tile_size(path):
    with open(path) as handle:
        inside = False
        for line in handle:
            fields = line.split()
            if fields[:2] == ["MACRO", "obt_tile"]:
                inside = True
            elif inside and fields[:1] == ["SIZE"]:
                return float(fields[1]), float(fields[3])
    raise SystemExit(f"FAIL input: no SIZE for obt_tile in {path}")


def pin_centre(shapes):
    layer, x0, y0, x1, y1 = shapes[0]
    return (x0 + x1) / 2, (y0 + y1) / 2


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True, action="append",
                        help="flow settings; a later file overrides an earlier one, as an include does")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--notch-share", type=float, nargs=2, default=NOTCH_SHARE, metavar=("LOW", "HIGH"),
                        help="share of the bounding box that the notch takes")
    parser.add_argument("--max-area", type=float, help="largest bounding box in um2")
    parser.add_argument("--west-in-spine", action="store_true",
                        help="the west edge's pins must lie between the south arm and the notch")
    options = parser.parse_args()
    for path in [options.layout, options.lef] + options.config:
        if not os.path.isfile(path):
            print(f"FAIL input: {path} is missing")
            return 2

    checks = Checks()
    layout = Def(options.layout)
    settings = {}
    for path in options.config:
        settings.update(read_config(path))

    # OUTLINE
    points = die_polygon(options.layout)
    notch = notch_of(points) if points else None
    checks.report("outline", notch is not None, f"die polygon {points}")
    if notch is None:
        return 1
    notch_x, notch_y, width, height = notch
    share = (width - notch_x) * (height - notch_y) / (width * height)
    low, high = options.notch_share
    checks.report("notch share", low <= share <= high,
                  f"{share:.1%} of the {width:.1f} x {height:.1f} um box, northeast"
                  + ("" if options.notch_share == NOTCH_SHARE else f" (range {low:.0%} to {high:.0%})"))
    area = width * height
    if options.max_area is None:
        print(f"INFO bounding box: {area:,.0f} um2, no maximum given")
    else:
        checks.report("bounding box", area <= options.max_area, f"{area:,.0f} um2 (maximum {options.max_area:,.0f})")

    # TILES
    tiles = {name: entry for name, entry in layout.components.items() if entry[0] == "obt_tile"}
    checks.report("tile count", len(tiles) == options.tiles, f"{len(tiles)} obt_tile instances")
    unplaced = [name for name, entry in tiles.items() if entry[1] not in ("PLACED", "FIXED")]
    checks.report("tiles placed", not unplaced, f"{len(unplaced)} unplaced")
    south = {name: entry for name, entry in tiles.items() if entry[3] < notch_y}
    west = {name: entry for name, entry in tiles.items() if entry[3] >= notch_y}
    wrong = [name for name, entry in south.items() if entry[4] != "N"]
    wrong += [name for name, entry in west.items() if entry[4] != "FS"]
    checks.report("tile orientation", not wrong,
                  f"{len(south)} south tiles N, {len(west)} west tiles FS" + (f"; wrong: {wrong[:3]}" if wrong else ""))

    # CHANNELS
    tile_width, tile_height = tile_size(options.lef)
    widest = 0.0
    for arm in (south, west):
        rows = {}
        columns = {}
        for entry in arm.values():
            rows.setdefault(round(entry[3], 3), []).append(entry[2])
            columns.setdefault(round(entry[2], 3), []).append(entry[3])
        for row in rows.values():
            row.sort()
            widest = max([widest] + [b - a - tile_width for a, b in zip(row, row[1:])])
        for column in columns.values():
            column.sort()
            widest = max([widest] + [b - a - tile_height for a, b in zip(column, column[1:])])
    checks.report("channels", 0.0 <= widest <= CHANNEL_LIMIT + 0.005,
                  f"widest channel between tiles {widest:.2f} um (limit {CHANNEL_LIMIT:.0f})")

    # NOTCH KEPT CLEAR
    inside = [name for name, entry in layout.components.items()
              if entry[2] is not None and entry[2] > notch_x + EDGE_TOLERANCE and entry[3] > notch_y + EDGE_TOLERANCE]
    checks.report("notch clear", not inside, f"{len(inside)} cells in the notch" + (f", such as {inside[0]}" if inside else ""))

    # PINS
    # The spine runs from the top of the south arm to the notch's south edge.
    spine_low = max((entry[3] + tile_height for entry in south.values()), default=0.0)
    misplaced = []
    for name, shapes in layout.pins.items():
        if not shapes:
            misplaced.append((name, "unplaced"))
            continue
        x, y = pin_centre(shapes)
        if name.startswith("node0_"):
            if abs(x - notch_x) > EDGE_TOLERANCE or y < notch_y - EDGE_TOLERANCE:
                misplaced.append((name, f"({x:.1f}, {y:.1f}) not on the notch's west edge"))
        elif name.startswith("node1_"):
            if abs(y - notch_y) > EDGE_TOLERANCE or x < notch_x - EDGE_TOLERANCE:
                misplaced.append((name, f"({x:.1f}, {y:.1f}) not on the notch's south edge"))
        elif name.startswith(WEST_PORTS):
            if x > EDGE_TOLERANCE:
                misplaced.append((name, f"({x:.1f}, {y:.1f}) not on the west edge"))
            elif options.west_in_spine and not spine_low <= y <= notch_y:
                misplaced.append((name, f"({x:.1f}, {y:.1f}) outside the spine ({spine_low:.1f} to {notch_y:.1f})"))
        elif name == "clk":
            if abs(x - notch_x) + abs(y - notch_y) > CLOCK_REACH:
                misplaced.append((name, f"({x:.1f}, {y:.1f}) not at the notch's inner corner"))
    checks.report("pin sides", not misplaced and len(layout.pins) > 0,
                  f"{len(layout.pins)} pins" + (f"; {len(misplaced)} misplaced, such as {misplaced[0]}" if misplaced else ""))

    for port, axis in (("node0_data", 1), ("node1_data", 0)):
        placed = sorted((bit_of(name), pin_centre(shapes)[axis]) for name, shapes in layout.pins.items()
                        if name.startswith(port + "[") and shapes)
        steps = [b[1] - a[1] for a, b in zip(placed, placed[1:])]
        ordered = bool(steps) and (all(step > 0 for step in steps) or all(step < 0 for step in steps))
        checks.report(f"{port} bit order", ordered, f"{len(placed)} bits along the edge")

    # SETTINGS
    checks.report("routing layers", settings.get("MAX_ROUTING_LAYER") == "M7",
                  f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
