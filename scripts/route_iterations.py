#!/usr/bin/env python3
"""Violations of each detailed routing iteration, read from a route log."""

import argparse
import re
import sys

START = re.compile(r"\[INFO DRT-0195\] Start (\d+)\w\w optimization iteration")
COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)")
TIME = re.compile(r"\[INFO DRT-0267\] cpu time = (\S+), elapsed time = (\S+),")
HEADER = re.compile(r"^Viol/Layer\s+(.*)$")
END = "[INFO DRT-0198] Complete detail routing."


def seconds(text):
    hours, minutes, secs = (int(part) for part in text.split(":"))
    return 3600 * hours + 60 * minutes + secs


def read_log(path):
    calls = []
    iterations = None
    current = None
    layers = None
    with open(path) as log:
        for line in log:
            if line.startswith("detailed_route"):
                iterations = []
                calls.append(iterations)
                continue
            match = START.search(line)
            if match:
                if iterations is None:
                    # Incremental routes within a later step log no command line of their own.
                    iterations = []
                    calls.append(iterations)
                current = {"iteration": int(match.group(1)), "violations": None, "shorts_m7": 0, "elapsed": None}
                iterations.append(current)
                layers = None
                continue
            if END in line:
                iterations = None
                current = None
                continue
            if current is None:
                continue
            match = COUNT.search(line)
            if match:
                if current["violations"] is not None:
                    # A second count in one iteration is the router's closing pass.
                    current = {"iteration": "closing", "violations": None, "shorts_m7": 0, "elapsed": None}
                    iterations.append(current)
                current["violations"] = int(match.group(1))
                continue
            match = HEADER.match(line)
            if match:
                layers = match.group(1).split()
                continue
            if layers and line.startswith("Short"):
                values = line.split()[1:]
                if len(values) != len(layers):
                    raise ValueError(f"{path}: a Short line that does not fit its header: {line.strip()}")
                current["shorts_m7"] = int(dict(zip(layers, values)).get("M7", 0))
                continue
            match = TIME.search(line)
            if match:
                current["elapsed"] = seconds(match.group(2))
                layers = None
    return calls


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the route stage's log (5_2_route.log)")
    parser.add_argument("--call", type=int, default=0, help="which routing call of the log, from 0 (default 0, the stage's own route)")
    args = parser.parse_args()

    calls = read_log(args.log)
    if not calls or args.call >= len(calls) or not calls[args.call]:
        sys.exit(f"{args.log}: no iterations in routing call {args.call}")
    print("iteration\tviolations\tM7 shorts\telapsed since start (s)")
    for row in calls[args.call]:
        if row["violations"] is None:
            sys.exit(f"{args.log}: iteration {row['iteration']} has no violation count")
        elapsed = "" if row["elapsed"] is None else str(row["elapsed"])
        print(f"{row['iteration']}\t{row['violations']}\t{row['shorts_m7']}\t{elapsed}")


if __name__ == "__main__":
    main()
