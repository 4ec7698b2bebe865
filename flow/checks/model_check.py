#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import Check, describe, main_guard, run_tool, session_faults

# corner: kit corner, path delay and the check that it judges
# slow_min: hold at SS, on the models' slow_min views, whose clock-to-output arcs carry the shortest path
CORNERS = {"slow": ("WC", "max", "setup"), "slow_min": ("WC", "min", "holdSS"), "fast": ("BC", "min", "hold")}
VIEWS = {"tile": "tile_model", "top": "top_model"}

TILE_GROUPS = {
    "eq": "eq_valid eq_sym[*]",
    "fec": "fec_valid fec_start fec_sym[*]",
    "control_in": "rst_n frame_start frame_number[*] grant_valid grant_data[*] cfg_valid cfg_addr[*] cfg_data[*]",
    "control_out": "grant_ready hit_valid hit_data[*] frame_error",
    "scan": "scan_en scan_mode scan_in[*] scan_out[*]",
}
TOP_GROUPS = {
    "equalizer": "eq*_valid eq*_sym[*]",
    "fec": "fec*_valid fec*_start fec*_sym[*]",
    "mac": "mac_* mac_*[*]",
    "apb": "apb_* apb_*[*]",
    "scan": "scan_en scan_mode scan_in[*] scan_out[*]",
    "reset": "rst_n presetn",
}
CLOCKS = {"tile": ("clk",), "top": ("clk", "pclk")}

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")
NOT_FOUND = re.compile(r"^Warning \d+: .*'(\S+)' not found\.$")

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--tile-spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--macro-liberty", nargs="+", required=True)
parser.add_argument("--tile-liberty", required=True, help="{corner} stands for slow, slow_min or fast")
parser.add_argument("--top-liberty", required=True, help="{corner} stands for slow, slow_min or fast")
parser.add_argument("--tile-rtl", required=True)
parser.add_argument("--top-rtl", required=True)
parser.add_argument("--levels", nargs="+", default=["tile", "top"], choices=["tile", "top"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["slow", "slow_min", "fast"], choices=sorted(CORNERS))
parser.add_argument("--tiles", type=int, default=8)
parser.add_argument("--margin", type=float, default=5.0, help="ps that a model may read above flat timing")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--out", required=True)
args = parser.parse_args()


# the verdict opens the report, with the count of groups when it passes
class ModelCheck(Check):
    summary = ""

    def finish(self):
        if self.failures:
            shown = "; ".join(self.failures[:6])
            if len(self.failures) > 6:
                shown += f"; and {len(self.failures) - 6} more"
            verdict = f"{self.name} FAIL: {shown}"
        else:
            verdict = f"{self.name} PASS: {self.summary}"
        print(verdict, flush=True)
        (self.out_dir / "report.txt").write_text("\n".join([verdict, *self.lines]) + "\n")
        return 1 if self.failures else 0


check = ModelCheck("model_check", args.out)


def rtl_ports(path):
    """(direction, name, (msb, lsb) or None) of every port in the module header."""
    text = Path(path).read_text()
    end = text.find("\n);")
    if end < 0:
        check.fail(f"{path}: no end of the port list")
        return []
    ports = []
    for line in text[:end].splitlines():
        if not re.match(r"^\s*(input|output|inout)\b", line):
            continue
        match = PORT.match(line)
        if not match:
            check.fail(f"{path}: unparsed port line '{line.strip()}'")
            continue
        direction, high, low, name = match.groups()
        ports.append((direction, name, None if high is None else (int(high), int(low))))
    if not ports:
        check.fail(f"{path}: no ports")
    return ports


def matches(pattern, name, bus):
    if pattern.endswith("[*]"):
        return bus and fnmatch.fnmatchcase(name, pattern[:-3])
    return not bus and fnmatch.fnmatchcase(name, pattern)


def group_ports(level, path, groups):
    ports = rtl_ports(path)
    bits = 0
    for direction, name, span in ports:
        if name in CLOCKS[level]:
            continue
        found = [group for group, patterns in groups.items()
                 if any(matches(pattern, name, span is not None) for pattern in patterns.split())]
        if not found:
            check.fail(f"{level} port {name} of {path} is in no group")
        elif len(found) > 1:
            check.fail(f"{level} port {name} of {path} is in the groups {' and '.join(found)}")
        bits += 1 if span is None else abs(span[0] - span[1]) + 1
    check.say(f"{level + ' ports':13} {describe(path)}: {len(ports)} ports, {bits} bits outside the clocks")
    return ports


def write_wrapper(ports, path):
    names = [name for _, name, _ in ports]
    lines = ["module bdd_top_wrapper ("]
    lines += [f"  {name}," for name in names[:-1]] + [f"  {names[-1]}", ");"]
    for direction, name, span in ports:
        lines.append(f"  {direction} {'' if span is None else f'[{span[0]}:{span[1]}] '}{name};")
    lines.append("")
    lines.append("  bdd_top u_top (")
    lines += [f"    .{name}({name})," for name in names[:-1]] + [f"    .{names[-1]}({names[-1]})", "  );"]
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def tcl_groups(groups):
    return " ".join(f"{group} {{{patterns}}}" for group, patterns in groups.items())


def read_session(label, view, lines):
    session = {"figures": {}, "references": {}, "groups": {}, "pins": {}, "annotation": {}}
    for line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "figure" and len(words) == 3:
            session["figures"][words[1]] = float(words[2])
        elif keyword == "reference" and len(words) == 7:
            now = [None if word == "-" else float(word) for word in words[5:]]
            session["references"][words[1]] = (words[2], float(words[3]), float(words[4]), *now)
        elif keyword == "pins" and len(words) in (4, 5):
            session["pins"][(words[1], words[2])] = " ".join(words[3:])
        elif keyword == "group" and len(words) == 5 and words[4] == "none":
            session["groups"][(words[1], words[2])] = None
        elif keyword == "group" and len(words) == 7:
            session["groups"][(words[1], words[2])] = (float(words[4]), words[5], words[6])
        elif keyword == "ungrouped" and len(words) == 3:
            check.fail(f"{label}: {words[1]} pin {words[2]} is in no group")
        elif keyword == "unconnected" and len(words) == 2:
            check.fail(f"{label}: model pin {words[1]} is not tied to the wrapper")
        elif keyword in ("figure", "reference", "pins", "group", "ungrouped", "unconnected"):
            check.fail(f"{label}: unparsed line '{line.strip()}'")
        elif NOT_FOUND.match(line):
            # the top's model hides the pins inside it, so a constraint on them matches nothing there
            if view != "top_model" or "/" not in NOT_FOUND.match(line).group(1):
                check.fail(f"{label}: {line.strip()}")
        else:
            match = ANNOTATION.match(line)
            if match:
                session["annotation"][match.group(2)] = int(match.group(1))
    if "model check done" not in lines:
        check.fail(f"{label}: the session ended early")
    if "wns_ps" not in session["figures"]:
        check.fail(f"{label}: no wns_ps in the log")
    if view != "top_model":
        if session["figures"].get("tiles") != args.tiles:
            check.fail(f"{label}: {session['figures'].get('tiles', 0):.0f} bdd_tile instances, {args.tiles} expected")
        if "partially unannotated" not in session["annotation"]:
            check.fail(f"{label}: no count of partially annotated drivers in the log")
        elif session["annotation"]["partially unannotated"] > 0:
            check.fail(f"{label}: {session['annotation']['partially unannotated']} drivers only partly annotated")
    for clock in CLOCKS["top"]:
        if clock not in session["references"]:
            check.fail(f"{label}: no reference for {clock}")
    for level in args.levels:
        if view == VIEWS[{"tile": "top", "top": "tile"}[level]]:
            continue
        for group in (TILE_GROUPS if level == "tile" else TOP_GROUPS):
            if (level, group) not in session["groups"]:
                check.fail(f"{label}: no result for the {level} group {group}")
    return session


def run_session(view, mode, corner, references=None):
    kit_corner, delay, _ = CORNERS[corner]
    label = f"{view} {mode} {corner}"
    env = {"CHECK_VIEW": view, "CHECK_MODE": mode, "CHECK_CORNER": kit_corner, "CHECK_DELAY": delay,
           "CHECK_TOP_NETLIST": args.top_netlist, "CHECK_TOP_SPEF": args.top_spef,
           "CHECK_TILE_NETLIST": args.tile_netlist, "CHECK_TILE_SPEF": args.tile_spef,
           "CHECK_TILE_LIBERTY": args.tile_liberty.replace("{corner}", corner),
           "CHECK_TOP_LIBERTY": args.top_liberty.replace("{corner}", corner),
           "CHECK_WRAPPER": str(check.out_dir / "bdd_top_wrapper.v"),
           "CHECK_SDC": args.sdc, "CHECK_MACRO_LIBERTY": " ".join(args.macro_liberty),
           "CHECK_TILE_GROUPS": tcl_groups(TILE_GROUPS), "CHECK_TOP_GROUPS": tcl_groups(TOP_GROUPS),
           "CHECK_TILE_CLOCKS": " ".join(CLOCKS["tile"]), "CHECK_TOP_CLOCKS": " ".join(CLOCKS["top"]),
           "CHECK_LEVELS": " ".join(args.levels),
           "CHECK_REFERENCES": " ".join(f"{clock} {{max {high} min {low}}}"
                                        for clock, (_, high, low, *_) in (references or {}).items())}
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(Path(__file__).resolve().parent / "model_check.tcl")]
    start = time.monotonic()
    lines = run_tool(check, label, command, check.out_dir / f"{view}_{mode}_{corner}.log", args.timeout, env)
    seconds = time.monotonic() - start
    if lines is None:
        return None
    for fault in session_faults(lines)[:5]:
        check.fail(f"{label}: {fault}")
    session = read_session(label, view, lines)
    session["seconds"] = seconds
    return session


def run_corner(mode, corner, rows, references, times):
    flat = run_session("flat", mode, corner)
    if flat is None:
        return
    given = flat["references"]
    models = {level: run_session(VIEWS[level], mode, corner, given) for level in args.levels}
    for clock, (pin, late, early, final_late, final_early) in sorted(given.items()):
        if final_late is None or abs(final_late - late) > 0.01 or abs(final_early - early) > 0.01:
            check.fail(f"flat {mode} {corner}: the arrival at the {clock} reference moved after the SDC read it")
        own = {level: session["references"].get(clock) for level, session in models.items() if session}
        references.append((mode, corner, clock, pin, late, early, own))
    times.append((mode, corner, flat["seconds"],
                  {level: session["seconds"] for level, session in models.items() if session}))
    for level, model in models.items():
        if model is None:
            continue
        for clock, (_, late, early, *_) in given.items():
            used = model["references"].get(clock)
            if used and (abs(used[1] - late) > 0.01 or abs(used[2] - early) > 0.01):
                check.fail(f"{VIEWS[level]} {mode} {corner}: {clock} did not take the flat reference")
        for group in (TILE_GROUPS if level == "tile" else TOP_GROUPS):
            rows.append({"level": level, "group": group, "mode": mode, "check": CORNERS[corner][2],
                         "model": model["groups"].get((level, group), "missing"),
                         "flat": flat["groups"].get((level, group), "missing"),
                         "model_wns": model["figures"].get("wns_ps"), "flat_wns": flat["figures"].get("wns_ps")})


def say_references(references):
    check.say()
    check.say("references, taken from the flat design by every view (ps)")
    check.say(f"  {'mode':6} {'corner':6} {'clock':5} {'late':>7} {'early':>7}  pin")
    for mode, corner, clock, pin, late, early, own in references:
        check.say(f"  {mode:6} {corner:6} {clock:5} {late:7.1f} {early:7.1f}  {pin}")
        for level, reference in own.items():
            if reference and reference[0] not in (pin, "-"):
                check.say(f"  {'':6} {'':6} {'':5} {reference[3]:7.1f} {reference[4]:7.1f}  "
                          f"{reference[0]}, the SDC's own choice with the {level} model")


def compare(rows):
    check.say()
    check.say(f"{'level':5} {'group':12} {'mode':6} {'check':6} {'model':>8} {'flat':>8} {'diff':>7}  result")
    compared = 0
    untimed = 0
    worst = None
    for row in rows:
        model, flat = row["model"], row["flat"]
        label = f"{row['level']} {row['group']} {row['mode']} {row['check']}"
        line = f"{row['level']:5} {row['group']:12} {row['mode']:6} {row['check']:6}"
        if model == "missing" or flat == "missing":
            continue
        if model is None and flat is None:
            untimed += 1
            check.say(f"{line} {'none':>8} {'none':>8} {'':>7}  nothing timed")
            continue
        if model is None or flat is None:
            side = "flat" if model is None else "model"
            check.fail(f"{label}: paths only in the {side} view ({(flat or model)[0]:.1f} ps)")
            model_text = "none" if model is None else f"{model[0]:.1f}"
            flat_text = "none" if flat is None else f"{flat[0]:.1f}"
            check.say(f"{line} {model_text:>8} {flat_text:>8} {'':>7}  FAIL")
            continue
        compared += 1
        difference = model[0] - flat[0]
        if worst is None or difference > worst[0]:
            worst = (difference, label)
        result = "pass"
        if difference > args.margin:
            result = "FAIL"
            check.fail(f"{label}: model {model[0]:.1f} ps, flat {flat[0]:.1f} ps, {difference:+.1f} ps")
        check.say(f"{line} {model[0]:8.1f} {flat[0]:8.1f} {difference:+7.1f}  {result}")
    check.say(f"slack in ps, the worst over the group's pins on every tile; the model may read at most "
              f"{args.margin:.1f} ps above flat timing")
    return compared, untimed, worst


def say_paths(rows):
    check.say()
    check.say("worst paths")
    for row in rows:
        for view in ("model", "flat"):
            path = row[view]
            if path and path != "missing":
                check.say(f"  {row['level']:5} {row['group']:12} {row['mode']:6} {row['check']:6} {view:6} "
                          f"{path[0]:8.1f}  {path[1]} -> {path[2]}")


def body():
    begin = time.monotonic()
    tile_liberty = [args.tile_liberty.replace("{corner}", corner) for corner in args.corners]
    top_liberty = [args.top_liberty.replace("{corner}", corner) for corner in args.corners]
    inputs = [args.top_netlist, args.top_spef, args.tile_netlist, args.tile_spef, args.sdc, args.tile_rtl,
              args.top_rtl, *args.macro_liberty]
    inputs += tile_liberty if "tile" in args.levels else []
    inputs += top_liberty if "top" in args.levels else []
    if not (check.require(*inputs) & check.require_tool("sta")):
        return
    check.say(f"top netlist   {describe(args.top_netlist)}")
    check.say(f"top SPEF      {describe(args.top_spef)}")
    check.say(f"tile netlist  {describe(args.tile_netlist)}, SPEF {describe(args.tile_spef)}")
    for level, files in (("tile", tile_liberty), ("top", top_liberty)):
        if level in args.levels:
            for file in dict.fromkeys(files):
                check.say(f"{level + ' model':13} {describe(file)}")
    check.say(f"constraints   {describe(args.sdc)}, propagated clocks")
    group_ports("tile", args.tile_rtl, TILE_GROUPS)
    top_ports = group_ports("top", args.top_rtl, TOP_GROUPS)
    if not top_ports:
        return
    write_wrapper(top_ports, check.out_dir / "bdd_top_wrapper.v")

    rows = []
    references = []
    times = []
    for mode in args.modes:
        for corner in args.corners:
            run_corner(mode, corner, rows, references, times)
    say_references(references)
    compared, untimed, worst = compare(rows)
    say_paths(rows)

    check.say()
    for mode, corner, flat_seconds, model_seconds in times:
        models = ", ".join(f"{VIEWS[level]} {seconds:.0f} s" for level, seconds in model_seconds.items())
        check.say(f"session time {mode} {corner}: flat {flat_seconds:.0f} s, {models}")
    for row in rows:
        if row["group"] == next(iter(TILE_GROUPS if row["level"] == "tile" else TOP_GROUPS)):
            check.say(f"figure {row['level']}_{row['mode']}_{row['check']}_wns_ps model {row['model_wns']} "
                      f"flat {row['flat_wns']}")
    check.say(f"figure groups_compared {compared}")
    check.say(f"figure groups_untimed {untimed}")
    if worst:
        check.say(f"figure worst_difference_ps {worst[0]:+.1f} ({worst[1]})")
    check.say(f"figure seconds {time.monotonic() - begin:.0f}")
    if compared == 0:
        check.fail("no group was compared")
    check.summary = (f"{compared} groups within {args.margin:.1f} ps of flat timing or pessimistic, "
                     f"{untimed} with nothing timed in either view")


main_guard(check, body)
