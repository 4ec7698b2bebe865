import argparse
import os
import subprocess
import tempfile

import klayout.db as db

from canvas import INK, around, blend
from layout import Placement, fail, kit_lefs, macro_sizes, need

PROCESS = {"WC": "SS", "TC": "TT", "BC": "FF"}
ROLES = {"capture": 0x2e7d32, "launch": 0x1565c0, "data": 0xd50000}

parser = argparse.ArgumentParser(description="worst setup path drawn on the placement")
parser.add_argument("odb_file")
parser.add_argument("spef_file")
parser.add_argument("sdc_file")
parser.add_argument("def_file", help="the DEF of the same database, for the placement beneath")
parser.add_argument("image_file")
parser.add_argument("--liberty", nargs="*", default=[], help="macro views beside the kit's libraries")
parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs beside the kit's cell LEFs")
parser.add_argument("--corner", default="WC")
parser.add_argument("--mode", default="func")
parser.add_argument("--title", default="")
parser.add_argument("--report", help="where to keep the timer's path report")
parser.add_argument("--size", type=int, default=1600)
parser.add_argument("--zoom", action="store_true", help="draw only the area around the path")
args = parser.parse_args()

# the path from OpenSTA
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_path.tcl")
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
with tempfile.TemporaryDirectory() as folder:
    dump = os.path.join(folder, "path.txt")
    environment = dict(os.environ, PICTURE_ODB=os.path.abspath(need(args.odb_file)),
                       PICTURE_SPEF=os.path.abspath(need(args.spef_file)), PICTURE_SDC=os.path.abspath(need(args.sdc_file)),
                       PICTURE_LIBERTY=" ".join(os.path.abspath(need(path)) for path in args.liberty),
                       PICTURE_CORNER=args.corner, PICTURE_MODE=args.mode, PICTURE_OUT=dump)
    command = [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-threads", os.environ.get("THREADS", "2"), script]
    result = subprocess.run(command, env=environment, cwd=root, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(dump):
        fail(f"OpenROAD failed on {args.odb_file}:\n{result.stdout[-3000:]}{result.stderr[-2000:]}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(result.stdout)
    with open(dump) as handle:
        lines = handle.read().splitlines()

facts = {}
points = []
for line in lines:
    words = line.split()
    if words[0] in ("slack", "startpoint", "endpoint"):
        facts[words[0]] = words[1]
    elif words[1] == "port":
        points.append((words[0], words[2], float(words[3]), float(words[4]), float(words[5]), None, None))
    else:
        box = tuple(float(value) for value in words[7:11])
        points.append((words[0], words[2], float(words[3]), float(words[4]), float(words[5]), words[6], box))
if "slack" not in facts or not any(role == "data" for role, *_ in points):
    fail("the timer gave no data path")
slack = float(facts["slack"])

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
placement = Placement(args.def_file, macro_sizes(kit_lefs(platform) + args.lef))
if placement.unknown:
    fail(f"no LEF for {sorted(placement.unknown)}")

# placement beneath, pale
x0, y0, x1, y1 = placement.die
area = placement.die
if args.zoom:
    xs = [point[3] for point in points]
    ys = [point[4] for point in points]
    margin = max(5.0, 0.1 * max(max(xs) - min(xs), max(ys) - min(ys)))
    area = (max(x0, min(xs) - margin), max(y0, min(ys) - margin), min(x1, max(xs) + margin), min(y1, max(ys) + margin))
canvas = around(area, args.size, side_pixels=420)
canvas.clip = db.DBox(*area)
cells = canvas.style(0xd8d8d8)
macro_fill = canvas.style(0xeef2f6)
outline = canvas.style(0x707070, fill=False, line=1)
lines_by_role = {role: canvas.style(colour) for role, colour in ROLES.items()}
cells_by_role = {role: canvas.style(blend(colour, 0.2)) for role, colour in ROLES.items()}
frames_by_role = {role: canvas.style(colour, fill=False, line=2) for role, colour in ROLES.items()}
ink = canvas.style(INK)
canvas.box(outline, x0, y0, x1, y1)
small = []
for name, (master, cx0, cy0, cx1, cy1) in placement.cells.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if (cx1 - cx0) * (cy1 - cy0) > 40.0:
        canvas.box(macro_fill, cx0, cy0, cx1, cy1)
        canvas.box(outline, cx0, cy0, cx1, cy1)
        label = name.split(".")[0] if name.endswith("u_sram.u_ram") else name
        label_x = max(cx0, area[0]) + 8 * canvas.pixel
        label_y = min(cy1, area[3]) - 18 * canvas.pixel
        seen = area[1] < label_y < area[3] and label_x < area[2]
        if seen and len(label) * 7.5 * canvas.pixel < min(cx1, area[2]) - label_x:
            canvas.text(ink, label, label_x, label_y, 11)
    else:
        small.append((cx0, cy0, cx1, cy1))
canvas.region(cells, small)

# clock paths under the data path, each cell marked at least five pixels wide
for role in ("capture", "launch", "data"):
    route = [(x, y) for kind, _, _, x, y, _, _ in points if kind == role]
    if len(route) > 1:
        canvas.line(lines_by_role[role], route, 3.0 if role == "data" else 2.0)
    for kind, name, arrival, x, y, master, box in points:
        if kind != role:
            continue
        if box and (box[2] - box[0]) * (box[3] - box[1]) < 40.0:
            canvas.box(cells_by_role[role], *box)
        canvas.marker(frames_by_role[role], x, y, 7.0 if role == "data" else 5.0)
data = [point for point in points if point[0] == "data"]
start, end = data[0], data[-1]
canvas.marker(lines_by_role["data"], start[3], start[4], 11.0)
canvas.marker(lines_by_role["data"], end[3], end[4], 11.0)
canvas.text(ink, "start", start[3] + 8 * canvas.pixel, start[4] + 4 * canvas.pixel, 13)
canvas.text(ink, "end", end[3] + 8 * canvas.pixel, end[4] - 14 * canvas.pixel, 13)

# caption
canvas.clip = None
canvas.text(ink, args.title or "worst setup path", area[0], area[3] + 16 * canvas.pixel, 18)
side = area[2] + 24 * canvas.pixel
entries = [(lines_by_role["data"], f"data path, {len(data)} pins"),
           (lines_by_role["launch"], "launch clock path"),
           (lines_by_role["capture"], "capture clock path"),
           (cells, "other cells"),
           (macro_fill, "macros")]
bottom = canvas.legend(ink, entries, side, area[3], 14)


def wrap(text, width=34):
    return [text[index:index + width] for index in range(0, len(text), width)]


caption = [
    f"slack {slack:+.1f} ps ({args.mode}, {PROCESS.get(args.corner, args.corner)},",
    "routed extraction, 5% OCV)",
    f"data arrival {end[2]:.1f} ps",
    "",
    "from",
    *wrap(facts["startpoint"]),
    "to",
    *wrap(facts["endpoint"]),
]
canvas.text(ink, "\n".join(caption), side, bottom - 20 * canvas.pixel, 13)
canvas.save(args.image_file)
print(f"slack {slack:.2f} ps from {facts['startpoint']} to {facts['endpoint']}, {len(data)} data pins")
