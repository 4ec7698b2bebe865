import argparse
import os
import re

import klayout.db as db

from canvas import GREY, INK, PALETTE, around, blend
from layout import Placement, classify, fail, inherit, kit_lefs, macro_sizes

parser = argparse.ArgumentParser(description="placement coloured by unit")
parser.add_argument("def_file")
parser.add_argument("image_file")
parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs beside the kit's cell LEFs")
parser.add_argument("--group", nargs="+", required=True, help="label=regex, first match wins")
parser.add_argument("--inherit", default="", help="names that take the unit of their connected cells")
parser.add_argument("--silent", nargs="*", default=[], help="group labels whose cells pass on no unit")
parser.add_argument("--skip", default=r"^(FILLER|PHY_EDGE|DECAP)", help="names left out")
parser.add_argument("--blockages", default="", help="legend label of the placement blockages")
parser.add_argument("--title", default="")
parser.add_argument("--size", type=int, default=1600)
parser.add_argument("--window", nargs=4, type=float, help="x0 y0 x1 y1 in microns, the die if not given")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
sizes = macro_sizes(kit_lefs(platform) + args.lef)
placement = Placement(args.def_file, sizes, nets=bool(args.inherit))
if placement.unknown:
    fail(f"no LEF for {sorted(placement.unknown)}")
groups = [entry.split("=", 1) for entry in args.group]
if any(len(group) != 2 for group in groups):
    fail("a group must be label=regex")

# units by name, then by connection
names = [name for name in placement.cells if not re.match(args.skip, name)]
slots = classify(names, groups)
named = len(slots)
silent = [index for index, (label, _) in enumerate(groups) if label in args.silent]
inherited = inherit(slots, placement, args.inherit, silent) if args.inherit else 0
counts = [0] * (len(groups) + 1)
for name in names:
    counts[slots.get(name, len(groups))] += 1

area = tuple(args.window) if args.window else placement.die
canvas = around(area, args.size, side_pixels=400)
blocked = canvas.style(0xf3e6b0) if placement.blockages else None
colours = [PALETTE[index % len(PALETTE)] for index in range(len(groups))] + [GREY]
macro_fills = [canvas.style(blend(colour, 0.65)) for colour in colours]
cell_fills = [canvas.style(colour) for colour in colours]
macro_frames = [canvas.style(colour, fill=False, line=2) for colour in colours]
outline = canvas.style(INK, fill=False, line=1)
pin_fill = canvas.style(INK)
ink = canvas.style(INK)

# floor
canvas.clip = db.DBox(*area)
x0, y0, x1, y1 = placement.die
canvas.box(outline, x0, y0, x1, y1)
if blocked is not None:
    canvas.region(blocked, placement.blockages)

# cells and macros
macro_area = 40.0
by_slot = {}
labels = []
macro_slots = set()
for name in names:
    master, cx0, cy0, cx1, cy1 = placement.cells[name]
    slot = slots.get(name, len(groups))
    if (cx1 - cx0) * (cy1 - cy0) > macro_area:
        canvas.box(macro_fills[slot], cx0, cy0, cx1, cy1)
        canvas.box(macro_frames[slot], cx0, cy0, cx1, cy1)
        labels.append((name, cx0, cy0, cx1, cy1))
        macro_slots.add(slot)
    else:
        by_slot.setdefault(slot, []).append((cx0, cy0, cx1, cy1))
for slot in sorted(by_slot, key=lambda slot: slot == len(groups), reverse=True):
    canvas.region(cell_fills[slot], by_slot[slot])
for _, px0, py0, px1, py1 in placement.pins:
    canvas.box(pin_fill, px0, py0, px1, py1)
label_pixels = 13 if len(labels) < 20 else 11
for name, cx0, cy0, cx1, cy1 in labels:
    if not (area[0] <= (cx0 + cx1) / 2 <= area[2] and area[1] <= (cy0 + cy1) / 2 <= area[3]):
        continue
    label = name.split(".")[0] if name.endswith("u_sram.u_ram") else name
    if len(label) * 0.55 * label_pixels * canvas.pixel < cx1 - cx0 - 10 * canvas.pixel:
        canvas.text(ink, label, cx0 + 8 * canvas.pixel, (cy0 + cy1) / 2, label_pixels)

# title and legend
canvas.clip = None
canvas.text(ink, args.title, area[0], area[3] + 16 * canvas.pixel, 18)
entries = []
for slot, (label, _) in enumerate(groups + [("other", "")]):
    if counts[slot] == 0 and slot < len(groups):
        fail(f"group '{label}' matches no instance")
    if counts[slot] == 0:
        continue
    layer = macro_fills[slot] if slot in macro_slots else cell_fills[slot]
    entries.append((layer, f"{label} ({counts[slot]:,})"))
if blocked is not None and args.blockages:
    entries.append((blocked, args.blockages))
if placement.pins:
    entries.append((pin_fill, f"pins ({len(placement.pins):,})"))
legend_x = area[2] + 24 * canvas.pixel
bottom = canvas.legend(ink, entries, legend_x, area[3], 14)
if inherited:
    canvas.text(ink, f"{inherited:,} cells named by synthesis or\nrepair take the unit of most of\ntheir connected cells",
                legend_x, bottom - 10 * canvas.pixel, 12)
canvas.save(args.image_file)

for slot, (label, _) in enumerate(groups + [("other", "")]):
    print(f"{label:28s} #{colours[slot]:06x} {counts[slot]}")
print(f"named {named}, inherited {inherited}, other {counts[-1]}")
