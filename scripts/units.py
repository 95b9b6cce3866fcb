import argparse
from collections import Counter

import netlist as nl
import unit_map

parser = argparse.ArgumentParser(description="name the unit of every cell of the flat netlist, for the unit picture")
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--split", action="store_true",
                    help="give the write buffers of each channel parity and the output queues units of their own")
args = parser.parse_args()

netlist = nl.read(args.netlist, args.lef)
unit_of = unit_map.assign(netlist, split=args.split)

# the SRAM group holds each bank's SRAM and capture registers
counts = Counter()
with open(args.output, "w") as stream:
    for name, unit in sorted(unit_of.items()):
        if unit is None:
            continue
        if unit.startswith("u_bank_"):
            unit = "u_bank"
        counts[unit] += 1
        stream.write(f"{unit} {name}\n")
for unit, count in sorted(counts.items()):
    print(f"{unit:12s} {count:7d}")
print(f"units: {sum(counts.values())} of {len(unit_of)} cells given a unit, the rest shared")
