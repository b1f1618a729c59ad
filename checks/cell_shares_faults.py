#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

STAGE = "9_detail_place.def"
LEFT_OUT = re.compile(r"(FILLER|DECAP|TAPCELL|fakeram|agw_)")
COMPONENT = re.compile(r"    - (\S+) (\S+) (.*;)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Layout:
    def __init__(self, path, sizes):
        self.sizes = sizes
        text = path.read_text()
        head = re.search(r"^COMPONENTS \d+ ;\n", text, re.M)
        end = text.index("END COMPONENTS", head.end())
        self.before = text[:head.start()]
        self.after = text[end:]
        self.miscount = 0
        self.section = True
        self.components = []
        for line in text[head.end():end].splitlines():
            match = COMPONENT.fullmatch(line)
            if not match:
                raise SystemExit(f"{path}: component line not in the expected form: {line}")
            self.components.append(list(match.groups()))

    def cells(self):
        return [component for component in self.components if not LEFT_OUT.match(component[1])]

    def area(self, master):
        width, height = self.sizes[master]
        return width * height

    def text(self):
        if not self.section:
            return self.before + self.after.removeprefix("END COMPONENTS\n")
        lines = "".join(f"    - {name} {master} {rest}\n" for name, master, rest in self.components)
        return f"{self.before}COMPONENTS {len(self.components) + self.miscount} ;\n{lines}{self.after}"

    def rename(self, names):
        for component in self.components:
            component[0] = names.get(component[0], component[0])
        start = self.after.index("\nNETS ")
        end = self.after.index("END NETS", start)
        nets = CONNECTION.sub(lambda match: f"( {names.get(match.group(1), match.group(1))} {match.group(2)} )",
                              self.after[start:end])
        self.after = self.after[:start] + nets + self.after[end:]


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


# areas are whole nm2, all cells one row high and whole sites wide, so that a share can land exactly on its
# limit; padding cells of regular Vt make up the sites that this needs
SITE = 54 * 270
PADDING = [("BUFx2_ASAP7_75t_R", 5), ("INVx1_ASAP7_75t_R", 3)]


def pad(layout, sites):
    added = 0
    while sites:
        master, width = PADDING[0] if sites % 3 else PADDING[1]
        if sites < width:
            raise SystemExit(f"{sites} sites cannot be padded")
        layout.components.append([f"fault_pad_{added}", master, "+ SOURCE USER + PLACED ( 0 0 ) N ;"])
        sites -= width
        added += 1


def is_hold(name):
    return re.fullmatch(r"hold\d+", name)


def hold_share(layout, mode):
    cells = layout.cells()
    total = sum(layout.area(master) for _, master, _ in cells)
    hold = sum(layout.area(master) for name, master, _ in cells if is_hold(name))
    number = max((int(name[4:]) for name, _, _ in cells if is_hold(name)), default=0) + 1
    buffers = [cell for cell in cells if cell[1].startswith("BUF") and not is_hold(cell[0])]
    others = [cell for cell in cells if not cell[1].startswith("BUF") and not is_hold(cell[0])]
    names = {}
    for name, master, _ in buffers + others:
        if mode == "over" and 100 * hold > 7 * total:
            break
        if (mode == "at" and 100 * hold >= 7 * total and hold % (7 * SITE) == 0
                and (100 * hold // 7 - total) // SITE not in (1, 2, 4, 7)):
            break
        step = layout.area(master)
        if mode == "under" and 100 * (hold + step) >= 7 * total:
            break
        names[name] = f"hold{number}"
        number += 1
        hold += step
    if mode == "at":
        pad(layout, (100 * hold // 7 - total) // SITE)
        total = 100 * hold // 7
    reached = {"over": 100 * hold > 7 * total, "at": 100 * hold == 7 * total, "under": 100 * hold < 7 * total}
    if not names or not reached[mode]:
        raise SystemExit(f"the hold-buffer share could not be brought {mode} the limit")
    layout.rename(names)


def hold_over(layout):
    hold_share(layout, "over")


def hold_at_limit(layout):
    hold_share(layout, "at")


def hold_under(layout):
    hold_share(layout, "under")


def slvt_share(layout, over):
    pad(layout, (-len(layout.cells()) % 20) * 3)
    cells = layout.cells()
    slvt = sum(1 for _, master, _ in cells if master.endswith("_SL"))
    wanted = 35 * len(cells) // 100 + (1 if over else 0)
    for cell in cells:
        if slvt >= wanted:
            break
        twin = re.sub(r"_(R|L)$", "_SL", cell[1])
        if twin != cell[1] and twin in layout.sizes:
            cell[1] = twin
            slvt += 1
    if slvt != wanted:
        raise SystemExit("the SLVT share could not be brought to the limit")


def slvt_over(layout):
    slvt_share(layout, True)


def slvt_at_limit(layout):
    slvt_share(layout, False)


# fill, decap and tap cells of regular Vt, as many as the cells in count and area, which would halve either
# share if the check counted them
def add_fill(layout):
    cells = layout.cells()
    total = sum(layout.area(master) for _, master, _ in cells)
    masters = ["FILLER_ASAP7_75t_R", "DECAPx10_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"]
    added = area = 0
    while added < len(cells) or area < total:
        master = masters[added % len(masters)]
        layout.components.append([f"FILLER_fault_{added}", master, "+ SOURCE DIST + PLACED ( 0 0 ) N ;"])
        area += layout.area(master)
        added += 1


def break_placement(layout):
    cell = layout.cells()[0]
    cell[2] = re.sub(r"\( (-?\d+) (-?\d+) \)", r"( \1 )", cell[2], count=1)


def unknown_field(layout):
    cell = layout.cells()[0]
    cell[2] = cell[2].replace(" ;", " + PLACEMENTHINT 1 ;")


def drop_component(layout):
    cells = layout.cells()
    layout.components.remove(cells[len(cells) // 2])
    layout.miscount = 1


def unknown_master(layout):
    layout.cells()[0][1] = "BUFx2_ASAP7_75t_XL"


def empty_section(layout):
    layout.components = []


def no_section(layout):
    layout.section = False


def truncate(layout):
    layout.after = layout.after[:layout.after.index("END NETS") // 2]


def keep(layout):
    pass


def both(*changes):
    def change(layout):
        for each in changes:
            each(layout)
    return change


BOTH_KEYS = ("hold_buffer_share   over the limit in the fault copy\n"
             "slvt_share          over the limit in the fault copy\n")
OTHER_KEYS = "slvt_share          listed\nagw_req:hold_buffer_share   a level's key, not the share's\n"

# fault: level, change of its placed DEF (none for a missing DEF), pending list, extra LEF, expected line as
# an extended regular expression
FAULTS = {
    "hold_over": ("agw_req", hold_over, None, None, "FAIL agw_req hold_buffer_share"),
    "hold_at_limit": ("agw_req", hold_at_limit, None, None, "FAIL agw_req hold_buffer_share: 7.00% "),
    "hold_under": ("agw_req", hold_under, None, None, "PASS agw_req hold_buffer_share"),
    "hold_over_in_fill": ("agw_req", both(hold_over, add_fill), None, None, "FAIL agw_req hold_buffer_share"),
    "hold_over_beside_partitions": ("agw_top", hold_over, None, None, "FAIL agw_top hold_buffer_share"),
    "hold_over_pending": ("agw_req", hold_over, BOTH_KEYS, None, "OPEN agw_req hold_buffer_share"),
    "hold_over_other_pending": ("agw_req", hold_over, OTHER_KEYS, None, "FAIL agw_req hold_buffer_share"),
    "slvt_over": ("agw_slice", slvt_over, None, None, "FAIL agw_slice slvt_share"),
    "slvt_at_limit": ("agw_slice", slvt_at_limit, None, None, "PASS agw_slice slvt_share: 35.00% "),
    "slvt_over_in_fill": ("agw_slice", both(slvt_over, add_fill), None, None, "FAIL agw_slice slvt_share"),
    "slvt_over_pending": ("agw_slice", slvt_over, BOTH_KEYS, None, "OPEN agw_slice slvt_share"),
    "unparsed_placement": ("agw_slice", break_placement, BOTH_KEYS, None, "ERROR .*unparsed placement"),
    "unknown_field": ("agw_slice", unknown_field, BOTH_KEYS, None, "ERROR .*unparsed component field"),
    "count_mismatch": ("agw_slice", drop_component, BOTH_KEYS, None, "ERROR .*COMPONENTS declares"),
    "unknown_master": ("agw_slice", unknown_master, BOTH_KEYS, None, "ERROR .*is in none of the LEF files"),
    "no_cells": ("agw_slice", empty_section, BOTH_KEYS, None, "ERROR .*no standard cells"),
    "no_components_section": ("agw_slice", no_section, BOTH_KEYS, None, "ERROR .*no COMPONENTS section"),
    "truncated": ("agw_slice", truncate, BOTH_KEYS, None, "ERROR .*no END DESIGN"),
    "missing_def": ("agw_slice", None, BOTH_KEYS, None, "ERROR .*No such file"),
    "missing_lef": ("agw_slice", keep, BOTH_KEYS, "missing/asap7sc7p5t_28_XL_1x.lef", "ERROR .*No such file"),
    "missing_pending": ("agw_req", hold_over, Path("missing/pending"), None, "ERROR .*No such file"),
    "unparsed_pending": ("agw_req", hold_over, "hold_buffer_share\n", None, "ERROR .*unparsed pending entry"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--lefs", nargs="+", required=True)
    arguments = parser.parse_args()
    sizes = read_sizes(arguments.lefs)
    for fault, (level, change, pending, lef, expected) in FAULTS.items():
        folder = (arguments.out / fault).resolve()
        folder.mkdir(parents=True)
        target = folder / level / STAGE
        source = arguments.build / level / STAGE
        if change is keep:
            target.parent.mkdir()
            target.symlink_to(source.resolve())
        elif change:
            layout = Layout(source, sizes)
            original = layout.text()
            change(layout)
            changed = layout.text()
            if changed == original:
                raise SystemExit(f"{fault}: the fault could not be made in {source}")
            target.parent.mkdir()
            target.write_text(changed)
        options = ""
        if isinstance(pending, Path):
            options = f"--pending {folder / pending}"
        elif pending is not None:
            (folder / "pending").write_text(pending)
            options = f"--pending {folder / 'pending'}"
        (folder / "defs").write_text(f"{target}\n")
        (folder / "options").write_text(f"{options}\n")
        (folder / "lefs").write_text(f"{folder / lef}\n" if lef else "\n")
        (folder / "expected").write_text(f"{expected}\n")


if __name__ == "__main__":
    main()
