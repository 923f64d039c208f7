import re
import sys


def sections(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"FAIL  no MACRO in {path}")
    body = macro.group(2)
    result = {"name": macro.group(1)}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\b(.*?);", body, re.M)
        result[key] = " ".join(found.group(1).split()) if found else None
    result["pins"] = {}
    for pin in re.finditer(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
        result["pins"][pin.group(1)] = " ".join(pin.group(2).split())
    obstruction = re.search(r"^\s*OBS$(.*?)^\s*END$", body, re.M | re.S)
    result["OBS"] = " ".join(obstruction.group(1).split()) if obstruction else ""
    return result


base = sections(sys.argv[1])
revision = sections(sys.argv[2])
failures = 0


def item(label, equal, detail=""):
    global failures
    print(f"{'PASS' if equal else 'FAIL'}  {label}{detail}")
    failures += not equal


item("macro name", base["name"] == revision["name"], f" ({revision['name']})")
for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
    item(f"outline {key}", base[key] == revision[key], f" ({revision[key]})")
missing = sorted(set(base["pins"]) - set(revision["pins"]))
added = sorted(set(revision["pins"]) - set(base["pins"]))
changed = sorted(name for name in set(base["pins"]) & set(revision["pins"])
                 if base["pins"][name] != revision["pins"][name])
item("pins", not (missing or added or changed),
     f" ({len(revision['pins'])} pins; missing {missing[:3]}, added {added[:3]}, changed {changed[:3]})")
item("obstructions", base["OBS"] == revision["OBS"] and base["OBS"] != "",
     f" ({len(revision['OBS'])} characters)")
sys.exit(1 if failures else 0)
