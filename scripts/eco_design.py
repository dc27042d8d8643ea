#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own RTL and testbench."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json inside the copy")
    args = parser.parse_args()

    copy = os.path.relpath(os.path.dirname(os.path.abspath(args.design)))
    with open(args.design) as source:
        design = json.load(source)

    # the bench reads its vectors from tests/cases of the project, so only sources move
    def moved(path):
        if not os.path.exists(os.path.join(copy, path)):
            sys.exit(f"eco_design: {path} is not in {copy}")
        return os.path.join(copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    with open(args.design, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
