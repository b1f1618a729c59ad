import argparse
import re
import sys

from netlist import drivers, link

FLOP = re.compile(r"(SDF|DFF)")
SCAN_FLOP = re.compile(r"SDF")
BUFFER = re.compile(r"(BUF|HB|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")
GATE = re.compile(r"ICG")


class Walker:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.inputs = {}

    def driver(self, module, net):
        if module.name not in self.drivers:
            self.drivers[module.name] = drivers(module, self.modules)
            self.inputs[module.name] = module.input_nets()
        return self.drivers[module.name].get(net)

    # yields the flops and inverters met going back from a net, and returns where the walk ends
    def trace(self, module, net, prefix):
        while True:
            while net in module.assigns:
                net = module.assigns[net]
            found = self.driver(module, net)
            if net in self.inputs[module.name]:
                return "start", self.inputs[module.name][net]
            if found is None:
                return "fault", f"{net} has no driver"
            instance, pin, bit = found
            master = instance.master
            if master in self.modules:
                if pin != "scan_out":
                    return "fault", f"{instance.name}.{pin} drives {net}"
                end = yield from self.trace(self.modules[master], f"scan_out[{bit}]", prefix + (instance.name,))
                if end[0] != "start" or end[1][0] != "scan_in":
                    return "fault", f"{instance.name}: {end[1]}"
                nets = instance.pins["scan_in"]
                net = nets[len(nets) - 1 - end[1][1]]
            elif SCAN_FLOP.match(master):
                yield "flop", prefix + (instance.name,)
                net = instance.pins["SI"][0]
            elif BUFFER.match(master):
                net = instance.pins["A"][0]
            elif INVERTER.match(master):
                yield "inverter", None
                net = instance.pins["A"][0]
            elif master.startswith("AND2") and instance.name.startswith("scan_in_gate"):
                net = instance.pins["A"][0]
            else:
                return "fault", f"passes {instance.name} ({master})"


def walk(walker, module, net, prefix, limit):
    flops = []
    inverters = 0
    steps = walker.trace(module, net, prefix)
    try:
        while len(flops) <= limit:
            kind, flop = next(steps)
            if kind == "flop":
                flops.append(flop)
            else:
                inverters += 1
    except StopIteration as stop:
        return flops, inverters, stop.value
    steps.close()
    return flops, inverters, ("fault", f"runs past {limit} flops")


def census(modules, name, prefix, flops, gates):
    for instance in modules[name].instances:
        path = prefix + (instance.name,)
        if instance.master in modules:
            census(modules, instance.master, path, flops, gates)
        elif FLOP.match(instance.master):
            flops.append((path, instance))
        elif GATE.match(instance.master):
            gates.append(path)


def owner(modules, top, path):
    module = modules[top]
    for name in path[:-1]:
        master = next(instance.master for instance in module.instances if instance.name == name)
        module = modules[master]
    return module


def hierarchical(path):
    return ".".join(name + " " if name.startswith("\\") else name for name in path)


def readable(path):
    return ".".join(name.lstrip("\\") for name in path)


def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description="scan facts of a linked netlist for the shift bench")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", default="dut", help="the netlist's instance in the bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--walk-limit", type=int, default=5000)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = link(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"scan facts: no module {arguments.top}")
    top = modules[arguments.top]
    for port in ("scan_in", "scan_out"):
        if port not in top.ports or top.ports[port][1] is None:
            sys.exit(f"scan facts: {arguments.top} has no bus {port}")
    chains = top.ports["scan_out"][1]
    if top.ports["scan_in"][1] != chains:
        sys.exit(f"scan facts: {arguments.top} has {top.ports['scan_in'][1]} scan inputs and {chains} scan outputs")

    # chains, walked back from each scan output
    walker = Walker(modules)
    lengths = []
    inverting = []
    chain_of = {}
    for chain in range(chains):
        flops, inverters, end = walk(walker, top, f"scan_out[{chain}]", (), arguments.walk_limit)
        for flop in flops:
            chain_of.setdefault(flop, chain)
        if end != ("start", ("scan_in", chain)):
            where = f"starts at {end[1][0]}[{end[1][1]}]" if end[0] == "start" else end[1]
            print(f"scan facts: chain {chain} {where} after {len(flops)} flops")
            lengths.append(-1)
            inverting.append(0)
            continue
        lengths.append(len(flops))
        inverting.append((len(flops) + inverters) % 2)

    # flops on no chain, and the chain that the first of them hangs off
    flops = []
    gates = []
    census(modules, arguments.top, (), flops, gates)
    loose = [(path, instance) for path, instance in flops if path not in chain_of]
    loose_chain = -1
    loose_name = ""
    if loose:
        path, instance = loose[0]
        loose_name = readable(path)
        if SCAN_FLOP.match(instance.master):
            upstream, _, _ = walk(walker, owner(modules, arguments.top, path), instance.pins["SI"][0], path[:-1],
                                  arguments.walk_limit)
            loose_chain = next((chain_of[flop] for flop in upstream if flop in chain_of), -1)
        print(f"scan facts: {len(loose)} flops on no chain, the first {loose_name}")

    with open(arguments.out, "w") as file:
        file.write(f"// written by tb/scan/scan_facts.py from {' '.join(arguments.netlists)}\n")
        file.write(f"localparam int NETLIST_CHAINS = {chains};\n")
        file.write(f"localparam int NETLIST_FLOPS = {len(flops)};\n")
        file.write(f"localparam int NETLIST_GATES = {len(gates)};\n")
        file.write(f"localparam int NETLIST_LENGTH [{chains}] = '{{{', '.join(map(str, lengths))}}};\n")
        file.write(f"localparam bit NETLIST_INVERTS [{chains}] = '{{{', '.join(map(str, inverting))}}};\n")
        file.write(f"localparam int NETLIST_LOOSE = {len(loose)};\n")
        file.write(f"localparam int NETLIST_LOOSE_CHAIN = {loose_chain};\n")
        file.write(f"localparam string NETLIST_LOOSE_FIRST = {quoted(loose_name)};\n")
        file.write("\nfunction automatic int gates_off(input logic level, output string first);\n")
        file.write("  int count = 0;\n")
        for gate in gates:
            reference = hierarchical((arguments.scope,) + gate)
            file.write(f"  if ({reference}.GCLK !== level) begin\n")
            file.write(f"    if (count++ == 0) first = {quoted(readable(gate))};\n")
            file.write("  end\n")
        file.write("  return count;\nendfunction\n")
    known = [length for length in lengths if length >= 0]
    print(f"scan facts: {arguments.top}, {chains} chains, {len(flops)} flops, {len(gates)} clock gates, "
          f"chains of {min(known, default=0)} to {max(known, default=0)} flops")


if __name__ == "__main__":
    main()
