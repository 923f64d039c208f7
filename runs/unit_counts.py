# Counts the cells of a flat synthesized netlist by unit, for the lane-count record. Registers keep their unit's
# instance name after flat synthesis, and every other cell is counted with the registers whose inputs it feeds.
# Run as: python3 runs/unit_counts.py build/synth/cpb.v
import collections
import re
import sys

UNITS = [
    (r"front\.input_stage\.", "input stage and window"),
    (r"front\.lane_rows\[\d+\]\.product\.", "product lanes"),
    (r"front\.lane_rows\[\d+\]\.", "gradient lanes"),
    (r"front\.(column_tree|accumulator)\.", "column trees and accumulator"),
    (r"front\.delay_buffer\.", "delay buffer"),
    (r"front\.", "lane control copies"),
    (r"solver\.", "solver"),
    (r"offset_broadcast\.", "offset broadcast"),
    (r"mask_generator\.mask_store\.", "mask store"),
    (r"mask_generator\.", "mask generator"),
    (r"blend\[\d+\]\.", "blend lanes"),
    (r"output_stage\.", "output stage"),
    (r"(register_port|registers|\w+_reset_sync)\.", "register port and resets"),
    (r"block_control\.", "block control"),
]
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rdata_out"}
STATE = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeregfile")


def unit(name):
    name = name.lstrip("\\")
    for pattern, label in UNITS:
        if re.match(pattern, name):
            return label
    return "column information lines"


text = open(sys.argv[1]).read()
cells = []
for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", text, re.S):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
    cells.append((master, name, pins))

driver = {}
for index, (master, name, pins) in enumerate(cells):
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = index

owner = {}
queue = collections.deque()
for index, (master, name, pins) in enumerate(cells):
    if master.startswith(STATE):
        owner[index] = unit(name)
        queue.append(index)
while queue:
    index = queue.popleft()
    for pin, net in cells[index][2].items():
        source = driver.get(net)
        if pin not in OUTPUTS and source is not None and source not in owner:
            owner[source] = owner[index]
            queue.append(source)

total = collections.Counter(owner.get(index, "driving outputs only") for index in range(len(cells)))
registers = collections.Counter(owner[index] for index, (master, _, _) in enumerate(cells)
                                if master.startswith(("DFF", "SDF")))
for label, count in sorted(total.items(), key=lambda item: -item[1]):
    print(f"{label:30s} {count:7d} {registers[label]:7d}")
print(f"{'total':30s} {len(cells):7d} {sum(registers.values()):7d}")
