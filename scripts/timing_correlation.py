#!/usr/bin/env python3
"""Tables of the worst setup endpoints at the slow corner and hold endpoints at the fast corner, the flow's
final timing beside a sign-off run's, for a run record."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="the flow's final timing folder, holding func_slow and func_fast")
parser.add_argument("--signoff", required=True, help="the sign-off run's timing folder of the mode")
parser.add_argument("--count", type=int, default=20)
parser.add_argument("--tolerance", type=float, default=0.025)
arguments = parser.parse_args()


def signoff_slacks(corner, check):
    path = f"{arguments.signoff}/{corner}/sta.tsv"
    slacks = {}
    try:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] == check:
                slacks.setdefault(fields[5], float(fields[4]))
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"timing correlation: cannot read {path}: {error}")
    if not slacks:
        sys.exit(f"timing correlation: no {check} slacks in {path}")
    return slacks


def flow_slacks(run, kind):
    path = f"{arguments.flow}/{run}/{kind}.tsv"
    slacks = {}
    try:
        for line in open(path):
            slack, end, _ = line.rstrip("\n").split("\t")
            slacks.setdefault(end, float(slack))
    except (OSError, ValueError) as error:
        sys.exit(f"timing correlation: cannot read {path}: {error}")
    return slacks


worst = 0.0
for title, corner, check, run in (("setup, slow corner", "slow_1p08V_125C", "setup", "func_slow"),
                                  ("hold, fast corner", "fast_1p32V_m40C", "hold", "func_fast")):
    reference = signoff_slacks(corner, check)
    flow = flow_slacks(run, check)
    print(f".. list-table:: {arguments.count} worst {title}, slack in ns\n   :header-rows: 1\n")
    print("   * - endpoint\n     - sign-off\n     - flow\n     - difference")
    for end, slack in sorted(reference.items(), key=lambda item: item[1])[:arguments.count]:
        if end not in flow:
            sys.exit(f"timing correlation: {end} is not among the flow's {check} endpoints")
        difference = flow[end] - slack
        worst = max(worst, abs(difference))
        print(f"   * - ``{end}``\n     - {slack:.3f}\n     - {flow[end]:.3f}\n     - {difference:+.3f}")
    print()
print(f"largest difference {worst:.3f} ns")
sys.exit(0 if worst <= arguments.tolerance else 1)
