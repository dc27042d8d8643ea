#!/usr/bin/env python3
"""Print the testbench runs of design.json, one a line: a short name, then its plusargs."""

import json
import sys


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "design.json"
    with open(path) as source:
        bench = json.load(source)["bench"]
    for entry in bench["plusargs"]:
        # Verilator's own plusargs mean nothing to another simulator.
        words = [word for word in entry.split() if not word.startswith("+verilator+")]
        name = ",".join(word.lstrip("+").removeprefix("test=") for word in words).replace("=", "-").replace("/", "_")
        print(name, " ".join(words))


if __name__ == "__main__":
    main()
