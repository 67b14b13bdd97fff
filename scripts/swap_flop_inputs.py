#!/usr/bin/env python3
"""Swap the D connections of two flops in a flat gate-level netlist."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", required=True, help="instance name as written, escaped names without the backslash")
    parser.add_argument("--second", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    found = {}
    for name in (args.first, args.second):
        # Instance header, then the port list up to the closing parenthesis
        pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", re.M | re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            sys.exit(f"ERROR instance {name}: {len(matches)} matches in {args.netlist}")
        pins = matches[0]
        data = re.search(r"\.D\(([^)]*)\)", pins.group(1))
        if not data:
            sys.exit(f"ERROR instance {name}: no D pin")
        found[name] = (pins.start(1) + data.start(1), pins.start(1) + data.end(1), data.group(1))

    # Replace the later span first so that the earlier offsets stay valid
    first, second = found[args.first], found[args.second]
    for (start, end, _), net in sorted([(first, second[2]), (second, first[2])], key=lambda item: -item[0][0]):
        text = text[:start] + net + text[end:]
    open(args.out, "w").write(text)
    print(f"{args.first}.D {first[2]} -> {second[2]}, {args.second}.D {second[2]} -> {first[2]}")


if __name__ == "__main__":
    main()
