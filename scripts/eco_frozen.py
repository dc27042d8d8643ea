#!/usr/bin/env python3
"""Write the cells that an ECO removed into the except list of its sign-off configuration's [frozen] table."""

import argparse
import re
import sys

MARKER = "# written by scripts/eco_frozen.py from the ECO stage's report ('make eco_frozen')"
REASON = ("the cells of the old cones of the rebuilt register inputs, which drive nothing once the new cones "
          "are in, removed by the ECO stage (its report names each)")


def removed_cells(report):
    cells = []
    listing = False
    with open(report) as lines:
        for line in lines:
            if line.startswith("cells removed:"):
                listing = True
                count = int(line.split(":")[1])
                continue
            if listing:
                if line.startswith("  "):
                    cells.append(line.strip().replace("\\", ""))
                else:
                    break
    if not listing:
        sys.exit(f"eco_frozen: no 'cells removed' list in {report}")
    if len(cells) != count:
        sys.exit(f"eco_frozen: {report} counts {count} removed cells but lists {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the ECO stage's report")
    parser.add_argument("config", help="sign-off configuration with a [frozen] table")
    args = parser.parse_args()

    cells = removed_cells(args.report)
    with open(args.config) as source:
        text = source.read()
    match = re.search(r"^\[frozen\]\n(?:[^\[\n].*\n|\n(?!\[))*", text, re.M)
    if not match:
        sys.exit(f"eco_frozen: no [frozen] table in {args.config}")
    table = [line for line in match.group(0).splitlines()
             if line and line != MARKER and not re.match(r"(except|reason) =|    \"", line) and line != "]"]
    names = ", ".join(f'"{cell}"' for cell in cells)
    wrapped = re.sub(r"(.{1,108})(?:, |$)", r"    \1,\n", names).rstrip(",\n") + "\n"
    table.append(MARKER)
    table.append("except = [\n" + wrapped + "]")
    table.append(f'reason = "{REASON}"')
    text = text[:match.start()] + "\n".join(table) + "\n\n" + text[match.end():].lstrip("\n")
    with open(args.config, "w") as target:
        target.write(text)
    print(f"{args.config}: {len(cells)} removed cells listed under [frozen] except")
    return 0


if __name__ == "__main__":
    sys.exit(main())
