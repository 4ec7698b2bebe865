import argparse
import os
import subprocess
import tempfile

from canvas import INK, around, ramp
from layout import fail, need

parser = argparse.ArgumentParser(description="global-route congestion from the gcell grid of a routed database")
parser.add_argument("odb_file")
parser.add_argument("image_file")
parser.add_argument("--layers", nargs="*", help="routing layers to count, all if not given")
parser.add_argument("--worst", action="store_true", help="the fullest layer of each gcell, not the sum over the layers")
parser.add_argument("--title", default="")
parser.add_argument("--size", type=int, default=1600)
parser.add_argument("--levels", type=int, default=20)
args = parser.parse_args()

# the grid from OpenROAD
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "congestion.tcl")
with tempfile.TemporaryDirectory() as folder:
    dump = os.path.join(folder, "gcells.txt")
    environment = dict(os.environ, PICTURE_ODB=os.path.abspath(need(args.odb_file)), PICTURE_OUT=dump)
    command = [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-threads", os.environ.get("THREADS", "2"), script]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(dump):
        fail(f"OpenROAD failed on {args.odb_file}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    with open(dump) as handle:
        lines = handle.read().splitlines()

edges = []
macros = []
capacity = {}
usage = {}
for line in lines:
    kind, rest = line.split(" ", 1)
    if kind == "grid":
        edges.append([float(value) for value in rest.split(",")])
    elif kind == "die":
        die = tuple(float(value) for value in rest.split())
    elif kind == "macro":
        name, *box = rest.split()
        macros.append((name.replace("\\", ""), *(float(value) for value in box)))
    elif kind == "layer":
        name, direction, values = rest.split(" ", 2)
        capacity[name] = [float(value) for value in values.split(",")]
    elif kind == "usage":
        name, values = rest.split(" ", 1)
        usage[name] = [float(value) for value in values.split(",")]
layers = args.layers or sorted(capacity)
missing = [layer for layer in layers if layer not in capacity]
if missing or not layers:
    fail(f"no gcell capacity on {missing or 'any layer'} in {args.odb_file}")
xs, ys = edges
columns, rows = len(xs), len(ys)

# The router counts a layer that a macro blocks as used to the full, so the layers that are full
# over nine tenths of a macro are left out over it, and the map shows the routing over the macros.
inside = [-1] * (columns * rows)
for number, (_, x0, y0, x1, y1) in enumerate(macros):
    for row in range(rows):
        if not y0 <= ys[row] < y1:
            continue
        for column in range(columns):
            if x0 <= xs[column] < x1:
                inside[row * columns + column] = number
blocked = set()
for number in range(len(macros)):
    cells = [index for index, owner in enumerate(inside) if owner == number]
    for layer in layers:
        full = sum(usage[layer][index] >= capacity[layer][index] for index in cells)
        if cells and full >= 0.9 * len(cells):
            blocked.add((number, layer))

# usage over capacity of every gcell
ratios = []
for index in range(columns * rows):
    open_layers = [layer for layer in layers if capacity[layer][index] > 0 and (inside[index], layer) not in blocked]
    if args.worst:
        ratio = max((usage[layer][index] / capacity[layer][index] for layer in open_layers), default=0.0)
    else:
        total = sum(capacity[layer][index] for layer in open_layers)
        ratio = sum(usage[layer][index] for layer in open_layers) / total if total > 0 else 0.0
    ratios.append(ratio)
highest = max(ratios)
scale_top = max(1.0, highest)
overflowing = sum(ratio > 1.0 for ratio in ratios)

canvas = around(die, args.size, side_pixels=330)
levels = [canvas.style(ramp(index / (args.levels - 1))) for index in range(args.levels)]
over = canvas.style(0x000000)
outline = canvas.style(INK, fill=False, line=1)
ink = canvas.style(INK)
by_level = {}
for index, ratio in enumerate(ratios):
    column, row = index % columns, index // columns
    x0 = xs[column]
    y0 = ys[row]
    x1 = xs[column + 1] if column + 1 < columns else die[2]
    y1 = ys[row + 1] if row + 1 < rows else die[3]
    slot = -1 if ratio > 1.0 else min(args.levels - 1, int(ratio / scale_top * args.levels))
    by_level.setdefault(slot, []).append((x0, y0, x1, y1))
for slot, boxes in by_level.items():
    canvas.region(over if slot < 0 else levels[slot], boxes)
canvas.box(outline, *die)
for name, x0, y0, x1, y1 in macros:
    canvas.box(outline, x0, y0, x1, y1)

canvas.text(ink, args.title or "global-route congestion", die[0], die[3] + 16 * canvas.pixel, 18)
side = die[2] + 30 * canvas.pixel
bottom = canvas.scale(ink, levels, 0.0, scale_top, "usage / capacity", side, die[3] - 20 * canvas.pixel, 360, 14, steps=4)
notes = [
    f"{' '.join(layers)}",
    f"{'fullest layer' if args.worst else 'sum over the layers'}",
    f"{columns} x {rows} gcells",
    f"highest {highest:.2f}",
    f"over capacity: {overflowing}",
    "(black if any)",
    "",
    "usage counts the layer",
    "adjustment and blockages",
    "layers that a macro blocks",
    "are left out over it",
]
canvas.text(ink, "\n".join(notes), side, bottom - 30 * canvas.pixel, 13)
canvas.save(args.image_file)
print(f"congestion: highest {highest:.3f}, {overflowing} gcells over capacity, layers {' '.join(layers)}")
