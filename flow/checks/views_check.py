#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import describe, run_tool, session_faults

DESIGNS = {"tile": "bdd_tile", "top": "bdd_top"}
# slow_min: the slow model with each output arc on its shortest path, for early paths at SS
CORNERS = {"slow": ("WC", "SS"), "slow_min": ("WC", "SS"), "typical": ("TC", "TT"), "fast": ("BC", "FF")}
TIMING_CORNERS = ("slow", "fast")
EDGES = ("north", "south", "east", "west")
SUPPLY_USES = ("POWER", "GROUND")
SIGNED_OFF = {"bdd_top.gds": "build/bdd_top/6_final.gds", "bdd_tile.gds": "build/bdd_tile/6_final.gds",
              "bdd_tile.lef": "build/bdd_tile/views/bdd_tile.lef",
              **{f"bdd_tile_{corner}.lib": f"build/bdd_tile/views/bdd_tile_{corner}.lib"
                 for corner in ("slow", "typical", "fast")}}

NETLIST_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;\s*$")
LYT_LAYER = re.compile(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'")
LYT_OUTLINE = re.compile(r"'DIEAREA : (\d+)/(\d+)'")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")
NOT_FOUND = re.compile(r"^Warning \d+: .*'(\S+)' not found\.$")
FLAT_ROW = re.compile(r"^(func|shift)\s+(slow|typical|fast)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+\d+\s+(-?[0-9.]+)\s+")

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="the folder that make views fills")
parser.add_argument("--macro-liberty", nargs="+", required=True)
parser.add_argument("--lyt", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"))
parser.add_argument("--flat-report", required=True, help="the flat timing check's report.txt")
parser.add_argument("--tile-signoff", required=True, help="the tile's sign-off report.json")
parser.add_argument("--top-signoff", required=True, help="the top's sign-off report.json")
parser.add_argument("--levels", nargs="+", default=["tile", "top"], choices=sorted(DESIGNS))
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["slow", "slow_min", "typical", "fast"], choices=sorted(CORNERS))
parser.add_argument("--tiles", type=int, default=8)
parser.add_argument("--slew-limit", type=float, default=320.0, help="ps, the max_transition of every input")
parser.add_argument("--tolerance", type=float, default=1.0,
                    help="ps between a figure on the views and flat timing or sign-off, beside the reference "
                         "offset: the flat report's 0.1 ps rounding and the sign-off's own reference register")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--wrong", action="store_true", help="plant faults in a copy of the tile's views")
parser.add_argument("--out", required=True)
args = parser.parse_args()


class Item:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.summary = ""

    def fail(self, reason):
        self.failures.append(reason)

    def line(self):
        if self.failures:
            shown = "; ".join(self.failures[:6])
            if len(self.failures) > 6:
                shown += f"; and {len(self.failures) - 6} more"
            return f"{self.name} FAIL: {shown}"
        return f"{self.name} PASS: {self.summary}"


class Report:
    def __init__(self, out_dir):
        self.out_dir = Path(out_dir)
        self.out_dir.mkdir(parents=True, exist_ok=True)
        self.lines = []
        self.items = []

    def say(self, line=""):
        print(line, flush=True)
        self.lines.append(line)

    def close(self, item):
        self.items.append(item)
        self.say(item.line())
        for reason in item.failures[6:60]:
            self.say(f"  {item.name}: {reason}")

    def finish(self):
        failed = [item.name for item in self.items if item.failures]
        self.say()
        if not self.items:
            verdict = "views_check FAIL: no item was checked"
        elif failed:
            verdict = f"views_check FAIL: {len(failed)} of {len(self.items)} items ({', '.join(failed[:8])})"
        else:
            verdict = f"views_check PASS: {len(self.items)} items"
        self.say(verdict)
        (self.out_dir / "report.txt").write_text("\n".join(self.lines) + "\n")
        return 1 if failed or not self.items else 0


report = Report(args.out)


def bits_of(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def ranges(names):
    """Bus bits folded into ranges, for a short line."""
    buses = {}
    single = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            single.append(name)
    parts = list(single)
    for bus, indices in buses.items():
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            parts.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
            if index is not None:
                start = previous = index
    return ", ".join(sorted(parts))


# readers of the views

def read_lef(path, item):
    lef = {"macro": None, "size": None, "pins": {}}
    state = "top"
    pin = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        where = f"{path}:{number}"
        if state == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
                continue
            if key == "UNITS" or words == ["END", "UNITS"]:
                continue
            if key == "MACRO" and len(words) == 2:
                if lef["macro"] is not None:
                    item.fail(f"{where}: a second macro {words[1]}")
                lef["macro"] = words[1]
                state = "macro"
                continue
            if words == ["END", "LIBRARY"]:
                continue
        elif state == "macro":
            if key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "ORIGIN"):
                if key == "ORIGIN" and [float(word) for word in words[1:3]] != [0.0, 0.0]:
                    item.fail(f"{where}: origin {words[1]} {words[2]}, not 0 0")
                continue
            if key == "SIZE" and len(words) == 5 and words[2] == "BY":
                lef["size"] = (float(words[1]), float(words[3]))
                continue
            if key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
                if pin["name"] in lef["pins"]:
                    item.fail(f"{where}: pin {pin['name']} given twice")
                lef["pins"][pin["name"]] = pin
                state = "pin"
                continue
            if key == "OBS":
                state = "obs"
                continue
            if words == ["END", lef["macro"]]:
                state = "top"
                continue
        elif state == "pin":
            if key == "DIRECTION" and len(words) == 3:
                pin["direction"] = words[1]
                continue
            if key == "USE" and len(words) == 3:
                pin["use"] = words[1]
                continue
            if key == "SHAPE":
                continue
            if key == "PORT":
                state = "port"
                layer = None
                continue
            if words == ["END", pin["name"]]:
                state = "macro"
                continue
        elif state == "port":
            if key == "LAYER" and len(words) == 3:
                layer = words[1]
                continue
            if key == "RECT" and len(words) == 6 and layer is not None:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                pin["rects"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                continue
            if words == ["END"]:
                state = "pin"
                continue
        elif state == "obs":
            if key in ("LAYER", "RECT"):
                continue
            if words == ["END"]:
                state = "macro"
                continue
        item.fail(f"{where}: unparsed line '{line.strip()}'")
    if lef["macro"] is None or lef["size"] is None:
        item.fail(f"{path}: no macro with a size")
    if not lef["pins"]:
        item.fail(f"{path}: no pins")
    for pin in lef["pins"].values():
        if not pin["rects"]:
            item.fail(f"{path}: pin {pin['name']} has no shape")
    return lef


def read_netlist_ports(path, design, item):
    """Bits of the module's ports, from its header and declarations, as {bit: direction}."""
    header = []
    ports = {}
    declared = []
    state = "before"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if state == "before":
                if not text:
                    continue
                match = re.match(r"^module\s+(\S+)\s*\((.*)$", text)
                if not match or match.group(1) != design:
                    item.fail(f"{path}:{number}: the netlist does not open with module {design}")
                    return {}
                text = match.group(2)
                state = "header"
            if state == "header":
                header += [word for word in re.split(r"[\s,]+", text.replace(");", "")) if word]
                if text.endswith(");"):
                    state = "declarations"
                continue
            if not text:
                if declared:
                    break
                continue
            if re.match(r"^(input|output|inout)\b", text):
                match = NETLIST_PORT.match(text)
                if not match:
                    item.fail(f"{path}:{number}: unparsed port line '{text}'")
                    continue
                direction, high, low, name = match.groups()
                declared.append(name)
                for bit in bits_of(name, None if high is None else (int(high), int(low))):
                    ports[bit] = direction
                continue
            break
    if state != "declarations":
        item.fail(f"{path}: no complete port list")
    if sorted(header) != sorted(declared):
        item.fail(f"{path}: the header names {len(header)} ports and the declarations {len(declared)}")
    if not ports:
        item.fail(f"{path}: no ports")
    return ports


def read_lyt(path, item):
    text = Path(path).read_text()
    layers = {}
    for metal, kind, number, datatype in LYT_LAYER.findall(text):
        layers.setdefault(metal, {})[kind] = (int(number), int(datatype))
    outline = LYT_OUTLINE.search(text)
    layers = {metal: kinds for metal, kinds in layers.items() if "PIN" in kinds and "LABEL" in kinds}
    if not layers or not outline:
        item.fail(f"{path}: no pin, label and outline layers in its LEF/DEF layer map")
        return {}, None
    return layers, (int(outline.group(1)), int(outline.group(2)))


def read_gds_pins(path, design, layers, outline_layer, item):
    """Pin shapes of the top cell as {(layer, name): [box]} in database units, and the outline."""
    try:
        import klayout.db as db
    except ImportError as error:
        item.fail(f"no KLayout Python module ({error})")
        return None
    # only the pin, label and outline layers are read, which keeps the top's GDS small in memory
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    sources = [kinds[kind] for kinds in layers.values() for kind in ("PIN", "LABEL")] + [outline_layer]
    for number, source in enumerate(sources):
        layer_map.map(db.LayerInfo(*source), number)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(str(path), options)
    cell = layout.cell(design)
    if cell is None:
        item.fail(f"{path}: no cell {design}")
        return None
    if [top.name for top in layout.top_cells()] != [design]:
        item.fail(f"{path}: top cells {', '.join(top.name for top in layout.top_cells())}, not {design} alone")

    shapes = {}
    unnamed = 0
    for metal, kinds in layers.items():
        pin_layer = layout.find_layer(db.LayerInfo(*kinds["PIN"]))
        label_layer = layout.find_layer(db.LayerInfo(*kinds["LABEL"]))
        labels = []
        if label_layer is not None:
            for shape in cell.shapes(label_layer).each():
                if shape.is_text():
                    labels.append((shape.text_string, shape.text_pos.x, shape.text_pos.y))
        if pin_layer is None:
            continue
        for shape in cell.shapes(pin_layer).each():
            if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                continue
            box = shape.bbox()
            inside = {text for text, x, y in labels if box.left <= x <= box.right and box.bottom <= y <= box.top}
            named = shape.property(1)
            if len(inside) > 1:
                item.fail(f"GDS pin shape on {metal} at {box} carries the labels {', '.join(sorted(inside))}")
                continue
            if inside and named is not None and str(named) not in inside:
                item.fail(f"GDS pin shape on {metal} at {box} is labelled {inside.pop()} but belongs to {named}")
                continue
            name = inside.pop() if inside else (None if named is None else str(named))
            if name is None:
                unnamed += 1
                continue
            shapes.setdefault((metal, name), []).append((box.left, box.bottom, box.right, box.top))
    if unnamed:
        item.fail(f"{path}: {unnamed} pin shapes with neither a label nor a net name")

    outline = None
    outline_index = layout.find_layer(db.LayerInfo(*outline_layer))
    if outline_index is not None:
        boxes = [shape.bbox() for shape in cell.shapes(outline_index).each()]
        if boxes:
            outline = (min(box.left for box in boxes), min(box.bottom for box in boxes),
                       max(box.right for box in boxes), max(box.top for box in boxes))
    return {"dbu": layout.dbu, "shapes": shapes, "outline": outline}


# abstract against layout, netlist and pin orders

def check_lef_gds(design, lef, views, layers, outline_layer):
    item = Item(f"{design} lef-gds")
    gds_path = views / f"{design}.gds"
    if not gds_path.is_file():
        item.fail(f"missing {gds_path}")
        return item
    if lef is None or not lef["pins"] or not layers:
        item.fail("no LEF or no layer map to compare")
        return item
    gds = read_gds_pins(gds_path, design, layers, outline_layer, item)
    if gds is None:
        return item
    dbu = gds["dbu"]

    def in_dbu(rect):
        return tuple(round(value / dbu) for value in rect)

    width, height = lef["size"] or (0.0, 0.0)
    if gds["outline"] is None:
        item.fail("the GDS has no outline")
    elif gds["outline"] != in_dbu((0.0, 0.0, width, height)):
        shown = ", ".join(f"{value * dbu:.3f}" for value in gds["outline"])
        item.fail(f"GDS outline ({shown}) is not the LEF's {width} by {height} um")

    checked = 0
    for pin in lef["pins"].values():
        for layer, rect in pin["rects"]:
            if layer not in layers:
                item.fail(f"pin {pin['name']} on {layer}, which has no pin layer in the layer map")
                continue
            x0, y0, x1, y1 = in_dbu(rect)
            own = gds["shapes"].get((layer, pin["name"]), [])
            if not any(left < x1 and x0 < right and bottom < y1 and y0 < top for left, bottom, right, top in own):
                where = ""
                if own:
                    left, bottom, right, top = own[0]
                    where = f", the GDS has it at ({left * dbu:.3f}, {bottom * dbu:.3f})"
                item.fail(f"pin {pin['name']} {layer} ({rect[0]:.3f}, {rect[1]:.3f}) has no GDS pin shape "
                          f"of its name over it{where}")
            checked += 1
    lef_shapes = {}
    for pin in lef["pins"].values():
        for layer, rect in pin["rects"]:
            lef_shapes.setdefault((layer, pin["name"]), []).append(in_dbu(rect))
    for (layer, name), boxes in sorted(gds["shapes"].items()):
        if (layer, name) not in lef_shapes:
            item.fail(f"GDS pin {name} on {layer} is not in the LEF")
            continue
        for left, bottom, right, top in boxes:
            if not any(left < x1 and x0 < right and bottom < y1 and y0 < top
                       for x0, y0, x1, y1 in lef_shapes[(layer, name)]):
                item.fail(f"GDS pin {name} on {layer} at ({left * dbu:.3f}, {bottom * dbu:.3f}) lies under no "
                          "LEF rectangle of its name")
    shapes = sum(len(boxes) for boxes in gds["shapes"].values())
    item.summary = (f"{len(lef['pins'])} pins, {checked} LEF rectangles each over a GDS pin shape of the same "
                    f"name and layer, {shapes} GDS pin shapes each under the LEF, outline {width} x {height} um")
    return item


def check_lef_netlist(design, lef, ports):
    item = Item(f"{design} lef-netlist")
    if lef is None or not ports:
        item.fail("no LEF or no netlist ports to compare")
        return item
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}
    supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES)
    only_lef = sorted(set(signals) - set(ports))
    only_netlist = sorted(set(ports) - set(signals))
    if only_lef:
        item.fail(f"LEF pins that are no netlist port: {ranges(only_lef)}")
    if only_netlist:
        item.fail(f"netlist ports that are no LEF pin: {ranges(only_netlist)}")
    for name in sorted(set(signals) & set(ports)):
        if (signals[name]["direction"] or "").lower() != ports[name]:
            item.fail(f"{name} is {signals[name]['direction']} in the LEF and {ports[name]} in the netlist")
    if not supplies:
        item.fail("the LEF has no supply pins")
    item.summary = (f"{len(signals)} signal pins, the netlist's {len(ports)} port bits with their directions; "
                    f"supply pins {' '.join(supplies)} in the LEF only")
    return item


def check_pin_order(design, lef, views):
    item = Item(f"{design} pin-order")
    files = sorted((views / "pins").glob(f"{design}.*.txt"))
    if not files:
        item.fail(f"no pin order files {views / 'pins' / (design + '.*.txt')}")
        return item
    if lef is None or lef["size"] is None:
        item.fail("no LEF to compare")
        return item
    width, height = lef["size"]
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}
    listed = {}
    edges = []
    for path in files:
        edge = path.name[len(design) + 1:-len(".txt")]
        if edge not in EDGES:
            item.fail(f"{path.name}: no edge {edge}")
            continue
        names = [line.strip() for line in path.read_text().splitlines() if line.strip()]
        for name in names:
            if name == "-":
                continue
            if name in listed:
                item.fail(f"{name} is listed on the {listed[name]} and the {edge} edge")
            listed[name] = edge
        edges.append((edge, [name for name in names if name != "-"]))
    for name in sorted(set(signals) - set(listed)):
        item.fail(f"pin {name} is in no pin order file")
    for name in sorted(set(listed) - set(signals)):
        item.fail(f"the {listed[name]} order names {name}, which the LEF lacks")

    margin = 0.0005
    for edge, names in edges:
        names = [name for name in names if name in signals]
        along = []
        for name in names:
            rects = [rect for _, rect in signals[name]["rects"]]
            x0 = min(rect[0] for rect in rects)
            y0 = min(rect[1] for rect in rects)
            x1 = max(rect[2] for rect in rects)
            y1 = max(rect[3] for rect in rects)
            touching = [side for side, on in (("west", x0 <= margin), ("east", x1 >= width - margin),
                                              ("south", y0 <= margin), ("north", y1 >= height - margin)) if on]
            if edge not in touching:
                found = f"the {' and '.join(touching)} edge" if touching else "no edge"
                item.fail(f"pin {name} is on {found}, not the {edge}")
            along.append((y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2)
        # west and east list north to south, north and south list west to east
        descending = edge in ("west", "east")
        for first, second, name, before in zip(along, along[1:], names[1:], names):
            if (second >= first) if descending else (second <= first):
                item.fail(f"pin {name} is out of the {edge} order, at {second:.3f} um after {before} at {first:.3f} um")
                break
    counts = ", ".join(f"{len(names)} {edge}" for edge, names in edges)
    item.summary = f"{len(listed)} pins on their edges in the listed order ({counts})"
    return item


# netlist and parasitics in the timing engine

def read_session(item, lines, step):
    session = {"figures": {}, "annotation": {}, "pins": {}, "arcs": {}, "limits": {"slew": {}, "capacitance": {}},
               "unconstrained": [], "paths": {}, "ports": {}, "references": {}, "hidden": 0}
    for line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "figure" and len(words) == 3:
            session["figures"][words[1]] = float(words[2]) if words[2] != "INF" else float("inf")
        elif keyword == "pin" and len(words) == 4:
            session["pins"][words[1]] = (words[2], words[3])
        elif keyword == "arc" and len(words) == 4:
            session["arcs"][words[2]] = session["arcs"].get(words[2], 0) + int(words[3])
        elif keyword == "limit" and len(words) == 4 and words[1] in session["limits"]:
            session["limits"][words[1]][words[2]] = float(words[3])
        elif keyword == "unconstrained" and len(words) == 2:
            session["unconstrained"].append(words[1])
        elif keyword == "path" and len(words) == 5:
            session["paths"][words[1]] = (float(words[2]), words[3], words[4])
        elif keyword == "port" and len(words) == 3 and words[2] in ("0", "1"):
            session["ports"][words[1]] = words[2] == "1"
        elif keyword == "reference" and len(words) == 7:
            session["references"][(words[1], words[2])] = tuple(float(word) for word in words[3:])
        elif keyword == "reference" and len(words) == 4 and words[3] == "missing":
            item.fail(f"the reference pin {words[2]} of {words[1]} is not in the netlist")
        elif keyword in ("figure", "pin", "arc", "limit", "unconstrained", "path", "port", "reference"):
            item.fail(f"unparsed line '{line.strip()}'")
        elif NOT_FOUND.match(line):
            name = NOT_FOUND.match(line).group(1)
            # a pin inside the block, which a model hides; a port must always be found
            if step == "liberty" and "/" in name:
                session["hidden"] += 1
            else:
                item.fail(line.strip())
        else:
            match = ANNOTATION.match(line)
            if match:
                session["annotation"][match.group(2)] = int(match.group(1))
    if "views check done" not in lines:
        item.fail("the session ended early")
    for name in ("setup_wns_ps", "hold_wns_ps", "unconstrained", "clocks"):
        if name not in session["figures"]:
            item.fail(f"no {name} in the log")
    return session


def run_session(item, label, env):
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(Path(__file__).resolve().parent / "views_check.tcl")]
    log = report.out_dir / f"{label.replace(' ', '_')}.log"
    start = time.monotonic()
    lines = run_tool(item, label, command, log, args.timeout, env)
    seconds = time.monotonic() - start
    if lines is None:
        return None
    for fault in session_faults(lines)[:5]:
        item.fail(fault)
    session = read_session(item, lines, env["CHECK_STEP"])
    session["seconds"] = seconds
    return session


def read_flat_report(path):
    rows = {}
    if not Path(path).is_file():
        return None
    for line in Path(path).read_text().splitlines():
        match = FLAT_ROW.match(line)
        if match:
            rows[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    return rows


def read_signoff(path):
    if not Path(path).is_file():
        return None
    report_json = json.loads(Path(path).read_text())
    return {"verdict": report_json.get("verdict"), "figures": report_json.get("figures", {}),
            "inputs": report_json.get("inputs", {})}


def sdc_references(path):
    """The reference pins of the port budgets, as {(clock, pin)}."""
    pattern = re.compile(r"-clock \[get_clocks \{(\S+?)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]")
    found = set()
    for line in Path(path).read_text().splitlines():
        match = pattern.search(line)
        if match:
            found.add((match.group(1), match.group(2)))
    return found


def compare(item, kind, measured, reference, tolerance, source):
    if reference is None:
        item.fail(f"no {kind} figure in {source}")
        return ""
    difference = measured - reference
    if abs(difference) > tolerance:
        item.fail(f"{kind} {measured:+.1f} ps, {source} {reference:+.1f} ps ({difference:+.1f} ps, "
                  f"over {tolerance:.1f} ps)")
    return f"{kind} {measured:+.1f} ps ({source} {reference:+.1f})"


def check_timing(design, variant, mode, corner, views, references, timed):
    name = f"{design} timing {mode} {corner}" + (f" {variant}" if variant else "")
    item = Item(name)
    kit_corner, process = CORNERS[corner]
    netlist = views / f"{design}.v"
    spef = views / f"{design}.spef"
    sdc = views / f"{design}_{mode}.sdc"
    inputs = [netlist, spef, sdc, *args.macro_liberty]
    env = {"CHECK_STEP": "netlist", "CHECK_CORNER": kit_corner, "CHECK_DESIGN": design,
           "CHECK_NETLIST": str(netlist), "CHECK_SPEF": str(spef), "CHECK_SDC": str(sdc),
           "CHECK_MACRO_LIBERTY": " ".join(args.macro_liberty), "CHECK_REFERENCES": "",
           "CHECK_TILE_NETLIST": "", "CHECK_TILE_SPEF": "", "CHECK_TILE_LIBERTY": ""}
    if variant == "flat":
        env["CHECK_TILE_NETLIST"] = str(views / "bdd_tile.v")
        env["CHECK_TILE_SPEF"] = str(views / "bdd_tile.spef")
        inputs += [views / "bdd_tile.v", views / "bdd_tile.spef"]
    elif variant == "models":
        env["CHECK_TILE_LIBERTY"] = str(views / f"bdd_tile_{corner}.lib")
        inputs.append(views / f"bdd_tile_{corner}.lib")
    missing = [str(path) for path in inputs if not Path(path).is_file()]
    if missing:
        for path in missing:
            item.fail(f"missing {path}")
        return item
    references_used = sdc_references(sdc)
    if not references_used:
        item.fail(f"{sdc} has no port budget with a reference pin")
    env["CHECK_REFERENCES"] = " ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(references_used))
    session = run_session(item, name, env)
    if session is None:
        return item
    figures = session["figures"]

    # The view SDC counts the port budgets from a register picked when it was written, while flat timing
    # and sign-off pick the register nearest the mean clock arrival in their own session. A figure set by
    # a port moves by that register's offset from the mean, so the tolerance is widened by the offset.
    offsets = {"setup": 0.0, "hold": 0.0}
    for (clock, pin), (late, early, mean_late, mean_early) in sorted(session["references"].items()):
        offsets["setup"] = max(offsets["setup"], abs(late - mean_late))
        offsets["hold"] = max(offsets["hold"], abs(early - mean_early))
        report.say(f"  {name}: reference {clock} {pin} {late:.1f} {early:.1f} ps, registers' mean "
                   f"{mean_late:.1f} {mean_early:.1f} ps")
    if len(session["references"]) != len(references_used):
        item.fail("no arrival at every reference pin in the log")

    tiles = figures.get("tiles", -1)
    if design == "bdd_top" and tiles != args.tiles:
        item.fail(f"{tiles:.0f} bdd_tile instances, {args.tiles} expected")
    partial = session["annotation"].get("partially unannotated")
    if partial is None:
        item.fail("no count of partially annotated drivers in the log")
    elif partial > 0:
        item.fail(f"{partial} drivers only partly annotated, so the SPEF and the netlist disagree")
    if figures.get("unconstrained", 0) > 0:
        item.fail(f"{figures['unconstrained']:.0f} unconstrained endpoints ({ranges(session['unconstrained'][:10])})")
    for kind in ("setup", "hold"):
        if figures.get(f"{kind}_wns_ps", 0.0) < 0:
            item.fail(f"{kind} {figures[f'{kind}_wns_ps']:+.1f} ps")

    parts = []
    setup, hold = figures.get("setup_wns_ps"), figures.get("hold_wns_ps")
    if setup is not None and hold is not None:
        if variant == "flat":
            rows = references["flat"]
            row = rows.get((mode, corner)) if rows is not None else None
            if row is None:
                item.fail(f"no {mode} {corner} row in {args.flat_report}")
            else:
                parts.append(compare(item, "setup", setup, row[0], args.tolerance + offsets["setup"],
                                     "flat timing"))
                parts.append(compare(item, "hold", hold, row[1], args.tolerance + offsets["hold"],
                                     "flat timing"))
        else:
            signoff = references[design]
            if signoff is None:
                item.fail(f"no sign-off report for {design}")
            else:
                for kind, measured in (("setup", setup), ("hold", hold)):
                    value = signoff["figures"].get(f"{kind}_slack_{mode}_{process}_ns")
                    parts.append(compare(item, kind, measured, None if value is None else value * 1000,
                                         args.tolerance + offsets[kind], "sign-off"))
    for kind, delay in (("setup", "max"), ("hold", "min")):
        if delay in session["paths"]:
            slack, start, end = session["paths"][delay]
            report.say(f"  {name}: {kind} {slack:+.1f} ps  {start} -> {end}")
    if variant != "models":
        for port, is_timed in session["ports"].items():
            timed[port] = timed.get(port, False) or is_timed
        if not session["ports"]:
            item.fail("no port timing in the log")
    item.summary = (", ".join(part for part in parts if part)
                    + f", reference offset {offsets['setup']:.1f} and {offsets['hold']:.1f} ps, "
                    f"{figures.get('unconstrained', 0):.0f} unconstrained, {session['seconds']:.0f} s")
    return item


# timing models beside their constraints

def write_wrapper(design, ports, path):
    names = sorted({re.sub(r"\[\d+\]$", "", bit) for bit in ports})
    spans = {}
    for bit, direction in ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        if match:
            low, high, _ = spans.get(match.group(1), (None, None, direction))
            index = int(match.group(2))
            spans[match.group(1)] = (index if low is None else min(low, index),
                                     index if high is None else max(high, index), direction)
    lines = [f"module views_wrapper ({', '.join(names)});"]
    for name in names:
        if name in spans:
            low, high, direction = spans[name]
            lines.append(f"  {direction} [{high}:{low}] {name};")
        else:
            lines.append(f"  {ports[name]} {name};")
    lines.append(f"  {design} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def check_liberty(design, corner, mode, views, ports, timed):
    name = f"{design} liberty {corner} {mode}"
    item = Item(name)
    liberty = views / f"{design}_{corner}.lib"
    sdc = views / f"{design}_{mode}.sdc"
    missing = [str(path) for path in (liberty, sdc, *args.macro_liberty) if not Path(path).is_file()]
    if missing:
        for path in missing:
            item.fail(f"missing {path}")
        return item
    if not ports:
        item.fail("no netlist ports to compare")
        return item
    if not timed:
        item.fail(f"no netlist timing of {design} to judge pins without arcs")
        return item
    wrapper = report.out_dir / f"{design}_wrapper.v"
    write_wrapper(design, ports, wrapper)
    env = {"CHECK_STEP": "liberty", "CHECK_CORNER": CORNERS[corner][0], "CHECK_LIBERTY": str(liberty),
           "CHECK_WRAPPER": str(wrapper), "CHECK_SDC": str(sdc), "CHECK_MACRO_LIBERTY": " ".join(args.macro_liberty)}
    session = run_session(item, name, env)
    if session is None:
        return item

    pins = session["pins"]
    only_netlist = sorted(set(ports) - set(pins))
    only_liberty = sorted(set(pins) - set(ports))
    if only_netlist:
        item.fail(f"netlist ports that are no Liberty pin: {ranges(only_netlist)}")
    if only_liberty:
        item.fail(f"Liberty pins that are no netlist port: {ranges(only_liberty)}")
    for pin, (direction, _) in pins.items():
        if pin in ports and ports[pin] != direction:
            item.fail(f"{pin} is {direction} in the Liberty and {ports[pin]} in the netlist")

    slews = session["limits"]["slew"]
    loads = session["limits"]["capacitance"]
    for pin, (direction, _) in sorted(pins.items()):
        if direction == "input":
            if pin not in slews:
                item.fail(f"input {pin} has no max_transition")
            elif abs(slews[pin] - args.slew_limit) > 0.01:
                item.fail(f"input {pin} max_transition {slews[pin]:g} ps, not {args.slew_limit:g}")
        elif direction == "output":
            if pin not in loads:
                item.fail(f"output {pin} has no max_capacitance")
            elif loads[pin] <= 0:
                item.fail(f"output {pin} max_capacitance {loads[pin]:g} fF")

    clocks = sorted(pin for pin, (_, kind) in pins.items() if kind == "clock")
    if not clocks:
        item.fail("the Liberty cell has no clock pin")
    unarced = []
    for pin, (direction, kind) in sorted(pins.items()):
        if kind == "clock":
            continue
        arced = session["arcs"].get(pin, 0) > 0
        if pin not in timed:
            item.fail(f"{pin} is missing from the netlist timing")
        elif arced and not timed[pin]:
            item.fail(f"{pin} has a clock arc, but the netlist times no path through it")
        elif not arced and timed[pin]:
            item.fail(f"{pin} has no clock arc, but the netlist times paths through it")
        if not arced:
            unarced.append(pin)
    allowed = set(unarced) - {pin for pin, is_timed in timed.items() if is_timed}
    stray = [pin for pin in session["unconstrained"] if pin not in allowed]
    if stray:
        item.fail(f"{len(stray)} unconstrained endpoints ({ranges(stray[:10])})")

    outputs = [loads[pin] for pin, (direction, _) in pins.items() if direction == "output" and pin in loads]
    spread = f", max_capacitance {min(outputs):.1f} to {max(outputs):.1f} fF" if outputs else ""
    untimed_endpoints = sorted(set(session["unconstrained"]) & allowed)
    item.summary = (f"{len(pins)} pins as in the netlist, clock {' '.join(clocks)}, max_transition "
                    f"{args.slew_limit:g} ps on every input{spread}, {len(unarced)} pins without a clock arc "
                    f"and without paths in the netlist ({ranges(unarced) or 'none'})"
                    + (f", of them unconstrained {ranges(untimed_endpoints)}" if untimed_endpoints else "")
                    + f", {session['hidden']} constraints on pins inside the block")
    return item


# planted faults

def plant_faults(views, target):
    """A copy of the views with one tile pin moved, one max_transition dropped and one port renamed."""
    if target.exists():
        shutil.rmtree(target)
    (target / "pins").mkdir(parents=True)
    for path in views.iterdir():
        if path.is_file():
            (target / path.name).symlink_to(path.resolve())
    for path in (views / "pins").glob("*.txt"):
        (target / "pins" / path.name).symlink_to(path.resolve())
    planted = []

    # eq_sym[40] moved 2 um north on the west edge
    lef = (views / "bdd_tile.lef").read_text()
    block = re.search(r"(  PIN eq_sym\[40\]\n.*?\n  END eq_sym\[40\]\n)", lef, re.S)
    if block:
        moved = re.sub(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;",
                       lambda match: f"RECT  {match.group(1)} {float(match.group(2)) + 2:.3f} "
                                     f"{match.group(3)} {float(match.group(4)) + 2:.3f} ;", block.group(1))
        if moved != block.group(1):
            (target / "bdd_tile.lef").unlink()
            (target / "bdd_tile.lef").write_text(lef.replace(block.group(1), moved))
            planted.append("bdd_tile.lef: eq_sym[40] moved 2 um north")

    # max_transition of cfg_valid dropped from the slow model
    liberty = (views / "bdd_tile_slow.lib").read_text()
    dropped, count = re.subn(r'(pin\("cfg_valid"\) \{\n\s*direction : input;\n)\s*max_transition : [0-9.]+;\n',
                             r"\1", liberty)
    if count == 1:
        (target / "bdd_tile_slow.lib").unlink()
        (target / "bdd_tile_slow.lib").write_text(dropped)
        planted.append("bdd_tile_slow.lib: max_transition of cfg_valid dropped")

    # frame_error renamed in the netlist, not in the SPEF, the SDC or the other views
    netlist = (views / "bdd_tile.v").read_text()
    renamed, count = re.subn(r"(?<=[\s(,])frame_error(?=[\s),;])", "frame_fault", netlist)
    if count >= 3:
        (target / "bdd_tile.v").unlink()
        (target / "bdd_tile.v").write_text(renamed)
        planted.append(f"bdd_tile.v: port frame_error renamed frame_fault ({count} places)")
    return planted


def main():
    begin = time.monotonic()
    views = Path(args.views)
    if args.wrong:
        planted = plant_faults(views, report.out_dir / "views")
        for line in planted:
            report.say(f"planted fault  {line}")
        item = Item("planted faults")
        if len(planted) != 3:
            item.fail(f"{3 - len(planted)} of the three faults could not be planted")
        item.summary = f"{len(planted)} faults in a copy of the tile's views"
        report.close(item)
        views = report.out_dir / "views"
    report.say(f"views         {views.resolve()}")
    references = {"flat": read_flat_report(args.flat_report), "bdd_tile": read_signoff(args.tile_signoff),
                  "bdd_top": read_signoff(args.top_signoff)}
    report.say(f"flat timing   {describe(args.flat_report)}")
    for design in ("bdd_tile", "bdd_top"):
        signoff = references[design]
        path = args.tile_signoff if design == "bdd_tile" else args.top_signoff
        report.say(f"sign-off      {describe(path)}, {design} {signoff['verdict'] if signoff else 'missing'}")
    report.say(f"layer map     {describe(args.lyt)}")
    report.say()

    setup = Item("views setup")
    if shutil.which("sta") is None:
        setup.fail("no sta on PATH")
    for path in (args.lyt, *args.macro_liberty):
        if not Path(path).is_file():
            setup.fail(f"missing {path}")
    layers, outline_layer = ({}, None)
    if Path(args.lyt).is_file():
        layers, outline_layer = read_lyt(args.lyt, setup)
    outline_text = "none" if outline_layer is None else "/".join(str(number) for number in outline_layer)
    setup.summary = f"pin and label layers of {', '.join(layers)}, outline layer {outline_text}"
    report.close(setup)

    designs = [DESIGNS[level] for level in args.levels]
    lefs = {}
    ports = {}
    for design in designs:
        item = Item(f"{design} views")
        lef_path = views / f"{design}.lef"
        netlist_path = views / f"{design}.v"
        lefs[design] = read_lef(lef_path, item) if lef_path.is_file() else None
        ports[design] = read_netlist_ports(netlist_path, design, item) if netlist_path.is_file() else {}
        expected = [f"{design}.{suffix}" for suffix in ("gds", "lef", "v", "spef")]
        expected += [f"{design}_{corner}.lib" for corner in CORNERS] + [f"{design}_{mode}.sdc" for mode in args.modes]
        for file in expected:
            if not (views / file).is_file():
                item.fail(f"missing {views / file}")

        # the views that sign-off read, by their digests in its report
        matched = []
        for file, source in SIGNED_OFF.items():
            if not file.startswith(design) or not (views / file).is_file():
                continue
            digest = hashlib.sha256((views / file).read_bytes()).hexdigest()
            for level in ("bdd_tile", "bdd_top"):
                signoff = references[level]
                if signoff and source in signoff["inputs"]:
                    if signoff["inputs"][source] != digest:
                        item.fail(f"{file} is not the {source} that the {level} sign-off read")
                    else:
                        matched.append(f"{file} ({level})")
        if not matched:
            item.fail(f"no view of {design} is among the sign-off inputs")
        item.summary = (f"{len(expected)} files, {len(ports[design])} netlist port bits, "
                        f"as signed off: {', '.join(matched)}")
        report.close(item)

    for design in designs:
        report.close(check_lef_gds(design, lefs[design], views, layers, outline_layer))
        report.close(check_lef_netlist(design, lefs[design], ports[design]))
        report.close(check_pin_order(design, lefs[design], views))

    timed = {design: {} for design in designs}
    for design in designs:
        variants = ["flat", "models"] if design == "bdd_top" else [""]
        for variant in variants:
            for mode in args.modes:
                for corner in [corner for corner in TIMING_CORNERS if corner in args.corners]:
                    report.close(check_timing(design, variant, mode, corner, views, references, timed[design]))

    for design in designs:
        for corner in args.corners:
            for mode in args.modes:
                report.close(check_liberty(design, corner, mode, views, ports[design], timed[design]))

    report.say()
    report.say(f"figure seconds {time.monotonic() - begin:.0f}")


try:
    main()
except Exception as error:
    crash = Item("views_check run")
    crash.fail(f"crash: {type(error).__name__}: {error}")
    report.close(crash)
sys.exit(report.finish())
