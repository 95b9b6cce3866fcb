#!/usr/bin/env python3
"""Prints the placed slack of each pipeline stage beside the routed slack, from two stage-slack reports."""
import argparse
import re
import sys

STAGES = [str(stage) for stage in range(1, 8)]
ROW = re.compile(r"^([1-7])\s+(all|lane \d+|bank \d+)\s+(?:\d+\s+)?(-?\d+\.\d+|-)(?:\s|$)")


def read_report(path):
    """{(stage, unit): slack or None} from the table of scripts/stage_slack.tcl."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"stage compare: cannot read {path}: {error}")
    if "stage unit" not in "\n".join(lines):
        sys.exit(f"stage compare: {path} has no stage table")
    rows = {}
    table = False
    for line in lines:
        if line.startswith("stage unit"):
            table = True
            continue
        if not table or not line.strip() or line.startswith("stage_slack:"):
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"stage compare: cannot read this line of {path}: {line}")
        stage, unit, slack = match.groups()
        rows[(stage, unit)] = None if slack == "-" else float(slack)
    missing = [stage for stage in STAGES if (stage, "all") not in rows]
    if missing:
        sys.exit(f"stage compare: {path} lacks stages {', '.join(missing)}")
    return rows


def show(value):
    return "-" if value is None else f"{value:.3f}"


parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True, help="stage-slack report of the placed layout")
parser.add_argument("--routed", help="stage-slack report of the routed layout, when there is one")
parser.add_argument("--gap", type=float, default=0.4, help="largest expected distance of placed from routed, ns")
arguments = parser.parse_args()

placed = read_report(arguments.placed)
routed = read_report(arguments.routed) if arguments.routed else {}
if not routed:
    print("stage compare: no routed report, placed slack alone")

print(f"{'stage':<5} {'unit':<8} {'placed':>8} {'routed':>8} {'difference':>10}")
apart = []
negative = []
for stage in STAGES:
    units = sorted({unit for (row_stage, unit) in list(placed) + list(routed) if row_stage == stage and unit != "all"},
                   key=lambda unit: (unit.split()[0], int(unit.split()[1])))
    for unit in units + ["all"]:
        here = placed.get((stage, unit))
        there = routed.get((stage, unit))
        notes = []
        distance = None
        if here is not None and there is not None:
            distance = here - there
            if abs(distance) > arguments.gap:
                notes.append(f"more than {arguments.gap:.1f} ns apart")
                if unit == "all":
                    apart.append(stage)
        if here is not None and here < 0:
            notes.append("placed below zero")
            if unit == "all":
                negative.append(stage)
        print(f"{stage:<5} {unit:<8} {show(here):>8} {show(there):>8} "
              f"{'-' if distance is None else f'{distance:+.3f}':>10}  {', '.join(notes)}".rstrip())

summary = []
if routed:
    summary.append(f"{len(apart)} stages more than {arguments.gap:.1f} ns from routed"
                   + (f" ({', '.join(apart)})" if apart else ""))
summary.append(f"{len(negative)} stages placed below zero" + (f" ({', '.join(negative)})" if negative else ""))
print("stage compare: " + ", ".join(summary))
