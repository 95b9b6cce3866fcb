import argparse
import json
import re
import sys
from collections import defaultdict

import netlist as nl
import unit_map

parser = argparse.ArgumentParser(description="power of a routed layout by unit and by class, from per-instance power")
parser.add_argument("--instances", required=True, help="instances.tsv of power_breakdown.tcl")
parser.add_argument("--gates", required=True, help="gates.tsv of power_breakdown.tcl")
parser.add_argument("--netlist", required=True, help="the layout's flat netlist")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--report", required=True, help="the sign-off run's report.json")
parser.add_argument("--output", required=True, help="folder for the tables")
parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference to power_mw, in percent")
args = parser.parse_args()

CLASSES = ["register clock pins", "register data", "combinational cells", "nets", "SRAMs",
           "clock buffers and gates"]
CLOCK_PORT = "clk"
LANE_UNIT = re.compile(r"u_lane_(\d+)\.(\w+)")
STAGE_NAMES = {"issue": "issue and ray queue", "output": "output queue", "other": "other"}
UNIT_NAMES = {
    "u_stream": "input",
    "u_geometry": "geometry registers",
    "u_writer": "writer control",
    "u_writer_even": "write buffers, even channels",
    "u_writer_odd": "write buffers, odd channels",
    "u_arbiter": "arbiter",
    "u_crossbar": "crossbar",
    "u_crossbar_west": "crossbar",
    "u_crossbar_east": "crossbar",
    "u_generator": "offset generator",
    "u_reset": "reset tree",
}


def fail(text):
    sys.exit(f"FAIL  {text}")


def unit_name(unit, kind):
    if kind == "sram":
        return "SRAMs"
    if unit is None:
        return "shared"
    if unit.startswith("u_bank_"):
        return "capture registers"
    if match := LANE_UNIT.fullmatch(unit):
        lane, stage = match.groups()
        stage = STAGE_NAMES.get(stage, stage.replace("stage", "stage "))
        return f"lane {lane} {stage}"
    if unit in UNIT_NAMES:
        return UNIT_NAMES[unit]
    fail(f"no name for unit {unit}")


# per-instance power, two passes of the timer
power = {}
try:
    with open(args.instances) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "clock_internal_w"]:
            fail(f"{args.instances}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[2] not in ("register", "gate", "sram", "cell"):
                fail(f"{args.instances}:{number}: unparsed line")
            name, cell, kind = fields[:3]
            internal, switching, leakage, clock_internal = (float(field) for field in fields[3:])
            power[name] = (cell, kind, internal, switching, leakage, clock_internal)
except OSError as error:
    fail(f"cannot read the instance power: {error}")
if not power:
    fail(f"{args.instances} holds no instance")

try:
    report = json.load(open(args.report))
    signoff_mw = report["figures"]["power_mw"]
except (OSError, ValueError, KeyError) as error:
    fail(f"no power_mw in {args.report}: {error}")

netlist = nl.read(args.netlist, args.lef)
missing = set(netlist.instances) - set(power)
if missing:
    fail(f"{len(missing)} instances of the netlist have no power, such as {sorted(missing)[0]}")

# physical cells, such as fill, are in the layout only and must draw nothing
# Decap cells that the router's antenna repair leaves among the fill draw leakage alone; they are left
# out, and their leakage is printed.
physical = set(power) - set(netlist.instances)
decaps = [name for name in physical if power[name][0].startswith("sg13g2_decap_") and power[name][2] == 0
          and power[name][3] == 0]
drawing = [name for name in physical if abs(sum(power[name][2:5])) > 1e-12 and name not in decaps]
if drawing:
    fail(f"{len(drawing)} cells outside the netlist draw power, such as {sorted(drawing)[0]}")
decap_mw = 1e3 * sum(power[name][4] for name in decaps)
for name in physical:
    del power[name]
unit_of = unit_map.assign(netlist, split=True, stages=True)

# The clock tree is every buffer and inverter reached from the clock port through buffers, inverters
# and clock gates. A register behind a gate is one whose clock net lies below a gate's output.
clock_cells = set()
gated_nets = set()
behind_gate = {}
pending = [(CLOCK_PORT, False)]
seen = set()
while pending:
    net, gated = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if gated:
        gated_nets.add(net)
    for load, pin in netlist.loads.get(net, []):
        cell = netlist.instances[load][0]
        kind = power[load][1]
        if kind == "gate" and pin == "CLK":
            pending += [(out, True) for _, out in netlist.outputs(load)]
        elif kind == "cell" and (nl.BUFFERS.fullmatch(cell) or nl.INVERTERS.fullmatch(cell)):
            clock_cells.add(load)
            pending += [(out, gated) for _, out in netlist.outputs(load)]
        elif kind == "register":
            behind_gate[load] = gated

# by unit and class
table = defaultdict(lambda: defaultdict(float))
for name, (cell, kind, internal, switching, leakage, clock_internal) in power.items():
    if kind == "sram":
        unit = "SRAMs"
    elif name in clock_cells:
        unit = "clock tree"
    else:
        unit = unit_name(unit_of.get(name), kind)
    row = table[unit]
    if kind == "sram":
        row["SRAMs"] += internal + switching + leakage
    elif kind == "gate" or name in clock_cells:
        row["clock buffers and gates"] += internal + switching + leakage
    elif kind == "register":
        row["register clock pins"] += clock_internal
        row["register data"] += internal - clock_internal + leakage
        row["nets"] += switching
    else:
        row["combinational cells"] += internal + leakage
        row["nets"] += switching

total_mw = 1000 * sum(sum(row.values()) for row in table.values())
difference = 100 * (total_mw - signoff_mw) / signoff_mw


def write_table(path, rows, columns):
    with open(path, "w") as stream:
        stream.write("\t".join(["name"] + columns + ["total_mw"]) + "\n")
        for name, row in rows:
            values = [1000 * row[column] for column in columns]
            stream.write("\t".join([name] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"]) + "\n")


units = sorted(table.items(), key=lambda item: -sum(item[1].values()))
write_table(f"{args.output}/units.tsv", units, CLASSES)
classes = defaultdict(float)
for row in table.values():
    for column, value in row.items():
        classes[column] += value

# clock gates, by their unit
registers = [name for name, entry in power.items() if entry[1] == "register"]
unreached = [name for name in registers if name not in behind_gate]
gated = sum(1 for name in registers if behind_gate.get(name))
gate_rows = []
spare_gates = 0
try:
    with open(args.gates) as stream:
        if stream.readline().rstrip("\n").split("\t") != ["instance", "clock_density", "gated_density"]:
            fail(f"{args.gates}: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{args.gates}:{number}: unparsed line")
            clock_density, gated_density = float(fields[1]), float(fields[2])
            # A spare clock gate has its clock tied until a metal change takes it.
            if clock_density <= 0 and fields[0].startswith("spare_"):
                spare_gates += 1
                continue
            if clock_density <= 0:
                fail(f"{args.gates}:{number}: gate {fields[0]} has a still clock")
            gate_rows.append((fields[0], unit_name(unit_of.get(fields[0]), "gate"), gated_density / clock_density))
except OSError as error:
    fail(f"cannot read the gate activity: {error}")
with open(f"{args.output}/gates.tsv", "w") as stream:
    stream.write("gate\tunit\tenabled_share\n")
    for name, unit, share in sorted(gate_rows):
        stream.write(f"{name}\t{unit}\t{share:.4f}\n")
by_unit = defaultdict(list)
for name, unit, share in gate_rows:
    by_unit[unit].append(share)

with open(f"{args.output}/summary.txt", "w") as stream:
    def say(text=""):
        print(text)
        stream.write(text + "\n")

    say(f"{'unit':34s} " + " ".join(f"{column[:10]:>10s}" for column in CLASSES) + f" {'total mW':>9s}")
    for name, row in units:
        say(f"{name:34s} " + " ".join(f"{1000 * row[column]:10.2f}" for column in CLASSES)
            + f" {1000 * sum(row.values()):9.2f}")
    say(f"{'all':34s} " + " ".join(f"{1000 * classes[column]:10.2f}" for column in CLASSES) + f" {total_mw:9.2f}")
    say()
    say(f"registers behind a clock gate: {gated} of {len(registers)} ({100 * gated / len(registers):.1f}%)")
    say(f"clock gates: {len(gate_rows)}, and {spare_gates} spare gates with a tied clock left out; "
        "enabled share of the workload's cycles by unit (mean, least, most):")
    for unit, shares in sorted(by_unit.items()):
        say(f"  {unit:32s} {len(shares):4d} gates  {sum(shares) / len(shares):.3f}  {min(shares):.3f}  {max(shares):.3f}")
    say()
    say(f"breakdown total {total_mw:.2f} mW, sign-off power_mw {signoff_mw:.2f} mW, difference {difference:+.2f}%")
    say(f"decap cells outside the netlist, left out: {len(decaps)}, {1000 * decap_mw:.3f} uW of leakage")

if unreached:
    fail(f"{len(unreached)} registers have no clock path from {CLOCK_PORT}, such as {unreached[0]}")
if abs(difference) > args.tolerance:
    fail(f"the breakdown's total differs from the sign-off's power_mw by {difference:+.2f}%, more than {args.tolerance}%")
print("PASS  breakdown total within {:.1f}% of power_mw".format(args.tolerance))
