#!/usr/bin/env python3
"""Hold the workload's report latency to ceil(8 / lanes) x 1024 + 350 cycles."""

import argparse
import math
import re
import sys

FIGURE = re.compile(r"^\s*FIGURE\s+(\S+)\s+(\S+)\s*$")
SUBCARRIERS = 8
CYCLES_PER_ROUND = 1024
OVERHEAD = 350


def read_figures(path):
    figures = {}
    with open(path, encoding="utf-8", errors="replace") as log:
        for number, line in enumerate(log, 1):
            if line.split()[:1] != ["FIGURE"]:
                continue
            match = FIGURE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed FIGURE line: {line.rstrip()}")
            name, text = match.groups()
            try:
                value = int(text)
            except ValueError:
                raise ValueError(f"{path}:{number}: {name} is not an integer: {text}") from None
            figures.setdefault(name, []).append(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the bench's workload run")
    args = parser.parse_args()

    try:
        figures = read_figures(args.log)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    for name in ("report_cycles", "lanes"):
        if name not in figures:
            print(f"FAIL: {args.log} has no FIGURE {name}")
            return 1

    # A log with several bursts reports each; the worst one counts.
    lanes = set(figures["lanes"])
    if len(lanes) != 1:
        print(f"FAIL: conflicting lane counts {sorted(lanes)}")
        return 1
    lanes = lanes.pop()
    if lanes < 1 or lanes > SUBCARRIERS:
        print(f"FAIL: lane count {lanes} is outside 1 to {SUBCARRIERS}")
        return 1
    cycles = max(figures["report_cycles"])

    bound = math.ceil(SUBCARRIERS / lanes) * CYCLES_PER_ROUND + OVERHEAD
    verdict = "PASS" if cycles <= bound else "FAIL"
    print(f"lanes {lanes}")
    print(f"report_cycles {cycles}")
    print(f"bound {bound}")
    print(f"margin {bound - cycles}")
    print(verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
