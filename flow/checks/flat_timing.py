#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import Check, describe, main_guard, run_tool, session_faults

CORNERS = {"slow": "WC", "typical": "TC", "fast": "BC"}
FIGURES = ("tiles", "setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps",
           "hold_failing", "unconstrained", "slew_failing", "capacitance_failing")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")
DERATES = [re.compile(rf"^set_timing_derate -{side} {value} -{kind}_delay\s*$", re.M)
           for side, value in (("early", "0.95"), ("late", "1.05")) for kind in ("cell", "net")]

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--tile-spef", required=True)
parser.add_argument("--top-spef", default="", help="empty for a top without parasitics, which never passes")
parser.add_argument("--sdc", required=True)
parser.add_argument("--macro-liberty", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
parser.add_argument("--tiles", type=int, default=8)
parser.add_argument("--paths", type=int, default=10)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--out", required=True)
args = parser.parse_args()
check = Check("flat_timing", args.out)


def read_session(label, lines):
    figures = {}
    annotation = {}
    paths = []
    extra = []
    for line in lines:
        words = line.split()
        if line.startswith("figure ") and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif line.startswith("path ") and len(words) == 6:
            paths.append(words[1:])
        elif line.startswith(("reference ", "unconstrained ", "limit ")):
            extra.append(line)
        else:
            match = ANNOTATION.match(line)
            if match:
                annotation[match.group(2)] = int(match.group(1))
    if "flat timing done" not in lines:
        check.fail(f"{label}: the session ended early")
    for name in FIGURES:
        if name not in figures:
            check.fail(f"{label}: no {name} in the log")
    for name in ("unannotated", "partially unannotated"):
        if name not in annotation:
            check.fail(f"{label}: no count of {name} drivers in the log")
    for kind in ("setup", "hold"):
        for group in ("all", "crossing", "inside"):
            if not any(path[0] == kind and path[1] == group for path in paths):
                check.fail(f"{label}: no {kind} path of the group {group}")
    return figures, annotation, paths, extra


def body():
    inputs = [args.top_netlist, args.tile_netlist, args.tile_spef, args.sdc, *args.macro_liberty]
    if args.top_spef:
        inputs.append(args.top_spef)
    if not (check.require(*inputs) & check.require_tool("sta")):
        return
    check.say(f"top netlist   {describe(args.top_netlist)}")
    check.say(f"tile netlist  {describe(args.tile_netlist)}, at every bdd_tile instance")
    check.say(f"tile SPEF     {describe(args.tile_spef)}, read with -path for each instance")
    check.say(f"top SPEF      {describe(args.top_spef) if args.top_spef else 'none'}")
    check.say(f"constraints   {describe(args.sdc)}, propagated clocks")
    sdc = Path(args.sdc).read_text()
    if not all(pattern.search(sdc) for pattern in DERATES):
        check.fail(f"{args.sdc} does not set the 5% derates on cells and nets")
    if not args.top_spef:
        check.fail("no top parasitics, so these figures are not the final ones")

    rows = []
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode} {corner}"
            log = check.out_dir / f"{mode}_{corner}.log"
            env = {"CHECK_MODE": mode, "CHECK_CORNER": CORNERS[corner], "CHECK_PATHS": str(args.paths),
                   "CHECK_TOP_NETLIST": args.top_netlist, "CHECK_TILE_NETLIST": args.tile_netlist,
                   "CHECK_TILE_SPEF": args.tile_spef, "CHECK_TOP_SPEF": args.top_spef,
                   "CHECK_SDC": args.sdc, "CHECK_MACRO_LIBERTY": " ".join(args.macro_liberty)}
            command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                       str(Path(__file__).resolve().parent / "flat_timing.tcl")]
            lines = run_tool(check, label, command, log, args.timeout, env)
            if lines is None:
                continue
            for fault in session_faults(lines)[:5]:
                check.fail(f"{label}: {fault}")
            figures, annotation, paths, extra = read_session(label, lines)
            rows.append((mode, corner, figures, annotation, paths, extra))

    check.say()
    check.say(f"{'mode':6} {'corner':8} {'setup WNS':>10} {'TNS':>10} {'fails':>6} {'hold WNS':>10} {'TNS':>10} "
              f"{'fails':>6} {'unconstr':>8} {'unannot':>8}")
    for mode, corner, figures, annotation, paths, extra in rows:
        check.say(f"{mode:6} {corner:8} {figures.get('setup_wns_ps', float('nan')):10.1f} "
                  f"{figures.get('setup_tns_ps', float('nan')):10.1f} {figures.get('setup_failing', -1):6.0f} "
                  f"{figures.get('hold_wns_ps', float('nan')):10.1f} {figures.get('hold_tns_ps', float('nan')):10.1f} "
                  f"{figures.get('hold_failing', -1):6.0f} {figures.get('unconstrained', -1):8.0f} "
                  f"{annotation.get('unannotated', -1):8d}")
    check.say("slack in ps; unannot counts drivers without parasitics")

    for mode, corner, figures, annotation, paths, extra in rows:
        label = f"{mode} {corner}"
        check.say()
        check.say(f"{label}: {figures.get('tiles', 0):.0f} tiles, "
                  f"{annotation.get('partially unannotated', -1)} partially annotated drivers")
        for line in extra:
            check.say(f"  {line}")
        for kind, group, slack, start, end in paths:
            check.say(f"  {kind:5} {group:8} {float(slack):8.1f}  {start} -> {end}")
        if figures.get("tiles") != args.tiles:
            check.fail(f"{label}: {figures.get('tiles', 0):.0f} bdd_tile instances, {args.tiles} expected")
        for kind in ("setup", "hold"):
            slack = figures.get(f"{kind}_wns_ps", 0.0)
            if slack < 0:
                check.fail(f"{label} {kind} {slack:.1f} ps, TNS {figures.get(f'{kind}_tns_ps', 0.0):.1f} ps")
        if args.top_spef and annotation.get("partially unannotated", 0) > 0:
            check.fail(f"{label}: {annotation['partially unannotated']} drivers only partly annotated, "
                       "so the SPEF files and the netlists disagree")
        for kind in ("slew", "capacitance"):
            if figures.get(f"{kind}_failing", 0) > 0:
                check.fail(f"{label}: {figures[f'{kind}_failing']:.0f} pins over the {kind} limit")
        if figures.get("unconstrained", 0) > 0:
            check.fail(f"{label}: {figures['unconstrained']:.0f} unconstrained endpoints")


main_guard(check, body)
