#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import Check, describe, main_guard

SLVT = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1|assign)\b")
MODULE = re.compile(r"^module\s+(\S+)\s*\(")
INSTANCE = re.compile(r"^(\S+)\s+(\S+)\s*\(.*\)$", re.S)
ESCAPED = re.compile(r"\\\S+")

parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit-pct", type=float, required=True)
parser.add_argument("--tile", default="bdd_tile")
parser.add_argument("--top", default="bdd_top")
parser.add_argument("--out", required=True)
args = parser.parse_args()
check = Check("slvt_share", args.out)


def lef_classes(files):
    classes = {}
    for file in files:
        name = None
        for line in Path(file).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[0:1] == ["CLASS"]:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
                name = None
    return classes


def instances(path):
    """Masters of the instances in each module of a structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = ESCAPED.sub("ESCAPED", text)
    modules = {}
    current = None
    for number, statement in enumerate(text.split(";"), 1):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        match = MODULE.match(statement)
        if match:
            current = modules.setdefault(match.group(1), Counter())
            continue
        if current is None:
            raise ValueError(f"{path}: statement {number} outside a module: {statement[:60]}")
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: statement {number} not parsed: {statement[:60]}")
        current[match.group(1)] += 1
    return modules


def tally(check, masters, classes, modules, level):
    counts = Counter()
    for master, number in masters.items():
        if master in modules:
            continue
        kind = classes.get(master)
        if kind is None:
            check.fail(f"{level}: {master} is neither a kit cell nor a module of the netlists")
        elif kind.startswith("BLOCK"):
            counts["macro"] += number
        elif kind.startswith(PHYSICAL_CLASSES):
            counts["physical"] += number
        else:
            counts["cells"] += number
            if SLVT.search(master):
                counts["slvt"] += number
    return counts


def share(counts):
    return 100.0 * counts["slvt"] / counts["cells"] if counts["cells"] else float("nan")


def body():
    if not check.require(args.tile_netlist, args.top_netlist, *args.lef):
        return
    classes = lef_classes(args.lef)
    tile_modules = instances(args.tile_netlist)
    top_modules = instances(args.top_netlist)
    if args.tile not in tile_modules:
        check.fail(f"{args.tile_netlist} holds no module {args.tile}")
        return
    if args.top not in top_modules:
        check.fail(f"{args.top_netlist} holds no module {args.top}")
        return
    modules = set(tile_modules) | set(top_modules)
    tile = tally(check, tile_modules[args.tile], classes, modules, args.tile)
    top = tally(check, top_modules[args.top], classes, modules, args.top)
    copies = top_modules[args.top][args.tile]
    if copies == 0:
        check.fail(f"{args.top} holds no {args.tile} instance")
    whole = Counter({key: copies * value for key, value in tile.items()})
    whole.update(top)

    check.say(f"tile netlist  {describe(args.tile_netlist)}")
    check.say(f"top netlist   {describe(args.top_netlist)}, {copies} {args.tile} instances")
    check.say("cells counts standard-cell instances without fill, taps and macros")
    check.say()
    check.say(f"{'level':20} {'cells':>9} {'SLVT':>7} {'share':>8} {'physical':>9} {'macros':>7}")
    for label, counts in ((args.tile, tile), (f"{args.top} own", top), (f"design", whole)):
        check.say(f"{label:20} {counts['cells']:9d} {counts['slvt']:7d} {share(counts):7.2f}% "
                  f"{counts['physical']:9d} {counts['macro']:7d}")
        if not counts["cells"]:
            check.fail(f"{label}: no standard cells")
        elif share(counts) > args.limit_pct:
            check.fail(f"{label} SLVT share {share(counts):.2f}% over the limit of {args.limit_pct}%")
    check.say(f"limit {args.limit_pct}% of instances at every level")


main_guard(check, body)
