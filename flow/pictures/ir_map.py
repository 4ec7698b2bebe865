import argparse
import csv
import os

from canvas import INK, around, blend, ramp
from layout import Placement, fail, kit_lefs, macro_sizes, need

parser = argparse.ArgumentParser(description="static IR drop of one rail, from the solver's voltage file")
parser.add_argument("voltage_file", help="analyze_power_grid -voltage_file output")
parser.add_argument("def_file", help="the DEF of the analysed database, for the die and the macros")
parser.add_argument("image_file")
parser.add_argument("--supply", type=float, required=True, help="rail voltage in V (0 for a ground rail)")
parser.add_argument("--nominal", type=float, help="supply voltage for the percentage, the rail voltage if not given")
parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs beside the kit's cell LEFs")
parser.add_argument("--title", default="")
parser.add_argument("--size", type=int, default=1600)
parser.add_argument("--levels", type=int, default=24)
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
placement = Placement(args.def_file, macro_sizes(kit_lefs(platform) + args.lef))
if placement.unknown:
    fail(f"no LEF for {sorted(placement.unknown)}")
macro_area = 40.0
macros = {name: cell for name, cell in placement.cells.items() if (cell[3] - cell[1]) * (cell[4] - cell[2]) > macro_area}

# drop at every instance pin, in mV
points = []
macro_drop = {}
net = None
with open(need(args.voltage_file)) as handle:
    for row in csv.DictReader(handle):
        name = row["Instance"].replace("\\", "")
        net = row["Terminal"]
        drop = abs(float(row["Voltage"]) - args.supply) * 1000.0
        if name in macros:
            macro_drop[name] = max(drop, macro_drop.get(name, 0.0))
        else:
            points.append((float(row["X location"]), float(row["Y location"]), drop))
if not points:
    fail(f"no instance voltages in {args.voltage_file}")
worst = max(max(drop for _, _, drop in points), max(macro_drop.values(), default=0.0))
mean = sum(drop for _, _, drop in points) / len(points)

# worst drop in each bin of about five pixels
# A bin spans at least two rows, since each rail's pins lie on every other row boundary.
canvas = around(placement.die, args.size, side_pixels=330)
bin_size = max(5 * canvas.pixel, 0.6)
x0, y0, x1, y1 = placement.die
binned = {}
for x, y, drop in points:
    key = (int((x - x0) / bin_size), int((y - y0) / bin_size))
    if drop > binned.get(key, -1.0):
        binned[key] = drop
# A bin that holds no pin (under a wide cell) takes the mean of its neighbours when three or four hold one.
holes = {}
for column, row in binned:
    for key in ((column + 1, row), (column - 1, row), (column, row + 1), (column, row - 1)):
        if key not in binned:
            holes[key] = holes.get(key, 0) + 1
for (column, row), count in holes.items():
    if count >= 3:
        neighbours = [binned[key] for key in ((column + 1, row), (column - 1, row), (column, row + 1), (column, row - 1)) if key in binned]
        binned[(column, row)] = sum(neighbours) / len(neighbours)
levels = [canvas.style(ramp(index / (args.levels - 1))) for index in range(args.levels)]
macro_fills = [canvas.style(blend(ramp(index / (args.levels - 1)), 0.45)) for index in range(args.levels)]
outline = canvas.style(INK, fill=False, line=1)
ink = canvas.style(INK)


def level(drop):
    return min(args.levels - 1, int(drop / worst * args.levels)) if worst > 0 else 0


by_level = {}
for (column, row), drop in binned.items():
    bx, by = x0 + column * bin_size, y0 + row * bin_size
    by_level.setdefault(level(drop), []).append((bx, by, bx + bin_size, by + bin_size))
for index, boxes in by_level.items():
    canvas.region(levels[index], boxes)

# macros at the worst drop of their pins
canvas.box(outline, x0, y0, x1, y1)
for name, (_, mx0, my0, mx1, my1) in macros.items():
    if name in macro_drop:
        canvas.box(macro_fills[level(macro_drop[name])], mx0, my0, mx1, my1)
    canvas.box(outline, mx0, my0, mx1, my1)
    text = f"{macro_drop[name]:.2f}" if name in macro_drop else "no pin"
    canvas.text(ink, text, mx0 + 6 * canvas.pixel, (my0 + my1) / 2, 12 if mx1 - mx0 > 60 * canvas.pixel else 10)

# title and scale
canvas.text(ink, args.title or f"static IR drop, {net}", x0, y1 + 16 * canvas.pixel, 18)
side = x1 + 30 * canvas.pixel
bottom = canvas.scale(ink, levels, 0.0, worst, f"{net} drop (mV)", side, y1 - 20 * canvas.pixel, 360, 14)
nominal = args.nominal or args.supply
notes = [
    f"worst {worst:.2f} mV" + (f" ({100 * worst / 1000 / nominal:.2f}%)" if nominal else ""),
    f"mean {mean:.2f} mV",
    f"over {len(points):,} cell pins",
    "",
    "cells: worst pin in",
    f"each {bin_size:.1f} um bin",
]
if macros:
    notes += ["macros: worst pin,", "in mV inside"]
canvas.text(ink, "\n".join(notes), side, bottom - 30 * canvas.pixel, 13)
canvas.save(args.image_file)
print(f"{net}: worst {worst:.3f} mV, mean {mean:.3f} mV, {len(points)} pins, {len(macro_drop)} macros")
