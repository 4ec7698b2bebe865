#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import netlist
import scan_chains


def scan_enable_low(source, target, cells, chain, position):
    """Ties the scan enable of one flop in the middle of a tile chain low, in a copy of the netlist."""
    modules = netlist.read(source)
    tracer = scan_chains.Tracer(modules, cells)
    order = tracer.chains("bdd_tile")[chain]["order"]
    flop = order[position if position is not None else len(order) // 2]
    text = Path(source).read_text()
    token = f"\\{flop} " if re.search(r"[^\w$]", flop) else flop
    declaration = re.compile(r"(\s" + re.escape(token) + r"\s*\([^;]*?\.SE\()([^)]*)(\))", re.S)
    text, count = declaration.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
    if count != 1:
        raise ValueError(f"no SE pin found on {flop}")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"planted: {flop} (flop {order.index(flop)} of chain {chain}) has SE tied low in {target}")


def idle_as_peak(workloads, target):
    """A copy of the workload summary whose idle run is the peak run's activity."""
    summary = json.loads((Path(workloads) / "summary.json").read_text())
    runs = {run["name"]: run for run in summary["runs"]}
    runs["idle"] = {**runs["peak"], "name": "idle"}
    summary["runs"] = list(runs.values())
    Path(target).mkdir(parents=True, exist_ok=True)
    (Path(target) / "summary.json").write_text(json.dumps(summary, indent=1))
    print(f"planted: the idle run in {target}/summary.json is the peak run")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="fault", required=True)
    scan = commands.add_parser("scan-enable")
    scan.add_argument("source")
    scan.add_argument("target")
    scan.add_argument("--cells", default="build/gatelevel/cells/asap7_cells.v")
    scan.add_argument("--chain", type=int, default=3)
    scan.add_argument("--position", type=int, default=None)
    power = commands.add_parser("idle-as-peak")
    power.add_argument("workloads")
    power.add_argument("target")
    args = parser.parse_args()

    if args.fault == "scan-enable":
        scan_enable_low(args.source, args.target, args.cells, args.chain, args.position)
    else:
        idle_as_peak(args.workloads, args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
