#!/usr/bin/env python3
"""Judge the power and static drop of one run: total power from the power report, the worst drop of each rail
from the power analysis log, against the limit per rail."""

import argparse
import json
import re
import sys

LIMIT_PERCENT = 3.0
RAILS = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="power report of the run (json)")
    parser.add_argument("log", help="log of the power analysis with the drop of each rail")
    parser.add_argument("--name", default="test_power")
    parser.add_argument("--run", default="", help="the run and window, for the result line")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as source:
            groups = json.load(source)
        total = groups["Total"]["total"]
        memories = groups["Macro"]["total"]
        text = open(arguments.log).read()
    except (OSError, ValueError, KeyError) as error:
        print(f"{arguments.name}: FAIL, no power figures ({error})")
        return 1

    # one report a rail: its net, then its drop in percent
    drops = {}
    for net, percent in re.findall(r"Net\s*:\s*(\S+).*?Percentage drop\s*:\s*([-\d.eE+]+)\s*%", text, re.S):
        drops[net] = float(percent)
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        print(f"{arguments.name}: FAIL, no static drop for {', '.join(missing)} in {arguments.log}")
        return 1

    failed = [rail for rail in RAILS if drops[rail] > LIMIT_PERCENT]
    verdict = "FAIL" if failed else "PASS"
    run = f", {arguments.run}" if arguments.run else ""
    print(f"{arguments.name}: {verdict}, {total * 1e3:.3f} mW ({memories * 1e3:.3f} mW in the memories), static drop "
          f"{drops['VDD']:.3f}% on VDD and {drops['VSS']:.3f}% on VSS (limit {LIMIT_PERCENT:.0f}% per rail, typical "
          f"corner{run})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
