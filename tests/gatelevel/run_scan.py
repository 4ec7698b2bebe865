#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import netlist
import scan_chains

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
STITCH = re.compile(r"^scan: (?:chain |core_|apb_)(\d+) has (\d+) flops, from (\S+) to (\S+)$")


class Report:
    def __init__(self, name, folder):
        self.name = name
        self.lines = []
        self.folder = folder

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def finish(self, reason=None):
        self.say(f"{self.name} PASS" if reason is None else f"{self.name} FAIL: {reason}")
        self.folder.mkdir(parents=True, exist_ok=True)
        (self.folder / "report.txt").write_text("\n".join(self.lines) + "\n")
        return 0 if reason is None else 1


def stitch_log(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = STITCH.match(line.strip())
        if match:
            chain, flops, first, last = match.groups()
            chains[int(chain)] = (int(flops), first.replace("\\", ""), last.replace("\\", ""))
    return chains


def describe(path):
    stat = Path(path).stat()
    text = f"{path} ({stat.st_size} bytes, {time.strftime('%Y-%m-%d %H:%M', time.localtime(stat.st_mtime))})"
    with open(path, errors="replace") as file:
        first = file.readline().strip()
    return f"{text}, {first[3:]}" if first.startswith("// written from") else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--tile-netlist", default="build/bdd_tile/6_final.v")
    parser.add_argument("--top-netlist", default="build/bdd_top/6_final.v")
    parser.add_argument("--tile-stitch-log", default="build/bdd_tile/logs/3_2_scan_stitch.log")
    parser.add_argument("--top-stitch-log", default="build/bdd_top/logs/3_2_scan_stitch.log")
    parser.add_argument("--cells", default="build/gatelevel/cells/asap7_cells.v")
    parser.add_argument("--sram-model", default="tb/models/fakeram_256x64.sv")
    parser.add_argument("--build", default=None)
    parser.add_argument("--name", default=None)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    name = args.name or f"scan_shift_{args.level}"
    build = Path(args.build or f"build/gatelevel/scan_{args.level}")
    report = Report(name, build)
    started = time.monotonic()

    if shutil.which("verilator") is None:
        return report.finish("verilator not found")
    inputs = [args.tile_netlist, args.cells]
    if args.level == "top":
        inputs += [args.top_netlist, args.sram_model]
    for path in inputs:
        if not Path(path).is_file():
            return report.finish(f"{path} is missing")
        report.say(f"input {describe(path)}")

    # chains from run-time copies of the netlists
    copies = {"bdd_tile": build / "netlists/bdd_tile.v"}
    if args.level == "top":
        copies["bdd_top"] = build / "netlists/bdd_top.v"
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
    design = "bdd_tile" if args.level == "tile" else "bdd_top"
    if design not in modules:
        return report.finish(f"no module {design} in the netlists")
    tracer = scan_chains.Tracer(modules, args.cells)
    chains = tracer.chains(design)
    broken = [f"chain {index}: {chain['error']}" for index, chain in sorted(chains.items()) if chain["error"]]
    if broken:
        for line in broken:
            report.say(line)
        return report.finish("; ".join(broken))

    log_path = args.tile_stitch_log if args.level == "tile" else args.top_stitch_log
    if not Path(log_path).is_file():
        return report.finish(f"{log_path} is missing")
    report.say(f"input {describe(log_path)}")
    logged = stitch_log(log_path)
    if sorted(logged) != sorted(chains):
        return report.finish(f"the stitch log lists chains {sorted(logged)}, the netlist has {sorted(chains)}")

    flops = scan_chains.scan_flops(modules, design)
    on_chains = sum(chain["flops"] for chain in chains.values())
    report.say(f"{design}: {on_chains} of {flops} scan flops on {len(chains)} chains")
    mismatched = []
    for index, chain in sorted(chains.items()):
        own, first, last = logged[index]
        latches = f"{chain['latches']} lock-up latch" + ("" if chain["latches"] == 1 else "es")
        inverting = "inverting" if chain["parity"] else "not inverting"
        report.say(f"chain {index}: {chain['flops']} flops ({chain['own']} in {design}, stitch log {own}), "
                   f"{latches}, {inverting}, {chain['start']} to {chain['end']}")
        if (chain["own"], chain["first"], chain["last"]) != (own, first, last):
            report.say(f"chain {index}: the stitch log has {own} flops from {first} to {last}, the netlist "
                       f"{chain['own']} from {chain['first']} to {chain['last']}")
            mismatched.append(str(index))
    if mismatched:
        return report.finish(f"chains {', '.join(mismatched)} differ from the stitch log")
    if on_chains != flops:
        return report.finish(f"{flops - on_chains} scan flops are on no chain")

    # shift simulation
    sources = [HERE / "scan_driver.sv", HERE / f"scan_{args.level}_tb.sv", *copies.values(), args.cells]
    if args.level == "top":
        sources = [HERE / "top.vlt", *sources, args.sram_model]
    binary = build / "obj" / f"scan_{args.level}"
    shutil.rmtree(build / "obj", ignore_errors=True)
    # Verilator's DFG pass took 13 of the 14 minutes of a build of the top, so it is left out.
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "-fno-dfg", "--top-module", f"scan_{args.level}_tb", "-Mdir", str(build / "obj"), "-o", binary.name,
               *map(str, sources)]
    build.mkdir(parents=True, exist_ok=True)
    compile_started = time.monotonic()
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=2400)
    except subprocess.TimeoutExpired:
        return report.finish("verilator build time-out")
    (build / "build.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not binary.exists():
        print(compiled.stderr[-3000:])
        return report.finish("verilator build failed")
    report.say(f"build: {time.monotonic() - compile_started:.0f} s")

    longest = max(chain["flops"] for chain in chains.values())
    cycles = 2 * longest + 64
    run_started = time.monotonic()
    try:
        run = subprocess.run([str(binary), f"+cycles={cycles}", "+verilator+rand+reset+2",
                              f"+verilator+seed+{args.seed}"], capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        return report.finish("simulation time-out")
    (build / "run.log").write_text(run.stdout + run.stderr)
    seconds = time.monotonic() - run_started
    report.say(f"simulation: {cycles} shift cycles at 100 MHz, seed {args.seed}, {seconds:.0f} s")
    if run.returncode != 0 or f"SCAN DONE {cycles} cycles" not in run.stdout:
        return report.finish("simulation did not finish")

    shifted, observed, enabled = {}, {}, []
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[:2] == ["SCAN", "in"]:
            shifted[int(words[2])] = words[3]
        elif len(words) == 4 and words[:2] == ["SCAN", "out"]:
            observed[int(words[2])] = words[3]
        elif line.startswith("SCAN sram "):
            match = re.match(r"^SCAN sram (.*) enabled (\d+)$", line)
            enabled.append((match.group(1).strip(), int(match.group(2))) if match else (line, -1))

    failed = []
    for index, chain in sorted(chains.items()):
        bits_in, bits_out = shifted.get(index), observed.get(index)
        if bits_in is None or bits_out is None or len(bits_in) != cycles or len(bits_out) != cycles:
            failed.append(f"chain {index} not sampled")
            continue
        length, parity = chain["flops"], chain["parity"]
        target = "".join(str(int(bit) ^ parity) for bit in bits_in)
        if bits_out[length:] == target[:cycles - length]:
            report.say(f"chain {index}: pattern of {cycles - length} bits out after exactly {length} cycles")
        else:
            wrong = sum(a != b for a, b in zip(bits_out[length:], target))
            lags = [lag for lag in range(cycles - longest) if bits_out[lag:] == target[:cycles - lag]]
            found = f", found at lag {lags[0]}" if lags else ", at no lag"
            report.say(f"chain {index}: {wrong} of {cycles - length} bits wrong after {length} cycles{found}")
            failed.append(f"chain {index}")

    if args.level == "top":
        report.say(f"grant tables enabled while shifting: {sum(count for _, count in enabled)} cycles "
                   f"over {len(enabled)} SRAMs")
        if len(enabled) != 8:
            failed.append(f"{len(enabled)} SRAM monitors reported, 8 expected")
        failed += [f"{instance} enabled in {count} cycles" for instance, count in enabled if count != 0]

    report.say(f"run time: {time.monotonic() - started:.0f} s")
    return report.finish("; ".join(failed) if failed else None)


if __name__ == "__main__":
    os.chdir(ROOT)
    sys.exit(main())
