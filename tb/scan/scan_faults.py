import argparse
import pathlib
import re
import sys

from netlist import drivers, parse
from scan_facts import Walker, walk


def chain_flops(walker, module, chain):
    flops, _, end = walk(walker, module, f"scan_out[{chain}]", (), 5000)
    if end != ("start", ("scan_in", chain)):
        sys.exit(f"scan faults: chain {chain} of {module.name} is not whole before the fault: {end}")
    instances = {instance.name: instance for instance in module.instances}
    return [instances[path[-1]] for path in reversed(flops)]


def rewire(text, edits):
    # later instances first, so that the spans of earlier ones stay valid
    for instance, pin, net in sorted(edits, key=lambda edit: edit[0].span[0], reverse=True):
        start, end = instance.span
        changed, count = re.subn(rf"\.{pin}\(\s*[^()\s]+\s*\)", f".{pin}({net})", text[start:end])
        if count != 1:
            sys.exit(f"scan faults: {instance.name} has no single pin {pin}")
        text = text[:start] + changed + text[end:]
    return text


def chains_of(module):
    return module.ports["scan_out"][1]


# the middle flop of the chain takes its scan input from the middle of another chain
def foreign(module, walker, chain):
    flops = chain_flops(walker, module, chain)
    other = chain_flops(walker, module, (chain + 4) % chains_of(module))
    victim = flops[len(flops) // 2]
    source = other[len(other) // 3]
    return [(victim, "SI", source.pins["QN"][0])], f"{victim.name} SI from {source.name} QN"


# the middle flop of the chain takes its scan input from two flops back, so that one flop drops out
def skip(module, walker, chain):
    flops = chain_flops(walker, module, chain)
    index = len(flops) // 2
    victim = flops[index]
    source = flops[index - 2]
    return [(victim, "SI", source.pins["QN"][0])], f"{victim.name} SI from {source.name} QN"


# the next chain is put in front of this one, which then runs from its own scan input through both
def join(module, walker, chain):
    flops = chain_flops(walker, module, chain)
    other = chain_flops(walker, module, (chain + 1) % chains_of(module))
    entry = flops[0].pins["SI"][0]
    edits = [(other[0], "SI", entry), (flops[0], "SI", other[-1].pins["QN"][0])]
    return edits, f"{other[0].name} SI from {entry}, {flops[0].name} SI from {other[-1].name} QN"


# the first clock gate whose enable comes from logic takes that enable on its test input as well
def gate(module, walker, chain):
    driven = drivers(module, walker.modules)
    for instance in module.instances:
        if not instance.master.startswith("ICG"):
            continue
        enable = instance.pins["ENA"][0]
        source = driven.get(enable)
        if source and not source[0].master.startswith("TIE"):
            return [(instance, "SE", enable)], f"{instance.name} SE from its ENA {enable}"
    sys.exit(f"scan faults: {module.name} has no clock gate")


FAULTS = {"foreign": foreign, "skip": skip, "join": join, "gate": gate}


def package_constant(path, name):
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", pathlib.Path(path).read_text())
    if not found:
        sys.exit(f"scan faults: {path} sets no {name}")
    return int(found.group(1))


# each case names the level under test, the netlist that takes the fault, the fault, its chain in that netlist
# and the line that the bench must print
def cases(package):
    slice_offset = package_constant(package, "TOP_CHAINS") + package_constant(package, "REQ_CHAINS")
    return [
        ("slice_foreign", "agw_slice", "agw_slice", "foreign", 5, r"^FAIL chain 5 \(.*does not come out"),
        ("slice_join", "agw_slice", "agw_slice", "join", 2, r"^FAIL chain 2 \(.*over the limit"),
        ("req_skip", "agw_req", "agw_req", "skip", 17, r"^FAIL chain 17 \(.*on no chain"),
        ("top_gate", "agw_top", "agw_top", "gate", 0, r"^FAIL clock gates"),
        ("top_slice_foreign", "agw_top", "agw_slice", "foreign", 3,
         rf"^FAIL chain {slice_offset + 3} \(.*does not come out"),
    ]


def main():
    parser = argparse.ArgumentParser(description="copies of the placed netlists with one scan fault each")
    parser.add_argument("--slice", required=True)
    parser.add_argument("--req", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    sources = {"agw_slice": arguments.slice, "agw_req": arguments.req, "agw_top": arguments.top}
    linked = {"agw_slice": ["agw_slice"], "agw_req": ["agw_req"], "agw_top": ["agw_top", "agw_req", "agw_slice"]}

    for case, level, target, fault, chain, expected in cases(arguments.package):
        folder = arguments.out / case
        folder.mkdir(parents=True, exist_ok=True)
        text, modules = parse(sources[target])
        module = modules[target]
        edits, what = FAULTS[fault](module, Walker(modules), chain)
        broken = folder / f"{target}.v"
        broken.write_text(rewire(text, edits))
        netlists = [str(broken.resolve()) if name == target else str(pathlib.Path(sources[name]).resolve())
                    for name in linked[level]]
        (folder / "level").write_text(level + "\n")
        (folder / "netlists").write_text(" ".join(netlists) + "\n")
        (folder / "expected").write_text(expected + "\n")
        (folder / "fault").write_text(f"{target}: {what}\n")
        print(f"{case}: {target}: {what}")


if __name__ == "__main__":
    main()
