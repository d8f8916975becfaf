import re
import sys

# cells of a yosys stat report, buffers and tie cells aside
total = buffers = ties = flops = gates = macros = 0
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+\S+\s+(\S+)$", line)
    if not match:
        continue
    count, cell = int(match.group(1)), match.group(2)
    if cell in ("wires", "ports", "cells", "memories", "processes"):
        continue
    total += count
    if cell.startswith(("BUF", "HB")):
        buffers += count
    elif cell.startswith("TIE"):
        ties += count
    elif cell.startswith(("DFF", "SDF", "ASYNC")):
        flops += count
    elif cell.startswith("ICG"):
        gates += count
    elif not cell.endswith(("_R", "_L", "_SL")):
        macros += count
print(f"cells {total - buffers - ties} (of {total}; {buffers} buffers and {ties} tie cells aside), "
      f"flops {flops}, clock gates {gates}, macros and partitions {macros}")
