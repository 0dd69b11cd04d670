#!/usr/bin/env python3
"""Bound of the spliced ideal-clock setup checks of the timing views.

The view takes these checks from a model with ideal clocks, so a capturing register's setup time
is looked up at a clock slew of zero, where the block has the slew of its tree. The bound is the
largest growth of the flops' setup time from the largest clock-pin slew of the runs to zero, over
every data slew up to MAX_DATA_SLEW, at each corner.
"""
import argparse
import gzip
import os
import re
import sys

import numpy

FLOPS = ("SDFH", "DFFH")
MAX_DATA_SLEW = 80.0


def lookup(x, points, values):
    if x <= points[-1]:
        return float(numpy.interp(x, points, values))
    return values[-1] + (values[-1] - values[-2]) * (x - points[-1]) / (points[-1] - points[-2])


def growth(path, clock_slew):
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    templates = {match.group(1): match.group(2) for match in
                 re.finditer(r"lu_table_template\s*\((\w+)\)\s*\{(.*?)\}", text, re.S)}
    worst = (0.0, "no setup table")
    for cell in re.finditer(r"\n\s*cell\s*\((\w+)\)\s*\{", text):
        if not cell.group(1).startswith(FLOPS):
            continue
        end = text.find("\n  cell (", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        for pin in re.finditer(r"\n\s*pin\s*\((\w+)\)\s*\{", body):
            pin_end = body.find("\n    pin (", pin.end())
            pin_body = body[pin.end():pin_end if pin_end > 0 else len(body)]
            for timing in re.finditer(r"timing\s*\(\)\s*\{(.*?)\n      \}", pin_body, re.S):
                if "setup_rising" not in timing.group(1):
                    continue
                for kind in ("rise_constraint", "fall_constraint"):
                    table = re.search(kind + r"\s*\((\w+)\)\s*\{(.*?)\}", timing.group(1), re.S)
                    if not table:
                        continue
                    template = templates[table.group(1)]
                    axes = []
                    for index in ("index_1", "index_2"):
                        found = re.search(index + r'\s*\("([^"]+)"\)', table.group(2)) \
                            or re.search(index + r'\s*\("([^"]+)"\)', template)
                        axes.append([float(value) for value in found.group(1).split(",")])
                    rows = numpy.array([[float(value) for value in row.split(",")] for row in
                                        re.findall(r'"([^"]+)"', table.group(2).split("values")[1])])
                    if re.search(r"variable_1\s*:\s*(\w+)", template).group(1) != "related_pin_transition":
                        rows = rows.T
                        axes.reverse()
                    clock_axis, data_axis = axes
                    for column, data_slew in enumerate(data_axis):
                        if data_slew > MAX_DATA_SLEW:
                            continue
                        value = lookup(0.0, clock_axis, rows[:, column]) - lookup(clock_slew, clock_axis, rows[:, column])
                        if value > worst[0]:
                            worst = (value, f"{cell.group(1)}/{pin.group(1)} {kind.split('_')[0]}, data slew {data_slew:g} ps")
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("--bound", type=float, required=True, help="ps")
for corner in ("slow", "typical", "fast"):
    parser.add_argument(f"--{corner}", nargs="+", required=True, help=f"sequential Liberty at the {corner} corner")
parser.add_argument("--runs", nargs="+", required=True, help="correlation run folders, MODE_CORNER")
arguments = parser.parse_args()

slews = {}
for run in arguments.runs:
    corner = os.path.basename(run.rstrip("/")).split("_")[1]
    path = os.path.join(run, "clock_slew.txt")
    try:
        slews[corner] = max(slews.get(corner, 0.0), float(open(path).read().split()[0]))
    except (OSError, ValueError, IndexError):
        print(f"FAIL spliced-check bound: no clock slew in {path}")
        sys.exit(1)

largest = (0.0, "")
for corner in ("slow", "typical", "fast"):
    if corner not in slews:
        print(f"FAIL spliced-check bound: no run at the {corner} corner")
        sys.exit(1)
    for path in getattr(arguments, corner):
        value, where = growth(path, slews[corner])
        if where == "no setup table":
            print(f"FAIL spliced-check bound: no flop setup table in {path}")
            sys.exit(1)
        print(f"{corner:7} {os.path.basename(path)}: clock slew {slews[corner]:.2f} ps to 0,"
              f" setup up to {value:.2f} ps longer ({where})")
        if value > largest[0]:
            largest = (value, f"{corner}, {os.path.basename(path)}, {where}")

if largest[0] > arguments.bound:
    print(f"FAIL spliced-check bound: {largest[0]:.2f} ps ({largest[1]}) exceeds {arguments.bound} ps")
    sys.exit(1)
print(f"PASS spliced-check bound: at most {largest[0]:.2f} ps ({largest[1]}), within {arguments.bound} ps")
