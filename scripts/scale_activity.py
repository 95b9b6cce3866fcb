import argparse
import re
import sys

parser = argparse.ArgumentParser(description="a workload activity file with every toggle rate scaled, for self-tests")
parser.add_argument("--activity", required=True)
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

ENTRY = re.compile(r'(set "[^"]+" \{)(\S+) (\S+)(\})')

scaled = 0
with open(args.activity) as source, open(args.output, "w") as target:
    for line in source:
        match = ENTRY.fullmatch(line.rstrip("\n"))
        if match:
            head, density, duty, tail = match.groups()
            line = f"{head}{float(density) * args.scale:g} {duty}{tail}\n"
            scaled += 1
        target.write(line)
if not scaled:
    sys.exit(f"FAIL  no activity entry in {args.activity}")
print(f"{scaled} toggle rates scaled by {args.scale}")
