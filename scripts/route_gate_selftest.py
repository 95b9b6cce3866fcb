#!/usr/bin/env python3
"""Runs the routing gate on small written inputs: it must pass on a clean layout whose post-route repair
routed again, and fail on each bad input with the expected message."""
import argparse
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True, help="folder for the written inputs and logs")
arguments = parser.parse_args()
folder = arguments.output
os.makedirs(folder, exist_ok=True)
gate = os.path.join(os.path.dirname(os.path.abspath(__file__)), "route_gate.py")

VIOLATION = ("violation type: Short\n"
             "\tsrcs: net:n_1 net:n_2\n"
             "\tbbox = (100.0000, 200.0000) - (100.2000, 200.2000) on Layer Metal2\n")


def write(name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as stream:
        stream.write(text)
    return path


def route_log(count):
    return ("[INFO DRT-0195] Start detailed routing.\n"
            f"[INFO DRT-0199]   Number of violations = {count + 3}.\n"
            f"[INFO DRT-0199]   Number of violations = {count}.\n"
            "[INFO DRT-0198] Complete detail routing.\n")


def repair_log(count):
    return ("eco: setup 0.039 ns, hold -0.023 ns before repair (aims 0.200 and 0.000)\n" + route_log(count)
            + "eco: setup 0.223 ns, hold 0.068 ns after repair, on estimates for the touched nets\n")


for run in ("slow", "fast"):
    os.makedirs(os.path.join(folder, run), exist_ok=True)
    write(f"{run}/setup.tsv", "0.223\tpath\n")
    write(f"{run}/hold.tsv", "0.068\tpath\n")
timing = [os.path.join(folder, run) for run in ("slow", "fast")]
pending = write("pending", "route_overflow_rebinner3  83 tracks\n")
first_metrics = write("first.json", json.dumps({"detailedroute__route__drc_errors": 0,
                                                "detailedroute__route__drc_errors_not_counted": 0}))
first_report = write("first.rpt", "")
repair_clean = write("repair_clean.log", repair_log(0))
repair_one = write("repair_one.log", repair_log(1))
repair_idle = write("repair_idle.log", "eco: setup 0.301 ns, hold 0.056 ns before repair\neco: nothing to repair\n")
repair_cut = write("repair_cut.log", "eco: setup 0.039 ns, hold -0.023 ns before repair\n" + route_log(0))
clean_report = write("clean.rpt", "")
one_report = write("one.rpt", VIOLATION)
unparsed_report = write("unparsed.rpt", "".join(VIOLATION.splitlines(True)[:2]) + "\tcomment: rule M2.b\n")
cut_report = write("cut.rpt", VIOLATION + "violation type: Short\n")
first_one_metrics = write("first_one.json", json.dumps({"detailedroute__route__drc_errors": 1}))
later_one = write("later_one.log", route_log(1))
listed = write("pending_listed", "router_drc  1 violation\n")
absent = os.path.join(folder, "absent.rpt")

first = ["--route", "first detailed route", first_report, first_metrics]
cases = [
    # name, arguments, passes, message
    ("repaired_clean", first + ["--repair", "post-route repair", repair_clean, clean_report], True, "delivered routing 0"),
    ("repair_idle", first + ["--repair", "post-route repair", repair_idle, absent], True, "did not route again"),
    ("repair_violation", first + ["--repair", "post-route repair", repair_one, one_report], False, "delivered routing 1, not listed"),
    ("repair_listed", first + ["--repair", "post-route repair", repair_one, one_report], True, "(listed as router_drc)"),
    ("repair_report_absent", first + ["--repair", "post-route repair", repair_clean, absent], False, "cannot read the DRC report"),
    ("repair_report_stale", first + ["--repair", "post-route repair", repair_clean, one_report], False, "lists 1 violations, the router counted 0"),
    ("repair_unparsed", first + ["--repair", "post-route repair", repair_one, unparsed_report], False, "unparsed line 3"),
    ("repair_report_cut", first + ["--repair", "post-route repair", repair_one, cut_report], False, "not whole records"),
    ("repair_unknown", first + ["--repair", "post-route repair", repair_cut, clean_report], False, "says neither"),
    ("first_violation", ["--route", "first detailed route", one_report, first_one_metrics], False, "delivered routing 1, not listed"),
    ("later_violation", first + ["--route", "ECO route", one_report, later_one], False, "delivered routing 1, not listed"),
    ("clean_but_listed", first + ["--repair", "post-route repair", repair_clean, clean_report], False, "is met, but router_drc is still listed"),
]
wrong = []
for name, case, passes, message in cases:
    pending_file = listed if name in ("repair_listed", "clean_but_listed") else pending
    result = subprocess.run([sys.executable, gate] + case + ["--timing"] + timing + ["--pending", pending_file],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    write(f"{name}.log", output)
    ended = "passes" if result.returncode == 0 else "fails"
    fail_lines = [line for line in output.splitlines() if "FAIL" in line]
    shown = fail_lines[0] if fail_lines else output.strip().splitlines()[-1]
    print(f"{name:22} {ended:6} {shown}")
    if (result.returncode == 0) != passes or message not in output:
        wrong.append(name)
if wrong:
    sys.exit(f"route-gate-selftest: unexpected results for {' '.join(wrong)}")
print("route-gate-selftest: the gate fails on each bad input and passes on the good ones")
