#!/usr/bin/env python3
"""Compare the standard-cell power of the idle and the workload runs."""

import argparse
import json
import sys

LIMIT = 0.15


def cell_power(path):
    with open(path) as source:
        groups = json.load(source)
    return groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("idle", help="power report of the idle run (json)")
    parser.add_argument("workload", help="power report of the workload run (json)")
    parser.add_argument("--idle-run", default="idle")
    parser.add_argument("--workload-run", default="workload")
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    try:
        idle = cell_power(args.idle)
        workload = cell_power(args.workload)
    except (OSError, ValueError, KeyError) as error:
        print(f"idle_power: FAIL, no power figures ({error})")
        return 1
    if workload <= 0:
        print(f"idle_power: FAIL, workload power is {workload} W")
        return 1

    ratio = idle / workload
    print(f"  idle     {idle * 1e3:8.3f} mW  ({args.idle_run})")
    print(f"  workload {workload * 1e3:8.3f} mW  ({args.workload_run})")
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    note = f", {args.note}" if args.note else ""
    print(f"idle_power: {verdict}, idle {idle * 1e3:.3f} mW is {100 * ratio:.1f}% of workload {workload * 1e3:.3f} mW"
          f" (limit {100 * LIMIT:.0f}%, standard cells{note})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
