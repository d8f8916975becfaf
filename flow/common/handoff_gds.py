import re
import sys

import pya

# design, gds and lef come from klayout's -rd options
with open(lef) as handle:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell(design)
failures = []
if tops != [design]:
    failures.append(f"top cells {tops}, not {design}")

box = top.dbbox() if top else pya.DBox()
# the SRAMs have no layout in the kit and stay empty cells
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
missing = [name for name in empty if not name.startswith("fakeram")]
used = {layout.cell(index).name for index in top.called_cells()} if top else set()
print(f"gds {design}: {layout.cells()} cells, {len(used)} below the top, {len(layout.layer_indexes())} layers, "
      f"extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, empty cells {empty}")
if missing:
    failures.append(f"empty cells {missing}")
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
    failures.append(f"extent differs from the abstract's {width} x {height} um")

for failure in failures:
    print(f"HANDOFF FAIL {design} gds: {failure}")
if failures:
    sys.exit(1)
print(f"HANDOFF PASS {design} gds")
