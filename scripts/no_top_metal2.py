import argparse
import sys
import klayout.db as db

parser = argparse.ArgumentParser(description="fail where a GDS holds any shape on a layer that the block must not use")
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True, help="the kit's layer map, naming LEF layers and their GDS numbers")
parser.add_argument("--layer", default="TopMetal2")
args = parser.parse_args()


def fail(text):
    sys.exit(f"FAIL  {text}")


# every GDS layer number that the map gives the LEF layer, whatever its purpose
numbers = set()
with open(args.map) as stream:
    for line in stream:
        words = line.split()
        if len(words) >= 4 and (words[0] == args.layer or words[1].split("/")[0] == args.layer):
            numbers.add(int(words[-2]))
if not numbers:
    fail(f"{args.map} does not name {args.layer}")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
if not layout.top_cells():
    fail(f"{args.gds} holds no cell")

# any cell of the file counts, placed or not
found = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in numbers:
        for cell in layout.each_cell():
            if not cell.shapes(index).is_empty():
                found[f"{cell.name} {info.layer}/{info.datatype}"] = cell.shapes(index).size()
for place, count in list(found.items())[:10]:
    print(f"{count:8d} shapes in {place}")
if found:
    fail(f"{sum(found.values())} shapes in {args.gds} lie on {args.layer} (GDS layer {' '.join(map(str, sorted(numbers)))})")
print(f"no_top_metal2: no shape in {args.gds} on {args.layer} (GDS layer {' '.join(map(str, sorted(numbers)))})")
