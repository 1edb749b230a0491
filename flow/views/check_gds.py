import filecmp
import os
import re
import sys

import klayout.db as db

stream, source, abstract = sys.argv[1:4]
problems = []

for path in (stream, source, abstract):
    if not os.path.isfile(path):
        print(f"FAIL {stream}: no file {path}")
        sys.exit(1)

if not filecmp.cmp(stream, source, shallow=False):
    problems.append(f"differs from {source}")

layout = db.Layout()
layout.read(stream)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["crimper_bpp"]:
    problems.append(f"top cells are {tops}, not crimper_bpp alone")

# The outline must match the abstract's SIZE.
with open(abstract, encoding="utf-8") as lef:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
if size is None:
    problems.append(f"{abstract} has no SIZE")
elif tops:
    box = layout.cell(tops[0]).dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        problems.append(f"outline {box.width():.3f} x {box.height():.3f} um, the abstract has {width} x {height}")

for problem in problems:
    print(f"FAIL {stream}: {problem}")
if problems:
    sys.exit(1)
print(f"PASS {stream}: top cell crimper_bpp, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, equal to {source}")
