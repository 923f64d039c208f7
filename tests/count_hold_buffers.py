#!/usr/bin/env python3
"""Count the hold buffers in a netlist of the layout, and where their chains end.

Usage: count_hold_buffers.py NETLIST MAXIMUM
       count_hold_buffers.py --bar NETLIST MAXIMUM

MAXIMUM is a count, or a share of the netlist's scan flops such as 11%, rounded down. With --bar the script
prints the count that MAXIMUM stands for and checks nothing.

The router names each buffer that hold repair puts in hold<N>. A chain is a run of hold buffers, each driving
the next; it ends at the pins that its last buffer drives. The script prints the count, the chains by the kind of
pin they end at, and a last line PASS or FAIL against MAXIMUM. It fails on a netlist that it cannot read in full:
a statement that it does not parse, a hold buffer that is not a buffer, or a netlist without flops.
"""

import re
import sys
from collections import Counter, defaultdict

HOLD_NAME = re.compile(r"^hold\d+$")
STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DECLARATION = ("input", "output", "inout", "wire", "module", "endmodule", "assign", "//")


def read_netlist(path):
    """Return (instances, output ports): instance name -> (cell, {pin: net})."""
    text = open(path).read()
    body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.sub(r"//[^\n]*", "", body)
    instances = {}
    outputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("output"):
            declared = statement[len("output"):].strip()
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", declared, re.S)
            names = [name for name in re.split(r"[\s,]+", bus.group(3) if bus else declared) if name]
            for name in names:
                if bus:
                    low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                    outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    outputs.add(name)
            continue
        if statement.startswith(DECLARATION):
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError("unparsed statement: " + " ".join(statement.split())[:120])
        cell, name, ports = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in CONNECTION.findall(ports):
            if net.startswith("{"):
                # a bus pin joined to a concatenation of nets, most significant bit first
                if not net.endswith("}"):
                    raise ValueError(f"unparsed bus connection {name}/{pin}")
                bits = [bit.strip().lstrip("\\").strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.lstrip("\\").strip()
        if ports.strip() and not pins:
            raise ValueError("unparsed connections of " + name)
        instances[name] = (cell, pins)
    return instances, outputs


def end_kind(cell, pin):
    if cell.startswith("SDFH") and pin == "SI":
        return "scan input"
    if cell.startswith(("SDFH", "DFF")) and pin == "D":
        return "flop data"
    if cell.startswith("fakeregfile"):
        return "macro input"
    if cell.startswith("ICG"):
        return "clock gate enable"
    if cell.startswith("DLL"):
        return "lockup latch"
    return "other cell input"


def main():
    arguments = sys.argv[1:]
    bar_only = arguments[:1] == ["--bar"]
    if bar_only:
        arguments = arguments[1:]
    if len(arguments) != 2 or not re.fullmatch(r"\d+(\.\d+)?%|\d+", arguments[1]):
        sys.exit(__doc__)
    path, maximum = arguments
    try:
        instances, outputs = read_netlist(path)
    except (OSError, ValueError) as error:
        print(f"FAIL  hold buffers: cannot read {path}: {error}")
        return 2

    flops = sum(1 for cell, _ in instances.values() if cell.startswith(("SDFH", "DFF")))
    if flops == 0:
        print(f"FAIL  hold buffers: {path} holds no flops, so it is no netlist of the layout")
        return 2

    if maximum.endswith("%"):
        scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDFH"))
        if scan_flops == 0:
            print(f"FAIL  hold buffers: {path} holds no scan flops to take {maximum} of")
            return 2
        share = maximum
        maximum = int(scan_flops * float(maximum[:-1]) / 100)
        print(f"bar {maximum}: {share} of {scan_flops} scan flops")
    else:
        maximum = int(maximum)
    if bar_only:
        print(maximum)
        return 0

    holds = {name: pins for name, (cell, pins) in instances.items() if HOLD_NAME.match(name)}
    for name in holds:
        cell = instances[name][0]
        if not (cell.startswith(("BUF", "HB")) and set(holds[name]) == {"A", "Y"}):
            print(f"FAIL  hold buffers: {name} is a {cell}, not a buffer")
            return 2

    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not (name in holds and pin == "Y"):
                loads[net].append((name, cell, pin))
    hold_outputs = {pins["Y"] for pins in holds.values()}

    # Each chain starts at a hold buffer whose input no hold buffer drives, and is followed to its ends.
    chains = Counter()
    ends = 0
    starts = [name for name, pins in holds.items() if pins["A"] not in hold_outputs]
    for start in starts:
        kinds = set()
        stack = [start]
        while stack:
            net = holds[stack.pop()]["Y"]
            if net in outputs:
                kinds.add("output port")
            for load, cell, pin in loads[net]:
                if load in holds and pin == "A":
                    stack.append(load)
                else:
                    kinds.add(end_kind(cell, pin))
                    ends += 1
        for kind in kinds or {"nothing"}:
            chains[kind] += 1

    print(f"netlist {path}: {len(instances)} instances, {flops} flops")
    print(f"hold buffers {len(holds)} in {len(starts)} chains")
    for kind, count in chains.most_common():
        print(f"  chains ending at {kind}: {count}")
    if len(holds) > maximum:
        print(f"FAIL  {len(holds)} hold buffers, more than {maximum}")
        return 1
    print(f"PASS  {len(holds)} hold buffers, at most {maximum}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
