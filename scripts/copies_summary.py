#!/usr/bin/env python3
"""One line for each copied register of the flow's copy report: its loads before, its copies and the
most loads that any driver keeps after."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="the flow's copy report, 3_copies.rpt")
arguments = parser.parse_args()

try:
    lines = open(arguments.report).read().splitlines()
except OSError as error:
    sys.exit(f"copies summary: cannot read {arguments.report}: {error}")

registers = []
closing = None
for line in lines[1:]:
    register = re.match(r"^(\d+)\s+-\s+(-?[\d.]+)\s+(\d+)\s+(\S+)$", line)
    driver = re.match(r"^\s+(keep|copy)\s+(\d+)\s+(\S+)$", line)
    if register:
        registers.append({"name": register.group(4).replace("\\", ""), "slack": float(register.group(2)),
                          "before": int(register.group(3)), "copies": 0, "after": 0})
    elif driver and registers:
        registers[-1]["copies"] += driver.group(1) == "copy"
        registers[-1]["after"] = max(registers[-1]["after"], int(driver.group(2)))
    elif re.match(r"^\d+ registers over \d+ loads, \d+ copies$", line):
        closing = line
    else:
        sys.exit(f"copies summary: unparsed line in {arguments.report}: {line}")

if closing is None or not registers:
    sys.exit(f"copies summary: no copied register or no closing count in {arguments.report}")

print(f"{'loads':>6} {'copies':>6} {'after':>6} {'slack':>7}  register")
for entry in sorted(registers, key=lambda entry: -entry["before"]):
    print(f"{entry['before']:6d} {entry['copies']:6d} {entry['after']:6d} {entry['slack']:7.3f}  {entry['name']}")
print(closing)
