"""Compare the pin plan of two abstracts of one macro whose outlines differ.

check_pin_plan.py REFERENCE.lef LEF

Each signal pin must stand in both, with the same direction, use and layer, on the same edge, and the pins of each
edge must come in the same order along it: west and east from the north, north and south from the west. The supply
pins must stand in both on the same layers. Sizes and offsets along an edge may differ. Prints one line for each
item, and exits 1 when any fails.
"""
import re
import sys


def sections(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"FAIL  no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"FAIL  no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    order = []
    for pin in re.finditer(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
        name, text = pin.group(1), pin.group(2)
        fields = {}
        for key in ("DIRECTION", "USE"):
            found = re.search(rf"^\s*{key}\s+(\S+)\s*;", text, re.M)
            fields[key] = found.group(1) if found else None
        layers = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M)))
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)]
        if not layers or not rects:
            raise SystemExit(f"FAIL  pin {name} without a layer or a shape in {path}")
        fields["layers"] = layers
        if fields["USE"] in ("POWER", "GROUND"):
            fields["edge"], fields["along"] = None, None
        else:
            x0, y0, x1, y1 = rects[0]
            tolerance = 0.001
            if x0 <= tolerance:
                fields["edge"], fields["along"] = "west", -(y0 + y1) / 2
            elif x1 >= width - tolerance:
                fields["edge"], fields["along"] = "east", -(y0 + y1) / 2
            elif y0 <= tolerance:
                fields["edge"], fields["along"] = "south", (x0 + x1) / 2
            elif y1 >= height - tolerance:
                fields["edge"], fields["along"] = "north", (x0 + x1) / 2
            else:
                raise SystemExit(f"FAIL  pin {name} on no edge of {path}")
        pins[name] = fields
        order.append(name)
    return {"name": macro.group(1), "size": (width, height), "pins": pins, "order": order}


reference = sections(sys.argv[1])
abstract = sections(sys.argv[2])
failures = 0


def item(label, equal, detail=""):
    global failures
    print(f"{'PASS' if equal else 'FAIL'}  {label}{detail}")
    failures += not equal


item("macro name", reference["name"] == abstract["name"], f" ({abstract['name']})")
print("      outline %.3f x %.3f um against %.3f x %.3f um" % (abstract["size"] + reference["size"]))
missing = sorted(set(reference["pins"]) - set(abstract["pins"]))
added = sorted(set(abstract["pins"]) - set(reference["pins"]))
item("same pins", not (missing or added),
     f" ({len(abstract['pins'])} pins; missing {missing[:3]}, added {added[:3]})")
common = [name for name in reference["order"] if name in abstract["pins"]]
for key, label in (("DIRECTION", "directions"), ("USE", "uses"), ("layers", "layers"), ("edge", "edges")):
    differ = [name for name in common if reference["pins"][name][key] != abstract["pins"][name][key]]
    item(f"same {label}", not differ,
         f" ({len(differ)} differ{': ' + ', '.join(differ[:3]) if differ else ''})")
for edge in ("west", "north", "east", "south"):
    def along(sections_):
        names = [name for name in common if sections_["pins"][name]["edge"] == edge]
        return sorted(names, key=lambda name: sections_["pins"][name]["along"])
    first, second = along(reference), along(abstract)
    swapped = [f"{a}/{b}" for a, b in zip(first, second) if a != b]
    item(f"pin order on the {edge} edge", first == second,
         f" ({len(second)} pins{'; first difference ' + swapped[0] if swapped else ''})")
sys.exit(1 if failures else 0)
