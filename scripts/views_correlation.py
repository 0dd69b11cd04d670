#!/usr/bin/env python3
"""Port-group slacks of the routed block against those of its timing view in a parent netlist.

Each run folder (LEVEL/correlation/MODE_CORNER) holds block.txt and view.txt, one line a row:
name, worst setup slack and worst hold slack in ps. Rows named ideal:PORT hold the setup checks
that the view takes from its ideal-clock model, with no hold figure.
"""
import argparse
import os
import sys

GROUPS = ["ingest", "ing_ready", "correction", "ahb", "irq", "scan", "reset"]


def number(text, path, number_, line):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}:{number_} has no slack: {line.strip()}")


def read(path, ideal_rows):
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    slacks = {}
    for index, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in GROUPS + ideal_rows:
            raise ValueError(f"{path}:{index} not understood: {line.strip()}")
        setup, hold = (number(field, path, index, line) for field in fields[1:])
        # a port group always has both figures; a spliced check has setup only, and none in a mode
        # that holds its port constant
        if fields[0] in GROUPS and (setup is None or hold is None):
            raise ValueError(f"{path}:{index} group {fields[0]} has no slack: {line.strip()}")
        if fields[0] in ideal_rows and hold is not None:
            raise ValueError(f"{path}:{index} spliced check with a hold figure: {line.strip()}")
        slacks[fields[0]] = [setup, hold]
    missing = [row for row in GROUPS + ideal_rows if row not in slacks]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return slacks


def show(value):
    return "none" if value is None else f"{value:.2f}"


parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True,
                    help="ps by which a check that the model writes may read tighter in the view")
parser.add_argument("--ideal-tolerance", type=float, required=True,
                    help="ps by which a spliced ideal-clock check may read tighter in the view")
parser.add_argument("--looser", type=float, required=True,
                    help="ps by which any figure may read looser in the view")
parser.add_argument("--ideal-checks", default="", help="PORT:CLOCK of the spliced checks, space separated")
parser.add_argument("runs", nargs="+")
arguments = parser.parse_args()
ideal_rows = [f"ideal:{pair.split(':')[0]}" for pair in arguments.ideal_checks.split()]

failures = 0
print(f"{'level':8} {'mode':5} {'corner':7} {'row':16} {'setup block':>11} {'view':>8} {'diff':>6}"
      f" {'hold block':>10} {'view':>8} {'diff':>6}")
for run in arguments.runs:
    level = os.path.basename(os.path.dirname(os.path.dirname(run.rstrip("/"))))
    mode, corner = os.path.basename(run.rstrip("/")).split("_")
    try:
        block = read(os.path.join(run, "block.txt"), ideal_rows)
        view = read(os.path.join(run, "view.txt"), ideal_rows)
    except ValueError as error:
        print(f"FAIL {level} {mode} {corner}: {error}")
        failures += 1
        continue
    for row in GROUPS + ideal_rows:
        tighter = arguments.ideal_tolerance if row in ideal_rows else arguments.tolerance
        bad = []
        differences = []
        for side, name in enumerate(("setup", "hold")):
            pair = (block[row][side], view[row][side])
            if pair == (None, None):
                differences.append(None)
                continue
            if None in pair:
                differences.append(None)
                bad.append(f"{name} timed on one side only")
                continue
            difference = pair[1] - pair[0]
            differences.append(difference)
            if difference < -tighter:
                bad.append(f"{name} {-difference:.2f} ps tighter")
            elif difference > arguments.looser:
                bad.append(f"{name} {difference:.2f} ps looser")
        print(f"{level:8} {mode:5} {corner:7} {row:16} {show(block[row][0]):>11} {show(view[row][0]):>8}"
              f" {'' if differences[0] is None else f'{differences[0]:+.2f}':>6}"
              f" {show(block[row][1]):>10} {show(view[row][1]):>8}"
              f" {'' if differences[1] is None else f'{differences[1]:+.2f}':>6}"
              + (f"  FAIL {' and '.join(bad)}" if bad else ""))
        failures += bool(bad)

limits = (f"{arguments.tolerance} ps tighter ({arguments.ideal_tolerance} ps for a spliced check)"
          f" or {arguments.looser} ps looser")
if failures:
    print(f"FAIL views correlation: {failures} rows or runs beyond {limits}, or not timed")
    sys.exit(1)
print(f"PASS views correlation: every row within {limits} in {len(arguments.runs)} runs")
