#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LEVELS = ["agw_slice", "agw_req", "agw_top"]

ROWS = """\
A miss passes as OPEN only where a row of the pending list names it, with its figures as key=value words
at the start of the row's reason:

  LEVEL_router_markers  markers=COUNT layer=LAYER[,LAYER]  reason
  LEVEL_final_slack     setup=SLACKps hold=SLACKps  reason

A marker row excuses at most COUNT router violations, all of them on the layers named. A slack row needs
setup=, hold= or both, and excuses a final slack down to the figure given; a side that the row leaves out
must meet. A row that does not parse, or a key that stands twice, fails the level. Sign-off's own rows
(LEVEL:routing, LEVEL:slack) excuse nothing here.
"""

SLACK = re.compile(r"-?\d+(\.\d+)?ps")
LAYERS = re.compile(r"\w+(,\w+)*")


def read_pending(path):
    rows = {}
    repeated = set()
    for line in path.read_text().splitlines():
        fields = line.split(maxsplit=1)
        if not fields:
            continue
        key = fields[0]
        if key in rows:
            repeated.add(key)
        rows[key] = fields[1] if len(fields) > 1 else ""
    return rows, repeated


def row_terms(reason, allowed):
    terms = {}
    for word in reason.split():
        if "=" not in word:
            break
        name, value = word.split("=", 1)
        if name not in allowed:
            raise ValueError(f"unknown word '{word}', expected {', '.join(f'{term}=' for term in allowed)}")
        if name in terms:
            raise ValueError(f"'{name}=' given twice")
        terms[name] = value
    return terms


def marker_row(reason):
    terms = row_terms(reason, ["markers", "layer"])
    if set(terms) != {"markers", "layer"}:
        raise ValueError("needs markers=COUNT and layer=LAYER")
    if not terms["markers"].isdigit():
        raise ValueError(f"markers={terms['markers']} is no count")
    if not LAYERS.fullmatch(terms["layer"]):
        raise ValueError(f"layer={terms['layer']} is no layer list")
    return int(terms["markers"]), set(terms["layer"].split(","))


def slack_row(reason):
    terms = row_terms(reason, ["setup", "hold"])
    if not terms:
        raise ValueError("needs setup=SLACKps, hold=SLACKps or both")
    floors = {}
    for side, value in terms.items():
        if not SLACK.fullmatch(value):
            raise ValueError(f"{side}={value} is no slack in ps")
        floors[side] = float(value[:-2])
    return floors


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


def judge_markers(level, count, layers, row):
    by_layer = " ".join(f"{layer} {number}" for layer, number in sorted(layers.items()))
    text = f"{count} router violations" + (f" ({by_layer})" if count else "")
    if count == 0:
        note = f", pending {level}_router_markers excuses nothing" if row else ""
        return "PASS", text + note
    if row is None:
        return "FAIL", text
    listed, listed_layers = row
    others = sorted(set(layers) - listed_layers)
    if others:
        return "FAIL", f"{text}, on {', '.join(others)}, which the pending row does not list"
    if count > listed:
        return "FAIL", f"{text}, over the {listed} that the pending row lists"
    return "OPEN", f"{text}, within the {listed} on {','.join(sorted(listed_layers))} that the pending row lists"


def judge_slack(side, slack, tns, floors):
    text = f"{slack:.1f} ps (TNS {tns:.1f}) at the flow's final stage"
    if slack >= 0:
        return "PASS", text
    if floors is None or side not in floors:
        return "FAIL", text
    # the summary gives a tenth of a ps, as the row does
    if round(slack, 1) < floors[side]:
        return "FAIL", f"{text}, worse than the {floors[side]:.1f} ps that the pending row lists"
    return "OPEN", f"{text}, within the {floors[side]:.1f} ps that the pending row lists"


def main():
    parser = argparse.ArgumentParser(
        description="Router violations and final slack of each routed level, judged against the pending list.",
        epilog=ROWS, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    arguments = parser.parse_args()

    try:
        rows, repeated = read_pending(arguments.pending)
    except OSError as error:
        print(f"FAIL pending unreadable: {error}")
        print("result FAIL: the pending list could not be read")
        return 1

    failures = 0
    for level in arguments.levels:
        parsed = {}
        for kind, parse in (("router_markers", marker_row), ("final_slack", slack_row)):
            key = f"{level}_{kind}"
            parsed[kind] = None
            if key in repeated:
                print(f"FAIL {level} pending row {key}: the key stands more than once")
                failures += 1
            elif key in rows:
                try:
                    parsed[kind] = parse(rows[key])
                except ValueError as error:
                    print(f"FAIL {level} pending row {key}: {error}")
                    failures += 1

        reports = arguments.build / level / "reports"
        try:
            count, layers = count_violations(reports / "final_drc.rpt")
            summary = read_summary(reports / "final_summary.txt")
        except (OSError, ValueError) as error:
            print(f"FAIL {level} unreadable: {error}")
            failures += 1
            continue

        verdict, text = judge_markers(level, count, layers, parsed["router_markers"])
        print(f"{verdict} {level} routing: {text}")
        failures += verdict == "FAIL"

        for side, key in (("setup", "max"), ("hold", "min")):
            verdict, text = judge_slack(side, summary[("worst slack", key)], summary[("tns", key)],
                                        parsed["final_slack"])
            print(f"{verdict} {level} {side}: {text}")
            failures += verdict == "FAIL"
        floors = parsed["final_slack"]
        if floors and all(summary[("worst slack", key)] >= 0 for key in ("max", "min")):
            print(f"note {level}: pending {level}_final_slack excuses nothing")

    print(f"result {'FAIL' if failures else 'PASS'}: {failures} unlisted misses, unreadable reports or pending rows")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
