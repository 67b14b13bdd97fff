#!/usr/bin/env python3
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="Prints a net's feed points of a sign-off configuration as x, y, size, volts lines.")
    parser.add_argument("--config", required=True, help="sign-off configuration with a [power] table")
    parser.add_argument("--net", required=True)
    parser.add_argument("--size", type=float, required=True, help="bump size in um")
    parser.add_argument("--volts", type=float, required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    points = config.get("power", {}).get("sources", {}).get(args.net)
    if not points:
        print(f"FAIL {args.config} has no power.sources.{args.net}", file=sys.stderr)
        sys.exit(1)
    for layer, x, y in points:
        print(f"{x:.3f}, {y:.3f}, {args.size:.3f}, {args.volts:.3f}")


if __name__ == "__main__":
    main()
