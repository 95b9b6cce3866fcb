#!/usr/bin/env python3
"""Fails when a timing report shows negative slack that signoff/pending does not list."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="output of scripts/stage_slack.tcl on a placed layout")
parser.add_argument("--pending", required=True)
parser.add_argument("--key", required=True, help="row of the pending list that covers negative slack")
arguments = parser.parse_args()

try:
    text = open(arguments.report).read()
except OSError as error:
    sys.exit(f"slack gate: cannot read the report: {error}")
if not re.search(r"^planned latency: ", text, re.MULTILINE):
    sys.exit("slack gate: the report was not timed with the planned bank clock latencies")
found = re.findall(r"^worst slack max (\S+)$", text, re.MULTILINE)
if not found:
    sys.exit("slack gate: the report has no 'worst slack max' line")
try:
    worst = float(found[-1])
except ValueError:
    sys.exit(f"slack gate: cannot read the slack '{found[-1]}'")

try:
    rows = [line.split()[0] for line in open(arguments.pending) if line.strip() and not line.startswith("#")]
except OSError as error:
    sys.exit(f"slack gate: cannot read the pending list: {error}")

listed = arguments.key in rows
print(f"slack gate: worst setup slack {worst:.3f} ns, pending row {arguments.key}: {'listed' if listed else 'not listed'}")
if worst < 0 and not listed:
    sys.exit("slack gate: FAIL negative slack that the pending list does not name")
if worst >= 0 and listed:
    sys.exit("slack gate: FAIL the pending row names slack that is no longer negative: remove it")
