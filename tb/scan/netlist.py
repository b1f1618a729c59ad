import re

HEAD = re.compile(r"module\s+(\\\S+|\w+)")
DECLARATION = re.compile(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", re.S)
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = []
        self.assigns = {}
        self.ports = {}

    def port_nets(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        return [f"{port}[{bit}]" for bit in range(width)]

    def input_nets(self):
        nets = {}
        for port, (direction, width) in self.ports.items():
            if direction == "input":
                for bit, net in enumerate(self.port_nets(port)):
                    nets[net] = (port, bit)
        return nets


def nets_of(text):
    text = text.strip()
    if not text.startswith("{"):
        return [text]
    return [net.strip() for net in re.findall(r"\\\S+\s|[^,\s{}]+", text)]


def statements(text):
    # an escaped name runs to the next white space and may hold ';'
    start = 0
    index = 0
    while index < len(text):
        if text[index] == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if text[index] == ";":
            yield start, index
            start = index + 1
        index += 1


def parse(path):
    with open(path) as file:
        text = file.read()
    modules = {}
    module = None
    for start, end in statements(text):
        body = text[start:end]
        words = body.split()
        if words[:1] == ["endmodule"]:
            words = words[1:]
            body = body.split("endmodule", 1)[1]
        if not words:
            continue
        head = HEAD.match(body.strip())
        if head:
            module = Module(head.group(1))
            modules[module.name] = module
            continue
        if module is None:
            raise ValueError(f"{path}: text outside a module: {' '.join(words)[:100]}")
        if words[0] == "wire":
            continue
        declared = DECLARATION.match(body.strip())
        if declared:
            direction, msb, lsb, names = declared.groups()
            width = None if msb is None else abs(int(msb) - int(lsb)) + 1
            for name in names.replace(",", " ").split():
                module.ports[name] = (direction, width)
            continue
        if words[0] == "assign":
            left, right = body.split("assign", 1)[1].split("=", 1)
            module.assigns[left.strip()] = right.strip()
            continue
        found = INSTANCE.match(body)
        if not found:
            raise ValueError(f"{path}: statement not understood: {' '.join(words)[:100]}")
        master, name, connections = found.groups()
        pins = {pin: nets_of(net) for pin, net in CONNECTION.findall(connections + " ")}
        module.instances.append(Instance(master, name.strip(), pins, (start, end)))
    if not modules:
        raise ValueError(f"{path}: no module")
    return text, modules


def link(paths):
    modules = {}
    for path in paths:
        _, found = parse(path)
        for name, module in found.items():
            if name in modules:
                raise ValueError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


def drivers(module, modules):
    found = {}
    for instance in module.instances:
        child = modules.get(instance.master)
        for pin, nets in instance.pins.items():
            if child is not None:
                if pin not in child.ports:
                    raise ValueError(f"{module.name}: {instance.name} has no port {pin}")
                if child.ports[pin][0] != "output":
                    continue
                width = child.ports[pin][1] or 1
                if len(nets) != width:
                    raise ValueError(f"{module.name}: {instance.name}.{pin} joins {len(nets)} nets to {width} bits")
                for bit, net in enumerate(reversed(nets)):
                    found[net] = (instance, pin, bit)
            elif pin in CELL_OUTPUTS:
                for bit, net in enumerate(reversed(nets)):
                    found[net] = (instance, pin, bit)
    return found
