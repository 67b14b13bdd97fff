#!/usr/bin/env python3
"""Compares the wire capacitance of two SPEF files of one layout, net by net.

Prints the nets in common, the ratio of the totals and the median ratio of each net's total, and how the
reference splits into grounded and coupling capacitance. Exits 1 on a file it cannot read, an unparsed
*D_NET or *CAP line, or no net in common.
"""
import argparse
import statistics
import sys


class SpefError(Exception):
    pass


def read(path):
    """{net: [total, grounded, coupling]} in the file's capacitance unit."""
    names, nets, current, section, in_map = {}, {}, None, None, False
    try:
        handle = open(path)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if len(words) == 2 and words[0][:1] == "*" and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
                if not words:
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                if len(words) < 3:
                    raise SpefError(f"{path}:{number}: unparsed *D_NET line")
                try:
                    current = [float(words[2]), 0.0, 0.0]
                except ValueError:
                    raise SpefError(f"{path}:{number}: unparsed *D_NET line")
                nets[names.get(words[1], words[1])] = current
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and words:
                try:
                    value = float(words[-1])
                except ValueError:
                    raise SpefError(f"{path}:{number}: unparsed *CAP line")
                if len(words) == 3:
                    current[1] += value
                elif len(words) == 4:
                    current[2] += value
                else:
                    raise SpefError(f"{path}:{number}: unparsed *CAP line")
    if not nets:
        raise SpefError(f"{path}: no *D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="the SPEF to judge")
    parser.add_argument("--reference", required=True, help="the reference SPEF")
    parser.add_argument("--title", default="capacitance against the reference")
    args = parser.parse_args()
    try:
        judged, reference = read(args.spef), read(args.reference)
    except SpefError as error:
        print(f"FAIL {error}")
        return 1
    common = [net for net in reference if net in judged]
    if not common:
        print("FAIL no net in common")
        return 1
    total = sum(judged[net][0] for net in common)
    reference_total = sum(reference[net][0] for net in common)
    grounded = sum(reference[net][1] for net in common)
    coupling = sum(reference[net][2] for net in common)
    ratios = [judged[net][0] / reference[net][0] for net in common if reference[net][0] > 0]
    print(args.title)
    print(f"nets: {len(judged)} judged, {len(reference)} in the reference, {len(common)} in common")
    print(f"total capacitance: {total:.6g} against {reference_total:.6g}, ratio {total / reference_total:.4f}")
    print(f"median ratio by net: {statistics.median(ratios):.4f}")
    print(f"reference split: grounded {grounded / reference_total:.1%}, coupling {coupling / reference_total:.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
