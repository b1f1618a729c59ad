import argparse
import pathlib
import re
import sys

# the kit models only its regular-Vt cells; the low and super-low Vt cells have the same function, so each gets a
# run-time copy of its regular twin under its own name
VTS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description="cell models of every Vt for gate-level simulation")
    parser.add_argument("--models", required=True, help="folder of the kit's regular-Vt cell models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sources = sorted(pathlib.Path(arguments.models).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"cell models: no regular-Vt models in {arguments.models}")
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sources:
        text = source.read_text()
        if not re.search(r"_ASAP7_75t_R\b", text):
            sys.exit(f"cell models: {source} names no regular-Vt cell")
        for vt in VTS:
            target = out / f"{source.stem}_{vt}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            written.append(target)
    (out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"cell models: {len(written)} files in {out}")


if __name__ == "__main__":
    main()
