import json
import re
import sys
import tomllib

# Ports that have no timing arc in a view, with the reason. Unread inputs come from the sign-off configuration.
WITHOUT_ARCS = {
    "scan_mode": "held constant in every mode, so no path from it is timed",
}


def read_ports(netlist, top):
    text = open(netlist).read()
    module = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"check_views: no module {top} in {netlist}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(0), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        sys.exit(f"check_views: no ports found in {netlist}")
    return ports


# LIBERTY
# A group is (kind, arguments, attributes, children). Only what the check reads is kept.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group(kind):
        nonlocal position
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(value(tokens[position]))
            position += 1
        position += 1
        attributes = {}
        children = []
        if tokens[position] != "{":
            if tokens[position] == ";":
                position += 1
            return kind, arguments, attributes, children
        position += 1
        while tokens[position] != "}":
            word = tokens[position]
            following = tokens[position + 1]
            if following == ":":
                attributes[word] = value(tokens[position + 2])
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif following == "(":
                position += 1
                children.append(group(word))
            else:
                position += 1
        position += 1
        return kind, arguments, attributes, children

    while position < len(tokens) and tokens[position] != "library":
        position += 1
    if position + 1 >= len(tokens):
        sys.exit(f"check_views: no library group in {path}")
    position += 1
    return group("library")


def find_cell(library, name):
    for kind, arguments, attributes, children in library[3]:
        if kind == "cell" and arguments and arguments[0] == name:
            return children
    return None


def collect_pins(groups, pins):
    for kind, arguments, attributes, children in groups:
        if kind == "pin":
            arcs = [(timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"))
                    for timing in children if timing[0] == "timing"]
            for name in arguments:
                pins[name] = (attributes.get("direction", ""), attributes.get("clock", "") == "true", arcs)
        elif kind == "bus":
            collect_pins(children, pins)
    return pins


# CHECK
# Each grade's views form a library of their own, named PREFIX_ss and PREFIX_ff after the corner in the file name.
def check_library_name(path, library, prefix):
    corner = re.search(r"_(ss|ff|tt)\.lib$", path)
    if not corner:
        return [f"{path}: no corner in the file name"]
    expected = f"{prefix}_{corner.group(1)}"
    name = library[1][0] if library[1] else ""
    if name != expected:
        return [f"library named {name or 'nothing'}, not {expected}"]
    return []


def check_view(path, top, ports, exempt, prefix):
    library = parse_liberty(path)
    cell = find_cell(library, top)
    if cell is None:
        return [f"{path}: no cell {top}"], 0
    pins = collect_pins(cell, {})
    clocks = {name for name, (direction, is_clock, arcs) in pins.items() if is_clock}
    faults = check_library_name(path, library, prefix) if prefix else []
    judged = 0
    if not clocks:
        faults.append(f"{path}: no clock pin")
    for port, direction in sorted(ports.items()):
        if port not in pins:
            faults.append(f"{port}: no pin in the view")
            continue
        pin_direction, is_clock, arcs = pins[port]
        if pin_direction != direction:
            faults.append(f"{port}: {pin_direction or 'no'} direction in the view, {direction} in the netlist")
            continue
        if port in exempt:
            continue
        judged += 1
        types_by_clock = {}
        for related, timing_type in arcs:
            types_by_clock.setdefault(related, set()).add(timing_type)
        if is_clock:
            own = set().union(*[types_by_clock.get(related, set()) for related in ("", port)])
            for needed in ("max_clock_tree_path", "min_clock_tree_path"):
                if needed not in own:
                    faults.append(f"{port}: clock without a {needed} arc")
        elif direction == "input":
            checked = [clock for clock in sorted(clocks) if
                       any(t.startswith("setup_") for t in types_by_clock.get(clock, ())) and
                       any(t.startswith("hold_") for t in types_by_clock.get(clock, ()))]
            if not checked:
                found = ", ".join(f"{t} on {c}" for c, types in sorted(types_by_clock.items()) for t in sorted(types))
                faults.append(f"{port}: input without a setup and a hold arc against one clock ({found or 'no arc'})")
        else:
            launched = [clock for clock in sorted(clocks) if
                        types_by_clock.get(clock, set()) & {"rising_edge", "falling_edge"}]
            if not launched:
                found = ", ".join(f"{t} on {c}" for c, types in sorted(types_by_clock.items()) for t in sorted(types))
                faults.append(f"{port}: output without a clock-to-output arc ({found or 'no arc'})")
    return faults, judged


def main():
    arguments = sys.argv[1:]
    prefix = None
    if arguments[:1] == ["--library"]:
        prefix = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3:
        sys.exit("usage: check_views.py [--library PREFIX] SIGNOFF_CONFIG NETLIST VIEW.lib...")
    config = tomllib.load(open(arguments[0], "rb"))
    top = json.load(open(config["design"]))["top"]
    ports = read_ports(arguments[1], top)
    exempt = dict(WITHOUT_ARCS)
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            for name in entry.get("names", []):
                exempt[name] = entry.get("reason", "unread input")
    by_reason = {}
    for port, reason in exempt.items():
        if port in ports:
            by_reason.setdefault(reason, []).append(port)
    for reason, names in by_reason.items():
        listed = names[0] if len(names) == 1 else f"{len(names)} ports, {names[0]} to {names[-1]}"
        print(f"      no arcs expected for {listed}: {reason}")
    status = 0
    for view in arguments[2:]:
        faults, judged = check_view(view, top, ports, exempt, prefix)
        for fault in faults:
            print(f"  {view}: {fault}")
        if faults:
            print(f"FAIL  {view}: {len(faults)} of {len(ports)} ports without their arcs")
            status = 1
        else:
            named = f", library {prefix}_*" if prefix else ""
            print(f"PASS  {view}: {judged} ports with their arcs, {len(ports) - judged} without for the reasons above{named}")
    return status


if __name__ == "__main__":
    sys.exit(main())
