#!/usr/bin/env python3
"""Collect the worst equalizer latency from the logs of testbench runs (NAME.log beside NAME.status)."""

import pathlib
import re
import sys

SUMMARY = re.compile(r"worst equalizer latency (\d+) cycles")
LATE = re.compile(r"carrier \d+ offered (\d+) cycles after its transfer")


def main():
    folder = pathlib.Path(sys.argv[1])
    logs = sorted(folder.glob("*.log"))
    if not logs:
        print(f"latency: FAIL, no run logs in {folder}")
        return 1

    failed = []
    worst = None
    for log in logs:
        name = log.stem
        text = log.read_text(errors="replace")
        status_file = log.with_suffix(".status")
        status = status_file.read_text().strip() if status_file.exists() else "missing"
        late = LATE.findall(text)
        summary = SUMMARY.findall(text)
        bench = "BENCH PASS" if "BENCH PASS" in text else "BENCH FAIL"

        # A run without its closing summary crashed, timed out or stopped on other errors, so its latency is unknown.
        if late:
            failed.append(name)
            figure = f"{len(late)} carriers late, up to {max(map(int, late))} cycles"
        elif not summary:
            failed.append(name)
            figure = f"no latency summary (exit {status})"
        else:
            latency = int(summary[-1])
            worst = latency if worst is None else max(worst, latency)
            figure = f"worst {latency} cycles"
        print(f"  {name:28s} {figure:40s} {bench}, exit {status}")

    if failed:
        print(f"latency: FAIL in {len(failed)} of {len(logs)} runs: {' '.join(failed)}")
        return 1
    print(f"latency: PASS, worst equalizer latency {worst} cycles over {len(logs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
