#!/usr/bin/env python3
"""Clock-tree cells on data nets of routed DEFs, each given as DEF:ALLOWED.

The kit's clock inverters (CKINVDC*) are meant for the clock tree only. A net counts as a clock
net where the DEF marks it USE CLOCK; an instance of such a cell with any other net on its
input or output is on a data net. A layout fails where the count differs from the number it is
allowed.
"""
import re
import sys

CLOCK_CELLS = re.compile(r"^CKINVDC")

failures = 0
for argument in sys.argv[1:]:
    path, allowed = argument.rsplit(":", 1)
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL {path}: {error}")
        failures += 1
        continue
    if "\nNETS" not in text or "COMPONENTS" not in text:
        print(f"FAIL {path}: no components or nets")
        failures += 1
        continue
    components = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text.split("COMPONENTS", 1)[1].split("END COMPONENTS")[0], re.M))
    clock_cells = {name for name, master in components.items() if CLOCK_CELLS.match(master)}
    nets = text.split("\nNETS", 1)[1].split("END NETS")[0]
    on_clock, on_data = set(), {}
    for net in re.split(r"\n\s*-\s+", nets)[1:]:
        name = net.split()[0]
        clock = re.search(r"\+\s+USE\s+CLOCK", net) is not None
        for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", net.split("+")[0]):
            if instance in clock_cells:
                if clock:
                    on_clock.add(instance)
                else:
                    on_data.setdefault(instance, []).append(name)
    masters = sorted({components[name] for name in on_data})
    verdict = "ok  " if len(on_data) == int(allowed) else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} {path}: {len(clock_cells)} clock inverters, {len(on_data)} on data nets, {allowed} allowed"
          + (f" ({', '.join(masters)})" if masters else ""))
    for instance in sorted(on_data):
        print(f"  {instance} {components[instance]} {' '.join(sorted(on_data[instance]))}")

sys.exit(1 if failures else 0)
