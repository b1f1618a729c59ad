#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

from floorplan import Lef

HOLD_SHARE_LIMIT = Fraction(7, 100)
SLVT_SHARE_LIMIT = Fraction(35, 100)

# cell sides are taken in tenths of a nanometre, so that shares are exact at their limits
GRID = 10000

# repair_timing -hold names each buffer it inserts hold<N>
HOLD_NAME = re.compile(r"hold\d+")
SLVT_MASTER = re.compile(r".*_SL")

# LEF classes of the cells that are counted, and of those left out
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
LEFT_OUT_CLASSES = {
    "CORE SPACER": "fill and decap",
    "CORE WELLTAP": "tap",
    "BLOCK": "macros and partitions",
    "BLOCK BLACKBOX": "macros and partitions",
    "BLOCK SOFT": "macros and partitions",
}

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KEYWORD_WORDS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1}


class Unreadable(Exception):
    pass


class CellLibrary(Lef):
    def __init__(self, paths):
        self.classes = {}
        super().__init__(paths)

    def read(self, path):
        super().read(path)
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                self.classes.setdefault(macro, " ".join(words[1:]))
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None


def read_components(path):
    design = None
    declared = None
    components = {}
    statement = []
    in_section = finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not in_section:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise Unreadable(f"line {number}: unparsed section head: {line.strip()}")
                    declared = int(words[1])
                    in_section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise Unreadable(f"line {number}: component without its closing semicolon: {' '.join(statement)}")
                finished = True
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                name, master, status = parse_component(statement, number)
                if name in components:
                    raise Unreadable(f"line {number}: instance {name} given twice")
                components[name] = (master, status)
                statement = []
    if design is None:
        raise Unreadable("no DESIGN statement before the components")
    if declared is None:
        raise Unreadable("no COMPONENTS section")
    if not finished:
        raise Unreadable("the COMPONENTS section has no END COMPONENTS")
    if len(components) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} instances, the section holds {len(components)}")
    with open(path, "rb") as handle:
        handle.seek(0, 2)
        handle.seek(max(0, handle.tell() - 4096))
        if b"END DESIGN" not in handle.read():
            raise Unreadable("no END DESIGN at the end of the file")
    return design, components


def parse_component(words, number):
    text = " ".join(words)
    if len(words) < 4 or words[0] != "-" or words[1] in ("+", ";") or words[2] in ("+", ";"):
        raise Unreadable(f"line {number}: unparsed component: {text}")
    name, master = words[1], words[2]
    status = "UNPLACED"
    if words[3] not in ("+", ";"):
        raise Unreadable(f"line {number}: unparsed component: {text}")
    groups = []
    for word in words[3:-1]:
        if word == "+":
            groups.append([])
        else:
            groups[-1].append(word)
    for fields in groups:
        if not fields:
            raise Unreadable(f"line {number}: unparsed component: {text}")
        keyword = fields[0]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if (len(fields) != 6 or fields[1] != "(" or fields[4] != ")" or fields[5] not in ORIENTATIONS
                    or not all(re.fullmatch(r"-?\d+", value) for value in fields[2:4])):
                raise Unreadable(f"line {number}: unparsed placement: {text}")
            status = keyword
        elif keyword == "UNPLACED" and len(fields) == 1:
            status = keyword
        elif keyword in KEYWORD_WORDS and len(fields) == 1 + KEYWORD_WORDS[keyword]:
            pass
        elif keyword in ("HALO", "ROUTEHALO", "PROPERTY", "GENERATE") and len(fields) > 1:
            pass
        else:
            raise Unreadable(f"line {number}: unparsed component field '+ {' '.join(fields)}': {text}")
    return name, master, status


def count_cells(library, components):
    cells = []
    left_out = {}
    for name, (master, status) in components.items():
        if master not in library.classes or master not in library.size:
            raise Unreadable(f"master {master} of {name} is in none of the LEF files or has no CLASS or SIZE")
        kind = library.classes[master]
        if kind in LOGIC_CLASSES:
            cells.append((name, master, status))
        elif kind in LEFT_OUT_CLASSES:
            group = LEFT_OUT_CLASSES[kind]
            left_out[group] = left_out.get(group, 0) + 1
        else:
            raise Unreadable(f"master {master} of {name} has LEF class {kind}, which the check does not sort")
    if not cells:
        raise Unreadable("no standard cells among the components")
    return cells, left_out


def area(library, master):
    steps = []
    for side in library.size[master]:
        steps.append(round(side * GRID))
        if abs(side * GRID - steps[-1]) > 1e-6:
            raise Unreadable(f"master {master} has a side of {side} um, off the {1000 / GRID} nm grid")
    return steps[0] * steps[1]


def percent(share, limit):
    digits = 2
    while digits < 6 and share != limit and f"{float(share):.{digits}%}" == f"{float(limit):.{digits}%}":
        digits += 1
    return f"{float(share):.{digits}%}"


def read_pending(path):
    keys = set()
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        words = line.split(None, 1)
        if line[0].isspace() or len(words) < 2:
            raise Unreadable(f"{path} line {number}: unparsed pending entry: {line.strip()}")
        keys.add(words[0])
    return keys


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failures = 0
        self.open = 0
        self.errors = 0

    def judge(self, level, target, passed, text):
        if passed:
            verdict = "PASS"
        elif target in self.pending:
            verdict = "OPEN"
            text += ", listed in pending"
            self.open += 1
        else:
            verdict = "FAIL"
            self.failures += 1
        print(f"{verdict} {level} {target}: {text}")

    def error(self, source, text):
        print(f"ERROR {source}: {text}")
        self.errors += 1


def judge_level(report, library, path):
    design, components = read_components(path)
    cells, left_out = count_cells(library, components)
    unplaced = sum(1 for _, _, status in cells if status == "UNPLACED")
    left_text = ", ".join(f"{count:,} {group}" for group, count in sorted(left_out.items())) or "nothing"
    print(f"INFO {design} cells: {len(cells):,} standard cells in {path}, all components but fill, decap, tap, "
          f"macros and partitions (left out: {left_text})" + (f", {unplaced:,} of them unplaced" if unplaced else ""))

    total_area = sum(area(library, master) for _, master, _ in cells)
    hold = [(name, master) for name, master, _ in cells if HOLD_NAME.fullmatch(name)]
    hold_area = sum(area(library, master) for _, master in hold)
    share = Fraction(hold_area, total_area)
    report.judge(design, "hold_buffer_share", share < HOLD_SHARE_LIMIT,
                 f"{percent(share, HOLD_SHARE_LIMIT)} ({len(hold):,} hold buffers, {hold_area / GRID ** 2:,.1f} of "
                 f"{total_area / GRID ** 2:,.1f} um2) vs under {float(HOLD_SHARE_LIMIT):.0%}")

    slvt = sum(1 for _, master, _ in cells if SLVT_MASTER.fullmatch(master))
    share = Fraction(slvt, len(cells))
    report.judge(design, "slvt_share", share <= SLVT_SHARE_LIMIT,
                 f"{percent(share, SLVT_SHARE_LIMIT)} ({slvt:,} of {len(cells):,} cells) "
                 f"vs at most {float(SLVT_SHARE_LIMIT):.0%}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--defs", nargs="+", required=True, type=Path)
    parser.add_argument("--lefs", nargs="+", required=True, type=Path)
    parser.add_argument("--pending", type=Path)
    arguments = parser.parse_args()

    report = Report(set())
    try:
        if arguments.pending:
            report.pending = read_pending(arguments.pending)
        library = CellLibrary(arguments.lefs)
    except (OSError, ValueError, IndexError, Unreadable) as problem:
        report.error("inputs", str(problem))
        library = None

    if library:
        for path in arguments.defs:
            try:
                judge_level(report, library, path)
            except (OSError, UnicodeDecodeError, Unreadable) as problem:
                report.error(str(path), str(problem))

    verdict = "FAIL" if report.failures or report.errors else "OPEN" if report.open else "PASS"
    print(f"{verdict} cell shares: {report.failures} failed, {report.open} open, {report.errors} unreadable")
    if report.errors:
        return 2
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
