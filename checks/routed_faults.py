#!/usr/bin/env python3
import argparse
import re
import shutil
from pathlib import Path

# every copy starts as a made-up clean level, with no router violation, positive slack and an empty pending
# list, so that the fault is the only miss that the copy holds
CLEAN_DRC = ""
CLEAN_SUMMARY = "worst slack max 12.0\ntns max 0.0\nworst slack min 3.0\ntns min 0.0\nDesign area 100 um^2 60% utilization.\n"

VIOLATION = ("violation type: Short\n\tsrcs: net:a net:b\n"
             "\tbbox = (1.0000, 1.0000) - (1.0200, 1.0200) on Layer M3\n")


def unlisted_violation(reports):
    (reports / "final_drc.rpt").write_text(VIOLATION)


def negative_setup(reports):
    text = (reports / "final_summary.txt").read_text()
    (reports / "final_summary.txt").write_text(text.replace("worst slack max 12.0", "worst slack max -0.4"))


def negative_hold(reports):
    text = (reports / "final_summary.txt").read_text()
    (reports / "final_summary.txt").write_text(text.replace("worst slack min 3.0", "worst slack min -0.1"))


def missing_report(reports):
    (reports / "final_drc.rpt").unlink()


def cut_summary(reports):
    text = (reports / "final_summary.txt").read_text()
    (reports / "final_summary.txt").write_text("\n".join(text.splitlines()[:2]) + "\n")


def marker_without_layer(reports):
    (reports / "final_drc.rpt").write_text(VIOLATION.replace(" on Layer M3", ""))


FAULTS = {
    "unlisted_violation": (unlisted_violation, "FAIL agw_slice routing: 1 router violations"),
    "negative_setup": (negative_setup, "FAIL agw_slice slack: setup -0.4 ps"),
    "negative_hold": (negative_hold, "FAIL agw_slice slack: setup 12.0 ps (TNS 0.0), hold -0.1 ps"),
    "missing_report": (missing_report, "FAIL agw_slice unreadable"),
    "cut_summary": (cut_summary, "FAIL agw_slice unreadable"),
    "marker_without_layer": (marker_without_layer, "FAIL agw_slice unreadable"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    shutil.rmtree(arguments.out, ignore_errors=True)
    for name, (change, expected) in list(FAULTS.items()) + [("clean", (None, "PASS agw_slice routing"))]:
        folder = arguments.out / name
        reports = folder / "agw_slice" / "reports"
        reports.mkdir(parents=True)
        (reports / "final_drc.rpt").write_text(CLEAN_DRC)
        (reports / "final_summary.txt").write_text(CLEAN_SUMMARY)
        (folder / "pending").write_text("")
        if change:
            change(reports)
        (folder / "expected").write_text(expected + "\n")


if __name__ == "__main__":
    main()
