"""Writes the design file of the patched copy: the frozen top's sources and
bench with every path moved into the copy, and the interrupt run added."""
import json
import sys

copy = sys.argv[1]
with open("designs/pcc_top.json") as handle:
    design = json.load(handle)

design["files"] = [f"{copy}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["plusargs"].append("+test=irq")
json.dump(design, sys.stdout, indent=2)
print()
