#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from run_scan import Report, describe

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
ANNOTATION = re.compile(r"^(saif|unannotated)\s+(\d+)$")


def run_power(name, saif, netlists, tile_spef, top_spef, build, timeout):
    environment = {**os.environ, "TILE_NETLIST": netlists["bdd_tile"], "TOP_NETLIST": netlists["bdd_top"],
                   "TILE_SPEF": tile_spef, "TOP_SPEF": top_spef or "", "SAIF": saif,
                   "SAIF_SCOPE": "TOP/bdd_tb/dut"}
    started = time.monotonic()
    log = build / f"{name}.log"
    try:
        run = subprocess.run(["sta", "-no_init", "-exit", str(HERE / "power.tcl")], capture_output=True,
                             text=True, timeout=timeout, env=environment, cwd=ROOT)
        output, code = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out\n", None
    log.write_text(output)
    result = {"name": name, "seconds": round(time.monotonic() - started), "log": str(log), "problem": None}
    groups = {match.group(1): float(match.group(5)) for match in map(GROUP.match, output.splitlines()) if match}
    errors = [line for line in output.splitlines() if line.startswith("Error")]
    if code is None:
        result["problem"] = "sta time-out"
    elif code != 0 or errors:
        result["problem"] = f"sta failed: {errors[0] if errors else f'exit code {code}'}"
    elif set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        result["problem"] = "report_power not parsed"
    elif "power: 8 tiles with parasitics" not in output or "power: 8 grant tables" not in output:
        result["problem"] = "the top does not hold 8 tiles and 8 grant tables"
    if result["problem"]:
        return result

    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if abs(cells + groups["Macro"] + groups["Pad"] - groups["Total"]) > 1e-3 * groups["Total"]:
        result["problem"] = "report_power groups do not add up"
        return result
    result["cells_w"] = cells
    result["macro_w"] = groups["Macro"]
    result["groups_w"] = groups

    # pins that the SAIF did not reach keep a default activity, so their share is checked
    counts = dict(match.groups() for match in map(ANNOTATION.match, output.splitlines()) if match)
    if set(counts) != {"saif", "unannotated"}:
        result["problem"] = "report_activity_annotation not parsed"
        return result
    result["annotated"], result["unannotated"] = int(counts["saif"]), int(counts["unannotated"])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workloads", default="build/gatelevel/workloads")
    parser.add_argument("--tile-spef", default="build/bdd_tile/6_final.spef")
    parser.add_argument("--top-spef", default="build/bdd_top/6_final.spef")
    parser.add_argument("--idle-limit-pct", type=float, default=15.0)
    parser.add_argument("--partial-limit-pct", type=float, default=30.0)
    parser.add_argument("--unannotated-limit-pct", type=float, default=1.0)
    parser.add_argument("--build", default="build/gatelevel/power")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=2400)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    report = Report("power_shares", build)
    started = time.monotonic()
    if shutil.which("sta") is None:
        return report.finish("sta not found")
    summary_file = Path(args.workloads) / "summary.json"
    if not summary_file.is_file():
        return report.finish(f"{summary_file} is missing: run the workloads first")
    summary = json.loads(summary_file.read_text())
    runs = {run["name"]: run for run in summary["runs"]}
    missing = [name for name in ("peak", "idle", "partial") if name not in runs or "saif" not in runs[name]]
    if missing:
        return report.finish(f"no activity from the {', '.join(missing)} run")
    if not Path(args.tile_spef).is_file():
        return report.finish(f"{args.tile_spef} is missing")
    top_spef = args.top_spef if Path(args.top_spef).is_file() else None

    report.say(f"netlists {summary['inputs']['top']} with {summary['inputs']['tile']} on u_tile0 to u_tile7")
    report.say(f"parasitics {describe(args.tile_spef)} on each tile")
    if top_spef:
        report.say(f"parasitics {describe(top_spef)} on the top")
    else:
        report.say(f"note: {args.top_spef} does not exist, so the top's own nets have no parasitics")
    report.say("corner: typical (TT, 0.70 V), with the func constraints")
    report.say("note: the grant-table SRAMs are left out, since the specification counts each at 5 mW")

    names = ["peak", "idle", "partial"]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(names, pool.map(
            lambda name: run_power(name, runs[name]["saif"], summary["netlists"], args.tile_spef, top_spef,
                                   build, args.timeout), names)))

    reasons = []
    for name in names:
        run, result = runs[name], results[name]
        report.say(f"{name}: {run['bench']}, window {run['window_ns'][0]:.1f} to {run['window_ns'][1]:.1f} ns, "
                   f"activity {describe(run['saif'])}")
        if not run["bench_pass"]:
            reasons.append(f"the {name} run did not pass")
        if result["problem"]:
            reasons.append(f"{name}: {result['problem']}")
            continue
        groups = result["groups_w"]
        share = 100 * result["unannotated"] / (result["annotated"] + result["unannotated"])
        report.say(f"{name}: standard cells {1e3 * result['cells_w']:.2f} mW (sequential "
                   f"{1e3 * groups['Sequential']:.2f}, combinational {1e3 * groups['Combinational']:.2f}, clock "
                   f"{1e3 * groups['Clock']:.2f}), SRAM macros {1e3 * result['macro_w']:.2f} mW left out, "
                   f"{result['unannotated']} pins without activity ({share:.2f}%), "
                   f"{result['seconds']} s")
        if share > args.unannotated_limit_pct:
            reasons.append(f"{name}: {share:.2f}% of pins without activity")

    if all(not results[name]["problem"] for name in names):
        peak = results["peak"]["cells_w"]
        for name, limit in (("idle", args.idle_limit_pct), ("partial", args.partial_limit_pct)):
            share = 100 * results[name]["cells_w"] / peak
            report.say(f"{name}_power_share {share:.2f}% of peak (limit {limit}%)")
            if share > limit:
                reasons.append(f"{name} is {share:.2f}% of peak, over {limit}%")
    report.say(f"run time: {time.monotonic() - started:.0f} s")
    return report.finish("; ".join(reasons) if reasons else None)


if __name__ == "__main__":
    os.chdir(ROOT)
    sys.exit(main())
