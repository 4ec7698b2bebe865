import re

import netlist


def cell_inputs(cells_file):
    inputs = {}
    for name, body in re.findall(r"^module (\S+?)\s*\((.*?)^endmodule", open(cells_file).read(), re.M | re.S):
        inputs[name] = set(re.findall(r"^\s*input (\S+);", body, re.M))
    return inputs


class Tracer:
    """Follows each scan chain of a module from its scan_in port through buffers, inverters,
    scan flops, lock-up latches and the chains of child modules to its scan_out port."""

    def __init__(self, modules, cells_file):
        self.modules = modules
        self.inputs = cell_inputs(cells_file)
        self.traced = {}

    def is_input(self, master, pin):
        if master not in self.inputs:
            return True
        return pin in self.inputs[master]

    def prepare(self, module):
        pins = {}
        for master, name, connections in module.instances:
            child = self.modules.get(master)
            pins[name] = (master, dict(netlist.pin_nets(connections, child)))
        return pins, netlist.loads(module, self.modules, self.is_input)

    def chains(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        pins, loads = self.prepare(module)
        outputs = {bit for port, kind in module.ports.items() if kind == "output" and port.startswith("scan_out")
                   for bit in module.bits(port)}
        result = {}
        for start in module.bits("scan_in"):
            index = int(re.search(r"\[(\d+)\]$", start).group(1)) if "[" in start else 0
            result[index] = self.follow(start, pins, loads, outputs)
        self.traced[name] = result
        return result

    def step(self, net, pins, loads, outputs):
        found, frontier, seen = [], [(net, 0)], set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", current, None, parity))
            for instance, master, pin in loads.get(current, []):
                if master in self.modules and pin.startswith("scan_in"):
                    found.append(("child", instance, pin, parity))
                elif master.startswith(("SDFH", "SDFL")) and pin == "SI":
                    found.append(("flop", instance, pin, parity))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", instance, pin, parity))
                elif master.startswith(("BUF", "HB")):
                    frontier.append((pins[instance][1].get("Y"), parity))
                elif master.startswith("INV"):
                    frontier.append((pins[instance][1].get("Y"), parity ^ 1))
        return found

    def follow(self, start, pins, loads, outputs):
        chain = {"start": start, "flops": 0, "own": 0, "latches": 0, "parity": 0, "first": None, "last": None,
                 "path": [], "order": [], "error": None}
        net, visited = start, set()
        while True:
            found = self.step(net, pins, loads, outputs)
            if len(found) != 1:
                names = ", ".join(f"{kind} {instance}" for kind, instance, _, _ in found) or "nothing"
                chain["error"] = f"net {net} reaches {names}"
                return chain
            kind, instance, pin, parity = found[0]
            chain["parity"] ^= parity
            if kind == "port":
                chain["end"] = instance
                return chain
            if instance in visited:
                chain["error"] = f"loop at {instance}"
                return chain
            visited.add(instance)
            master, instance_pins = pins[instance]
            if kind == "flop":
                chain["flops"] += 1
                chain["own"] += 1
                chain["parity"] ^= 1
                chain["first"] = chain["first"] or instance
                chain["last"] = instance
                chain["order"].append(instance)
                net = instance_pins.get("QN")
            elif kind == "latch":
                chain["latches"] += 1
                chain["path"].append(instance)
                net = instance_pins.get("Q")
            else:
                index = int(re.search(r"\[(\d+)\]$", pin).group(1))
                inner = self.chains(master)[index]
                if inner["error"]:
                    chain["error"] = f"{instance} chain {index}: {inner['error']}"
                    return chain
                chain["flops"] += inner["flops"]
                chain["latches"] += inner["latches"]
                chain["parity"] ^= inner["parity"]
                chain["path"].append(f"{instance}[{index}]")
                net = instance_pins.get(f"scan_out[{index}]")
            if net is None:
                chain["error"] = f"{instance} has no output net"
                return chain


def scan_flops(modules, name):
    count = 0
    for master, instance, _ in modules[name].instances:
        if master in modules:
            count += scan_flops(modules, master)
        elif master.startswith(("SDFH", "SDFL")):
            count += 1
    return count
