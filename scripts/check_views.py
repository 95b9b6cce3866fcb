import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="hold the hand-off views to the block's ports, layers and port budgets")
parser.add_argument("--netlist", required=True, help="the block's netlist, whose top module gives the ports")
parser.add_argument("--lef", required=True)
parser.add_argument("--gds")
parser.add_argument("--liberty", required=True, nargs="+")
parser.add_argument("--budget-liberty", required=True, help="the model held to the port budgets")
parser.add_argument("--sdc", required=True, help="the mode's constraints, which give the period and the budgets")
parser.add_argument("--forbidden-layer", default="TopMetal2")
parser.add_argument("--supply-layer", default="TopMetal1")
parser.add_argument("--obstructed", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"])
parser.add_argument("--transition", type=float, default=0.1,
                    help="transition at the clock and every input, ns; the constraints' port driver gives 0.03 to "
                         "0.05 into most inputs at the slow corner")
args = parser.parse_args()

faults = []


def fail(text):
    sys.exit(f"FAIL  {text}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def expand(name, high, low):
    if high is None:
        return [name]
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# ports of the netlist's top module, from its header alone
text = re.sub(r"//[^\n]*", "", read(args.netlist))
match = re.search(r"\bmodule\s+(\w+)[^;]*;", text)
if not match:
    fail(f"{args.netlist} holds no module")
top = match.group(1)
header = text[match.end():]
end = re.search(r"^\s*(wire|assign|endmodule)\b|^\s*\w+\s+\\?\S+\s*\(", header, re.M)
header = header[:end.start() if end else len(header)]
ports = {}
for kind, high, low, name in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", header):
    for bit in expand(name, int(high) if high else None, int(low) if low else None):
        ports[bit] = kind
if not ports:
    fail(f"{args.netlist} declares no ports of {top}")

# LEF abstract
lef = read(args.lef)
macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", lef, re.M | re.S)
if not macro:
    fail(f"{args.lef} has no macro {top}")
body = macro.group(1)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
if not size:
    fail(f"{args.lef} gives {top} no size")
width, height = map(float, size.groups())
if not origin or any(float(value) != 0 for value in origin.groups()):
    faults.append(f"the abstract's origin is {origin.group(0).strip() if origin else 'not given'}, not 0 0")


def shapes(block):
    found = []
    layer = None
    for words in (line.split() for line in block.splitlines()):
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *map(float, words[1:5])))
    return found


pins = {}
for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
    ports_block = "\n".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S))
    pins[name] = {
        "direction": (re.findall(r"DIRECTION\s+(\w+)", pin_body) or ["?"])[0],
        "use": (re.findall(r"USE\s+(\w+)", pin_body) or ["SIGNAL"])[0],
        "gate": "ANTENNAGATEAREA" in pin_body,
        "diffusion": "ANTENNADIFFAREA" in pin_body,
        "shapes": shapes(ports_block),
    }
obstruction = shapes("\n".join(re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)))

forbidden = [name for name, pin in pins.items() for shape in pin["shapes"] if shape[0] == args.forbidden_layer]
forbidden += ["OBS" for shape in obstruction if shape[0] == args.forbidden_layer]
if forbidden:
    faults.append(f"{len(forbidden)} shapes of the abstract lie on {args.forbidden_layer} ({' '.join(sorted(set(forbidden))[:5])})")

signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
missing = [port for port in ports if port not in signal or not signal[port]["shapes"]]
if missing:
    faults.append(f"{len(missing)} ports of the netlist are missing from the abstract ({' '.join(missing[:5])})")
extra = [name for name in signal if name not in ports]
if extra:
    faults.append(f"{len(extra)} pins of the abstract are no ports of the netlist ({' '.join(extra[:5])})")

off_edge = [name for name, pin in signal.items()
            if not any(min(x0, y0) <= 1e-6 or x1 >= width - 1e-6 or y1 >= height - 1e-6
                       for _, x0, y0, x1, y1 in pin["shapes"])]
if off_edge:
    faults.append(f"{len(off_edge)} signal pins do not reach the outline ({' '.join(off_edge[:5])})")

no_antenna = [name for name, pin in signal.items()
              if not (pin["gate"] if pin["direction"] == "INPUT" else pin["diffusion"])]
if no_antenna:
    faults.append(f"{len(no_antenna)} signal pins carry no antenna gate or diffusion area ({' '.join(no_antenna[:5])})")

supplies = {pin["use"]: name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
for use in ("POWER", "GROUND"):
    layers = {shape[0] for shape in pins[supplies[use]]["shapes"]} if use in supplies else set()
    if layers != {args.supply_layer}:
        faults.append(f"the {use.lower()} pin lies on {' '.join(sorted(layers)) or 'no layer'}, not on {args.supply_layer} alone")

unobstructed = [layer for layer in args.obstructed if not any(shape[0] == layer for shape in obstruction)]
if unobstructed:
    faults.append(f"the abstract has no obstruction on {' '.join(unobstructed)}")

layers = {}
for name, pin in signal.items():
    for layer in {shape[0] for shape in pin["shapes"]}:
        layers[layer] = layers.get(layer, 0) + 1
print(f"abstract: {top} {width:g} x {height:g} um, {len(signal)} signal pins "
      f"({' '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))}), "
      f"{sum(pin['gate'] for pin in signal.values())} with a gate area, "
      f"{sum(pin['diffusion'] for pin in signal.values())} with a diffusion area; "
      f"supplies {' '.join(sorted(supplies.values()))} on {args.supply_layer}; "
      f"obstructions on {' '.join(sorted({shape[0] for shape in obstruction}))}")

# layout: the same cell, inside the abstract's outline
if args.gds:
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    cells = [cell.name for cell in layout.top_cells()]
    if cells != [top]:
        faults.append(f"the layout's top cells are {' '.join(cells) or 'none'}, not {top} alone")
    else:
        box = layout.top_cell().dbbox()
        print(f"layout: {top} spans ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um")
        # half a database unit of slack for the conversion to microns
        slack = layout.dbu / 2
        if box.left < -slack or box.bottom < -slack or box.right > width + slack or box.top > height + slack:
            faults.append(f"the layout reaches beyond the abstract's {width:g} x {height:g} um")


# Liberty, read as groups of attributes
def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read(path), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                node["attributes"][name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected {tokens[position]!r} after {name}")
            values = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = group()
                position += 1
                child.update(kind=name, names=values)
                node["groups"].append(child)
            else:
                node["attributes"][name] = values
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return node

    try:
        library = group()["groups"][0]
    except (IndexError, ValueError) as error:
        fail(f"cannot parse {path}: {error}")
    return library


def numbers(values):
    return [float(value) for entry in values for value in entry.split(",") if value.strip()]


def lookup(table, templates, point):
    template = templates.get(table["names"][0], {"attributes": {}})["attributes"]
    values = numbers(table["attributes"]["values"])
    axes = []
    for index in (1, 2):
        variable = template.get(f"variable_{index}")
        if variable:
            axis = numbers(table["attributes"].get(f"index_{index}", template.get(f"index_{index}", [])))
            axes.append((axis, point[variable]))

    def between(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(axis) - 2, next((i - 1 for i, x in enumerate(axis) if x > value), len(axis) - 2)))
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

    if not axes:
        return values[0]
    if len(axes) == 1:
        low, high, share = between(*axes[0])
        return values[low] + share * (values[high] - values[low])
    (rows, row_value), (columns, column_value) = axes
    row_low, row_high, row_share = between(rows, row_value)
    column_low, column_high, column_share = between(columns, column_value)
    width = len(columns)

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


# budgets of the mode: period, setup uncertainty, the largest delay of each port pattern, load
sdc = re.sub(r"#[^\n]*", "", read(args.sdc))
period = re.search(r"create_clock\s.*?-period\s+([\d.]+).*?\[get_ports\s+\{?(\w+)\}?\]", sdc)
uncertainty = re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)", sdc)
load = re.search(r"set_load\s+([\d.]+)", sdc)
if not period or not uncertainty or not load:
    fail(f"{args.sdc} gives no clock period, setup uncertainty or output load")
period, clock = float(period.group(1)), period.group(2)
uncertainty, load = float(uncertainty.group(1)), float(load.group(1))
budgets = {"input": [], "output": []}
for kind, delay, listed, single in re.findall(
        r"set_(input|output)_delay\s[^\n]*?-max\s+([\d.]+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", sdc):
    budgets[kind] += [(pattern.replace("[", "[[]"), float(delay)) for pattern in (listed or single).split()]


def budget(kind, pin):
    delays = [delay for pattern, delay in budgets[kind] if fnmatch.fnmatchcase(pin, pattern)]
    return max(delays) if delays else None


# An output's load is the constraints' load and the pin's own capacitance, which the model's tables start from.
point = {"related_pin_transition": args.transition, "constrained_pin_transition": args.transition,
         "input_net_transition": args.transition, "total_output_net_capacitance": load}

print(f"port budgets from {args.sdc}: period {period:g} ns, setup uncertainty {uncertainty:g} ns, load {load:g} pF, "
      f"transitions {args.transition:g} ns")
for path in args.liberty:
    library = parse_liberty(path)
    templates = {group["names"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["names"] == [top]]
    if not cells:
        fail(f"{path} has no cell {top}")
    model = {}
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            model[group["names"][0]] = group
        elif group["kind"] == "bus":
            for pin in group["groups"]:
                if pin["kind"] == "pin":
                    model[pin["names"][0]] = pin
    absent = [port for port in ports if port not in model]
    if absent:
        faults.append(f"{path} lacks {len(absent)} of the netlist's ports ({' '.join(absent[:5])})")
    if clock not in model:
        fail(f"{path} has no clock pin {clock}")

    def arcs(pin, types):
        return [group for group in pin["groups"] if group["kind"] == "timing"
                and group["attributes"].get("timing_type") in types]

    def worst(group, kinds, side=max, pin=None):
        here = dict(point, total_output_net_capacitance=load + float(pin["attributes"].get("capacitance", 0)) if pin else load)
        found = [lookup(table, templates, here) for table in group["groups"] if table["kind"] in kinds]
        return side(found) if found else None

    tree = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = [worst(arc, ("cell_rise",)) for arc in arcs(model[clock], (kind,))]
        if not found:
            fail(f"{path} gives {clock} no {kind}")
        tree[kind] = found[0]

    rows = {"setup": [], "hold": [], "late output": [], "early output": []}
    for name, pin in model.items():
        for arc in arcs(pin, ("setup_rising",)):
            rows["setup"].append((worst(arc, ("rise_constraint", "fall_constraint")), name))
        for arc in arcs(pin, ("hold_rising",)):
            rows["hold"].append((worst(arc, ("rise_constraint", "fall_constraint")), name))
        outputs = arcs(pin, ("rising_edge",))
        if outputs:
            rows["late output"].append((max(worst(arc, ("cell_rise", "cell_fall"), max, pin) for arc in outputs), name))
            rows["early output"].append((min(worst(arc, ("cell_rise", "cell_fall"), min, pin) for arc in outputs), name))
    print(f"{path}: clock insertion {tree['min_clock_tree_path']:.3f} to {tree['max_clock_tree_path']:.3f} ns")
    for title, entries in rows.items():
        if entries:
            value, name = (min if title == "early output" else max)(entries)
            print(f"  {title:12s} {value:7.3f} ns at {name} ({len(entries)} pins)")

    # The constraints count a budget from the registers' clock arrival. The outside's share and what the
    # block needs after that arrival must fit into the period less the uncertainty: an input counts from
    # the latest sink of the tree and an output from the earliest, which covers every register between.
    # Only the budget model is held to them; the others show their figures.
    latest, earliest = tree["max_clock_tree_path"], tree["min_clock_tree_path"]
    for title, kind, entries, inside in (("setup", "input", rows["setup"], lambda value: value + latest),
                                        ("clock to output", "output", rows["late output"], lambda value: value - earliest)):
        checked = []
        for value, name in entries:
            outside = budget(kind, name)
            if outside is not None:
                checked.append((period - uncertainty - outside - inside(value), value, inside(value), outside, name))
        if not checked:
            faults.append(f"{path} has no {title} arc at a port with an {kind} delay")
            continue
        for prefix in sorted({entry[-1].split("[")[0] for entry in checked}):
            margin, value, used, outside, name = min(entry for entry in checked if entry[-1].split("[")[0] == prefix)
            left = f", {margin:+.3f} ns left" if path == args.budget_liberty else ""
            print(f"  {kind:6s} {name:18s} {title} {value:6.3f} ns, {used:6.3f} from the clock arrival, "
                  f"{outside:g} outside{left}")
        over = [entry for entry in checked if entry[0] < 0]
        if over and path == args.budget_liberty:
            margin, value, used, outside, name = min(over)
            faults.append(f"{len(over)} {kind}s exceed their port budget, worst {name} by {-margin:.3f} ns "
                          f"({title} {used:.3f} ns from the clock arrival and {outside:g} ns outside, "
                          f"in {period - uncertainty:g} ns)")

for fault in faults:
    print(f"FAIL  {fault}")
if faults:
    sys.exit(1)
print(f"check_views: {top} has {len(ports)} ports in the abstract and in every model, nothing on "
      f"{args.forbidden_layer}, and every port within its budget")
