import argparse
import re
import struct
import sys
import zlib
from collections import Counter

parser = argparse.ArgumentParser(description="picture and tally of the global router's congestion report")
parser.add_argument("--report", required=True, help="the router's congestion report")
parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the layout, for the die and the SRAMs")
parser.add_argument("--regions", help="the macro's unit regions, drawn as outlines")
parser.add_argument("--output", required=True, help="PNG")
parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
parser.add_argument("--tile", type=float, default=200.0, help="tile of the tally, in um")
args = parser.parse_args()


def fail(text):
    sys.exit(f"FAIL  {text}")


# die and SRAMs
try:
    text = open(args.def_file).read(50_000_000)
except OSError as error:
    fail(f"cannot read the DEF: {error}")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
srams = [(int(x) / units, int(y) / units) for x, y in
         re.findall(r"RM_IHPSG13_1P_512x64\w* \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)]
if not srams:
    fail("no SRAM in the DEF")
SRAM_SIZE = (784.48, 191.34)

# congestion: one bounding box and usage over capacity for each edge
edges = []
entry = {}
try:
    for line in open(args.report):
        line = line.strip()
        if match := re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", line):
            entry["over"] = int(match.group(2)) - int(match.group(1))
        elif match := re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line):
            if "over" not in entry:
                fail(f"a box without its usage in {args.report}")
            edges.append(([float(value) for value in match.groups()], entry["over"]))
            entry = {}
except OSError as error:
    fail(f"cannot read the congestion report: {error}")

width = int(die[2] / args.scale) + 1
height = int(die[3] / args.scale) + 1
pixels = bytearray(b"\x18\x18\x18" * width * height)


def paint(x0, y0, x1, y1, colour, outline=False):
    left, right = int(x0 / args.scale), min(int(x1 / args.scale), width - 1)
    bottom, top = int(y0 / args.scale), min(int(y1 / args.scale), height - 1)
    for y in range(bottom, top + 1):
        for x in range(left, right + 1):
            if outline and left < x < right and bottom < y < top:
                continue
            offset = 3 * ((height - 1 - y) * width + x)
            pixels[offset:offset + 3] = bytes(colour)


for x, y in srams:
    paint(x, y, x + SRAM_SIZE[0], y + SRAM_SIZE[1], (90, 40, 110))
if args.regions:
    for box in re.findall(r"\{([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}", open(args.regions).read()):
        paint(*[float(value) for value in box], (60, 140, 200), outline=True)
for box, over in edges:
    level = min(255, 120 + 45 * max(over, 1))
    paint(*box, (255, level if over <= 1 else 255 - level // 2, 0))

rows = b"".join(b"\x00" + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.output, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(chunk(b"IEND", b""))

tiles = Counter()
for (x0, y0, x1, y1), over in edges:
    tiles[(int(x0 // args.tile), int(y0 // args.tile))] += over
print(f"{len(edges)} congested edges, {sum(over for _, over in edges)} tracks over")
print(f"tiles of {args.tile:.0f} um with the most tracks over (x0, y0 in um):")
for (column, row), over in tiles.most_common(12):
    print(f"  {column * args.tile:6.0f} {row * args.tile:6.0f}  {over}")
