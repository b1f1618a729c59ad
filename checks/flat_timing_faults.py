#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

CAPACITANCE_FACTOR = 100.0
HOLD_PORT = "u_slice1/cmd_valid"


def fault(out, name, expected, variable, file_name, content, pending=None):
    folder = out / "faults" / name
    folder.mkdir(parents=True)
    path = folder / file_name
    if isinstance(content, bytes):
        path.write_bytes(content)
    else:
        path.write_text(content)
    inputs = f"{variable}={path.resolve()}\n"
    if pending is not None:
        (folder / "pending").write_text(pending)
        inputs += f"PENDING={(folder / 'pending').resolve()}\n"
    (folder / "inputs").write_text(inputs)
    (folder / "expected").write_text(expected + "\n")


def missing_partition(out, netlist):
    text = netlist.read_text()
    found = re.search(r"^\s*agw_slice u_slice2 \(.*?\);\n", text, re.M | re.S)
    if not found:
        raise SystemExit(f"{netlist}: no instance u_slice2")
    fault(out, "missing_partition", "FAIL ss func input partition u_slice2", "FLAT_TOP_NETLIST", "agw_top.v",
          text[:found.start()] + text[found.end():])


# the file ends inside a net a little past its middle
def broken_spef(out, spef):
    data = spef.read_bytes()
    cut = data.find(b"*D_NET", len(data) // 2)
    if cut < 0:
        raise SystemExit(f"{spef}: no net past its middle")
    fault(out, "broken_spef", "FAIL ss func input parasitics u_req", "FLAT_REQ_SPEF", "agw_req.spef",
          data[:cut + 200])


# every capacitance of the top's net on the clock pin of u_slice0, the net's total among them, scaled up
def scaled_net(out, netlist, spef):
    found = re.search(r"agw_slice u_slice0 \(\.clk\(([^)\s]+)\)", netlist.read_text())
    if not found:
        raise SystemExit(f"{netlist}: no clock net on u_slice0")
    net = found.group(1)
    lines = spef.read_text().splitlines(keepends=True)
    name = net
    for line in lines:
        if line.startswith("*D_NET"):
            break
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1] == net:
            name = words[0]
            break
    scaled = 0
    inside = False
    section = ""
    for number, line in enumerate(lines):
        words = line.split()
        if line.startswith("*D_NET"):
            inside = words[1] == name
            if inside:
                lines[number] = f"*D_NET {words[1]} {float(words[2]) * CAPACITANCE_FACTOR:g}\n"
                scaled += 1
        elif inside and line.startswith("*"):
            section = words[0]
            inside = section != "*END"
        elif inside and section == "*CAP" and len(words) in (3, 4):
            lines[number] = " ".join(words[:-1] + [f"{float(words[-1]) * CAPACITANCE_FACTOR:g}"]) + "\n"
    if scaled != 1:
        raise SystemExit(f"{spef}: net {net} found {scaled} times")
    fault(out, "scaled_net", "new", "FLAT_TOP_SPEF", "agw_top.spef", "".join(lines))
    print(f"scaled_net: capacitance of {net} times {CAPACITANCE_FACTOR:g}")


# a hold requirement longer than the period on one slice port, with only the setup row listed: the port's hold
# must fail, not pass as open under the setup row
def port_hold(out, sdc):
    text = sdc.read_text() + f"\nset_min_delay 1000 -through [get_pins {HOLD_PORT}]\n"
    fault(out, "port_hold", f"FAIL ss func hold port {HOLD_PORT}:", "FLAT_SDC", sdc.name, text,
          pending="flat_setup  made up: setup is listed, hold at the ports is not\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--req-spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    for path in (args.top_netlist, args.top_spef, args.req_spef, args.sdc):
        if not path.is_file():
            raise SystemExit(f"{path}: missing")
    missing_partition(args.out, args.top_netlist)
    broken_spef(args.out, args.req_spef)
    scaled_net(args.out, args.top_netlist, args.top_spef)
    port_hold(args.out, args.sdc)


if __name__ == "__main__":
    main()
