#!/usr/bin/env python3
# usage: eco_clock_slew.py BEFORE.txt AFTER.txt RECLOCKED_PATTERN... (lines: kind name slew_ps)
import fnmatch
import sys

LIMIT_PS = 60.0
WORSE_PS = 0.05


def read(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            kind, name, slew = line.split()
            pins[name] = (kind, float(slew))
    if not pins:
        raise SystemExit(f"FAIL: no clock pins in {path}")
    return pins


before = read(sys.argv[1])
after = read(sys.argv[2])
reclocked = sys.argv[3:]
failures = 0

print("clock gates, clock-pin slew at TT (ps)")
print(f"{'gate':40} {'before':>8} {'after':>8}")
for name in sorted(set(before) | set(after)):
    if (before.get(name) or after.get(name))[0] != "gate":
        continue
    old = f"{before[name][1]:.2f}" if name in before else "-"
    new = f"{after[name][1]:.2f}" if name in after else "-"
    print(f"{name:40} {old:>8} {new:>8}")

for label, pins in (("before", before), ("after", after)):
    registers = [slew for kind, slew in pins.values() if kind == "register"]
    over = sum(1 for slew in registers if slew > LIMIT_PS)
    print(f"registers {label}: {len(registers)} clock pins, worst {max(registers):.2f} ps, {over} over {LIMIT_PS:.0f} ps")

print("added or re-clocked clock pins")
for name, (kind, slew) in sorted(after.items()):
    if name in before and not any(fnmatch.fnmatchcase(name, pattern) for pattern in reclocked):
        continue
    verdict = "over" if slew > LIMIT_PS else "ok"
    failures += slew > LIMIT_PS
    print(f"  {kind} {name} {slew:.2f} ps {verdict}")

worse = [(after[name][1] - slew, name, slew, after[name][1]) for name, (kind, slew) in before.items()
         if name in after and not any(fnmatch.fnmatchcase(name, pattern) for pattern in reclocked)
         and after[name][1] > slew + WORSE_PS]
print(f"existing clock pins worse by more than {WORSE_PS} ps: {len(worse)}")
for delta, name, old, new in sorted(worse, reverse=True)[:40]:
    print(f"  {name} {old:.2f} -> {new:.2f} ps (+{delta:.2f})")
gone = sorted(set(before) - set(after))
if gone:
    print(f"FAIL: clock pins gone after the ECO: {' '.join(gone)}")
    failures += 1
failures += len(worse) > 0
print("clock pin slew " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
