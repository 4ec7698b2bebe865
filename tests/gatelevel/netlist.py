import re
from collections import defaultdict

DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []

    def bits(self, port):
        width = self.widths.get(port)
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def split_top(text, separator=","):
    parts, depth, current, escaped = [], 0, [], False
    for char in text:
        if escaped:
            current.append(char)
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def connections(text):
    pins = {}
    for part in split_top(text):
        part = part.strip()
        match = re.match(r"^\.(\S+?)\s*\((.*)\)$", part, re.S)
        if not match:
            raise ValueError(f"unparsed pin connection '{part[:80]}'")
        pin, expression = match.group(1), match.group(2).strip()
        if expression.startswith("{"):
            pins[pin] = [net_name(item) for item in split_top(expression[1:-1])]
        elif expression:
            pins[pin] = net_name(expression)
        else:
            pins[pin] = None
    return pins


def statements(text):
    current, escaped = [], False
    for char in text:
        if escaped:
            escaped = not char.isspace()
        elif char == "\\":
            escaped = True
        elif char == ";":
            yield "".join(current).strip()
            current = []
            continue
        current.append(char)


def read(path):
    modules = {}
    module = None
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for statement in statements(text):
        statement = " ".join(statement.split())
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        if statement.startswith("module"):
            name = statement.split()[1].split("(")[0]
            module = modules[name] = Module(name)
            continue
        if module is None or not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in split_top(names):
                name = net_name(name)
                if kind != "wire":
                    module.ports[name] = kind
                if high is not None:
                    module.widths[name] = (int(high), int(low))
            continue
        if statement.startswith("assign"):
            raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
        instance = INSTANCE.match(statement)
        if not instance:
            raise ValueError(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, pins = instance.groups()
        module.instances.append((master, net_name(name), connections(pins)))
    return modules


def pin_nets(instance_pins, master_module=None):
    """Each pin bit of an instance with its net, bus connections split by the master's port widths."""
    for pin, net in instance_pins.items():
        if isinstance(net, list):
            if master_module is None:
                bits = [f"{pin}[{index}]" for index in range(len(net) - 1, -1, -1)]
            else:
                bits = master_module.bits(pin)
            yield from zip(bits, net)
        elif master_module is not None and pin in master_module.widths:
            bits = master_module.bits(pin)
            if len(bits) == 1:
                yield bits[0], net
            else:
                high, low = master_module.widths[pin]
                step = -1 if high >= low else 1
                for index, bit in zip(range(high, low + step, step), bits):
                    yield bit, f"{net}[{index}]"
        else:
            yield pin, net


def loads(module, modules, inputs_of):
    """Net to its (instance, master, pin) loads; inputs_of(master, pin) tells a cell's input pins."""
    table = defaultdict(list)
    for master, name, pins in module.instances:
        child = modules.get(master)
        for pin, net in pin_nets(pins, child):
            if net is None:
                continue
            if child is not None:
                if child.ports.get(pin.split("[")[0]) == "input":
                    table[net].append((name, master, pin))
            elif inputs_of(master, pin):
                table[net].append((name, master, pin))
    return table


def clashing_instances(module):
    nets = set(module.ports)
    for _, _, pins in module.instances:
        for net in pins.values():
            nets.update(net if isinstance(net, list) else [net])
    return sorted(name for _, name, _ in module.instances if name in nets)


def copy_without_clashes(source, target):
    """Copies a netlist, renaming each instance that shares its name with a net of its module.
    Verilog gives both one name space, and Verilator refuses the clash."""
    modules = read(source)
    text = open(source).read()
    renamed = []
    for module in modules.values():
        for name in clashing_instances(module):
            escaped = re.search(r"[^\w$]", name) is not None
            token = f"\\{name} " if escaped else name
            replacement = f"\\{name}_instance " if escaped else f"{name}_instance"
            pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(token) + r"(\s*\()", re.M)
            text, count = pattern.subn(lambda match: match.group(1) + replacement + match.group(2), text)
            if count != 1:
                raise ValueError(f"instance {name} of {module.name} found {count} times")
            renamed.append(f"{module.name}/{name}")
    open(target, "w").write(text)
    return renamed
