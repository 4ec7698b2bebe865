import os
import re
import sys

ROTATED = ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90")


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def kit_lefs(platform):
    folder = os.path.join(platform, "lef")
    names = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    return [need(os.path.join(folder, name)) for name in names]


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(need(lef)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no cell sizes in the LEFs")
    return sizes


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if start is None:
        return ""
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


class Placement:
    def __init__(self, def_file, sizes, nets=False):
        with open(need(def_file)) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in corners.groups())
        self.cells = {}
        self.unknown = set()
        component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
        for entry in section(text, "COMPONENTS").split(";"):
            match = component.match(entry)
            if match is None:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                self.unknown.add(master)
                continue
            width, height = sizes[master]
            if orient in ROTATED:
                width, height = height, width
            x, y = int(x) / self.units, int(y) / self.units
            self.cells[name.replace("\\", "")] = (master, x, y, x + width, y + height)
        if not self.cells:
            fail(f"no placed instances in {def_file}")

        self.blockages = []
        for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section(text, "BLOCKAGES")):
            self.blockages.append(tuple(int(value) / self.units for value in match.groups()))

        self.pins = []
        pin = re.compile(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*?"
                         r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
        for entry in section(text, "PINS").split(";"):
            if "SPECIAL" in entry:
                continue
            match = pin.search(entry)
            if match is None:
                continue
            layer = match.group(1)
            x0, y0, x1, y1, x, y = (int(value) / self.units for value in match.groups()[1:7])
            if match.group(8) in ("E", "W", "FE", "FW"):
                x0, y0, x1, y1 = y0, x0, y1, x1
            self.pins.append((layer, min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y))

        self.nets = []
        if nets:
            connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
            for entry in section(text, "NETS").split(";"):
                head = entry.split("+", 1)[0]
                members = [name.replace("\\", "") for name, _ in connection.findall(head) if name != "PIN"]
                if len(members) > 1:
                    self.nets.append(members)


def classify(names, groups):
    compiled = [re.compile(pattern) for _, pattern in groups]
    slots = {}
    for name in names:
        for index, pattern in enumerate(compiled):
            if pattern.search(name):
                slots[name] = index
                break
    return slots


def inherit(slots, placement, pattern, silent=(), max_fanout=16, passes=6):
    anonymous = re.compile(pattern)
    open_cells = {name for name in placement.cells if name not in slots and anonymous.search(name)}
    neighbours = {name: [] for name in open_cells}
    for members in placement.nets:
        if len(members) > max_fanout:
            continue
        for name in members:
            if name in neighbours:
                neighbours[name].extend(other for other in members if other != name)
    inherited = 0
    for _ in range(passes):
        chosen = {}
        for name in open_cells:
            votes = {}
            for other in neighbours[name]:
                slot = slots.get(other)
                if slot is not None and slot not in silent:
                    votes[slot] = votes.get(slot, 0) + 1
            if votes:
                chosen[name] = max(sorted(votes), key=votes.get)
        if not chosen:
            break
        slots.update(chosen)
        open_cells -= set(chosen)
        inherited += len(chosen)
    return inherited
