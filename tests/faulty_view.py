import re
import sys

# Copies a Liberty view without the timing groups of one type on one pin: faulty_view.py IN OUT PIN TYPE.
source, target, pin, timing_type = sys.argv[1:5]
lines = open(source).read().split("\n")

kept = []
removed = 0
depth = 0
pin_depth = None
group = None
for line in lines:
    opening = line.count("{")
    closing = line.count("}")
    if pin_depth is None and re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
        pin_depth = depth
    if pin_depth is not None and group is None and depth == pin_depth + 1 and re.match(r"\s*timing\(\)\s*\{", line):
        group = [line]
    elif group is not None:
        group.append(line)
    else:
        kept.append(line)
    depth += opening - closing
    if group is not None and depth == pin_depth + 1:
        if any(re.match(rf"\s*timing_type\s*:\s*{timing_type}\s*;", entry) for entry in group):
            removed += 1
        else:
            kept.extend(group)
        group = None
    if pin_depth is not None and depth == pin_depth:
        pin_depth = None

if not removed:
    sys.exit(f"faulty_view: no {timing_type} arc on {pin} in {source}")
open(target, "w").write("\n".join(kept))
print(f"faulty_view: {removed} {timing_type} arcs taken off {pin}")
