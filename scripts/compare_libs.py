#!/usr/bin/env python3
"""Compare the arcs of two timing models of the block: the arcs that one has and the other lacks, and how far
the delay of each common arc moves at the first slew and load of its table."""

import argparse
import re
import sys
from pathlib import Path


def arcs(path):
    """{(pin, related pin, timing type, table): first value} of a Liberty file."""
    found = {}
    text = Path(path).read_text()
    for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        pin = pin_match[1]
        end = text.find("\n    pin", pin_match.end())
        end = text.find("\n  bus", pin_match.end()) if end < 0 else end
        body = text[pin_match.end():end if end > 0 else len(text)]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6,8}\}", body, re.S):
            group = timing[1]
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", group)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", group)
            for table, values in re.findall(r"\n\s*(\w+)\s*\(\s*\w*\s*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", group,
                                            re.S):
                found[(pin, related[1] if related else "", kind[1] if kind else "combinational", table)] = \
                    float(values.split(",")[0])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before, after = arcs(arguments.before), arcs(arguments.after)
    if not before or not after:
        sys.exit("compare_libs: no timing arcs read")
    keys = lambda table: {key[:3] for key in table}
    only_before, only_after = keys(before) - keys(after), keys(after) - keys(before)
    print(f"arcs: {len(keys(before))} before, {len(keys(after))} after, {len(only_before)} only before, "
          f"{len(only_after)} only after")
    for kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
        moves = [after[key] - before[key] for key in before if key in after and key[3] == kind]
        if moves:
            print(f"{kind}: {len(moves)} tables, first value moves {min(moves):+.3f} to {max(moves):+.3f} ns")
    return 1 if only_before or only_after else 0


if __name__ == "__main__":
    sys.exit(main())
