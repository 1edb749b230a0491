#!/usr/bin/env python3
"""Run one of the project's timing reports at SS, TT and FF, one OpenROAD session for each corner."""

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
REPORTS = ("clock_report", "critical_slack")
RESULT = re.compile(r"^RESULT (SS|TT|FF) (PASS|FAIL)$")


def run_corner(report, corner, args):
    env = dict(os.environ, TIMING_ODB=args.odb, TIMING_CORNER=corner, TIMING_SDC=args.sdc,
               TIMING_SPEF=args.spef or "", TIMING_CLOCK=args.clock)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               os.path.join(SCRIPTS, f"{report}.tcl")]
    try:
        session = subprocess.run(command, env=env, capture_output=True, text=True,
                                 timeout=args.timeout, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"ERROR {error}", ""
    output = session.stdout + session.stderr
    verdicts = [match.group(2) for match in map(RESULT.match, output.splitlines()) if match
                and match.group(1) == corner]
    if session.returncode != 0 or len(verdicts) != 1:
        errors = [line for line in output.splitlines() if "ERROR" in line or "Error" in line]
        return f"ERROR exit {session.returncode}; {errors[-1] if errors else 'no RESULT line'}", output
    return verdicts[0], output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", choices=REPORTS)
    parser.add_argument("--odb", required=True, help="placed or routed database")
    parser.add_argument("--spef", help="parasitics of the routed database (one RC set serves every corner)")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--log-dir", help="folder for each session's whole log")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    args = parser.parse_args()

    if args.report == "clock_report" and not args.spef:
        print("FAIL: the clock report needs the routed database's parasitics (--spef)")
        return 1

    failed = False
    for corner in args.corners:
        verdict, output = run_corner(args.report, corner, args)
        if args.log_dir:
            os.makedirs(args.log_dir, exist_ok=True)
            with open(os.path.join(args.log_dir, f"{args.report}_{corner}.log"), "w", encoding="utf-8") as log:
                log.write(output)
        keep = [line for line in output.splitlines()
                if not re.match(r"^\[(INFO|WARNING) ", line) and not line.startswith(("OpenROAD ", "Features ",
                                                                                      "This program", "Components"))]
        print(f"== {args.report} {corner}")
        print("\n".join(keep))
        print(f"{args.report} {corner}: {verdict}")
        failed = failed or verdict != "PASS"
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
