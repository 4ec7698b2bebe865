import re

import netlist

ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)\s*$")


def read_nets(path):
    """Scope path to {net: (T0, T1, TC)}, with the header lines and the duration."""
    scopes, kinds, header, nets, duration = [], [], [], {}, None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if not scopes and not text.startswith("(INSTANCE"):
                if text.startswith("(DURATION"):
                    duration = int(text.split()[1].rstrip(")"))
                elif text and text != ")":
                    header.append(text)
                continue
            if text.startswith("(INSTANCE"):
                scopes.append(text.split(None, 1)[1].replace("\\", ""))
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text == ")":
                if kinds and kinds.pop() == "instance":
                    scopes.pop()
            else:
                entry = ENTRY.match(line)
                if entry is None:
                    raise ValueError(f"{path}: unparsed line '{text[:60]}'")
                name, low, high, toggles = entry.groups()
                nets.setdefault("/".join(scopes), {})[name.replace("\\", "")] = (low, high, toggles)
    if duration is None:
        raise ValueError(f"{path} has no DURATION")
    return header, duration, nets


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name) if re.search(r"[^\w$]", name) else name


def write_pins(path, modules, top, scope, header, duration, nets):
    """Writes the activity of each net onto every cell pin that it joins, which is what read_saif
    annotates, under the scope given. Returns the pins written and those whose net had no entry."""
    counts = {"written": 0, "missing": 0}

    def module_entries(module, path_here, out, depth, top_level=False):
        table = nets.get(path_here, {})
        indent = " " * depth
        ports = [bit for port in module.ports for bit in module.bits(port) if bit in table]
        if ports and top_level:
            out.append(f"{indent}(NET")
            out.extend(f"{indent} ({saif_name(port)} {activity(table[port])})" for port in ports)
            out.append(f"{indent})")
        for master, name, pins in module.instances:
            child = modules.get(master)
            if child is not None:
                out.append(f"{indent}(INSTANCE {saif_name(name)}")
                module_entries(child, f"{path_here}/{name}", out, depth + 1)
                out.append(f"{indent})")
                continue
            entries = []
            for pin, net in netlist.pin_nets(pins):
                if net is None or re.match(r"^\d+'[bh]", net):
                    continue
                if net in table:
                    entries.append(f"{indent}  ({saif_name(pin)} {activity(table[net])})")
                else:
                    counts["missing"] += 1
            if entries:
                counts["written"] += len(entries)
                out.append(f"{indent}(INSTANCE {saif_name(name)}")
                out.append(f"{indent} (NET")
                out.extend(entries)
                out.append(f"{indent} )")
                out.append(f"{indent})")

    lines = [*header, f"(DURATION {duration})"]
    names = scope.split("/")
    for depth, name in enumerate(names):
        lines.append(" " * depth + f"(INSTANCE {name}")
    module_entries(modules[top], scope, lines, len(names), top_level=True)
    for depth in reversed(range(len(names))):
        lines.append(" " * depth + ")")
    lines.append(")")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return counts


def activity(values):
    low, high, toggles = values
    return f"(T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles})"
