#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

LEVELS = ["agw_slice", "agw_req", "agw_top"]
PARTITIONS = {"agw_slice": "agw_slice", "agw_req": "agw_req"}

# plan figures
UTILIZATION = {"agw_slice": 0.62, "agw_req": 0.64}
UTILIZATION_TOLERANCE = 0.01
KEEP_OUT_UM = {"agw_slice": 2.0, "agw_req": 2.0, "agw_top": 1.0}
CHANNEL_MAX_UM = 12.0
WAY_CHANNEL_MIN_UM = 10.0
TOP_LAYER = {"agw_slice": "M5", "agw_req": "M6", "agw_top": "M7"}
CHAIN_MAX = 400
CLOCK_CENTRE_TOLERANCE = 0.01

LAYER_ORDER = [f"M{index}" for index in range(1, 10)]


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.pins = {}
        self.directions = {}
        self.site = None
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        in_site = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and macro is None:
                in_site = True
            elif in_site and words[0] == "SIZE":
                self.site = (float(words[1]), float(words[3]))
                in_site = False
            elif words[0] == "MACRO":
                macro = words[1]
                self.pins[macro] = {}
                self.directions[macro] = {}
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                self.pins[macro][pin] = []
            elif macro and pin and words[0] == "DIRECTION":
                self.directions[macro][pin] = words[1]
            elif macro and pin and words[0] == "RECT":
                self.pins[macro][pin].append([float(value) for value in words[1:5]])
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


class Def:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.pins = {}
        self.rows = []
        self.nets = {}
        self.special_layers = set()
        self.supplies = set()
        self.die = []
        self.read(path)

    def statements(self, handle, end):
        text = []
        for line in handle:
            if line.startswith(end):
                return
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []

    def read(self, path):
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.die = list(zip(points[0::2], points[1::2]))
                elif line.startswith("ROW "):
                    words = line.split()
                    self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif line.startswith("COMPONENTS"):
                    for text in self.statements(handle, "END COMPONENTS"):
                        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                        if match:
                            name, master, status, x, y, orientation = match.groups()
                            self.components[name] = (master, status, int(x), int(y), orientation)
                        else:
                            words = text.split()
                            self.components[words[1]] = (words[2], "UNPLACED", 0, 0, "N")
                elif line.startswith("PINS"):
                    for text in self.statements(handle, "END PINS"):
                        name = text.split()[1]
                        if re.search(r"\+ USE (POWER|GROUND)", text):
                            self.supplies.add(name)
                        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                        if not layer or not place:
                            self.pins[name] = None
                            continue
                        rect = [int(value) for value in layer.groups()[1:]]
                        x, y = int(place.group(2)), int(place.group(3))
                        self.pins[name] = (layer.group(1), transform(rect, x, y, place.group(4)))
                elif line.startswith("SPECIALNETS"):
                    for text in self.statements(handle, "END SPECIALNETS"):
                        self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", text))
                elif line.startswith("NETS"):
                    for text in self.statements(handle, "END NETS"):
                        name = text.split()[1]
                        head = text.split(" + ")[0]
                        self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)

    def um(self, value):
        return value / self.units

    def box(self):
        xs = [point[0] for point in self.die]
        ys = [point[1] for point in self.die]
        return min(xs), min(ys), max(xs), max(ys)


def transform(rect, x, y, orientation):
    x1, y1, x2, y2 = rect
    corners = {
        "N": [(x1, y1), (x2, y2)],
        "S": [(-x1, -y1), (-x2, -y2)],
        "W": [(-y1, x1), (-y2, x2)],
        "E": [(y1, -x1), (y2, -x2)],
        "FN": [(-x1, y1), (-x2, y2)],
        "FS": [(x1, -y1), (x2, -y2)],
        "FW": [(y1, x1), (y2, x2)],
        "FE": [(-y1, -x1), (-y2, -x2)],
    }[orientation]
    xs = [corner[0] + x for corner in corners]
    ys = [corner[1] + y for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def placed_box(lef, design, name):
    master, _, x, y, orientation = design.components[name]
    width, height = (round(size * design.units) for size in lef.size[master])
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def clean(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, level, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {level} {name}: {text}")
        if not passed:
            self.failures += 1


def edge_of(design, rect, notch=None):
    left, bottom, right, top = design.box()
    x1, y1, x2, y2 = rect
    edges = []
    if x1 <= left:
        edges.append("left")
    if y1 <= bottom:
        edges.append("bottom")
    if x2 >= right:
        edges.append("right")
    if y2 >= top:
        edges.append("top")
    if notch and x1 <= notch[0] <= x2 and y1 >= notch[1]:
        edges.append("notch")
    return edges


def pins_matching(design, patterns):
    return [name for name in design.pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]


def check_sides(report, level, design, rules):
    for patterns, edge in rules:
        names = pins_matching(design, patterns)
        wrong = [name for name in names if design.pins[name] is None or edge not in edge_of(design, design.pins[name][1], notch_of(design))]
        report.check(level, "pins", names and not wrong,
                     f"{len(names)} pins {' '.join(patterns)} on the {edge} edge" +
                     (f", {len(wrong)} elsewhere ({' '.join(wrong[:4])})" if wrong else ""))


def check_above(report, level, design, upper, lower, axis):
    highs = [design.pins[name][1][axis] for name in pins_matching(design, upper)]
    lows = [design.pins[name][1][axis + 2] for name in pins_matching(design, lower)]
    passed = highs and lows and min(highs) >= max(lows)
    report.check(level, "pins", passed, f"{' '.join(upper)} above {' '.join(lower)}")


def notch_of(design):
    if len(design.die) <= 2:
        return None
    left, bottom, right, top = design.box()
    inner = [point for point in design.die if left < point[0] < right and bottom < point[1] < top]
    return inner[0] if inner else None


def check_utilization(report, level, lef, floorplan):
    # the core is what the rows and the macros span, since the slice has no rows in its channels
    rows = floorplan.rows
    site_height = round(lef.site[1] * floorplan.units)
    boxes = [(row[0], row[1], row[0] + row[2] * row[3], row[1] + site_height) for row in rows]
    boxes += [placed_box(lef, floorplan, name) for name, (master, *_) in floorplan.components.items()
              if is_block(lef, master)]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(lef.size[master][0] * lef.size[master][1] * floorplan.units ** 2
               for master, *_ in floorplan.components.values() if master in lef.size)
    utilization = used / core_area
    target = UTILIZATION[level]
    report.check(level, "utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1%} of the core at the floorplan against {target:.0%}")


def check_keep_out(report, level, lef, floorplan, placed):
    keep_out = round(KEEP_OUT_UM[level] * placed.units) - 1
    macros = [name for name, (master, *_) in placed.components.items() if master in lef.pins and is_block(lef, master)]
    boxes = [placed_box(lef, placed, name) for name in macros]
    grown = [(x1 - keep_out, y1 - keep_out, x2 + keep_out, y2 + keep_out) for x1, y1, x2, y2 in boxes]
    site_height = round(lef.site[1] * floorplan.units)
    rows = [(x, y, x + count * step, y + site_height) for x, y, count, step in floorplan.rows]
    bad_rows = sum(1 for row in rows if any(overlaps(row, box) for box in grown))
    cells = [name for name in placed.components if name not in macros]
    bad_cells = [name for name in cells if any(overlaps(placed_box(lef, placed, name), box) for box in grown)]
    report.check(level, "keep-out", bad_rows == 0 and not bad_cells,
                 f"{len(macros)} macros, {KEEP_OUT_UM[level]:.1f} um kept clear: {bad_rows} rows and "
                 f"{len(bad_cells)} cells inside" + (f" ({' '.join(clean(name) for name in bad_cells[:3])})" if bad_cells else ""))


def is_block(lef, master):
    return master.startswith("fakeram") or master in PARTITIONS


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(lef, master, orientation):
    width = lef.size[master][0]
    xs = [(rect[0] + rect[2]) / 2 for rects in lef.pins[master].values() for rect in rects]
    left = sum(xs) / len(xs) < width / 2
    if orientation in ("FN", "S"):
        left = not left
    return "left" if left else "right"


def check_orientation(report, level, lef, placed):
    pairs = {}
    boxes = {}
    for name, (master, _, x, y, orientation) in placed.components.items():
        match = re.search(r"g_group\[(\d)\].*g_way\[(\d)\].*g_half\[(\d)\]", clean(name))
        if match and master.startswith("fakeram"):
            group, way, half = (int(value) for value in match.groups())
            pairs.setdefault((group, half, way // 2), {})[way % 2] = (name, master, orientation)
            boxes.setdefault(half, []).append(placed_box(lef, placed, name))
    wrong = []
    for (group, half, pair), sides in sorted(pairs.items()):
        label = f"group {group} half {half} ways {2 * pair} and {2 * pair + 1}"
        if set(sides) != {0, 1}:
            wrong.append(f"{label} lack a macro")
            continue
        west, east = sides[0], sides[1]
        west_box, east_box = placed_box(lef, placed, west[0]), placed_box(lef, placed, east[0])
        channel = placed.um(east_box[0] - west_box[2])
        if pin_side(lef, west[1], west[2]) != "right" or pin_side(lef, east[1], east[2]) != "left":
            wrong.append(f"{label} face {pin_side(lef, west[1], west[2])} and {pin_side(lef, east[1], east[2])}")
        elif channel < WAY_CHANNEL_MIN_UM:
            wrong.append(f"{label} channel of {channel:.1f} um")
    if boxes.get(0) and boxes.get(1) and max(box[2] for box in boxes[0]) > min(box[0] for box in boxes[1]):
        wrong.append("a low half stands east of a high half")
    report.check(level, "orientation", pairs and not wrong,
                 f"{len(pairs)} macro pairs facing their channel, low halves west of high halves"
                 + (f": {'; '.join(wrong[:3])}" if wrong else ""))


def check_channels(report, level, lef, placed):
    slices = sorted(placed_box(lef, placed, name) for name, (master, *_) in placed.components.items() if master == "agw_slice")
    gaps = [placed.um(right[0] - left[2]) for left, right in zip(slices, slices[1:])]
    passed = len(slices) == 4 and all(0 <= gap <= CHANNEL_MAX_UM for gap in gaps)
    report.check(level, "channels", passed, f"{len(slices)} slices, channels of {' '.join(f'{gap:.2f}' for gap in gaps)} um, "
                 f"at most {CHANNEL_MAX_UM:.0f}")


def check_layers(report, level, settings, placed):
    setting = settings.get(level)
    report.check(level, "layers", setting == TOP_LAYER[level], f"flow setting {setting}, plan {TOP_LAYER[level]}")
    limit = LAYER_ORDER.index(TOP_LAYER[level])
    signals = [name for name in placed.pins if name not in placed.supplies]
    high_pins = [name for name in signals if placed.pins[name] and LAYER_ORDER.index(placed.pins[name][0]) > limit]
    text = f"{len(signals)} signal pins at or below {TOP_LAYER[level]}"
    passed = not high_pins
    if level in PARTITIONS:
        high_grid = sorted(layer for layer in placed.special_layers if LAYER_ORDER.index(layer) > limit)
        passed = passed and not high_grid
        text += f", grid on {' '.join(sorted(placed.special_layers))}"
    report.check(level, "layers", passed, text + (f", above it: {' '.join(high_pins[:4])}" if high_pins else ""))


def trace_chains(lef, placed):
    drivers = {}
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = placed.components.get(inst, ("",))[0]
            if lef.directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, master)
    net_of = {}
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    chains = {}
    for port in pins_matching(placed, ["scan_out*"]):
        net = net_of.get(("PIN", port))
        flops = 0
        start = None
        last = None
        for _ in range(4 * CHAIN_MAX):
            if net is None:
                break
            inputs = [pin for inst, pin in placed.nets[net] if inst == "PIN" and pin.startswith("scan_in")]
            if inputs:
                start = inputs[0]
                break
            if net not in drivers:
                break
            inst, master = drivers[net]
            if master.startswith("SDFH"):
                flops += 1
                last = last or inst
                net = net_of.get((inst, "SI"))
            elif master in PARTITIONS:
                start = f"partition {clean(inst)}"
                break
            elif re.match(r"(BUF|HB|INV|CKINV|CKBUF|AND2)", master):
                net = net_of.get((inst, "A"))
            else:
                break
        reach = 0.0
        if last and placed.pins.get(port):
            x1, y1, x2, y2 = placed.pins[port][1]
            _, _, x, y, _ = placed.components[last]
            reach = placed.um(abs(x - (x1 + x2) / 2) + abs(y - (y1 + y2) / 2))
        chains[port] = (start, flops, reach)
    return chains


def check_chains(report, level, lef, placed):
    chains = trace_chains(lef, placed)
    inputs = pins_matching(placed, ["scan_in*"])
    own = {port: chain for port, chain in chains.items() if chain[0] and not chain[0].startswith("partition")}
    partition = [port for port, chain in chains.items() if chain[0] and chain[0].startswith("partition")]
    open_chains = [port for port, chain in chains.items() if chain[0] is None]
    mismatched = [port for port, chain in own.items() if chain[0] != port.replace("scan_out", "scan_in")]
    longest = max((chain[1] for chain in own.values()), default=0)
    reach = max((chain[2] for chain in own.values()), default=0.0)
    passed = len(chains) == len(inputs) and not open_chains and not mismatched and longest <= CHAIN_MAX and own
    report.check(level, "chains", passed,
                 f"scan ports {len(inputs)} wide, {len(own)} chains of its own of at most {longest} flops, "
                 f"{len(partition)} through partitions, last flops at most {reach:.0f} um from their scan outputs" +
                 (f", open: {' '.join(open_chains[:4])}" if open_chains else "") +
                 (f", crossed: {' '.join(mismatched[:4])}" if mismatched else ""))
    return len(own), partition


def level_rules(level):
    if level == "agw_slice":
        return [(["scan_in*", "scan_out*"], "bottom"),
                (["cmd_*", "res_*", "rst_n", "scan_en"], "top")]
    if level == "agw_req":
        return [(["trap_*", "reply_*", "scan_in*", "scan_out*"], "left"),
                (["flood_*"], "right"),
                (["lkp_*", "cfg_*", "rsp_*", "log_*", "rst_n", "scan_en", "clk"], "bottom")]
    return [(["trap_*", "reply_*"], "left"),
            (["learn_*", "clk", "rst_n", "scan_en"], "bottom"),
            (["flood_*"], "notch")]


def check_level_pins(report, level, lef, placed):
    check_sides(report, level, placed, level_rules(level))
    left, bottom, right, top = placed.box()
    if level == "agw_slice":
        clock = placed.pins.get("clk")
        inner = clock and not edge_of(placed, clock[1])
        report.check(level, "pins", bool(inner), "clk inside the slice, where the top's tree drops onto it")
    if level == "agw_req":
        check_above(report, level, placed, ["trap_*"], ["reply_*"], 1)
        check_above(report, level, placed, ["reply_*"], ["scan_in*", "scan_out*"], 1)
    if level == "agw_top":
        check_above(report, level, placed, ["trap_*"], ["reply_*"], 1)
        clock = placed.pins.get("clk")
        centre = (clock[1][0] + clock[1][2]) / 2 if clock else -1
        passed = clock and "bottom" in edge_of(placed, clock[1]) and abs(centre - (left + right) / 2) <= CLOCK_CENTRE_TOLERANCE * (right - left)
        report.check(level, "pins", bool(passed), f"clk at {placed.um(centre):.1f} um on the bottom edge, the middle is {placed.um((left + right) / 2):.1f}")
        check_top_scan(report, level, lef, placed)


def check_top_scan(report, level, lef, placed):
    net_of = {}
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            net_of.setdefault(inst, {})[pin] = net
    owners = {}
    for port in pins_matching(placed, ["scan_in*", "scan_out*"]):
        seen = set()
        frontier = [net_of["PIN"].get(port)]
        owner = None
        for _ in range(4):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                for inst, _ in placed.nets[net]:
                    master = placed.components.get(inst, ("",))[0]
                    if master in PARTITIONS:
                        owner = inst
                    elif re.match(r"(BUF|HB)", master):
                        following.extend(net_of[inst].values())
            if owner:
                break
            frontier = following
        owners[port] = owner
    reply_low = min(placed.pins[name][1][1] for name in pins_matching(placed, ["reply_*"]))
    wrong = []
    for port, owner in sorted(owners.items()):
        rect = placed.pins[port][1]
        edges = edge_of(placed, rect)
        master = placed.components[owner][0] if owner else None
        if master == "agw_req":
            if "left" not in edges or rect[3] > reply_low:
                wrong.append(port)
        elif master == "agw_slice":
            box = placed_box(lef, placed, owner)
            if "bottom" not in edges or not box[0] <= rect[0] <= box[2]:
                wrong.append(port)
        elif "bottom" not in edges:
            wrong.append(port)
    report.check(level, "pins", owners and not wrong,
                 f"{len(owners)} scan ports: the request partition's on the left edge below reply, each slice's on the "
                 f"bottom edge under it, the top's own on the bottom edge" + (f", {len(wrong)} elsewhere ({' '.join(wrong[:4])})" if wrong else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--top-layers", nargs="+", default=[])
    arguments = parser.parse_args()
    settings = dict(item.split("=", 1) for item in arguments.top_layers)
    lef = Lef(arguments.lefs)
    report = Report()
    chains = {}
    for level in LEVELS:
        floorplan = Def(arguments.build / level / "1_floorplan.def")
        placed = Def(arguments.build / level / "9_detail_place.def")
        if level in UTILIZATION:
            check_utilization(report, level, lef, floorplan)
        check_keep_out(report, level, lef, floorplan, placed)
        check_level_pins(report, level, lef, placed)
        if level == "agw_slice":
            check_orientation(report, level, lef, placed)
        if level == "agw_top":
            check_channels(report, level, lef, placed)
        check_layers(report, level, settings, placed)
        chains[level] = check_chains(report, level, lef, placed)
    top = Def(arguments.build / "agw_top" / "9_detail_place.def")
    through = chains["agw_top"][1]
    counts = {"agw_req": chains["agw_req"][0], "agw_slice": chains["agw_slice"][0]}
    partition_chains = sum(counts[master] for master, *_ in top.components.values() if master in counts)
    report.check("agw_top", "chains", len(through) == partition_chains,
                 f"{len(through)} top scan ports reach partitions, whose own chains number {partition_chains}")
    print(f"{'FAIL' if report.failures else 'PASS'} floorplan check: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
