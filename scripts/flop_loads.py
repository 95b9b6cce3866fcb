import argparse
import netlist as nl

parser = argparse.ArgumentParser(description="count the loads of every flop output through buffers and inverters")
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit", type=int, default=24)
parser.add_argument("--worst", type=int, default=20)
args = parser.parse_args()

netlist = nl.read(args.netlist, args.lef)
outputs = set(nl.port_bits(netlist, "output"))


# Output ports count as loads. Antenna diodes are cell inputs without logic behind them, so they do not.
def loads(net, seen):
    count, crossed = int(net in outputs), 0
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.instances[name][0]
        if nl.BUFFERS.match(cell) or nl.INVERTERS.match(cell):
            if name in seen:
                continue
            seen.add(name)
            crossed += 1
            for _, output in netlist.outputs(name):
                more, through = loads(output, seen)
                count, crossed = count + more, crossed + through
        elif not cell.startswith("sg13g2_antenna"):
            count += 1
    return count, crossed


counts = []
for name, (cell, pins) in netlist.instances.items():
    directions = netlist.directions[cell]
    if directions.get("CLK") != "INPUT":
        continue
    for pin in ("Q", "Q_N"):
        if directions.get(pin) == "OUTPUT" and pin in pins:
            counts.append((*loads(pins[pin], set()), name, pin))
if not counts:
    nl.fail("no flop outputs in the netlist")

counts.sort(reverse=True)
print(f"{'loads':>5} {'buffers':>7}  flop output")
for count, crossed, name, pin in counts[:args.worst]:
    print(f"{count:5d} {crossed:7d}  {name}/{pin}")
over = [entry for entry in counts if entry[0] > args.limit]
if over:
    nl.fail(f"{len(over)} of {len(counts)} flop outputs drive more than {args.limit} loads")
print(f"flop_loads: {len(counts)} flop outputs, at most {counts[0][0]} loads (limit {args.limit})")
