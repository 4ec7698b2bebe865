#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import Check, describe, main_guard, run_tool, session_faults

CORNERS = {"slow": "WC", "typical": "TC", "fast": "BC"}
AREAS = ("core_um2", "cell_um2", "fill_um2", "macro_um2")
ANNOTATION = re.compile(r"^Found (\d+) unannotated drivers\.$")

parser = argparse.ArgumentParser()
parser.add_argument("--levels", nargs="+", default=["tile", "top"], choices=["tile", "top"])
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"], choices=sorted(CORNERS))
for level in ("tile", "top"):
    parser.add_argument(f"--{level}-odb", required=True)
    parser.add_argument(f"--{level}-spef", required=True)
    parser.add_argument(f"--{level}-sdc", required=True)
    parser.add_argument(f"--{level}-clocks", nargs="+", required=True)
    parser.add_argument(f"--{level}-macro-liberty", nargs="*", default=[],
                        help="{corner} stands for slow, typical or fast")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=1200)
parser.add_argument("--out", required=True)
args = parser.parse_args()
check = Check("layout_summary", args.out)


def read_session(label, lines, clocks):
    figures = {}
    insertion = []
    unannotated = None
    for line in lines:
        words = line.split()
        if line.startswith("figure ") and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif line.startswith("clock ") and len(words) == 7:
            insertion.append((words[1], words[2], int(words[3]), *map(float, words[4:])))
        else:
            match = ANNOTATION.match(line)
            if match:
                unannotated = int(match.group(1))
    if "layout summary done" not in lines:
        check.fail(f"{label}: the session ended early")
    for name in AREAS:
        if name not in figures:
            check.fail(f"{label}: no {name} in the log")
    if unannotated is None:
        check.fail(f"{label}: no count of unannotated drivers in the log")
    for clock in clocks:
        if not any(row[0] == clock and row[1] == "registers" for row in insertion):
            check.fail(f"{label}: no register is clocked by {clock}")
    return figures, insertion, unannotated


def level_summary(level):
    odb, spef, sdc, clocks = (getattr(args, f"{level}_{key}") for key in ("odb", "spef", "sdc", "clocks"))
    macro_liberty = getattr(args, f"{level}_macro_liberty")
    views = {corner: [file.replace("{corner}", corner) for file in macro_liberty] for corner in args.corners}
    check.say(f"{level}: database {describe(odb)}")
    check.say(f"  SPEF {describe(spef)}, constraints {sdc} in func")
    if not check.require(odb, spef, sdc, *sum(views.values(), [])):
        check.fail(f"{level}: not summarized")
        return
    areas_shown = False
    for corner in args.corners:
        label = f"{level} {corner}"
        env = {"CHECK_ODB": odb, "CHECK_SPEF": spef, "CHECK_SDC": sdc, "CHECK_CORNER": CORNERS[corner],
               "CHECK_CLOCKS": " ".join(clocks), "CHECK_MACRO_LIBERTY": " ".join(views[corner]),
               "CHECK_THREADS": str(args.threads)}
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                   str(Path(__file__).resolve().parent / "layout_summary.tcl")]
        lines = run_tool(check, label, command, check.out_dir / f"{level}_{corner}.log", args.timeout, env)
        if lines is None:
            continue
        for fault in session_faults(lines)[:5]:
            check.fail(f"{label}: {fault}")
        figures, insertion, unannotated = read_session(label, lines, clocks)
        if not areas_shown and all(name in figures for name in AREAS):
            areas_shown = True
            free = figures["core_um2"] - figures["macro_um2"]
            check.say(f"  core {figures['core_um2']:.1f} um2, macros {figures['macro_um2']:.1f} um2, "
                      f"standard cells {figures['cell_um2']:.1f} um2 with taps, fill {figures['fill_um2']:.1f} um2")
            check.say(f"  utilization {100 * figures['cell_um2'] / free:.1f}% of the core outside macros")
            if figures["macro_um2"]:
                check.say(f"  utilization {100 * (figures['cell_um2'] + figures['macro_um2']) / figures['core_um2']:.1f}% "
                          "with macros")
            check.say(f"  {'corner':8} {'clock':5} {'sinks':16} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}")
        for clock, group, count, low, mean, high in insertion:
            check.say(f"  {corner:8} {clock:5} {group:16} {count:6d} {low:7.1f} {mean:7.1f} {high:7.1f} "
                      f"{high - low:6.1f}")
        check.say(f"  {corner:8} {unannotated} drivers without parasitics")


def body():
    if not check.require_tool("openroad"):
        return
    for level in args.levels:
        level_summary(level)
    check.say("insertion in ps from the clock port to each clock pin, the mean of early and late arrival")


main_guard(check, body)
