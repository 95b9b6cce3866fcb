#!/usr/bin/env python3
"""Solves a macro's die and core from its synthesized netlist, its SRAMs and its spare cells."""
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="synthesized netlist that the floorplan reads")
parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM abstracts")
parser.add_argument("--utilization", type=float, default=0.62)
parser.add_argument("--aspect", type=float, default=1.4)
parser.add_argument("--margin", type=float, default=25.0, help="least distance from the die to the core (um)")
parser.add_argument("--row", type=float, default=3.78)
parser.add_argument("--site", type=float, default=0.48)
parser.add_argument("--halo", type=float, default=10.0, help="SRAM halo (um)")
parser.add_argument("--channel", type=float, required=True, help="height of the channel between facing SRAMs (um)")
parser.add_argument("--pitch", type=float, default=200.0, help="one spare cluster per pitch x pitch of cell area (um)")
parser.add_argument("--cluster", nargs="+", required=True, help="masters of one spare cluster, as COUNTxNAME")
args = parser.parse_args()


def fail(text):
    sys.exit(f"outline: {text}")


# sizes of every macro in the abstracts
sizes = {}
for path in args.lef:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.MULTILINE)
        if found:
            sizes[name] = (float(found.group(1)), float(found.group(2)))
if not sizes:
    fail("no macro sizes in the abstracts")

# Cells of the netlist. Tie cells are left out, as the floorplan check leaves them out: the floorplan
# gives every tied pin a tie cell of its own and placement merges them again.
cell_area = 0.0
sram_area = 0.0
srams = []
cells = 0
try:
    netlist = open(args.netlist)
except OSError as error:
    fail(f"cannot read the netlist: {error}")
for line in netlist:
    found = re.match(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(", line)
    if not found:
        continue
    master = found.group(1)
    if master not in sizes:
        fail(f"no size for {master}")
    width, height = sizes[master]
    if master.startswith("RM_"):
        srams.append((width, height))
        sram_area += width * height
    elif "tie" not in master:
        cell_area += width * height
        cells += 1
if not srams or cells == 0:
    fail("the netlist has no SRAM or no cell")

cluster_area = 0.0
cluster_cells = 0
for entry in args.cluster:
    count, _, master = entry.partition("x")
    if master not in sizes:
        fail(f"no size for the spare {master}")
    width, height = sizes[master]
    cluster_area += int(count) * width * height
    cluster_cells += int(count)

# The two SRAM columns within their halos take no standard cells: facing pairs with a channel between
# them, and 10 um between pairs.
sram_width, sram_height = srams[0]
per_column = len(srams) // 2
pairs = per_column // 2
column_height = per_column * sram_height + pairs * args.channel + (pairs - 1) * 10.0
blocked = 2 * (sram_width + 2 * args.halo) * (column_height + 2 * args.halo)


def grid_up(value, step):
    return math.ceil(round(value / step, 6)) * step


# The core's lower left corner is the first row and site inside the margin; the die is 1.4:1 on a
# 0.025 um grid, so that its width lies on the 0.005 um manufacturing grid too.
x0 = grid_up(args.margin, args.site)
y0 = grid_up(args.margin, args.row)
needed = (cell_area + sram_area) / args.utilization
rows = int(math.sqrt(needed / args.aspect) / args.row) - 10
while True:
    rows += 1
    height = grid_up(y0 + rows * args.row + args.margin, 0.025)
    width = round(height * args.aspect, 3)
    sites = int((width - x0 - args.margin) / args.site + 1e-6)
    core_width = sites * args.site
    core_height = rows * args.row
    core = core_width * core_height
    clusters = round((core - blocked) / args.pitch ** 2)
    total = cell_area + sram_area + clusters * cluster_area
    if total / core <= args.utilization:
        break

print(f"cells {cells}, {cell_area:.0f} um2 without tie cells; {len(srams)} SRAMs, {sram_area:.0f} um2")
print(f"spares {clusters} clusters of {cluster_cells} cells, {clusters * cluster_area:.0f} um2 "
      f"({cluster_area:.1f} um2 a cluster, {core - blocked:.0f} um2 of cell area over {args.pitch:.0f} um squares)")
print(f"core {rows} rows x {sites} sites, {core_width:.2f} x {core_height:.2f} um ({core:.0f} um2)")
print(f"utilization {100 * total / core:.2f}% as placement starts, spares counted")
print(f"DIE_AREA = 0 0 {width:.3f} {height:.3f}")
print(f"CORE_AREA = {x0:.2f} {y0:.2f} {x0 + core_width:.2f} {y0 + core_height:.2f}")
print(f"die {width:.3f} x {height:.3f} um ({width * height:.0f} um2, {width / height:.4f}:1), "
      f"margins {x0:.2f} {y0:.2f} {width - x0 - core_width:.2f} {height - y0 - core_height:.2f} um")
