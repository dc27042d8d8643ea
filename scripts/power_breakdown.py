#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

CLASSES = [
    ("root", "clock network up to the unit gates"),
    ("trunk", "trunks below the unit gates"),
    ("padding", "padding chains"),
    ("leaf", "leaf trees"),
    ("inferred", "inferred clock gates"),
    ("clock_pin", "register clock pins"),
    ("register_data", "register data"),
    ("logic", "combinational logic"),
    ("buffer", "hold, repair and port buffers"),
    ("memory", "memories"),
    ("leakage", "leakage"),
]

UNITS = [
    ("sample_buffer", ("u_sample_buffer", "buffer_macros")),
    ("history_store", ("u_history_store", "history_banks")),
    ("lanes", ("lanes",)),
    ("sum_queue", ("u_sum_queue",)),
    ("tap_store", ("u_tap_store", "u_tap_memory")),
    ("carrier_eq", ("u_carrier_eq", "u_carrier_port")),
    ("sequencer", ("u_sequencer",)),
    ("axi_regs", ("u_axi_regs",)),
]


def unit_of(name):
    if name in ("", "-", "root", "top"):
        return "top"
    first = re.split(r"[.\[]", name, maxsplit=1)[0]
    for unit, prefixes in UNITS:
        if first in prefixes or first.replace("_gate", "") in prefixes:
            return unit
    gate_units = {"u_buffer_gate": "sample_buffer", "u_history_gate": "history_store", "u_lane_gate": "lanes",
                  "u_tap_gate": "tap_store", "u_carrier_gate": "carrier_eq", "u_carrier_port_gate": "carrier_eq",
                  "u_sequencer_gate": "sequencer", "u_axi_gate": "axi_regs"}
    return gate_units.get(first, "top")


def main():
    parser = argparse.ArgumentParser(description="power by class and unit from a power_breakdown.tcl table")
    parser.add_argument("table")
    parser.add_argument("--json", help="write the sums here")
    args = parser.parse_args()

    by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"power_breakdown: no rows in {args.table}")
    for row in rows:
        internal = float(row["internal_w"]) * 1e3
        switching = float(row["switching_w"]) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
        clock_pin = float(row["clock_pin_w"]) * 1e3
        kind = row["class"]
        if kind == "gate":
            kind = "root" if row["gate"] == "root" else "inferred"
        if kind in ("root", "trunk", "padding", "leaf", "inferred"):
            unit = unit_of(row["gate"]) if kind != "root" else "top"
            if kind == "inferred" or (row["gate"] != "root" and row["gate"] not in ("", "-") and
                                      not row["gate"].startswith("u_")):
                unit = unit_of(row["unit"]) if row["unit"] != "-" else "top"
        else:
            unit = unit_of(row["unit"])
        if kind == "register":
            parts = {"clock_pin": clock_pin - leakage, "register_data": internal + switching - (clock_pin - leakage)}
        elif kind == "spare":
            parts = {"logic": internal + switching}
        elif kind in dict(CLASSES):
            parts = {kind: internal + switching}
        else:
            sys.exit(f"power_breakdown: unknown class {kind} of {row['instance']}")
        parts["leakage"] = parts.get("leakage", 0.0) + leakage
        for part, value in parts.items():
            by_class[part] += value
            by_unit[unit][part] += value
        counts[kind] += 1

    total = sum(by_class.values())
    print(f"{'class':40s} {'mW':>8s} {'share':>7s}")
    for key, label in sorted(CLASSES, key=lambda item: -by_class[item[0]]):
        print(f"{label:40s} {by_class[key]:8.3f} {100 * by_class[key] / total:6.1f}%")
    print(f"{'total':40s} {total:8.3f}")
    print()
    columns = [key for key, _ in CLASSES]
    print(f"{'unit':14s} " + " ".join(f"{key[:9]:>9s}" for key in columns) + f" {'total':>8s}")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        values = by_unit[unit]
        print(f"{unit:14s} " + " ".join(f"{values[key]:9.3f}" for key in columns) + f" {sum(values.values()):8.3f}")
    print()
    print("cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"total_mw": total, "classes": dict(by_class),
                       "units": {unit: dict(values) for unit, values in by_unit.items()},
                       "cells": dict(counts)}, handle, indent=1)


if __name__ == "__main__":
    main()
