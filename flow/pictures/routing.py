import argparse
import math
import os

import klayout.db as db
import klayout.lay as lay

from canvas import INK, around, blend, node
from layout import fail, kit_lefs, need

COLOURS = {
    "M1": 0x8c8c8c, "M2": 0x1e50ff, "M3": 0x00a844, "M4": 0xff8c00, "M5": 0xe0102a,
    "M6": 0xa020f0, "M7": 0x00bcd4, "M8": 0x8b5a2b, "M9": 0xd4b000,
}
SIGNAL, PIN, SUPPLY, VIA = 0, 2, 10, 20

parser = argparse.ArgumentParser(description="routed layout, one colour a metal layer")
parser.add_argument("def_file")
parser.add_argument("image_file")
parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs beside the kit's LEFs")
parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
parser.add_argument("--supply", action="store_true", help="draw the supply nets, pale, under the signals")
parser.add_argument("--window", nargs=4, type=float, help="x0 y0 x1 y1 in microns, the die if not given")
parser.add_argument("--title", default="")
parser.add_argument("--size", type=int, default=1600)
args = parser.parse_args()
unknown = [layer for layer in args.layers if layer not in COLOURS]
if unknown:
    fail(f"no colour for {unknown}")

# signal, supply, pin and via shapes apart, by datatype
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
config = db.LEFDEFReaderConfiguration()
config.lef_files = [need(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))] + kit_lefs(platform) + \
    [os.path.abspath(need(path)) for path in args.lef]
config.produce_cell_outlines = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.routing_datatype = SIGNAL
config.routing_suffix = ""
config.special_routing_datatype = SUPPLY
config.special_routing_suffix = ""
config.pins_datatype = PIN
config.pins_suffix = ""
config.lef_pins_datatype = PIN
config.lef_pins_suffix = ""
config.pin_property_name = 1
config.macro_resolution_mode = 1
config.via_geometry_datatype = VIA
config.via_geometry_suffix = ""
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout(True)
layout.read(need(args.def_file), options)
die = layout.top_cell().dbbox()

# The supply pins would cover the tiles, and the cells' outlines and pins the die, so only the
# signal pins and outlines of the die and the macros are kept.
macro_area = 40.0
for cell in layout.each_cell():
    small = cell.dbbox().area() < macro_area and cell.cell_index() != layout.top_cell().cell_index()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = cell.shapes(layer_index)
        if small and (info.name == "OUTLINE" or info.datatype == PIN):
            shapes.clear()
        elif info.datatype == PIN:
            for shape in list(shapes.each()):
                if shape.property(1) in ("VDD", "VSS"):
                    shapes.erase(shape)
area = tuple(args.window) if args.window else (die.left, die.bottom, die.right, die.top)

# supply pale and hollow, signals solid, pins black, macros as outlines
view = lay.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
layers = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    name = info.name.split(".")[0] if info.name else ""
    layers[(name, info.datatype)] = layer_index
    if info.name == "OUTLINE":
        layers["outline"] = layer_index
shown = 0
for datatype, style in ((SUPPLY, "supply"), (SIGNAL, "signal"), (PIN, "pin")):
    if datatype == SUPPLY and not args.supply:
        continue
    for name in args.layers:
        layer_index = layers.get((name, datatype))
        if layer_index is None:
            continue
        if layout.top_cell().bbox_per_layer(layer_index).empty():
            continue
        shown += datatype == SIGNAL
        colour = {"supply": blend(COLOURS[name], 0.7), "signal": COLOURS[name], "pin": INK}[style]
        view.insert_layer(view.end_layers(), node(index, layout.get_info(layer_index), colour, fill=style != "supply", pattern=None))
if shown == 0:
    fail(f"no signal routing on {args.layers} in {args.def_file}")
if "outline" in layers:
    view.insert_layer(view.end_layers(), node(index, layout.get_info(layers["outline"]), INK, fill=False, line=2))

# title and legend
canvas = around(area, args.size, side_pixels=260)
canvas.mask(area)
ink = canvas.style(INK)
canvas.text(ink, args.title, area[0], area[3] + 16 * canvas.pixel, 18)
entries = [(canvas.style(COLOURS[name]), name) for name in args.layers]
entries.append((ink, "pins"))
if args.supply:
    entries.append((canvas.style(blend(COLOURS[args.layers[-1]], 0.7), fill=False), "supply nets\n(pale, hollow)"))
entries.append((canvas.style(INK, fill=False, line=2), "macro and die\noutlines"))
bottom = canvas.legend(ink, entries, area[2] + 24 * canvas.pixel, area[3], 15)
longest = 200 * canvas.pixel
scale = 10 ** math.floor(math.log10(longest))
scale *= max(step for step in (1, 2, 5) if step * scale <= longest)
bar = canvas.style(INK)
bar_x = area[2] + 24 * canvas.pixel
bar_y = bottom - 20 * canvas.pixel
canvas.box(bar, bar_x, bar_y, bar_x + scale, bar_y + 4 * canvas.pixel)
canvas.text(ink, f"{scale:g} um", bar_x, bar_y - 20 * canvas.pixel, 14)
canvas.save(args.image_file, canvas.view(view))
