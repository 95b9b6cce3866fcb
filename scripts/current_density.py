import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="compare the supply currents of the drop analysis with the technology's limits")
parser.add_argument("--ir", required=True, help="folder of the drop analysis, with a NET.current.csv for each supply")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for their supply pins")
parser.add_argument("--worst", type=int, default=10)
args = parser.parse_args()

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
GRID = 20.0
SLACK = 0.002


def fail(text):
    sys.exit(f"FAIL  {text}")


# technology: layer order and types, fixed vias, DCCURRENTDENSITY in mA per um of width or per cut
layers, limits, vias = [], {}, {}
layer = block = None
for line in open(args.tech_lef):
    words = line.split("#")[0].replace(";", " ").split()
    if not words:
        continue
    key = words[0].upper()
    if key in ("VIA", "VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
        block, layer = words[1], None
        if key == "VIA":
            vias[block] = defaultdict(list)
    elif key == "LAYER" and block:
        layer = words[1]
    elif key == "LAYER":
        layer = words[1]
        layers.append([layer, None])
    elif key == "END" and len(words) == 2 and words[1] in (layer, block):
        layer = block = None
    elif key == "RECT" and block in vias:
        vias[block][layer].append(tuple(float(word) for word in words[1:5]))
    elif block or not layer:
        continue
    elif key == "TYPE":
        layers[-1][1] = words[1]
    elif key == "DCCURRENTDENSITY":
        if words[1:2] != ["AVERAGE"] or len(words) != 3:
            fail(f"unparsed limit of {layer}: {line.strip()}")
        limits[layer] = float(words[2])
order = {name: index for index, (name, kind) in enumerate(layers)}
kinds = dict(layers)
if not any(kind == "CUT" for kind in kinds.values()) or not limits:
    fail(f"no cut layers or no current limits in {args.tech_lef}")


def cut_between(first, second):
    low, high = sorted((order[first], order[second]))
    cuts = [layers[index][0] for index in range(low + 1, high) if layers[index][1] == "CUT"]
    if len(cuts) != 1:
        fail(f"no single cut layer between {first} and {second}")
    return cuts[0]


# one current file for each supply net
nets = {os.path.basename(path).split(".")[0]: path for path in glob.glob(os.path.join(args.ir, "*.current.csv"))}
if not nets:
    fail(f"no current files in {args.ir}")
shapes = {net: defaultdict(lambda: defaultdict(list)) for net in nets}
cell_shapes = {net: defaultdict(lambda: defaultdict(list)) for net in nets}
placed_vias = {net: defaultdict(lambda: defaultdict(list)) for net in nets}
masters, placed, supply_pins = {}, [], {net: set() for net in nets}

# pins of the cells and macros
for path in args.lef:
    macro = pin = layer = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            macro, pin = words[1], None
            masters[macro] = {"pins": defaultdict(list), "block": False}
        elif words[:1] == ["CLASS"] and macro and not pin:
            masters[macro]["block"] = words[1] == "BLOCK"
        elif words[:1] == ["SIZE"] and macro:
            masters[macro]["size"] = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"] and macro:
            pin = words[1]
        elif words[:1] == ["LAYER"] and pin:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin:
            masters[macro]["pins"][pin].append((layer, *(float(word) for word in words[1:5])))
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None


# shapes in buckets of GRID um, each with a tag
def add(index, layer, box, tag=None):
    for column in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
        for row in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
            index[layer][(column, row)].append((box, tag))


def found(index, layer, x, y):
    return [(box, tag) for box, tag in index[layer].get((int(x // GRID), int(y // GRID)), [])
            if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK]


def gap(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


# The analysis joins a via to the nearest node of each layer, which can lie some way off the via.
def nearest_via(index, cut, x0, y0, x1, y1):
    column, row = int((x0 + x1) / 2 // GRID), int((y0 + y1) / 2 // GRID)
    near = [(gap(box, x0, y0) + gap(box, x1, y1), key) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
            for box, key in index[cut].get((column + dx, row + dy), [])]
    near = [entry for entry in near if entry[0] <= GRID]
    return min(near)[1] if near else None


def via_shapes(name, x, y):
    if name not in vias:
        fail(f"via {name} is defined nowhere")
    return {layer: [(x + box[0], y + box[1], x + box[2], y + box[3]) for box in boxes] for layer, boxes in vias[name].items()}


# DEF: generated vias, placed cells, and the supply nets' wires and vias
units, section, net = None, None, None
with open(args.def_file) as stream:
    for line in stream:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "VIAS" and words[0] == "-":
            text = " ".join(words)
            number = {key: [int(value) for value in match.group(1).split()] for key in
                      ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET")
                      if (match := re.search(rf"\+ {key} ([-\d ]+)", text))}
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if not match or len(number) < 4 or "PATTERN" in text:
                fail(f"unparsed via: {text[:80]}")
            low, cut, high = match.groups()
            rows, columns = number["ROWCOL"]
            size_x, size_y = (value / units for value in number["CUTSIZE"])
            space_x, space_y = (value / units for value in number["CUTSPACING"])
            x, y = (value / units for value in number.get("ORIGIN", [0, 0]))
            width, height = columns * size_x + (columns - 1) * space_x, rows * size_y + (rows - 1) * space_y
            array = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
            x_low, y_low, x_high, y_high = (value / units for value in number["ENCLOSURE"])
            shift = [value / units for value in number.get("OFFSET", [0, 0, 0, 0])]
            vias[words[1]] = {cut: [array] * (rows * columns),
                              low: [(array[0] - x_low + shift[0], array[1] - y_low + shift[1], array[2] + x_low + shift[0], array[3] + y_low + shift[1])],
                              high: [(array[0] - x_high + shift[2], array[1] - y_high + shift[3], array[2] + x_high + shift[2], array[3] + y_high + shift[3])]}
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
            if words[2] not in masters or not match:
                fail(f"unparsed component: {line.strip()[:80]}")
            placed.append((words[1], words[2], float(match.group(1)) / units, float(match.group(2)) / units, match.group(3)))
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1] if words[1] in nets else None
                if net:
                    supply_pins[net] = set(re.findall(r"\( (\S+) (\S+) \)", line))
            if not net or words[0] in ("-", ";") or words[:2] in (["+", "USE"], ["+", "SOURCE"], ["+", "WEIGHT"]):
                continue
            if words[0] != "NEW" and words[:2] not in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"], ["+", "RECT"]):
                fail(f"unparsed line of {net}: {line.strip()[:80]}")
            if "RECT" in words:
                index = words.index("RECT")
                box = [float(words[index + k]) / units for k in (3, 4, 7, 8)]
                add(shapes[net], words[index + 1], box)
                continue
            if "POLYGON" in words or "DO" in words:
                fail(f"unparsed line of {net}: {line.strip()[:80]}")
            index = 1 if words[0] == "NEW" else 2
            layer, width = words[index], float(words[index + 1]) / units
            points, tokens = [], words[index + 2:]
            position = 0
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    end = tokens.index(")", position)
                    coordinates = tokens[position + 1:end]
                    x = points[-1][0] if coordinates[0] == "*" else float(coordinates[0]) / units
                    y = points[-1][1] if coordinates[1] == "*" else float(coordinates[1]) / units
                    points.append((x, y))
                    position = end + 1
                elif token == "+":
                    if tokens[position + 1] not in ("SHAPE", "MASK", "STYLE"):
                        fail(f"unparsed line of {net}: {line.strip()[:80]}")
                    position += 3
                elif token == ";":
                    position += 1
                else:
                    for via_layer, boxes in via_shapes(token, *points[-1]).items():
                        if kinds.get(via_layer) == "CUT":
                            placed_vias[net][via_layer][(round(points[-1][0], 3), round(points[-1][1], 3), token)] = boxes
                        else:
                            for box in boxes:
                                add(shapes[net], via_layer, box)
                    position += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2
                add(shapes[net], layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
if units is None:
    fail(f"{args.def_file} has no units")

# supply pins of cells and macros, placed as the DEF places them
for instance, macro, x, y, orient in placed:
    width, height = masters[macro]["size"]
    if orient in ("E", "W", "FE", "FW"):
        fail(f"{instance} stands {orient}, which is not handled")
    for net in nets:
        for pin, boxes in masters[macro]["pins"].items():
            if ("*", pin) not in supply_pins[net] and (instance, pin) not in supply_pins[net]:
                continue
            for layer, x0, y0, x1, y1 in boxes:
                if orient in ("S", "FN"):
                    x0, x1 = width - x1, width - x0
                if orient in ("S", "FS"):
                    y0, y1 = height - y1, height - y0
                add((shapes if masters[macro]["block"] else cell_shapes)[net], layer, (x + x0, y + y0, x + x1, y + y1))

# every segment and via of the analysis against its limit
worst, unmatched, pin_links, count = [], defaultdict(int), 0, 0
for net, path in nets.items():
    cuts_index = {layer: defaultdict(list) for layer in placed_vias[net]}
    for layer, entries in placed_vias[net].items():
        for key, boxes in entries.items():
            box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            add(cuts_index, layer, box, key)
    via_current = defaultdict(float)
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != COLUMNS:
            fail(f"{path} has the columns {reader.fieldnames}, expected {COLUMNS}")
        for row in reader:
            try:
                first, second = row["Node0 Layer"], row["Node1 Layer"]
                x0, y0, x1, y1 = (float(row[key]) for key in COLUMNS[1:3] + COLUMNS[4:6])
                milliamps = abs(float(row["Current"])) * 1e3
            except (TypeError, ValueError):
                fail(f"{path}:{reader.line_num}: unparsed line")
            if first not in order or second not in order:
                fail(f"{path}:{reader.line_num}: unknown layer")
            count += 1
            if first == second:
                along_x = abs(x1 - x0) >= abs(y1 - y0)
                ends = [found(shapes[net], first, x, y) for x, y in ((x0, y0), (x1, y1))]
                if not ends[0] or not ends[1]:
                    if all(end or found(cell_shapes[net], first, x, y) for end, (x, y) in zip(ends, ((x0, y0), (x1, y1)))):
                        pin_links += 1
                    else:
                        unmatched[first] += 1
                    continue
                spans = [[(box[3] - box[1]) if along_x else (box[2] - box[0]) for box, _ in end] for end in ends]
                common = [span for (box, _), span in zip(ends[0], spans[0]) if box in [other for other, _ in ends[1]]]
                width = max(common) if common else min(max(spans[0]), max(spans[1]))
                density = milliamps / width
                worst.append((density / limits[first], density, limits[first], "mA/um", net, first, x0, y0, x1, y1))
            else:
                cut = cut_between(first, second)
                key = nearest_via(cuts_index, cut, x0, y0, x1, y1)
                if key:
                    via_current[key] += milliamps
                else:
                    unmatched[cut] += 1
    for (x, y, name), milliamps in via_current.items():
        cut = next(layer for layer in vias[name] if kinds.get(layer) == "CUT")
        per_cut = milliamps / len(vias[name][cut])
        worst.append((per_cut / limits[cut], per_cut, limits[cut], "mA/cut", net, f"{cut} {name}", x, y, x, y))
if not count:
    fail("no segments in the current files")

worst.sort(reverse=True)
print(f"{'ratio':>6} {'value':>9} {'limit':>6} {'unit':<6} {'net':<5} {'layer':<32} place (um)")
for ratio, value, limit, unit, net, layer, x0, y0, x1, y1 in worst[:args.worst]:
    print(f"{ratio:6.3f} {value:9.4f} {limit:6.2f} {unit:<6} {net:<5} {layer:<32} ({x0:.2f}, {y0:.2f}) ({x1:.2f}, {y1:.2f})")
if pin_links:
    print(f"note  {pin_links} segments into or inside cell pins are not judged")
if unmatched:
    fail("items on no shape of the DEF: " + ", ".join(f"{number} on {layer}" for layer, number in sorted(unmatched.items())))
over = [entry for entry in worst if entry[0] > 1]
if over:
    fail(f"{len(over)} of {len(worst)} segments and vias exceed their current limit")
print(f"current_density: {len(worst)} segments and vias of {' '.join(nets)}, at most {worst[0][0]:.2f} of the limit")
