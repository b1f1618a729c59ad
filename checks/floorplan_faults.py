#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

LEVELS = ["agw_slice", "agw_req", "agw_top"]
STAGES = ["1_floorplan.def", "9_detail_place.def"]


def move_pin_north(text):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    top = int(die.group(2))
    pin = re.compile(r"(- scan_out\[0\] \+ NET.*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) )N ;", re.S)
    return pin.sub(lambda match: f"{match.group(1)}{match.group(2)} {top - int(match.group(3))}{match.group(4)}S ;", text, count=1)


def flip_macro(text):
    macro = re.compile(r"(- \S*g_group\\\[0\\\]\.g_way\\\[2\\\]\.g_half\\\[0\\\]\S* fakeram_256x128 \+ \w+ \( \d+ \d+ \) )FN ;")
    return macro.sub(lambda match: f"{match.group(1)}N ;", text, count=1)


def widen_channel(text):
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 20000} {match.group(3)}"
    slices = re.compile(r"(- u_slice[123] agw_slice \+ \w+ \( )(\d+) (\d+)")
    return slices.sub(shift, text)


def cell_into_halo(text):
    macro = re.search(r"- \S+ fakeram_256x128 \+ \w+ \( (\d+) (\d+) \)", text)
    x, y = int(macro.group(1)), int(macro.group(2))
    cell = re.compile(r"(- \S+ SDFH\w+ \+ PLACED \( )\d+ \d+( \))")
    return cell.sub(lambda match: f"{match.group(1)}{x - 1000} {y + 10000}{match.group(2)}", text, count=1)


FAULTS = {
    "pin_on_wrong_edge": ("agw_slice", "9_detail_place.def", move_pin_north, "agw_slice pins"),
    "macro_facing_away": ("agw_slice", "9_detail_place.def", flip_macro, "agw_slice orientation"),
    "wide_channel": ("agw_top", "9_detail_place.def", widen_channel, "agw_top channels"),
    "cell_in_keep_out": ("agw_slice", "9_detail_place.def", cell_into_halo, "agw_slice keep-out"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    for fault, (level, stage, change, expected) in FAULTS.items():
        folder = arguments.out / fault
        for each in LEVELS:
            (folder / each).mkdir(parents=True, exist_ok=True)
            for name in STAGES:
                (folder / each / name).symlink_to((arguments.build / each / name).resolve())
        original = (arguments.build / level / stage).read_text()
        changed = change(original)
        if changed == original:
            raise SystemExit(f"{fault}: the fault could not be made in {level}/{stage}")
        target = folder / level / stage
        target.unlink()
        target.write_text(changed)
        (folder / "expected").write_text(expected)


if __name__ == "__main__":
    main()
