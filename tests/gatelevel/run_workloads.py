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
from itertools import zip_longest
from pathlib import Path

import activity
import netlist
from run_scan import Report, describe

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
NET_ENTRY = re.compile(r"^(\s*\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC )(\d+)(\)\).*)$")


def subtract_start(window, start, target):
    """Writes the window's SAIF less the toggle that Verilator counts for each bit high at its first dump."""
    corrected = 0
    with open(window) as window_file, open(start) as start_file, open(target, "w") as out:
        for line, reference in zip_longest(window_file, start_file):
            if line is None or reference is None:
                raise ValueError(f"{window} and {start} differ in length")
            match, value = NET_ENTRY.match(line), NET_ENTRY.match(reference)
            if match is None:
                durations = line.startswith("(DURATION") and reference.startswith("(DURATION")
                if line != reference and not durations:
                    raise ValueError(f"{window} and {start} differ at '{line.strip()[:60]}'")
                out.write(line)
                continue
            if value is None or value.group(2) != match.group(2):
                raise ValueError(f"{start} has no entry for {match.group(2)}")
            high = int(re.search(r"\(T1 (\d+)\)", reference).group(1)) > 0
            corrected += high
            out.write(f"{match.group(1)}{int(match.group(3)) - high}{match.group(4)}\n")
    return corrected


def run_one(binary, name, build, seed, timeout, modules):
    saif = build / f"{name}.raw.saif"
    nets, pins = build / f"{name}.nets.saif", build / f"{name}.saif"
    for stale in (saif, Path(f"{saif}.start"), nets, pins):
        if stale.exists():
            stale.unlink()
    started = time.monotonic()
    command = [str(binary), f"+test={name}", "+period_ns=0.9412", f"+saif={saif}", "+verilator+rand+reset+2",
               f"+verilator+seed+{seed}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
        output, code = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired as expired:
        partial = expired.stdout or ""
        output = (partial if isinstance(partial, str) else partial.decode(errors="replace")) + "\ntime-out\n"
        code = None
    (build / f"{name}.log").write_text(output)
    result = {"name": name, "seconds": round(time.monotonic() - started), "log": str(build / f"{name}.log"),
              "code": code, "problem": None}
    verdicts = [line.strip() for line in output.splitlines() if line.startswith("BENCH ")]
    result["bench"] = verdicts[-1] if verdicts else None
    result["bench_pass"] = verdicts == ["BENCH PASS"]
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", output, re.M))
    window = re.findall(r"^WINDOW (open|closed) at (\d+) ps$", output, re.M)
    if code is None:
        result["problem"] = "time-out"
    elif code != 0:
        result["problem"] = f"exit code {code}"
    elif result["bench"] is None:
        result["problem"] = "no BENCH line"
    elif "window_start_ns" not in figures or "window_end_ns" not in figures:
        result["problem"] = "no power window printed"
    elif [kind for kind, _ in window] != ["open", "closed"] or "WINDOW DONE" not in output:
        result["problem"] = "activity window not recorded"
    if result["problem"]:
        return result

    opened, closed = (int(at) for _, at in window)
    result["window_ns"] = [float(figures["window_start_ns"]), float(figures["window_end_ns"])]
    result["traced_ns"] = [opened / 1000, closed / 1000]
    if abs(opened / 1000 - result["window_ns"][0]) > 0.1 or abs(closed / 1000 - result["window_ns"][1]) > 0.1:
        result["problem"] = f"traced {result['traced_ns']} ns against the bench's window {result['window_ns']} ns"
        return result
    try:
        result["high_at_start"] = subtract_start(saif, f"{saif}.start", nets)
        header, duration, table = activity.read_nets(nets)
        counts = activity.write_pins(pins, modules, "bdd_top", "TOP/bdd_tb/dut", header, duration, table)
    except (OSError, ValueError, KeyError) as error:
        result["problem"] = f"SAIF not written: {error}"
        return result
    if counts["missing"]:
        result["problem"] = f"{counts['missing']} cell pins on nets that the simulation did not trace"
        return result
    result["pins"] = counts["written"]
    result["nets"], result["saif"] = str(nets), str(pins)
    saif.unlink()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", default="build/bdd_tile/6_final.v")
    parser.add_argument("--top-netlist", default="build/bdd_top/6_final.v")
    parser.add_argument("--cells", default="build/gatelevel/cells/asap7_cells.v")
    parser.add_argument("--sram-model", default="tb/models/fakeram_256x64.sv")
    parser.add_argument("--bench", default="tb/bdd_tb.sv")
    parser.add_argument("--runs", nargs="+", default=["peak", "idle", "partial"])
    parser.add_argument("--build", default="build/gatelevel/workloads")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=2400)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    report = Report("gatelevel_workloads", build)
    started = time.monotonic()
    summary_file = build / "summary.json"
    if summary_file.exists():
        summary_file.unlink()

    if shutil.which("verilator") is None:
        return report.finish("verilator not found")
    for path in (args.tile_netlist, args.top_netlist, args.cells, args.sram_model, args.bench):
        if not Path(path).is_file():
            return report.finish(f"{path} is missing")
        report.say(f"input {describe(path)}")

    copies = {"bdd_tile": build / "netlists/bdd_tile.v", "bdd_top": build / "netlists/bdd_top.v"}
    modules = {}
    try:
        for design, copy in copies.items():
            copy.parent.mkdir(parents=True, exist_ok=True)
            source = args.tile_netlist if design == "bdd_tile" else args.top_netlist
            for renamed in netlist.copy_without_clashes(source, copy):
                report.say(f"note: instance {renamed} shares its name with a net, renamed in the copy")
            modules.update(netlist.read(copy))
    except (OSError, ValueError) as error:
        return report.finish(f"netlist not read: {error}")

    # one model for every workload
    binary = build / "obj/workload"
    shutil.rmtree(build / "obj", ignore_errors=True)
    # Verilator's DFG pass took 13 of the 14 minutes of a build of the top, so it is left out.
    # The SRAM model drives x on its read data between reads. Random values there would toggle the
    # read nets every cycle, so x is taken as zero here.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "-j", str(args.jobs), "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "0", "--x-initial", "unique", "-fno-dfg", "--top-module", "bdd_tb",
               "-Mdir", str(build / "obj"), "-o", "workload", str(HERE / "workload.vlt"), args.bench,
               str(copies["bdd_top"]), str(copies["bdd_tile"]), args.sram_model,
               str(HERE / "sram_enable_sample.sv"), args.cells, str(HERE / "workload_main.cpp")]
    compile_started = time.monotonic()
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=3600, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return report.finish("verilator build time-out")
    (build / "build.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not binary.exists():
        print(compiled.stderr[-3000:])
        return report.finish("verilator build failed")
    report.say(f"build: {time.monotonic() - compile_started:.0f} s")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: run_one(binary, name, build, args.seed, args.timeout, modules),
                                args.runs))

    problems = []
    for result in results:
        window = result.get("window_ns")
        span = f", window {window[0]:.1f} to {window[1]:.1f} ns" if window else ""
        pins = f", {result['pins']} cell pins with activity" if "pins" in result else ""
        report.say(f"{result['name']}: {result['bench'] or 'no verdict'}{span}{pins}, {result['seconds']} s")
        if result["problem"]:
            problems.append(f"{result['name']}: {result['problem']}")
    summary = {"runs": results, "netlists": {key: str(value) for key, value in copies.items()},
               "inputs": {"tile": args.tile_netlist, "top": args.top_netlist}}
    summary_file.write_text(json.dumps(summary, indent=1))
    report.say(f"run time: {time.monotonic() - started:.0f} s")
    return report.finish("; ".join(problems) if problems else None)


if __name__ == "__main__":
    os.chdir(ROOT)
    sys.exit(main())
