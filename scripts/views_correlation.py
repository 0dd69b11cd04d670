#!/usr/bin/env python3
"""Port-group slacks of the routed block against those of its timing view in a parent netlist.

Each run folder (LEVEL/correlation/MODE_CORNER) holds block.txt and view.txt, one line a group:
name, worst setup slack and worst hold slack in ps.
"""
import argparse
import os
import sys

GROUPS = ["ingest", "ing_ready", "correction", "ahb", "irq", "scan", "reset"]


def read(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in GROUPS:
            raise ValueError(f"{path}:{number} not understood: {line.strip()}")
        try:
            slacks[fields[0]] = [float(fields[1]), float(fields[2])]
        except ValueError:
            raise ValueError(f"{path}:{number} group {fields[0]} has no slack: {line.strip()}")
    missing = [group for group in GROUPS if group not in slacks]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--reset-tolerance", type=float, required=True,
                    help="ps by which the reset group's setup may read tighter in the view")
parser.add_argument("runs", nargs="+")
arguments = parser.parse_args()

failures = 0
print(f"{'level':8} {'mode':5} {'corner':7} {'group':10} {'setup block':>11} {'view':>8} {'diff':>6}"
      f" {'hold block':>10} {'view':>8} {'diff':>6}")
for run in arguments.runs:
    level = os.path.basename(os.path.dirname(os.path.dirname(run.rstrip("/"))))
    mode, corner = os.path.basename(run.rstrip("/")).split("_")
    try:
        block = read(os.path.join(run, "block.txt"))
        view = read(os.path.join(run, "view.txt"))
    except ValueError as error:
        print(f"FAIL {level} {mode} {corner}: {error}")
        failures += 1
        continue
    for group in GROUPS:
        differences = [view[group][side] - block[group][side] for side in (0, 1)]
        bad = []
        for side, difference in zip(("setup", "hold"), differences):
            low = arguments.reset_tolerance if group == "reset" and side == "setup" else arguments.tolerance
            if difference < -low or difference > arguments.tolerance:
                bad.append(side)
        print(f"{level:8} {mode:5} {corner:7} {group:10} {block[group][0]:11.2f} {view[group][0]:8.2f}"
              f" {differences[0]:+6.2f} {block[group][1]:10.2f} {view[group][1]:8.2f} {differences[1]:+6.2f}"
              + (f"  FAIL {' and '.join(bad)}" if bad else ""))
        failures += bool(bad)

if failures:
    print(f"FAIL views correlation: {failures} groups or runs outside {arguments.tolerance} ps or not timed")
    sys.exit(1)
print(f"PASS views correlation: every group within {arguments.tolerance} ps in {len(arguments.runs)} runs")
