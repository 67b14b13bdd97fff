#!/usr/bin/env python3
import argparse
import math
import re
import sys

TARGET_SHARE = 0.98
TOLERANCE_UM = 1.0


def read_sites(path):
    sites = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "cell" not in header:
            raise ValueError(f"{path} has no cell column")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            sites[fields["instance"].replace("\\", "")] = (float(fields["x_um"]), float(fields["y_um"]), fields["word"],
                                                       fields["cell"])
    return sites


def read_components(path):
    places = {}
    units = 1000.0
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     statement)
                    if match:
                        name = match.group(1).replace("\\", "")
                        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
                    statement = ""
    return places


def main():
    parser = argparse.ArgumentParser(
        description="Share of sliced register bits that stand within 1 um of their scripted sites, and bits resized.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--sites", required=True, help="sites written by the slice hook")
    args = parser.parse_args()

    try:
        sites = read_sites(args.sites)
        places = read_components(args.def_file)
    except (OSError, KeyError, ValueError) as error:
        print(f"slice_report: cannot read the inputs: {error}", file=sys.stderr)
        return 2
    if not sites:
        print("slice_report: the sites file lists no sliced bit", file=sys.stderr)
        return 2

    words = {}
    missing = []
    for name, (x, y, word, cell) in sites.items():
        total, near, resized, worst = words.get(word, (0, 0, 0, 0.0))
        if name not in places:
            missing.append(name)
            words[word] = (total + 1, near, resized, math.inf)
            continue
        distance = math.hypot(places[name][0] - x, places[name][1] - y)
        words[word] = (total + 1, near + (distance <= TOLERANCE_UM), resized + (places[name][2] != cell),
                       max(worst, distance))

    print(f"{'word':48} {'bits':>5} {'within':>7} {'resized':>8} {'worst um':>9}")
    for word, (total, near, resized, worst) in words.items():
        print(f"{word:48} {total:5d} {near:7d} {resized:8d} {worst:9.3f}")
    total = sum(entry[0] for entry in words.values())
    near = sum(entry[1] for entry in words.values())
    resized = sum(entry[2] for entry in words.values())
    worst = max(entry[3] for entry in words.values())
    share = near / total
    for name in missing[:10]:
        print(f"missing from the layout: {name}")
    print(f"SLICE bits {total} within_1um {near} share {100 * share:.2f}% worst_um {worst:.3f} resized {resized} "
          f"target {100 * TARGET_SHARE:.0f}%")
    if share < TARGET_SHARE or resized:
        print("SLICE FAIL")
        return 1
    print("SLICE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
