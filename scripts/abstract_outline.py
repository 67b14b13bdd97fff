#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY = ("VDD", "VSS")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def l_parts(die):
    # The die is the L 0,0 w,0 w,ny nx,ny nx,h 0,h: a south part over the full width and a west part above it.
    xs, ys = die[0::2], die[1::2]
    if len(xs) != 6:
        fail(f"the die {die} is not an L of six corners")
    width, height = max(xs), max(ys)
    notch_y, notch_x = ys[2], xs[3]
    return [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]


def clip(rect, parts):
    pieces = []
    for part in parts:
        x0, y0 = max(rect[0], part[0]), max(rect[1], part[1])
        x1, y1 = min(rect[2], part[2]), min(rect[3], part[3])
        if x1 > x0 and y1 > y0:
            pieces.append((x0, y0, x1, y1))
    return pieces


def rect_line(indent, rect):
    return f"{indent}RECT {rect[0]:.4f} {rect[1]:.4f} {rect[2]:.4f} {rect[3]:.4f} ;\n".replace(".0000 ", " ")


def main():
    parser = argparse.ArgumentParser(description="Cuts a block abstract to its L: obstructions and pins clipped to the die, supply pins on one layer.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--die", required=True, help="the die's corners, x y pairs in um")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    die = [float(value) for value in args.die.split()]
    parts = l_parts(die)
    with open(args.lef) as handle:
        lines = handle.readlines()

    out = []
    pin = None
    in_obs = False
    layer = None
    clipped = 0
    dropped = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif words[:1] == ["OBS"]:
            in_obs = True
            out.append(line)
            indent = line[:len(line) - len(line.lstrip())]
            corners = " ".join(f"{value:g}" for value in die)
            out.append(f"{indent}  LAYER OVERLAP ;\n{indent}    POLYGON {corners} ;\n")
            continue
        elif in_obs and words == ["END"]:
            in_obs = False
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if words[:1] == ["RECT"] and (in_obs or pin):
            values = re.findall(r"-?\d+(?:\.\d+)?", line)
            if len(values) != 4:
                fail(f"{args.lef}:{number}: cannot parse '{line.strip()}'")
            rect = tuple(float(value) for value in values)
            if pin in SUPPLY and layer != args.supply_layer:
                dropped += 1
                continue
            pieces = clip(rect, parts)
            if pieces != [rect]:
                clipped += 1
            indent = line[:len(line) - len(line.lstrip())]
            out.extend(rect_line(indent, piece) for piece in pieces)
            continue
        if words[:1] == ["POLYGON"] and (in_obs or pin):
            fail(f"{args.lef}:{number}: polygons are not cut")
        out.append(line)

    # A port whose every shape went leaves an empty LAYER line, which is taken out with it.
    text = re.sub(r"\n\s*LAYER \S+ ;(?=\n\s*(?:LAYER|END))", "", "".join(out))
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"abstract: {clipped} shapes cut to the L, {dropped} supply shapes below {args.supply_layer} taken out")


if __name__ == "__main__":
    main()
