#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LEVELS = ["agw_slice", "agw_req", "agw_top"]


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields:
            keys.add(fields[0])
    return keys


def count_violations(path):
    text = path.read_text()
    count = len(re.findall(r"^violation type:", text, re.M))
    layers = {}
    for layer in re.findall(r"^\s*bbox = .* on Layer (\S+)", text, re.M):
        layers[layer] = layers.get(layer, 0) + 1
    if count != sum(layers.values()):
        raise ValueError(f"{path}: {count} violations but {sum(layers.values())} markers with a layer")
    return count, layers


def read_summary(path):
    text = path.read_text()
    values = re.findall(r"^(worst slack|tns) (max|min) (-?[\d.]+|INF|-INF)\s*$", text, re.M)
    found = {(kind, side): float(value.replace("INF", "inf")) for kind, side, value in values}
    wanted = [("worst slack", "max"), ("tns", "max"), ("worst slack", "min"), ("tns", "min")]
    missing = [f"{kind} {side}" for kind, side in wanted if (kind, side) not in found]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    arguments = parser.parse_args()

    keys = pending_keys(arguments.pending)
    failures = 0
    for level in arguments.levels:
        reports = arguments.build / level / "reports"
        try:
            count, layers = count_violations(reports / "final_drc.rpt")
            summary = read_summary(reports / "final_summary.txt")
        except (OSError, ValueError) as error:
            print(f"FAIL {level} unreadable: {error}")
            failures += 1
            continue

        # markers of the flow's router that sign-off's routing check does not count stand under a key of
        # the project's own
        listed = f"{level}:routing" in keys or f"{level}_router_markers" in keys
        by_layer = " ".join(f"{layer} {number}" for layer, number in sorted(layers.items()))
        verdict = "PASS" if count == 0 else "OPEN" if listed else "FAIL"
        print(f"{verdict} {level} routing: {count} router violations{' (' + by_layer + ')' if count else ''}"
              f"{', listed in pending' if count and listed else ''}")
        failures += verdict == "FAIL"

        setup, hold = summary[("worst slack", "max")], summary[("worst slack", "min")]
        listed = f"{level}:slack" in keys
        negative = setup < 0 or hold < 0
        verdict = "PASS" if not negative else "OPEN" if listed else "FAIL"
        print(f"{verdict} {level} slack: setup {setup:.1f} ps (TNS {summary[('tns', 'max')]:.1f}), "
              f"hold {hold:.1f} ps (TNS {summary[('tns', 'min')]:.1f}) at the flow's final stage"
              f"{', listed in pending' if negative and listed else ''}")
        failures += verdict == "FAIL"

    print(f"result {'FAIL' if failures else 'PASS'}: {failures} unlisted misses or unreadable reports")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
