#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTLINE = os.path.join(ROOT, "flow", "top", "outline.tcl")
SUPPLY_LAYER = "M9"
CLOCK_REACH = 2.0
GRID = 0.0005

# The notch pins end 0.1 um inside the die (see the pin plan), so a pin within that much of its edge counts as on it.
EDGE_SETBACK = 0.1


class LefError(Exception):
    pass


class Lef:
    def __init__(self, path, macro):
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.uses = {}
        self.obstructions = []
        with open(path) as handle:
            lines = [(number, line.split("#")[0].split()) for number, line in enumerate(handle, 1)]
        lines = [(number, words) for number, words in lines if words]

        inside = False
        pin = None
        geometry = None
        layer = None
        for number, words in lines:
            keyword = words[0]
            if not inside:
                if words[:2] == ["MACRO", macro]:
                    inside = True
                continue
            if words == ["END", macro]:
                break

            # GEOMETRY OF A PORT OR OF THE OBSTRUCTIONS
            if geometry is not None:
                if keyword == "END":
                    geometry = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    geometry.append((layer, self._rect(words, number), None))
                elif keyword == "POLYGON":
                    values = self._numbers(words[1:], number)
                    points = list(zip(values[0::2], values[1::2]))
                    if len(values) % 2 or len(points) < 4:
                        raise LefError(f"line {number}: POLYGON with {len(values)} numbers")
                    xs, ys = values[0::2], values[1::2]
                    geometry.append((layer, (min(xs), min(ys), max(xs), max(ys)), points))
                elif keyword == "WIDTH":
                    continue
                else:
                    raise LefError(f"line {number}: unparsed geometry '{' '.join(words)}'")
                continue

            # PINS
            if pin is not None:
                if words == ["END", pin]:
                    pin = None
                elif keyword == "PORT":
                    geometry = self.pins[pin]
                elif keyword == "USE":
                    self.uses[pin] = words[1]
                elif not words[-1].endswith(";"):
                    raise LefError(f"line {number}: unparsed pin statement '{' '.join(words)}'")
                continue

            # MACRO
            if keyword == "PIN":
                pin = words[1]
                self.pins.setdefault(pin, [])
            elif keyword == "OBS":
                geometry = self.obstructions
            elif keyword == "SIZE":
                self.size = (self._number(words[1], number), self._number(words[3], number))
            elif keyword == "ORIGIN":
                self.origin = (self._number(words[1], number), self._number(words[2], number))
            elif not words[-1].endswith(";"):
                raise LefError(f"line {number}: unparsed macro statement '{' '.join(words)}'")
        if not inside:
            raise LefError(f"no MACRO {macro}")
        if self.size is None:
            raise LefError(f"MACRO {macro} has no SIZE")

        self.overlap = [(shape, points) for layer, shape, points in self.obstructions if layer == "OVERLAP"]

    @staticmethod
    def _number(text, number):
        try:
            return float(text.rstrip(";"))
        except ValueError:
            raise LefError(f"line {number}: '{text}' is no number")

    def _numbers(self, words, number):
        return [self._number(word, number) for word in words if word != ";"]

    def _rect(self, words, number):
        values = self._numbers(words[1:], number)
        if len(values) != 4:
            raise LefError(f"line {number}: RECT with {len(values)} numbers")
        x0, y0, x1, y1 = values
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def outline_value(tile_lef, shape, tiles):
    environment = dict(os.environ, TOP_TILES=str(tiles))
    result = subprocess.run(["tclsh", OUTLINE, tile_lef, shape], capture_output=True, text=True, timeout=60,
                            env=environment)
    if result.returncode != 0:
        raise LefError(f"outline.tcl {shape}: {result.stderr.strip().splitlines()[-1:] or result.returncode}")
    return [float(value) for value in result.stdout.split()]


def notch_of(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    if (xs[1], ys[1]) not in points or (xs[2], ys[2]) in points:
        return None
    return xs[1], ys[1], xs[2], ys[2]


def overlaps(a, b):
    return a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID


def outside_by(rect, box, notch):
    # Distance that the rectangle reaches out of the L: past the box, or into the notch
    beyond = max(box[0] - rect[0], box[1] - rect[1], rect[2] - box[2], rect[3] - box[3], 0.0)
    if overlaps(rect, notch):
        beyond = max(beyond, min(rect[2] - notch[0], rect[3] - notch[1]))
    return beyond


def same_polygon(first, second):
    return {(round(x, 3), round(y, 3)) for x, y in first} == {(round(x, 3), round(y, 3)) for x, y in second}


def touches(shape, polygon, rect):
    # Whether a rectangle or a rectilinear polygon overlaps the inside of rect
    if not overlaps(shape, rect):
        return False
    if polygon is None:
        return True
    if any(rect[0] < x < rect[2] and rect[1] < y < rect[3] for x, y in polygon):
        return True
    centre_x, centre_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > centre_y) != (y1 > centre_y) and centre_x < x0 + (centre_y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
        if x0 == x1 and rect[0] < x0 < rect[2] and min(y0, y1) < rect[3] and max(y0, y1) > rect[1]:
            return True
        if y0 == y1 and rect[1] < y0 < rect[3] and min(x0, x1) < rect[2] and max(x0, x1) > rect[0]:
            return True
    return crossings % 2 == 1


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_order(pins, names, axis):
    # Each bus must advance along the edge with its bit index, away from the notch's corner.
    broken = []
    buses = {}
    for name in names:
        if bit_of(name) is not None:
            buses.setdefault(bus_of(name), []).append(name)
    for bus, members in sorted(buses.items()):
        members.sort(key=bit_of)
        places = [centre(pins[name])[axis] for name in members]
        for low, high, place_low, place_high in zip(members, members[1:], places, places[1:]):
            if place_high <= place_low:
                broken.append(f"{high} before {low}")
    return len(buses), broken


def centre(shapes):
    x0, y0, x1, y1 = shapes[0][1]
    return (x0 + x1) / 2, (y0 + y1) / 2


class Table:
    def __init__(self):
        self.rows = []

    def add(self, rule, passed, detail):
        self.rows.append((rule, "PASS" if passed else "FAIL", detail))

    def print(self):
        width = max(len(row[0]) for row in self.rows)
        for rule, verdict, detail in self.rows:
            print(f"{verdict} {rule:<{width}}  {detail}")
        failed = sum(row[1] == "FAIL" for row in self.rows)
        print(f"{len(self.rows) - failed} passed, {failed} failed")
        return failed


def edge_pins(pins, names, side, edge, low, high):
    # A pin is on the edge when its shape lies inside the die, within EDGE_SETBACK of the edge and between its ends.
    missed = []
    for name in names:
        x0, y0, x1, y1 = pins[name][0][1]
        if side == "west":
            gap, start, end = x0 - edge, y0, y1
        elif side == "notch west":
            gap, start, end = edge - x1, y0, y1
        else:
            gap, start, end = edge - y1, x0, x1
        if not (-GRID <= gap <= EDGE_SETBACK + GRID and start >= low - GRID and end <= high + GRID):
            missed.append(f"{name} ({x0:g}, {y0:g})")
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract, from which outline.tcl derives the die")
    parser.add_argument("--macro", default="obt_top")
    parser.add_argument("--tiles", type=int, default=12, help="tile count of the floorplan (TOP_TILES of outline.tcl)")
    options = parser.parse_args()
    for path in (options.lef, options.tile_lef):
        if not os.path.isfile(path):
            print(f"FAIL input: {path} is missing")
            return 2
    try:
        lef = Lef(options.lef, options.macro)
        die = outline_value(options.tile_lef, "die", options.tiles)
        spine = outline_value(options.tile_lef, "spine_low", options.tiles) + \
            outline_value(options.tile_lef, "spine_high", options.tiles)
    except (LefError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL input: {error}")
        return 2

    table = Table()
    points = list(zip(die[0::2], die[1::2]))
    notch = notch_of(points)
    if notch is None:
        print(f"FAIL input: the die {points} is not an L with its notch at the northeast")
        return 2
    notch_x, notch_y, width, height = notch
    box = (0.0, 0.0, width, height)
    notch_box = (notch_x, notch_y, width, height)

    # OUTLINE
    size_ok = lef.origin == (0.0, 0.0) and abs(lef.size[0] - width) < GRID and abs(lef.size[1] - height) < GRID
    table.add("outline", size_ok, f"SIZE {lef.size[0]:g} x {lef.size[1]:g}, die box {width:g} x {height:g}")

    # NOTCH
    # The L can only come from OVERLAP shapes. Without them the abstract is its SIZE box, and the notch stays free
    # only if no obstruction covers it.
    if lef.overlap:
        polygons = [corners for shape, corners in lef.overlap if corners]
        rects = [shape for shape, corners in lef.overlap if not corners]
        l_area = width * height - (width - notch_x) * (height - notch_y)
        if polygons:
            notch_ok = len(lef.overlap) == 1 and same_polygon(polygons[0], points)
            detail = f"OVERLAP polygon of {len(polygons[0])} corners, " + ("those of the die" if notch_ok else "not the die's")
        else:
            covered = sum((shape[2] - shape[0]) * (shape[3] - shape[1]) for shape in rects)
            in_notch = [shape for shape in rects if overlaps(shape, notch_box)]
            notch_ok = not in_notch and abs(covered - l_area) < 0.01
            detail = f"OVERLAP rectangles of {covered:.1f} um2 against the L's {l_area:.1f}"
    else:
        blocked = {layer for layer, shape, polygon in lef.obstructions if touches(shape, polygon, notch_box)}
        metals = sorted((layer for layer in blocked if re.fullmatch(r"M\d+", layer)), key=lambda layer: int(layer[1:]))
        notch_ok = False
        detail = "no OVERLAP, so the outline is the SIZE box"
        if blocked:
            detail += f"; obstructions cover the notch on {len(blocked)} layers"
            detail += f", {metals[0]} to {metals[-1]} among them" if metals else ""
    table.add("notch", notch_ok, f"die notch ({notch_x:g}, {notch_y:g}) to ({width:g}, {height:g}); {detail}")

    # SIGNAL PINS BY EDGE
    signals = sorted(name for name in lef.pins if lef.uses.get(name, "SIGNAL") not in ("POWER", "GROUND"))
    empty = [name for name in signals if not lef.pins[name]]
    table.add("pin shapes", not empty, f"{len(signals)} signal pins" + (f", {len(empty)} without a shape, such as {empty[0]}" if empty else ""))
    signals = [name for name in signals if lef.pins[name]]

    groups = [
        ("node0 on the notch's west edge", [name for name in signals if name.startswith("node0_")], "notch west", notch_x, notch_y, height, 1),
        ("node1 on the notch's south edge", [name for name in signals if name.startswith("node1_")], "notch south", notch_y, notch_x, width, 0),
        ("ray and results on the west edge", [name for name in signals if name.startswith(("ray_", "res0_", "res1_"))], "west", 0.0, spine[0], spine[1], 1),
        ("reset and scan on the west edge", [name for name in signals if name.startswith(("rst_n", "scan_"))], "west", 0.0, spine[0], spine[1], 1),
    ]
    for rule, names, side, edge, low, high, axis in groups:
        missed = edge_pins(lef.pins, names, side, edge, low, high)
        span = f"{low:g} to {high:g}"
        table.add(rule, names and not missed,
                  f"{len(names)} pins, edge at {edge:g} from {span}" + (f"; {len(missed)} off, such as {missed[0]}" if missed else ""))
        buses, broken = bit_order(lef.pins, names, axis)
        table.add(rule.split(" on ")[0] + " bit order", buses and not broken,
                  f"{buses} buses" + (f"; {len(broken)} out of order, such as {broken[0]}" if broken else " in bit order"))

    if "clk" in lef.pins and lef.pins["clk"]:
        x, y = centre(lef.pins["clk"])
        reach = abs(x - notch_x) + abs(y - notch_y)
        table.add("clk at the notch's inner corner", reach <= CLOCK_REACH, f"({x:g}, {y:g}), {reach:.2f} um from the corner")
    else:
        table.add("clk at the notch's inner corner", False, "no clk pin")

    placed = {name for group in groups for name in group[1]} | {"clk"}
    stray = [name for name in signals if name not in placed]
    table.add("every signal pin in the plan", not stray, f"{len(stray)} others" + (f", such as {stray[0]}" if stray else ""))

    # SUPPLY PINS
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = lef.pins.get(net, [])
        layers = {}
        for layer, shape, polygon in shapes:
            layers[layer] = layers.get(layer, 0) + 1
        others = ", ".join(f"{layers[layer]} on {layer}" for layer in sorted(layers) if layer != SUPPLY_LAYER)
        passed = lef.uses.get(net) == use and layers.get(SUPPLY_LAYER, 0) > 0 and not others
        table.add(f"{net} on {SUPPLY_LAYER}", passed,
                  f"USE {lef.uses.get(net, 'none')}, {layers.get(SUPPLY_LAYER, 0)} shapes on {SUPPLY_LAYER}" + (f"; also {others}" if others else ""))

    # EVERY PIN INSIDE THE OUTLINE
    outside = []
    for name, shapes in lef.pins.items():
        for layer, shape, polygon in shapes:
            beyond = outside_by(shape, box, notch_box)
            if beyond > GRID:
                outside.append((beyond, name, layer, shape))
    outside.sort(reverse=True)
    detail = f"{sum(len(shapes) for shapes in lef.pins.values())} shapes"
    if outside:
        beyond, name, layer, shape = outside[0]
        nets = sorted({entry[1] for entry in outside})
        detail += (f"; {len(outside)} reach out of the L (pins {', '.join(nets[:4])}), up to {beyond * 1000:.0f} nm,"
                   f" such as {name} {layer} ({shape[0]:g}, {shape[1]:g}) to ({shape[2]:g}, {shape[3]:g})")
    table.add("every pin inside the outline", not outside, detail)

    return 1 if table.print() else 0


if __name__ == "__main__":
    sys.exit(main())
