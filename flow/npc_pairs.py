"""Abutting cell pairs whose nitride poly cut (NPC) shapes break npc.2 across their shared edge.

Usage: npc_pairs.py PAIRS OUT

PAIRS has one line per pair that the placement holds: for the left and then the right cell, its
master, its width in um and whether it is mirrored in x (0 or 1). OUT gets the lines of the
pairs that break the rule. The kit's cells are clean alone, so any spacing or notch under
0.27 um in the joined shapes lies across the shared edge.
"""
import os
import sys

import klayout.db as db

NPC = (95, 20)
SPACING = 0.27

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"))
layer = layout.layer(*NPC)
dbu = layout.dbu
shapes = {}


def npc(master, width, mirrored):
    key = (master, width, mirrored)
    if key not in shapes:
        cell = layout.cell(master)
        if cell is None:
            raise SystemExit(f"npc_pairs: {master} is not in the kit's GDS")
        region = db.Region(cell.begin_shapes_rec(layer)).merged()
        if mirrored:
            region.transform(db.Trans(db.Trans.M90, round(width / dbu), 0))
        shapes[key] = region
    return shapes[key]


def breaks_rule(left, left_width, left_mirrored, right, right_width, right_mirrored):
    joined = npc(left, left_width, left_mirrored) + npc(right, right_width, right_mirrored).moved(round(left_width / dbu), 0)
    return not joined.merged().space_check(round(SPACING / dbu)).is_empty()


pairs_path, out_path = sys.argv[1:3]
checked = 0
found = []
with open(pairs_path) as pairs:
    for line in pairs:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6:
            raise SystemExit(f"npc_pairs: cannot read line {line!r}")
        left, left_width, left_mirrored, right, right_width, right_mirrored = fields
        checked += 1
        if breaks_rule(left, float(left_width), left_mirrored == "1", right, float(right_width), right_mirrored == "1"):
            found.append(line.strip())
with open(out_path, "w") as out:
    out.write("".join(f"{line}\n" for line in found))
print(f"npc_pairs: {checked} pairs checked, {len(found)} break npc.2")
