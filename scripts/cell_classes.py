#!/usr/bin/env python3
"""Standard-cell count and area of routed layouts by class, and the repair buffers by what they mend.

The class of a cell comes from the name that the flow gave it. The timing-driven global placement repairs the
estimated wires and names its buffers rebuffer, placement repair names its buffers by cause (fanout, load_slew,
max_cap) and its remapped gates remap, hold repair names its cells hold, the clock tree names its buffers after the
trunk or the tree builder, and the spares are named spare_. Cells of the synthesized netlist keep their own names,
and those of release 4.0's memory test are counted apart where synthesis kept its module in the name.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL_LEF = "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

REPAIR = [
    (r"^rebuffer\d", "repair at global placement"),
    (r"^remap\d", "repair, remapped gates"),
    (r"^fanout\d", "repair, fanout"),
    (r"^load_slew\d", "repair, slew"),
    (r"^max_cap\d", "repair, capacitance"),
    (r"^wire\d", "repair, long wires"),
]
CLASSES = [
    (r"^FILLER_", "fill"),
    (r"^ANTENNA_", "antenna diodes"),
    (r"^spare_", "spares"),
    (r"^hold\d", "hold"),
    (r"^(input|output)\d|_port$", "port buffers"),
    (r"^clkbuf_|_(leaf|memory|trunk|spine)_|_(root|trunk_centre)\d|_root_\d$|_free_split$|^clockgate\$|"
     r"^u_\w+_gate\.u_cell$", "clock tree and gates"),
    (r"^(u_memory_test|u_test_(buffer|history|tap)|u_tap_test_port)\.|\.u_test_port\.", "memory test, named cells"),
]


def cell_sizes():
    sizes = {}
    master = None
    for line in Path(CELL_LEF).read_text().splitlines():
        found = re.match(r"MACRO (\S+)", line)
        if found:
            master = found[1]
        found = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
        if found and master:
            sizes[master] = float(found[1]) * float(found[2])
    return sizes


def classify(path, sizes):
    text = Path(path).read_text()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts, areas = Counter(), Counter()
    for name, master in re.findall(r"\n\s*- (\S+) (\S+)", components):
        if master not in sizes:
            continue
        name = name.replace("\\", "")
        kind = "logic"
        for pattern, label in REPAIR + CLASSES:
            if re.search(pattern, name):
                kind = label
                break
        counts[kind] += 1
        areas[kind] += sizes[master]
    if not counts:
        sys.exit(f"{path}: no standard cells")
    return counts, areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="NAME=DEF of each routed layout")
    arguments = parser.parse_args()
    sizes = cell_sizes()
    results = []
    for entry in arguments.layouts:
        name, _, path = entry.partition("=")
        results.append((name, *classify(path, sizes)))
    kinds = ["logic"] + [label for _, label in REPAIR] + [label for _, label in CLASSES]
    header = f"{'class':34s}" + "".join(f" {name:>22s}" for name, _, _ in results)
    print(header)
    print(f"{'':34s}" + "".join(f" {'cells':>8s} {'um2':>13s}" for _ in results))
    for kind in kinds + ["all but fill"]:
        row = f"{kind:34s}"
        for _, counts, areas in results:
            if kind == "all but fill":
                count = sum(value for key, value in counts.items() if key != "fill")
                area = sum(value for key, value in areas.items() if key != "fill")
            else:
                count, area = counts[kind], areas[kind]
            row += f" {count:8d} {area:13.0f}"
        print(row)


if __name__ == "__main__":
    main()
