#!/usr/bin/env python3
import argparse
import glob
import json
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_flow(folder):
    figures = {}
    files = sorted(glob.glob(os.path.join(folder, "*.tsv")))
    if not files:
        fail(f"no timing figures in {folder}")
    for path in files:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                parts = line.split()
                if len(parts) != 2:
                    fail(f"{path}:{number}: cannot parse '{line.strip()}'")
                try:
                    figures[parts[0]] = float(parts[1])
                except ValueError:
                    fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    return figures


def read_reports(folder):
    # A sign-off folder whose run has not ended has no report.json yet, but its timing reports are written.
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            for check, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                path = os.path.join(folder, "timing", mode, corner, report)
                try:
                    with open(path) as handle:
                        slacks = [line.split()[0] for line in handle if line.rstrip().endswith(("(MET)", "(VIOLATED)"))
                                  and "slack" in line]
                except OSError:
                    fail(f"{path} is missing")
                if not slacks:
                    fail(f"{path} has no slack line")
                figures[f"{check}_slack_{mode}_{corner}_ns"] = float(slacks[0])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compares the layout flow's last timing with sign-off's, per mode and corner.")
    parser.add_argument("--flow", required=True, help="folder of the flow's mode timing figures")
    parser.add_argument("--signoff", required=True, help="sign-off report.json, or the run's folder")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    if os.path.isdir(args.signoff):
        signoff = read_reports(args.signoff)
    else:
        try:
            with open(args.signoff) as handle:
                signoff = json.load(handle).get("figures", {})
        except (OSError, ValueError) as error:
            fail(f"cannot read {args.signoff}: {error}")

    misses = 0
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{corner}_ns"
                if name not in signoff:
                    fail(f"sign-off has no figure {name}")
                if name not in flow:
                    fail(f"the flow's timing has no figure {name}")
                ours = flow[name] * 1000
                theirs = signoff[name] * 1000
                difference = ours - theirs
                verdict = "ok" if abs(difference) <= args.tolerance else "MISS"
                misses += verdict != "ok"
                rows.append((mode, corner, check, ours, theirs, difference, verdict))

    if args.title:
        print(args.title)
    print(f"{'mode':6} {'corner':6} {'check':6} {'flow ps':>9} {'sign-off ps':>12} {'diff ps':>8}  verdict")
    for mode, corner, check, ours, theirs, difference, verdict in rows:
        print(f"{mode:6} {corner:6} {check:6} {ours:9.1f} {theirs:12.1f} {difference:8.1f}  {verdict}")
    if misses:
        fail(f"{misses} figures differ by more than {args.tolerance:.1f} ps")
    print(f"PASS every figure within {args.tolerance:.1f} ps")


if __name__ == "__main__":
    main()
