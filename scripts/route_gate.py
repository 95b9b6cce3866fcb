#!/usr/bin/env python3
"""Fails on router DRC violations or negative routed slack that signoff/pending does not list."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--route-metrics", required=True, help="the flow's metrics of detailed routing")
parser.add_argument("--timing", required=True, nargs="+", help="folders of the final timing runs, each with setup.tsv and hold.tsv")
parser.add_argument("--pending", required=True)
arguments = parser.parse_args()


def read(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"route gate: cannot read {path}: {error}")


route = read(arguments.route_metrics)


def worst(kind):
    slacks = []
    for folder in arguments.timing:
        path = f"{folder}/{kind}.tsv"
        try:
            line = open(path).readline()
            slacks.append(float(line.split("\t")[0]))
        except (OSError, ValueError, IndexError) as error:
            sys.exit(f"route gate: cannot read the worst {kind} slack from {path}: {error}")
    return min(slacks)


final = {"setup": worst("setup"), "hold": worst("hold")}
try:
    rows = {line.split()[0] for line in open(arguments.pending) if line.strip() and not line.startswith("#")}
except OSError as error:
    sys.exit(f"route gate: cannot read the pending list: {error}")

# figure, its key in the metrics, the pending row that may cover a miss, and whether it is missed
checks = [
    ("router DRC violations", route, "detailedroute__route__drc_errors", "router_drc", lambda value: value > 0),
    ("routed setup slack (ns)", final, "setup", "routed_setup_slack", lambda value: value < 0),
    ("routed hold slack (ns)", final, "hold", "routed_hold_slack", lambda value: value < 0),
]
failed = 0
for label, metrics, key, row, missed in checks:
    if key not in metrics:
        print(f"route gate: FAIL {label}: no {key} in the metrics")
        failed += 1
        continue
    value = metrics[key]
    if missed(value) and row not in rows:
        print(f"route gate: FAIL {label} {value}, not listed as {row}")
        failed += 1
    elif not missed(value) and row in rows:
        print(f"route gate: FAIL {label} {value} is met, but {row} is still listed")
        failed += 1
    else:
        print(f"route gate: {label} {value}" + (f" (listed as {row})" if row in rows else ""))
sys.exit(1 if failed else 0)
