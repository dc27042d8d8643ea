#!/usr/bin/env python3
"""Write the [power] table of a sign-off configuration from the routed DEF.

The block is fed where the chip's TopMetal2 straps would cross the block's TopMetal1 straps. The chip's
straps are taken as VDD and VSS alternating every 100 um from the north edge, VDD first, 100 um below it.
"""

import argparse
import re
import sys

STRAP_PITCH = 100.0
STRAP_LAYER = "TopMetal1"
TABLE_NOTE = (
    "# Feed points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps, taken as VDD\n"
    "# and VSS straps alternating every 100 um from the north edge (VDD 100 um below it). Written by\n"
    "# scripts/power_sources.py from the routed DEF: run 'make power_sources' after the outline changes.\n"
)


def read_straps(def_path):
    """Die height and the x of each upright strap of VDD and VSS on the strap layer, in um."""
    units = 1000.0
    height = None
    straps = {"VDD": set(), "VSS": set()}
    net = None
    in_special = False
    stripe = re.compile(
        r"(?:ROUTED|NEW)\s+" + STRAP_LAYER + r"\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
        r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                height = (numbers[3] - numbers[1]) / units
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                found = stripe.search(line)
                if found and net in straps:
                    x0, y0, x1, y1 = found.groups()
                    if x1 in ("*", x0) and y1 != "*" and abs(float(y1) - float(y0)) / units > height / 2:
                        straps[net].add(float(x0) / units)
    if height is None or not straps["VDD"] or not straps["VSS"]:
        sys.exit(f"{def_path}: no die area or no {STRAP_LAYER} straps of VDD and VSS")
    return height, straps


def feed_points(height, straps):
    points = {"VDD": [], "VSS": []}
    depth = STRAP_PITCH
    row = 0
    while depth < height:
        net = "VDD" if row % 2 == 0 else "VSS"
        y = height - depth
        points[net] += [(x, y) for x in sorted(straps[net])]
        depth += STRAP_PITCH
        row += 1
    return points


def table(points):
    text = ["[power]", 'mode = "func"']
    for net in ("VDD", "VSS"):
        entries = [f'["{STRAP_LAYER}", {x:.2f}, {y:.2f}]' for x, y in points[net]]
        rows = [", ".join(entries[start:start + 4]) for start in range(0, len(entries), 4)]
        text.append(f"sources.{net} = [\n    " + ",\n    ".join(rows) + "\n]")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration whose [power] table is replaced")
    parser.add_argument("--def", dest="def_path", default="build/echo_eq/final.def")
    arguments = parser.parse_args()

    height, straps = read_straps(arguments.def_path)
    points = feed_points(height, straps)

    with open(arguments.config) as config:
        text = config.read()
    start = text.find("[power]")
    if start < 0:
        sys.exit(f"{arguments.config}: no [power] table")
    note = text.rfind("\n\n", 0, start)
    head = text[:note + 2] if note >= 0 else ""
    rest = re.search(r"^\[", text[start + len("[power]"):], re.MULTILINE)
    tail = text[start + len("[power]") + rest.start():] if rest else ""
    with open(arguments.config, "w") as config:
        config.write(head + TABLE_NOTE + table(points) + ("\n" + tail if tail else ""))
    print(f"{arguments.config}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
