import re
import sys

# the cluster's timing views are written for an ideal edge at every input,
# and their constraints are scalars. the slowest edge the top may present
# is stated on each input pin as max_transition, so that the top's slew
# repair holds its wires to it; the clock pin is left to the clock checks.
limit = sys.argv[1]
for path in sys.argv[2:]:
    with open(path) as handle:
        text = handle.read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"{path}: time unit is not 1ps")
    pattern = re.compile(r'(\n(\s*)pin\("(?!clk")[^"]+"\)\s*\{\s*\n\s*direction\s*:\s*input;)')
    text, count = pattern.subn(lambda match: f"{match.group(1)}\n{match.group(2)}  max_transition : {limit};", text)
    if count == 0:
        sys.exit(f"{path}: no input pin found")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{path}: max_transition {limit} ps on {count} input pins")
