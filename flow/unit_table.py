#!/usr/bin/env python3
import json
import re
import sys

MACRO = re.compile(r"^fakeram")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")


def load(path):
    text = open(path).read()
    return json.loads(text[text.index("{"):])


def leaf_counts(module):
    cells = flops = gates = macros = 0
    for cell_type, count in module["num_cells_by_type"].items():
        if cell_type.startswith("$") or "$" in cell_type:
            continue
        if MACRO.match(cell_type):
            macros += count
        else:
            cells += count
            flops += count if FLOP.match(cell_type) else 0
            gates += count if GATE.match(cell_type) else 0
    return cells, flops, gates, macros


def main():
    stat = load(sys.argv[1])
    top = sys.argv[2]
    modules = {name.lstrip("\\"): data for name, data in stat["modules"].items()}

    rows = []
    unit_area = 0.0
    for name, data in sorted(modules.items()):
        if name == top:
            continue
        instance = name.split(f"${top}.", 1)[1] if f"${top}." in name else name
        kind = name.split("$", 1)[0]
        cells, flops, gates, macros = leaf_counts(data)
        rows.append((instance, kind, cells, flops, gates, macros, data["area"]))
        unit_area += data["area"]

    cells, flops, gates, macros = leaf_counts(modules[top])
    top_area = stat["design"]["area"] - unit_area
    rows.append(("(top level)", top, cells, flops, gates, macros, top_area))

    kinds = {}
    for instance, kind, cells, flops, gates, macros, area in rows:
        entry = kinds.setdefault(kind, [0, 0, 0, 0, 0, 0.0])
        for index, value in enumerate((1, cells, flops, gates, macros, area)):
            entry[index] += value

    header = ("unit", "module", "cells", "flops", "clock gates", "macros", "area (um2)")
    print("Cells by instance")
    print()
    print_table(header, [(r[0], r[1], r[2], r[3], r[4], r[5], f"{r[6]:.1f}") for r in rows])
    print()
    print("Cells by module")
    print()
    total = [0, 0, 0, 0, 0.0]
    kind_rows = []
    for kind, (count, cells, flops, gates, macros, area) in sorted(kinds.items()):
        kind_rows.append((kind, count, cells, flops, gates, macros, f"{area:.1f}"))
        for index, value in enumerate((cells, flops, gates, macros, area)):
            total[index] += value
    kind_rows.append(("total", "", total[0], total[1], total[2], total[3], f"{total[4]:.1f}"))
    print_table(("module", "instances", "cells", "flops", "clock gates", "macros", "area (um2)"),
                kind_rows)


def print_table(header, rows):
    table = [tuple(str(value) for value in row) for row in [header] + list(rows)]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(value.ljust(width) for value, width in zip(table[0], widths)))
    print(rule)
    for row in table[1:]:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
