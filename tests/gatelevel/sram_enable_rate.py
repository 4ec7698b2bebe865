#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

from run_scan import Report, describe

ROOT = Path(__file__).resolve().parents[2]
ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")


def window_activity(saif, clock_scope):
    """The window's duration, its clk toggles and the high time of every enable sample."""
    duration, clock_toggles, samples = None, None, {}
    scopes, kinds = [], []
    with open(saif) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                scopes.append(text.split(None, 1)[1])
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text == ")":
                if kinds and kinds.pop() == "instance":
                    scopes.pop()
            else:
                entry = ENTRY.match(line)
                if entry is None:
                    continue
                if scopes and scopes[-1] == "u_enable_sample" and entry.group(1) == "enabled":
                    samples["/".join(scopes[:-1])] = int(entry.group(3))
                elif "/".join(scopes) == clock_scope and entry.group(1) == "clk":
                    clock_toggles = int(entry.group(4))
    return duration, clock_toggles, samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workloads", default="build/gatelevel/workloads")
    parser.add_argument("--run", default="peak")
    parser.add_argument("--limit-pct", type=float, default=1.0)
    parser.add_argument("--build", default="build/gatelevel/sram_enable")
    args = parser.parse_args()

    report = Report("sram_enable_rate", Path(args.build))
    summary_file = Path(args.workloads) / "summary.json"
    if not summary_file.is_file():
        return report.finish(f"{summary_file} is missing: run the workloads first")
    summary = json.loads(summary_file.read_text())
    runs = {run["name"]: run for run in summary["runs"]}
    run = runs.get(args.run)
    if run is None or run["problem"] or "nets" not in run:
        return report.finish(f"no activity from the {args.run} run" + (f" ({run['problem']})" if run else ""))
    report.say(f"netlists {summary['inputs']['top']} with {summary['inputs']['tile']}")
    report.say(f"activity {describe(run['nets'])}")
    report.say(f"{args.run} run: {run['bench']}, window {run['window_ns'][0]:.1f} to {run['window_ns'][1]:.1f} ns")

    duration, clock_toggles, samples = window_activity(run["nets"], "TOP/bdd_tb/dut")
    if not duration or not clock_toggles:
        return report.finish("the SAIF has no duration or no clk entry")
    period = 2 * duration / clock_toggles
    cycles = duration / period
    report.say(f"window: {cycles:.0f} clk cycles of {period:.1f} ps")
    if len(samples) != 8:
        return report.finish(f"{len(samples)} grant-table enables found in the SAIF, 8 expected")

    over = []
    for scope, high in sorted(samples.items()):
        enabled = high / period
        share = 100 * enabled / cycles
        name = scope.split("/")[-1]
        report.say(f"{name}: enabled in {enabled:.0f} cycles, {share:.3f}% (limit {args.limit_pct}%)")
        if share > args.limit_pct:
            over.append(name)

    reasons = []
    if not run["bench_pass"]:
        reasons.append(f"the {args.run} run did not pass ({run['bench']})")
    if over:
        reasons.append(f"{len(over)} grant tables over {args.limit_pct}%")
    return report.finish("; ".join(reasons) if reasons else None)


if __name__ == "__main__":
    os.chdir(ROOT)
    sys.exit(main())
