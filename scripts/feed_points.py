#!/usr/bin/env python3
"""Write the feed points of a sign-off power table as source files for a static drop analysis: one file a rail,
a line a point with x, y, size (um) and volts."""

import argparse
import sys
import tomllib
from pathlib import Path

SOURCE_SIZE = 4.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="the power table, such as signoff/echo_eq.compact.power.toml")
    parser.add_argument("folder", help="folder for VDD.csv and VSS.csv")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage of the corner")
    arguments = parser.parse_args()
    with open(arguments.table, "rb") as source:
        sources = tomllib.load(source).get("power", {}).get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        sys.exit(f"feed_points: {arguments.table} gives sources for {sorted(sources)}, not VDD and VSS")
    Path(arguments.folder).mkdir(parents=True, exist_ok=True)
    for rail, points in sources.items():
        volts = arguments.volts if rail == "VDD" else 0.0
        lines = [f"{x}, {y}, {SOURCE_SIZE}, {volts}" for layer, x, y in points]
        Path(arguments.folder, f"{rail}.csv").write_text("\n".join(lines) + "\n")
        print(f"{rail}: {len(lines)} feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
