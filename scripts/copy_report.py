import argparse
import re
import netlist as nl

parser = argparse.ArgumentParser(description="check the register copy report of placement against its load limit and the netlist")
parser.add_argument("--report", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit", type=int, default=24)
args = parser.parse_args()

try:
    lines = [line for line in open(args.report).read().splitlines() if line.strip()]
except OSError as error:
    nl.fail(f"no copy report: {error}")
if not lines or lines[0].split()[:4] != ["pass", "from", "slack", "loads"]:
    nl.fail(f"{args.report} has no header")
summary = re.fullmatch(r"(\d+) registers over (\d+) loads, (\d+) copies", lines[-1].strip())
if not summary:
    nl.fail(f"{args.report} has no closing count")

# a line for each register over the limit, then one for each of its drivers: keep (itself) or copy
registers, drivers = [], []
for number, line in enumerate(lines[1:-1], 2):
    words = line.split()
    if len(words) == 5 and words[0].isdigit() and words[1] == "-" and words[3].isdigit():
        registers.append(words[4])
    elif len(words) == 3 and words[0] in ("keep", "copy") and words[1].isdigit() and registers:
        drivers.append((registers[-1], words[0], int(words[1]), words[2]))
    else:
        nl.fail(f"{args.report}:{number}: unparsed line: {line.strip()}")

netlist = nl.read(args.netlist, args.lef)
failures = []
if int(summary.group(1)) != len(registers) or int(summary.group(3)) != sum(kind == "copy" for _, kind, _, _ in drivers):
    failures.append(f"the closing count '{lines[-1].strip()}' disagrees with the lines above it")
for register in registers:
    if [kind for owner, kind, _, _ in drivers if owner == register].count("keep") != 1:
        failures.append(f"{register} does not keep exactly one group of its loads")
for register, kind, loads, driver in drivers:
    if loads > args.limit:
        failures.append(f"{driver} ({kind} of {register}) drives {loads} loads, above {args.limit}")
    if nl.plain(driver) not in netlist.instances:
        failures.append(f"{driver} ({kind} of {register}) is not in the netlist")

for failure in failures[:20]:
    print(f"FAIL  {failure}")
if failures:
    nl.fail(f"the copy report breaks the limit or names cells that the netlist lacks, {len(failures)} times")
print(f"copy_report: {len(registers)} registers with {len(drivers) - len(registers)} copies, "
      f"each driver within {args.limit} loads and in the netlist")
