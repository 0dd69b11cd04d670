#!/usr/bin/env python3
"""Writes the speed grade's design description from design.json: the same RTL, bench and macros,
with the core clock's period and target, the flow's settings and its constraints replaced.

    speed_grade_design.py OUT            write OUT
    speed_grade_design.py --check OUT    fail if OUT differs from what would be written
"""
import json
import sys

PERIOD_NS = 1.0
FLOW = {"config": "flow/wfu_1g.mk", "sdc": ["constraints/wfu_1g_func.sdc"]}


def build(source):
    design = json.loads(source)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        raise SystemExit("design.json has no single core_clk entry")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    design["flow"] = FLOW
    return json.dumps(design, indent=2) + "\n"


def main(argv):
    check = argv[1:2] == ["--check"]
    out = argv[-1]
    text = build(open("design.json").read())
    if check:
        try:
            current = open(out).read()
        except OSError:
            current = None
        if current != text:
            print(f"FAIL {out} differs from design.json with the speed grade's clock and flow; "
                  f"run scripts/speed_grade_design.py {out}")
            return 1
        print(f"PASS {out} follows design.json")
        return 0
    open(out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
