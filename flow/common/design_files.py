import glob
import json
import os
import sys

level = sys.argv[1]
files = []
path = f"designs/{level}.json"
if os.path.exists(path):
    with open(path) as handle:
        files = json.load(handle).get("files", [])

# until the design file lists them, every module in rtl/, package first
if not files:
    sources = sorted(glob.glob("rtl/*.sv"))
    packages = [name for name in sources if name.endswith("_pkg.sv")]
    files = packages + [name for name in sources if name not in packages]

print(" ".join(files))
