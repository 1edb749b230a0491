#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or database, against the specification's cap of 25%."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

CAP_PCT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")

# Masters of every placed instance, one line each, with the master's LEF class.
ODB_DUMP = """
read_db {database}
set out [open {listing} w]
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  puts $out "[$master getName] [$master getType]"
}}
close $out
"""


def netlist_masters(path):
    modules = {}
    current = None
    with open(path, encoding="utf-8", errors="replace") as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), collections.Counter())
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                if current is None:
                    raise ValueError(f"instance outside a module: {line.strip()}")
                current[match.group(1)] += 1
    if not modules:
        raise ValueError(f"{path} holds no module")

    # Expand the hierarchy from the module that nobody instantiates.
    used = {child for counts in modules.values() for child in counts if child in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {tops}")

    def expand(name):
        flat = collections.Counter()
        for child, count in modules[name].items():
            if child in modules:
                for master, inner in expand(child).items():
                    flat[master] += count * inner
            else:
                flat[child] += count
        return flat

    return [(master, "CORE") for master, count in expand(tops[0]).items() for _ in range(count)]


def database_masters(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        listing = os.path.join(scratch, "masters.txt")
        with open(script, "w", encoding="utf-8") as out:
            out.write(ODB_DUMP.format(database=path, listing=listing))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, timeout=1800, check=False)
        if result.returncode != 0 or not os.path.exists(listing):
            raise RuntimeError(f"openroad could not read {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(listing, encoding="utf-8") as masters:
            return [tuple(line.split()) for line in masters if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="synthesized or final netlist (.v) or OpenROAD database (.odb)")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.design):
            raise FileNotFoundError(f"no such file: {args.design}")
        if args.design.endswith(".odb"):
            masters = database_masters(args.design)
        elif args.design.endswith((".v", ".v.gz")):
            masters = netlist_masters(args.design)
        else:
            raise ValueError(f"{args.design} is neither a .v netlist nor an .odb database")
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: {error}")
        return 1

    # Taps, fill and decap carry no logic and are left out, like the memories.
    flavours = collections.Counter()
    macros = collections.Counter()
    for master, kind in masters:
        if kind in ("BLOCK", "PAD", "RING", "COVER") or not master.endswith(("_R", "_L", "_SL", "_SRAM")):
            macros[master] += 1
            continue
        if kind != "CORE" or PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if not match:
            print(f"FAIL: cell {master} has no known threshold flavour")
            return 1
        flavours[FLAVOUR_NAMES[match.group(1)]] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL: no standard cells found in {args.design}")
        return 1
    for master, count in sorted(macros.items()):
        print(f"not counted {master} {count}")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{name} {flavours[name]} {100.0 * flavours[name] / total:.1f}%")
    share = 100.0 * flavours["SLVT"] / total
    print(f"cells {total}")
    print(f"slvt_pct {share:.2f} (cap {CAP_PCT:.0f})")
    verdict = "PASS" if share <= CAP_PCT else "FAIL"
    print(verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
