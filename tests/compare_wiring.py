import re
import sys
from collections import Counter

USAGE = "compare_wiring.py BASE.def ECO.def [EXPECTED_NETS.txt]"


# DEF READING
# Each net maps to its connections and to its wiring, a multiset of path elements (one per ROUTED or NEW), so
# that the same wires written in another order still compare equal.
def read_nets(path):
    nets = {}
    special = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    sys.exit(f"compare_wiring: unterminated net in {section} of {path}")
                section = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                name, connections, wiring = parse_net(" ".join(statement), path)
                target = nets if section == "NETS" else special
                if name in target:
                    sys.exit(f"compare_wiring: net {name} twice in {path}")
                target[name] = (connections, wiring)
                statement = []
    if not nets:
        sys.exit(f"compare_wiring: no NETS section in {path}")
    return nets, special


def parse_net(text, path):
    match = re.match(r"-\s+(\S+)\s*(.*);$", text)
    if not match:
        sys.exit(f"compare_wiring: cannot parse net statement in {path}: {text[:80]}")
    name, body = match.groups()
    head, _, rest = body.partition("+")
    connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    wiring = Counter()
    for part in re.split(r"\+\s*", rest):
        keyword, _, value = part.strip().partition(" ")
        if keyword not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            continue
        for element in re.split(r"\bNEW\b", value):
            element = " ".join(element.split())
            if element:
                wiring[(keyword, element)] += 1
    return name, connections, wiring


# COMPARISON
def compare(base, eco):
    changed_wiring = sorted(name for name in base.keys() & eco.keys() if base[name][1] != eco[name][1])
    changed_connections = sorted(name for name in base.keys() & eco.keys() if base[name][0] != eco[name][0])
    added = sorted(eco.keys() - base.keys())
    removed = sorted(base.keys() - eco.keys())
    return changed_wiring, changed_connections, added, removed


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(USAGE)
    base_nets, base_special = read_nets(sys.argv[1])
    eco_nets, eco_special = read_nets(sys.argv[2])

    wiring, connections, added, removed = compare(base_nets, eco_nets)
    special_wiring, special_connections, special_added, special_removed = compare(base_special, eco_special)

    print(f"nets in base {len(base_nets)}, in ECO {len(eco_nets)}")
    print(f"nets with changed wiring: {len(wiring)}")
    print(f"nets with changed connections: {len(connections)}")
    print(f"nets added: {len(added)}, removed: {len(removed)}")
    print(f"special nets with changed wiring: {len(special_wiring)}, changed connections: "
          f"{len(special_connections)}, added: {len(special_added)}, removed: {len(special_removed)}")
    for name in wiring:
        print(f"wiring {name}")
    for name in connections:
        print(f"connections {name}")
    for name in added:
        print(f"added {name}")
    for name in removed:
        print(f"removed {name}")

    # Expected list: every net whose wiring or connections changed must be on it, and nothing else may change.
    if len(sys.argv) == 4:
        expected = {line.strip() for line in open(sys.argv[3]) if line.strip()}
        unexpected = sorted((set(wiring) | set(connections) | set(added)) - expected)
        failures = [f"unexpected change on net {name}" for name in unexpected]
        failures += [f"net {name} removed" for name in removed]
        if special_wiring or special_connections or special_added or special_removed:
            failures.append("special nets changed")
        for failure in failures:
            print(f"FAIL {failure}")
        if failures:
            sys.exit(1)
        print(f"PASS only the {len(expected)} expected nets may differ")


if __name__ == "__main__":
    main()
