#!/usr/bin/env python3
"""Routed wire length of the clock nets of a DEF file, by the cell that drives each net."""
import argparse
import sys

OUTPUT_PINS = {"X", "GCLK", "Y", "Q"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    masters = {}
    units = None
    section = None
    lengths = {}
    counts = {}
    statement = []
    with open(args.def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1:
                section = None
                continue

            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                statement.extend(words)
                if words[-1] == ";":
                    if is_clock(statement):
                        driver = driver_of(statement, masters)
                        lengths[driver] = lengths.get(driver, 0) + routed_length(statement)
                        counts[driver] = counts.get(driver, 0) + 1
                    statement = []

    if units is None or not lengths or sum(lengths.values()) == 0:
        sys.exit("clock_wire: FAIL, no units or no routed clock net in " + args.def_file)

    for driver in sorted(lengths):
        print(f"{driver:24s} {counts[driver]:6d} nets {lengths[driver] / units:12.1f} um")
    print(f"{'total':24s} {sum(counts.values()):6d} nets {sum(lengths.values()) / units:12.1f} um")


def is_clock(statement):
    return any(statement[index] == "USE" and statement[index + 1] == "CLOCK" for index in range(len(statement) - 1))


def driver_of(statement, masters):
    end = statement.index("+") if "+" in statement else len(statement)
    driver = None
    for index in range(end - 3):
        if statement[index] == "(" and statement[index + 3] == ")":
            instance, pin = statement[index + 1], statement[index + 2]
            if instance == "PIN":
                driver = driver or "port"
            elif pin in OUTPUT_PINS:
                driver = masters.get(instance, "unknown")
    return driver or "unknown"


def routed_length(statement):
    start = statement.index("+") if "+" in statement else len(statement)
    length = 0
    previous = None
    skip_group = False
    index = start
    while index < len(statement):
        word = statement[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            previous = None
        elif word in ("RECT", "VIRTUAL"):
            skip_group = word == "RECT"
            if word == "VIRTUAL":
                previous = None
        elif word == "(":
            end = statement.index(")", index)
            group = statement[index + 1 : end]
            if skip_group:
                skip_group = False
            elif len(group) >= 2:
                x = previous[0] if group[0] == "*" else int(group[0])
                y = previous[1] if group[1] == "*" else int(group[1])
                if previous is not None:
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            index = end
        index += 1
    return length


if __name__ == "__main__":
    main()
