#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# reports from runs/scripts/tile_power_split.tcl in $OUT, and the tile netlist that they were made on
HERE = Path(os.environ["OUT"])
NETLIST = Path(os.environ["TILE_NETLIST"])
OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
INSTANCE = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ROW = re.compile(r"^\s*(\S+e[-+]\d+)\s+(\S+e[-+]\d+)\s+(\S+e[-+]\d+)\s+(\S+e[-+]\d+)\s+(\S+)\s*$")
PORT_UNITS = {"fec": "aligner", "hit": "report_port", "grant": "grant_queue", "frame": "word_timer",
              "scan": "scan"}


def clean(name):
    return name.replace("\\", "").strip()


def register_unit(name):
    if name.startswith("u_detector.g_phase"):
        return "correlator"
    for prefix, unit in (("u_detector.u_metric", "metric"), ("u_detector.u_noise_estimator", "noise_estimator"),
                         ("u_detector.u_hit_resolver", "hit_resolver"), ("u_detector.", "detector_other")):
        if name.startswith(prefix):
            return unit
    if name.startswith("u_"):
        return name.split(".")[0][2:]
    if name.startswith(("s1_", "tile_rst_n")):
        return "input"
    if name.startswith("scan_lockup"):
        return "scan"
    return "other"


def read_netlist():
    text = NETLIST.read_text()
    cells = {}
    for ref, name, body in INSTANCE.findall(text):
        if ref in ("module", "input", "output", "wire") or ref.startswith(("FILLER", "TAPCELL")):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                for index, bit in enumerate(net.strip("{}").split(",")):
                    pins[f"{pin}[{index}]"] = clean(bit)
            else:
                pins[pin] = clean(net)
        cells[clean(name)] = (ref, pins)
    return cells


def build(cells):
    loads = defaultdict(list)
    driver = {}
    for name, (ref, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append((name, pin))
    return loads, driver


def is_register(ref):
    return ref.startswith(("SDFH", "DLL"))


def clock_tree(cells, loads):
    # every cell reached from the clk port through clock pins, and the gates above each register
    tree = {}
    gates_above = {}
    stack = [("clk", ())]
    while stack:
        net, gates = stack.pop()
        for cell, pin in loads.get(net, []):
            ref, pins = cells[cell]
            if is_register(ref):
                if pin == "CLK":
                    gates_above[cell] = gates
                continue
            if ref.startswith("ICG") and pin != "CLK":
                continue
            tree[cell] = gates
            below = gates + (cell,) if ref.startswith("ICG") else gates
            for out_pin, out_net in pins.items():
                if out_pin in OUTPUTS:
                    stack.append((out_net, below))
    return tree, gates_above


def shares(cells, loads, unit_of, tree):
    # fraction of each cell's power owed to each unit, from the registers (or ports) it feeds
    memo = {}

    def visit(root):
        order = [(root, False)]
        while order:
            cell, done = order.pop()
            if cell in memo:
                continue
            ref, pins = cells[cell]
            nets = [net for pin, net in pins.items() if pin in OUTPUTS]
            targets = [(c, p) for net in nets for c, p in loads.get(net, [])]
            if not done:
                order.append((cell, True))
                for c, p in targets:
                    if c not in unit_of and c not in memo and not (p == "CLK" and is_register(cells[c][0])):
                        order.append((c, False))
                continue
            total = defaultdict(float)
            for c, p in targets:
                if c in unit_of:
                    total[unit_of[c]] += 1
                elif cells[c][0].startswith("ICG") and p == "ENA":
                    total["gate_ctrl"] += 1
                elif c in memo:
                    for unit, part in memo[c].items():
                        total[unit] += part
            for net in nets:
                port = re.sub(r"\d+$", "", net.split("[")[0].split("_")[0])
                if port in PORT_UNITS and not loads.get(net):
                    total[PORT_UNITS[port]] += 1
            weight = sum(total.values())
            memo[cell] = {unit: part / weight for unit, part in total.items()} if weight else {"unloaded": 1.0}

    for cell in cells:
        if cell not in unit_of:
            visit(cell)
    return memo


def read_power(path, prefix):
    power = {}
    for line in Path(path).read_text().splitlines():
        match = ROW.match(line)
        if match:
            internal, switching, leakage, total, name = match.groups()
            name = clean(name)
            if name.startswith(prefix + "/"):
                power[name[len(prefix) + 1:]] = (float(internal), float(switching), float(leakage), float(total))
    return power


GROUPS = ("reg_clock", "reg_data", "comb", "clock_tree")


def split(run, tile, cells, unit_of, tree, memo, gates_above):
    power = read_power(HERE / f"{run}_{tile}.txt", tile)
    clock_pins = read_power(HERE / f"{run}_{tile}_clock_pins.txt", tile)
    table = defaultdict(lambda: defaultdict(float))
    domains = defaultdict(lambda: defaultdict(float))
    missing = [name for name in cells if name not in power]
    for name, (internal, switching, leakage, total) in power.items():
        if name in unit_of:
            clock_part = clock_pins[name][0]
            table[unit_of[name]]["reg_clock"] += clock_part
            table[unit_of[name]]["reg_data"] += total - clock_part
            domain = gates_above[name][-1] if gates_above.get(name) else "free"
            domains[domain]["reg_clock"] += clock_part
            domains[domain]["reg_data"] += total - clock_part
            domains[domain]["registers"] += 1
            continue
        group = "clock_tree" if name in tree else "comb"
        for unit, part in memo.get(name, {"unknown": 1.0}).items():
            table[unit][group] += total * part
        if name in tree:
            domain = tree[name][-1] if tree[name] else "free"
            if cells[name][0].startswith("ICG"):
                domain = name
            domains[domain]["clock_tree"] += total
    return table, domains, missing, sum(p[3] for p in power.values())


def print_table(title, table, columns):
    print(title)
    print(f"  {'unit':18s}" + "".join(f"{c:>11s}" for c in columns) + f"{'total':>10s}")
    rows = sorted(table.items(), key=lambda item: -sum(item[1][c] for c in GROUPS))
    sums = defaultdict(float)
    for unit, values in rows:
        line = f"  {unit:18s}"
        for c in columns:
            line += f"{values[c] * 1e3:11.3f}" if c != "registers" else f"{values[c]:11.0f}"
            sums[c] += values[c]
        print(line + f"{sum(values[c] for c in GROUPS) * 1e3:10.3f}")
    print(f"  {'sum':18s}" + "".join(f"{sums[c] * 1e3:11.3f}" if c != "registers" else f"{sums[c]:11.0f}"
                                     for c in columns) + f"{sum(sums[c] for c in GROUPS) * 1e3:10.3f}")


def main():
    cells = read_netlist()
    loads, driver = build(cells)
    unit_of = {name: register_unit(name) for name, (ref, _) in cells.items() if is_register(ref)}
    for name in [n for n, u in unit_of.items() if u == "other"]:
        # unnamed registers take the unit of the register that they feed
        ref, pins = cells[name]
        targets = [unit_of.get(c) for c, p in loads.get(pins.get("QN") or pins.get("Q"), [])]
        targets = [t for t in targets if t and t != "other"]
        unit_of[name] = max(set(targets), key=targets.count) if targets else "other"
    tree, gates_above = clock_tree(cells, loads)
    memo = shares(cells, loads, unit_of, tree)
    # clock tree cells owe their power to the registers under them
    for name in tree:
        memo[name] = defaultdict(float)
    counts = defaultdict(lambda: defaultdict(int))

    def under(cell):
        if cell in counts:
            return counts[cell]
        result = defaultdict(int)
        ref, pins = cells[cell]
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                continue
            for c, p in loads.get(net, []):
                if is_register(cells[c][0]) and p == "CLK":
                    result[unit_of[c]] += 1
                elif c in tree and (p == "CLK" or p == "A"):
                    for unit, n in under(c).items():
                        result[unit] += n
        counts[cell] = result
        return result

    sys.setrecursionlimit(10000)
    for name in tree:
        result = under(name)
        weight = sum(result.values())
        memo[name] = {unit: n / weight for unit, n in result.items()} if weight else {"clock_unloaded": 1.0}

    for run, tile in [arg.split(":") for arg in sys.argv[1:]]:
        table, domains, missing, total = split(run, tile, cells, unit_of, tree, memo, gates_above)
        print(f"{run} {tile}: {total * 1e3:.3f} mW over {len(cells) - len(missing)} cells "
              f"({len(missing)} netlist cells not in the report)")
        print_table("  by unit (mW)", table, GROUPS)
        print_table("  by clock domain (mW)", domains, ("registers",) + GROUPS)
        print()


if __name__ == "__main__":
    main()
