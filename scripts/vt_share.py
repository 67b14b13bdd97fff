#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

from def_text import read_components

FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
ORDER = ("SLVT", "LVT", "RVT")


class InputError(Exception):
    pass


def flavour_of(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def read_cells(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    cells[macro] = {"area": None, "signal": False}
                elif macro is None:
                    continue
                elif fields[0] == "SIZE" and pin is None:
                    cells[macro]["area"] = float(fields[1]) * float(fields[3])
                elif fields[0] == "PIN":
                    pin = fields[1]
                elif fields[0] == "USE" and pin is not None and fields[1] not in ("POWER", "GROUND"):
                    cells[macro]["signal"] = True
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    for name, cell in cells.items():
        if cell["area"] is None:
            raise InputError(f"{name} has no SIZE")
    if not cells:
        raise InputError("no cell in the LEF files")
    return cells


def read_masters(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    header, declared, components = read_components(path)
    design = header.get("design")
    masters = Counter()
    for fields in components:
        if len(fields) < 3 or fields[0] != "-":
            raise InputError(f"{path}: cannot parse component {fields[:3]}")
        masters[fields[2]] += 1
    if design is None or declared is None:
        raise InputError(f"{path}: no DESIGN or COMPONENTS")
    if sum(masters.values()) != declared:
        raise InputError(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return design, masters


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = [f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    parser = argparse.ArgumentParser(description="Reports the threshold voltage mix per level and over the block.")
    parser.add_argument("--def", dest="layouts", action="append", required=True,
                        help="DEF of one level; a level that another instantiates is counted once a copy")
    parser.add_argument("--lef", action="append", help="cell LEF files; the kit's L, R and SL libraries by default")
    parser.add_argument("--limit-pct", type=float, default=25.0, help="SLVT share of cells and of cell area")
    parser.add_argument("--copies", action="append", default=[], metavar="LEVEL=N",
                        help="copies of a level that the block must hold, such as obt_tile=16")
    options = parser.parse_args()

    try:
        cells = read_cells(options.lef or kit)
        levels = {}
        for path in options.layouts:
            design, masters = read_masters(path)
            if design in levels:
                raise InputError(f"{design} given twice")
            levels[design] = masters
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 1

    # UNKNOWN CELLS
    failures = []
    for design, masters in levels.items():
        unknown = sorted(master for master in masters
                         if master not in levels and (master not in cells or flavour_of(master) is None))
        if unknown:
            failures.append(f"{design}: {len(unknown)} unknown cells, such as {', '.join(unknown[:3])}")

    # COPIES OF EACH LEVEL
    # Each level is counted once for every instance of it in the levels above, so every level must be
    # reached from exactly one top.
    roots = [design for design in levels if not any(design in masters for masters in levels.values())]
    if len(roots) != 1:
        failures.append(f"{len(roots)} top levels among {', '.join(levels)}")
        roots = roots[:1]
    copies = Counter()

    def count(design, number, path):
        if design in path:
            failures.append(f"{design} instantiates itself")
            return
        copies[design] += number
        for master, instances in levels[design].items():
            if master in levels:
                count(master, number * instances, path + [design])

    for root in roots:
        count(root, 1, [])
    for entry in options.copies:
        level, _, number = entry.partition("=")
        if not number.isdigit() or copies[level] != int(number):
            failures.append(f"{level}: {copies[level]} copies in the block, expected {number}")

    # TABLE
    print(f"{'level':<12} {'copies':>6} {'vt':<5} {'cells':>9} {'share':>7} {'area um2':>12} {'share':>7}")
    block = {flavour: [0, 0.0] for flavour in ORDER}
    physical = Counter()
    for design in levels:
        totals = {flavour: [0, 0.0] for flavour in ORDER}
        for master, instances in levels[design].items():
            flavour = flavour_of(master)
            if master in levels or master not in cells or flavour is None:
                continue
            if not cells[master]["signal"]:
                physical[design] += instances
                continue
            totals[flavour][0] += instances
            totals[flavour][1] += instances * cells[master]["area"]
        number = sum(value[0] for value in totals.values())
        area = sum(value[1] for value in totals.values())
        for flavour in ORDER:
            cell_count, cell_area = totals[flavour]
            block[flavour][0] += copies[design] * cell_count
            block[flavour][1] += copies[design] * cell_area
            print(f"{design:<12} {copies[design]:>6} {flavour:<5} {cell_count:>9} "
                  f"{100 * cell_count / max(number, 1):>6.2f}% {cell_area:>12.2f} {100 * cell_area / max(area, 1e-9):>6.2f}%")
        if not number:
            failures.append(f"{design}: no logic cell")
            continue
        check_share(failures, design, totals, number, area, options.limit_pct)

    number = sum(value[0] for value in block.values())
    area = sum(value[1] for value in block.values())
    for flavour in ORDER:
        cell_count, cell_area = block[flavour]
        print(f"{'block':<12} {'':>6} {flavour:<5} {cell_count:>9} "
              f"{100 * cell_count / max(number, 1):>6.2f}% {cell_area:>12.2f} {100 * cell_area / max(area, 1e-9):>6.2f}%")
    if number:
        check_share(failures, "block", block, number, area, options.limit_pct)
    print("cells without signal pins (taps, fillers, decaps) are left out: "
          + ", ".join(f"{design} {physical[design]}" for design in levels))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS SLVT within {options.limit_pct:g}% of cells and of cell area on every level and over the block")
    return 0


def check_share(failures, name, totals, number, area, limit):
    count_share = 100 * totals["SLVT"][0] / number
    area_share = 100 * totals["SLVT"][1] / area
    if count_share > limit or area_share > limit:
        failures.append(f"{name}: SLVT {count_share:.2f}% of cells, {area_share:.2f}% of area, limit {limit:g}%")


if __name__ == "__main__":
    sys.exit(main())
