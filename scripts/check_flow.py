#!/usr/bin/env python3
"""CI checks of the placed block, one openroad run for each mode's SDC."""
import concurrent.futures
import os
import re
import subprocess
import sys

NAMES_NOTHING = re.compile(r"\[WARNING STA-\d+\] .*(not found|no valid objects|matches nothing)")
ERROR = re.compile(r"\[ERROR |^Error: ")
UNCONSTRAINED = re.compile(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.")


def run_mode(openroad, tcl, placed, sdc, parts):
    env = dict(os.environ, DEF=placed, SDC=sdc, PARTS=parts)
    try:
        run = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", tcl], env=env,
                             capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return {}, ["timed out after 1800 s"]
    sections = {}
    part = "run"
    for line in (run.stdout + run.stderr).splitlines():
        if line.startswith("== "):
            part = line.split()[1]
            sections.setdefault(part, [])
        else:
            sections.setdefault(part, []).append(line)
    problems = [line for line in sections.get("run", []) if ERROR.search(line)]
    if "end" not in sections:
        problems.append(f"the check stopped before its end (exit {run.returncode})")
    elif run.returncode:
        problems.append(f"openroad exited with {run.returncode}")
    return sections, problems


def judge_setup(lines):
    failures, notes = [], []
    listing = False
    for line in lines:
        if UNCONSTRAINED.match(line):
            listing = True
            continue
        if listing and line.startswith("  "):
            failures.append(f"unconstrained endpoint {line.strip()}")
            continue
        listing = False
        if line.startswith("Warning:"):
            failures.append(line)
        elif line.startswith("note: "):
            notes.append(line[6:])
    return failures, notes


def judge(sections, problems):
    results = {}
    for part in ("sdc", "setup", "macros", "supply"):
        if part not in sections:
            continue
        lines = sections[part]
        notes = []
        if part == "sdc":
            failures = [line for line in lines if NAMES_NOTHING.search(line) or ERROR.search(line)]
        elif part == "setup":
            failures, notes = judge_setup(lines)
        else:
            failures = [line for line in lines if line.startswith("FAIL ") or ERROR.search(line)]
        results[part] = (failures, notes)
    results["run"] = (problems, [])
    return results


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_flow.py PLACED.def SDC..")
    placed, sdcs = sys.argv[1], sys.argv[2:]
    openroad = os.environ.get("OPENROAD", "openroad")
    tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_flow.tcl")
    expected = {sdc: ["sdc", "setup"] + (["macros", "supply"] if index == 0 else [])
                for index, sdc in enumerate(sdcs)}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(sdcs)) as pool:
        runs = {sdc: pool.submit(run_mode, openroad, tcl, placed, sdc, "all" if index == 0 else "timing")
                for index, sdc in enumerate(sdcs)}
    passed = failed = 0
    for sdc in sdcs:
        sections, problems = runs[sdc].result()
        results = judge(sections, problems)
        name = os.path.basename(sdc)
        for part in expected[sdc] + ["run"]:
            failures, notes = results.get(part, ([f"part '{part}' is missing from the output"], []))
            if failures:
                failed += 1
                print(f"FAIL {name} {part}")
                for line in failures[:20]:
                    print(f"    {line}")
                if len(failures) > 20:
                    print(f"    .. {len(failures) - 20} more")
            elif part != "run":
                passed += 1
                print(f"pass {name} {part}")
            for note in notes:
                print(f"    note: {note}")
    print(f"flow check: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
