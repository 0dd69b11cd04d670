#!/usr/bin/env python3
"""Compares the STIMULUS line of every bench run between the four-state simulator and Verilator.

usage: bench_compare.py DESIGN_JSON FOUR_STATE_DIR VERILATOR_DIR
"""

import json
import re
import sys
from pathlib import Path

FIELDS = {
    "test": r"\w+",
    "seed": r"-?\d+",
    "windows": r"\d+",
    "records": r"\d+",
    "core_edges": r"\d+",
    "fabric_edges": r"\d+",
    "digest": r"[0-9a-f]{16}",
}


def four_state_log(folder, plusargs):
    return folder / (re.sub(r"\W+", "_", plusargs.replace("+", " ").strip()) + ".log")


def verilator_log(folder, plusargs):
    return folder / ("run." + ",".join(word.lstrip("+") for word in plusargs.split()) + ".log")


def stimulus(log, newest_source):
    """The fields of the one STIMULUS line of a log, or the reason there are none."""
    if not log.is_file():
        return None, f"no log {log}"
    if log.stat().st_mtime < newest_source:
        return None, f"{log} is older than the bench sources"
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("STIMULUS")]
    if len(lines) != 1:
        return None, f"{len(lines)} STIMULUS lines in {log}"
    fields = dict(word.split("=", 1) for word in lines[0].split()[1:] if "=" in word)
    for key, pattern in FIELDS.items():
        if not re.fullmatch(pattern, fields.get(key, "")):
            return None, f"field {key} missing or malformed in {log}: {lines[0]}"
    if set(fields) != set(FIELDS):
        return None, f"unknown fields in {log}: {lines[0]}"
    return fields, None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    design = json.loads(Path(sys.argv[1]).read_text())
    four_state = Path(sys.argv[2])
    verilator = Path(sys.argv[3])

    bench = design["bench"]
    runs = bench["plusargs"]
    sources = [Path(name) for name in bench["files"]]
    for folder in bench.get("data") or []:
        sources += [path for path in Path(folder).rglob("*") if path.is_file()]
    newest_source = max(path.stat().st_mtime for path in sources)

    failures = 0
    if not runs:
        print("FAIL bench-compare: design.json lists no bench runs")
        sys.exit(1)
    print(f"{'run':24} {'windows':>8} {'records':>8} {'core edges':>10}  {'digest':16}  result")
    for plusargs in runs:
        seen = {}
        for name, log in (("four-state", four_state_log(four_state, plusargs)),
                          ("verilator", verilator_log(verilator, plusargs))):
            fields, reason = stimulus(log, newest_source)
            if reason:
                print(f"FAIL {plusargs}: {name}: {reason}")
                failures += 1
            seen[name] = fields
        if None in seen.values():
            continue
        first, second = seen["four-state"], seen["verilator"]
        differ = [key for key in FIELDS if first[key] != second[key]]
        result = "same" if not differ else "differ in " + ", ".join(differ)
        for name, fields in seen.items():
            print(f"{plusargs:24} {fields['windows']:>8} {fields['records']:>8} {fields['core_edges']:>10}  "
                  f"{fields['digest']}  {name}, {result}")
        if differ:
            print(f"FAIL {plusargs}: the two simulators {result}")
            failures += 1

    if failures:
        print(f"FAIL bench-compare: {failures} problems over {len(runs)} runs")
        sys.exit(1)
    print(f"PASS bench-compare: {len(runs)} runs draw the same stimulus in both simulators")


if __name__ == "__main__":
    main()
