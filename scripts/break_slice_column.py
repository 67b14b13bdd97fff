#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy of a DEF with the bits of one slice column moved along x or given another cell.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--sites", required=True, help="sites written by the slice hook")
    parser.add_argument("--word", required=True, help="column, as named in the sites file")
    parser.add_argument("--dx", type=float, default=0.0, help="move in um")
    parser.add_argument("--cell", help="cell to give every bit of the column")
    parser.add_argument("--out", required=True, help="DEF to write")
    args = parser.parse_args()

    with open(args.sites) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]
    names = {row["instance"] for row in rows if row.get("word") == args.word}
    if not names:
        print(f"break_slice_column: no bit of {args.word} in {args.sites}", file=sys.stderr)
        return 2

    units = None
    changed = 0
    placement = re.compile(r"^(\s*-\s+(\S+)\s+)(\S+)(\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
    with open(args.def_file) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = placement.match(line)
            if match and match.group(2) in names:
                x = int(match.group(5)) + round(args.dx * units)
                line = f"{match.group(1)}{args.cell or match.group(3)}{match.group(4)}{x}{match.group(6)}\n"
                changed += 1
            target.write(line)

    if changed != len(names):
        print(f"break_slice_column: found {changed} of {len(names)} bits of {args.word}", file=sys.stderr)
        return 2
    print(f"{changed} bits of {args.word} moved by {args.dx} um, cell {args.cell or 'kept'}, into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
