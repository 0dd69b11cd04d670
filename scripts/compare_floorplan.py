#!/usr/bin/env python3
"""Compares the floorplan of a layout with the base revision's: the die and core, the macros'
masters, places and orientations, the power grid's special nets, and every pin's layer, place and
shape. Prints a line for each part, and exits 1 if any differs.

    compare_floorplan.py BASE.def OTHER.def
"""
import re
import sys


def sections(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA .*?;", text, re.M)
    rows = re.findall(r"^ROW .*?;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    grid = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    for name, found in (("DIEAREA", die), ("COMPONENTS", components), ("PINS", pins), ("SPECIALNETS", grid)):
        if not found:
            raise SystemExit(f"FAIL {path} has no {name} section")
    macros = {}
    for entry in components.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-" and words[2].startswith("fakeram"):
            macros[words[1]] = " ".join(words[2:])
    pin_map = {}
    for entry in pins.group(1).split(";\n"):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            # the placement status (placed or fixed) is not part of the map
            pin_map[words[1]] = " ".join(w for w in words[2:] if w not in ("+", "PLACED", "FIXED"))
    return {
        "outline": [die.group(0)] + rows[:1] + rows[-1:] + [f"{len(rows)} rows"],
        "macros": macros,
        "grid": grid.group(1),
        "pins": pin_map,
    }


def main(base_path, other_path):
    base = sections(base_path)
    other = sections(other_path)
    failed = False
    for part in ("outline", "macros", "grid", "pins"):
        a, b = base[part], other[part]
        if part == "macros" and not a:
            print(f"FAIL {base_path} has no macros")
            failed = True
            continue
        if a == b:
            count = f" ({len(a)})" if isinstance(a, dict) else ""
            print(f"pass {part}{count} as in the base")
            continue
        failed = True
        if isinstance(a, dict):
            names = sorted(set(a) | set(b))
            changed = [n for n in names if a.get(n) != b.get(n)]
            print(f"FAIL {part}: {len(changed)} of {len(names)} differ from the base, first {changed[:3]}")
            for name in changed[:3]:
                print(f"     {name}: base {a.get(name)} | now {b.get(name)}")
        else:
            print(f"FAIL {part} differs from the base")
    print("floorplan comparison:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
