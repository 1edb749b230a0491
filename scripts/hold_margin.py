#!/usr/bin/env python3
"""Measure how much hold slack the endpoints that hold repair touched lose from
the clock tree stage (wires estimated from placement) to the routed database
(parasitics extracted), by endpoint class, at SS and FF.

One OpenROAD session per point and corner runs scripts/hold_margin.tcl; this
script joins their tables and writes the distributions. It fails when a
session fails, prints no RESULT line, or leaves a line it can't read.
"""

import argparse
import gzip
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CLASSES = ("scan_group", "scan_across", "functional", "memory", "port")
PERCENTILES = (50, 90, 95, 99, 99.9)


def run_session(point, corner, odb, args):
    out = os.path.join(args.out_dir, f"{point}_{corner}.tsv")
    log = os.path.join(args.out_dir, f"{point}_{corner}.log")
    env = dict(os.environ, HOLD_POINT=point, TIMING_CORNER=corner, TIMING_ODB=odb,
               TIMING_SDC=args.sdc, HOLD_OUT=out)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               os.path.join(SCRIPTS, "hold_margin.tcl")]
    try:
        session = subprocess.run(command, env=env, capture_output=True, text=True,
                                 timeout=args.timeout, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"{point} {corner}: {error}"
    with open(log, "w", encoding="utf-8") as stream:
        stream.write(session.stdout + session.stderr)
    if session.returncode != 0 or f"RESULT {point} {corner} written" not in session.stdout:
        return f"{point} {corner}: exit {session.returncode}, see {log}"
    return None


def read_table(path):
    summary, endpoints, removed = {}, {}, {}
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words and words[0] == "summary" and len(words) >= 3:
                summary[words[1]] = " ".join(words[2:])
            elif words and words[0] == "endpoint" and len(words) == 7:
                endpoints[words[3]] = (words[4], float(words[5]), int(words[6]))
            elif words and words[0] == "removed" and len(words) == 5:
                removed[words[3]] = float(words[4])
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.rstrip()}")
    for key in ("hold_buffers", "endpoints", "hold_buffer_area"):
        if key not in summary:
            raise ValueError(f"{path}: no summary {key}")
    if len(endpoints) != int(summary["endpoints"]):
        raise ValueError(f"{path}: {len(endpoints)} endpoint lines, summary says {summary['endpoints']}")
    return summary, endpoints, removed


def percentile(values, share):
    """Nearest-rank percentile of a sorted list."""
    rank = max(1, math.ceil(share / 100.0 * len(values)))
    return values[rank - 1]


def distribution(values):
    values = sorted(values)
    if not values:
        return "0 endpoints"
    cells = [f"n {len(values)}", f"min {values[0]:+.1f}"]
    cells += [f"p{share:g} {percentile(values, share):+.1f}" for share in PERCENTILES]
    cells.append(f"max {values[-1]:+.1f}")
    return ", ".join(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cts-odb", required=True, help="database after the clock tree stage (4_cts.odb)")
    parser.add_argument("--routed-odb", required=True, help="routed database (6_final.odb)")
    parser.add_argument("--sdc", default="constraints/flow.sdc")
    parser.add_argument("--corners", nargs="+", default=["FF", "SS"], choices=["SS", "FF"])
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="read the tables already in --out-dir")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    jobs = [(point, corner, odb) for corner in args.corners
            for point, odb in (("cts", args.cts_odb), ("routed", args.routed_odb))]
    if not args.reuse:
        with ThreadPoolExecutor(len(jobs)) as pool:
            failures = [f for f in pool.map(lambda job: run_session(*job, args), jobs) if f]
        if failures:
            for failure in failures:
                print("FAIL", failure)
            return 1

    tables = {}
    for point, corner, _ in jobs:
        tables[point, corner] = read_table(os.path.join(args.out_dir, f"{point}_{corner}.tsv"))

    lines = []
    say = lines.append
    for corner in args.corners:
        cts_summary, cts, cts_removed = tables["cts", corner]
        routed_summary, routed, _ = tables["routed", corner]
        say(f"corner {corner}")
        say(f"  cts: {cts_summary['hold_buffers']} hold buffers, {cts_summary['hold_buffer_area']} um2, "
            f"{cts_summary['endpoints']} endpoints behind them ({cts_summary['parasitics']})")
        say(f"  routed: {routed_summary['hold_buffers']} hold buffers, {routed_summary['hold_buffer_area']} um2, "
            f"{routed_summary['endpoints']} endpoints behind them ({routed_summary['parasitics']})")
        names = sorted(set(cts) | set(routed))
        both = [name for name in names if name in cts and name in routed]
        say(f"  endpoints in either: {len(names)}, in both: {len(both)}")
        for klass in CLASSES:
            members = [name for name in both if cts[name][0] == klass]
            mismatched = [name for name in members if routed[name][0] != klass]
            # Global routing repairs hold again: an endpoint that gained buffers
            # there would hide part of its loss, so the loss is taken only where
            # the chain in front of the endpoint is as long at both points.
            same = [name for name in members if routed[name][2] == cts[name][2]]
            loss = [cts[name][1] - routed[name][1] for name in same]
            say(f"  {klass}: {len(members)} endpoints ({len(mismatched)} of another class at routing, "
                f"{len(members) - len(same)} with another number of hold buffers at routing, left out of the loss)")
            say(f"    slack at cts, buffers in: {distribution([cts[name][1] for name in members])}")
            say(f"    slack routed, buffers in: {distribution([routed[name][1] for name in members])}")
            say(f"    loss cts to routed:       {distribution(loss)}")
            removed = [cts_removed[name] for name in members if name in cts_removed]
            say(f"    slack at cts, no buffer:  {distribution(removed)}")
            derived = [cts_removed[name] - (cts[name][1] - routed[name][1]) for name in same
                       if name in cts_removed]
            say(f"    routed, no buffer (cts without buffer less the loss): {distribution(derived)}")
            if loss:
                for share in PERCENTILES[1:]:
                    margin = percentile(sorted(loss), share)
                    need = sum(1 for value in removed if value < margin)
                    say(f"    margin at p{share:g} of the loss, {margin:+.1f} ps: "
                        f"{need} of {len(removed)} endpoints below it with no buffer")
        below = [name for name in both if routed[name][1] < 0]
        say(f"  routed hold misses among them: {len(below)}")
    # One line per endpoint, every point and corner side by side.
    columns = [(point, corner) for corner in args.corners for point in ("cts", "routed", "removed")]
    names = sorted(set().union(*(set(tables[point, corner][1]) for point, corner, _ in jobs)))
    with gzip.open(os.path.join(args.out_dir, "endpoints.tsv.gz"), "wt", encoding="utf-8") as stream:
        stream.write("# written by scripts/hold_margin.py: hold slack in ps of each endpoint behind a hold buffer;\n"
                     "# cts = clock tree stage, estimated; routed = routed, extracted; removed = clock tree stage\n"
                     "# with every hold buffer removed; class and buffers from the clock tree stage where it has\n"
                     "# the endpoint; '-' where a point lacks it\n")
        stream.write("\t".join(["endpoint", "class", "buffers"] + [f"{p}_{c}" for p, c in columns]) + "\n")
        for name in names:
            first = tables["cts", args.corners[0]][1].get(name) or tables["routed", args.corners[0]][1].get(name)
            cells = [name, first[0], str(first[2])]
            for point, corner in columns:
                if point == "removed":
                    value = tables["cts", corner][2].get(name)
                else:
                    entry = tables[point, corner][1].get(name)
                    value = entry[1] if entry else None
                cells.append("-" if value is None else f"{value:.2f}")
            stream.write("\t".join(cells) + "\n")

    report = "\n".join(lines)
    with open(os.path.join(args.out_dir, "hold_margin.txt"), "w", encoding="utf-8") as stream:
        stream.write("# written by scripts/hold_margin.py\n" + report + "\n")
    print(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
