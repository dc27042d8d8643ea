#!/usr/bin/env python3
"""Hold the dump of an activity run to the window that the run printed (WINDOW FROM TO, in ns)."""

import argparse
import os
import re
import sys
from decimal import Decimal
from fractions import Fraction

WINDOW = re.compile(r"^WINDOW (\d+(?:\.\d+)?) (\d+(?:\.\d+)?)\s*$", re.M)
TIMESCALE = re.compile(rb"\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end")
EXPONENTS = {b"s": 9, b"ms": 6, b"us": 3, b"ns": 0, b"ps": -3, b"fs": -6}
DEFINITIONS = re.compile(rb"\$enddefinitions\s+\$end[^\n]*\n")
STAMP = re.compile(rb"^#(\d+)[ \t\r]*$", re.M)
MARK = re.compile(rb"^(?:#(\d+)[ \t\r]*$|\$dumpoff\b)", re.M)
CHUNK = 1 << 24


class WindowError(Exception):
    pass


def read_window(log):
    with open(log, errors="replace") as source:
        found = WINDOW.findall(source.read())
    if len(found) != 1:
        raise WindowError(f"{log} has {len(found)} WINDOW lines with a time, not one")
    start, end = (Fraction(value) for value in found[0])
    if end <= start:
        raise WindowError(f"{log} gives an empty window")
    return start, end


def read_header(dump):
    """Time step in ns and the offset of the first line after the definitions."""
    text = b""
    while not (definitions := DEFINITIONS.search(text)):
        block = dump.read(CHUNK)
        if not block:
            raise WindowError("no $enddefinitions")
        text += block
    timescale = TIMESCALE.search(text, 0, definitions.start())
    if not timescale:
        raise WindowError("no $timescale in the header")
    step = int(timescale.group(1)) * Fraction(10) ** EXPONENTS[timescale.group(2)]
    return step, definitions.end()


def decimal(ns):
    return str(Decimal(ns.numerator) / Decimal(ns.denominator))


def first_stamp(dump, body):
    dump.seek(body)
    carry = b""
    while True:
        block = dump.read(CHUNK)
        text = carry + block
        lines = text.rfind(b"\n") + 1 if block else len(text)
        match = STAMP.search(text, 0, lines)
        if match:
            return int(match.group(1))
        if not block:
            raise WindowError("no time stamp")
        carry = text[lines:]


def last_stamp(dump, body):
    position = dump.seek(0, os.SEEK_END)
    carry = b""
    while position > body:
        size = min(CHUNK, position - body)
        position -= size
        dump.seek(position)
        text = dump.read(size) + carry
        start = 0 if position == body else text.find(b"\n") + 1
        if start == 0 and position > body:
            carry = text
            continue
        found = STAMP.findall(text, start)
        if found:
            return int(found[-1])
        carry = text[:start]
    raise WindowError("no time stamp")


def cut(path, end):
    """Drop everything after the window's end and make its end the last time stamp."""
    with open(path, "rb") as dump:
        step, body = read_header(dump)
        stop = end / step
        if stop.denominator != 1:
            raise WindowError(f"the window's end {decimal(end)} ns is not on the time step")
        dump.seek(body)
        offset = body
        carry = b""
        last = None
        cut_at = None
        while cut_at is None:
            block = dump.read(CHUNK)
            text = carry + block
            base = offset - len(carry)
            offset += len(block)
            lines = text.rfind(b"\n") + 1 if block else len(text)
            for match in MARK.finditer(text, 0, lines):
                if match.group(1) is None:
                    if last != stop:
                        raise WindowError("the dump is switched off inside the window")
                    cut_at = base + match.start()
                    break
                stamp = int(match.group(1))
                if stamp > stop:
                    cut_at = base + match.start()
                    break
                last = stamp
            carry = text[lines:]
            if not block:
                break
    if last is None:
        raise WindowError("no time stamp inside the window")
    if last < stop and cut_at is None:
        raise WindowError(f"the dump ends at {decimal(last * step)} ns, before the window's end")
    if cut_at is not None:
        os.truncate(path, cut_at)
    if last < stop:
        with open(path, "ab") as dump:
            dump.write(b"#%d\n" % stop)


def check(path, start, end):
    with open(path, "rb") as dump:
        step, body = read_header(dump)
        first = first_stamp(dump, body) * step
        last = last_stamp(dump, body) * step
    if first != start or last != end:
        raise WindowError(f"the dump spans {decimal(first)} to {decimal(last)} ns, "
                          f"not its run's window {decimal(start)} to {decimal(end)} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["cut", "check"])
    parser.add_argument("vcd")
    parser.add_argument("log", help="log of the run, with its WINDOW line")
    args = parser.parse_args()

    try:
        start, end = read_window(args.log)
        if args.action == "cut":
            cut(args.vcd, end)
        else:
            check(args.vcd, start, end)
    except (OSError, ValueError, WindowError) as error:
        print(f"idle_power: FAIL, {args.vcd}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
