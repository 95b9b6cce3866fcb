#!/usr/bin/env python3
"""Fails on router DRC violations or negative routed slack that signoff/pending does not list.

The violations are those of every detailed route whose wiring the final database holds: the first
detailed route, the post-route repair's route when the repair routed again, and any later route (an
ECO's). Each route's count is read from its DRC report and must agree with the count that its metrics
or its log give, so that a stale or cut report is not taken for a clean one.
"""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--route", nargs=3, action="append", default=[], metavar=("LABEL", "REPORT", "COUNT"),
                    help="a detailed route whose wiring the final database holds: its DRC report, and its "
                         "metrics (.json) or log, which give the router's own count")
parser.add_argument("--repair", nargs=3, metavar=("LABEL", "LOG", "REPORT"),
                    help="the post-route repair after the first --route: its log and the DRC report of its "
                         "detailed route")
parser.add_argument("--timing", required=True, nargs="+", help="folders of the final timing runs, each with setup.tsv and hold.tsv")
parser.add_argument("--pending", required=True)
arguments = parser.parse_args()


def stop(message):
    sys.exit(f"route gate: FAIL {message}")


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {what} {path}: {error}")


# A report holds records of three lines: the violation type, its sources and its box.
RECORD = [re.compile(r"\s*violation type: \S"), re.compile(r"\s*srcs: "), re.compile(r"\s*bbox = \(.*\) - \(.*\) on Layer \S")]


def report_count(path):
    lines = [line for line in read_text(path, "the DRC report").splitlines() if line.strip()]
    if len(lines) % 3:
        stop(f"{path} holds {len(lines)} lines, not whole records of three")
    for number, line in enumerate(lines):
        if not RECORD[number % 3].match(line):
            stop(f"{path}: unparsed line {number + 1}: {line.strip()}")
    return len(lines) // 3


def metrics_count(path):
    try:
        metrics = json.loads(read_text(path, "the route metrics"))
    except ValueError as error:
        stop(f"cannot parse {path}: {error}")
    missing = [key for key in ("detailedroute__route__drc_errors",) if key not in metrics]
    if missing:
        stop(f"no {missing[0]} in {path}")
    return metrics["detailedroute__route__drc_errors"] + metrics.get("detailedroute__route__drc_errors_not_counted", 0)


def log_count(text, path):
    counts = re.findall(r"Number of violations = (\d+)\.", text)
    if not counts:
        stop(f"{path} gives no count of violations")
    if "Complete detail routing." not in text:
        stop(f"{path} does not show the detailed route ending")
    return int(counts[-1])


routes = []
for label, report, source in arguments.route:
    count = metrics_count(source) if source.endswith(".json") else log_count(read_text(source, "the route log"), source)
    routes.append((label, report, count))

# The repair writes its database from the routed one when timing needs nothing, and routes the design
# again after repairing; its log says which.
if arguments.repair:
    label, log, report = arguments.repair
    text = read_text(log, "the repair log")
    if re.search(r"^eco: nothing to repair$", text, re.M):
        print(f"route gate: {label}: did not route again ({log})")
    elif re.search(r"^eco: setup .* after repair", text, re.M):
        routes.insert(1, (f"{label}'s detailed route", report, log_count(text.split("before repair", 1)[-1], log)))
    else:
        stop(f"{log} says neither that the repair had nothing to do nor that it repaired")

if not routes:
    stop("no detailed route given")

violations = 0
for label, report, count in routes:
    listed = report_count(report)
    if listed != count:
        stop(f"{label}: {report} lists {listed} violations, the router counted {count}")
    print(f"route gate: {label}: {count} router DRC violations")
    violations += count


def worst(kind):
    slacks = []
    for folder in arguments.timing:
        path = f"{folder}/{kind}.tsv"
        try:
            line = open(path).readline()
            slacks.append(float(line.split("\t")[0]))
        except (OSError, ValueError, IndexError) as error:
            stop(f"cannot read the worst {kind} slack from {path}: {error}")
    return min(slacks)


try:
    rows = {line.split()[0] for line in open(arguments.pending) if line.strip() and not line.startswith("#")}
except OSError as error:
    stop(f"cannot read the pending list: {error}")

# figure, its value, the pending row that may cover a miss, and whether it is missed
checks = [
    ("router DRC violations of the delivered routing", violations, "router_drc", violations > 0),
    ("routed setup slack (ns)", worst("setup"), "routed_setup_slack", None),
    ("routed hold slack (ns)", worst("hold"), "routed_hold_slack", None),
]
failed = 0
for label, value, row, missed in checks:
    if missed is None:
        missed = value < 0
    if missed and row not in rows:
        print(f"route gate: FAIL {label} {value}, not listed as {row}")
        failed += 1
    elif not missed and row in rows:
        print(f"route gate: FAIL {label} {value} is met, but {row} is still listed")
        failed += 1
    else:
        print(f"route gate: {label} {value}" + (f" (listed as {row})" if row in rows else ""))
sys.exit(1 if failed else 0)
