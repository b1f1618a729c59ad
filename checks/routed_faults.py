#!/usr/bin/env python3
import argparse
import shutil
from pathlib import Path

# every copy starts as a made-up clean level, with no router violation, positive slack and an empty pending
# list, so that the fault is the only miss that the copy holds
CLEAN_DRC = ""
CLEAN_SUMMARY = "worst slack max 12.0\ntns max 0.0\nworst slack min 3.0\ntns min 0.0\nDesign area 100 um^2 60% utilization.\n"


def violation(layer):
    return ("violation type: Short\n\tsrcs: net:a net:b\n"
            f"\tbbox = (1.0000, 1.0000) - (1.0200, 1.0200) on Layer {layer}\n")


def write_violations(reports, layers):
    (reports / "final_drc.rpt").write_text("".join(violation(layer) for layer in layers))


def set_slack(reports, setup=None, hold=None):
    text = (reports / "final_summary.txt").read_text()
    if setup is not None:
        text = text.replace("worst slack max 12.0", f"worst slack max {setup}").replace("tns max 0.0", f"tns max {setup}")
    if hold is not None:
        text = text.replace("worst slack min 3.0", f"worst slack min {hold}").replace("tns min 0.0", f"tns min {hold}")
    (reports / "final_summary.txt").write_text(text)


def unlisted_violation(reports, pending):
    write_violations(reports, ["M3"])


def negative_setup(reports, pending):
    set_slack(reports, setup=-0.4)


def negative_hold(reports, pending):
    set_slack(reports, hold=-0.1)


def missing_report(reports, pending):
    (reports / "final_drc.rpt").unlink()


def cut_summary(reports, pending):
    text = (reports / "final_summary.txt").read_text()
    (reports / "final_summary.txt").write_text("\n".join(text.splitlines()[:2]) + "\n")


def marker_without_layer(reports, pending):
    (reports / "final_drc.rpt").write_text(violation("M3").replace(" on Layer M3", ""))


def listed_markers(reports, pending):
    write_violations(reports, ["M3", "M3"])
    pending.write_text("agw_slice_router_markers  markers=2 layer=M3  two shorts at a pin\n")


def markers_over_count(reports, pending):
    write_violations(reports, ["M3", "M3", "M3"])
    pending.write_text("agw_slice_router_markers  markers=2 layer=M3  two shorts at a pin\n")


def markers_other_layer(reports, pending):
    write_violations(reports, ["M3", "M4"])
    pending.write_text("agw_slice_router_markers  markers=2 layer=M3  two shorts at a pin\n")


def listed_slack(reports, pending):
    set_slack(reports, setup=-0.4)
    pending.write_text("agw_slice_final_slack  setup=-0.4ps  the flood path\n")


def slack_worse(reports, pending):
    set_slack(reports, setup=-0.4)
    pending.write_text("agw_slice_final_slack  setup=-0.3ps  the flood path\n")


def hold_under_setup_row(reports, pending):
    set_slack(reports, setup=-0.4, hold=-0.1)
    pending.write_text("agw_slice_final_slack  setup=-0.4ps  the flood path\n")


def signoff_rows_only(reports, pending):
    write_violations(reports, ["M3"])
    set_slack(reports, setup=-0.4)
    pending.write_text("agw_slice:routing  one short\nagw_slice:slack  the flood path\n")


def unparsed_marker_row(reports, pending):
    write_violations(reports, ["M3"])
    pending.write_text("agw_slice_router_markers  the router marks one M3 short at a pin\n")


def unparsed_slack_row(reports, pending):
    pending.write_text("agw_slice_final_slack  setup=-0.4  the flood path\n")


FAULTS = {
    "unlisted_violation": (unlisted_violation, "FAIL agw_slice routing: 1 router violations"),
    "negative_setup": (negative_setup, "FAIL agw_slice setup: -0.4 ps"),
    "negative_hold": (negative_hold, "FAIL agw_slice hold: -0.1 ps"),
    "missing_report": (missing_report, "FAIL agw_slice unreadable"),
    "cut_summary": (cut_summary, "FAIL agw_slice unreadable"),
    "marker_without_layer": (marker_without_layer, "FAIL agw_slice unreadable"),
    "markers_over_count": (markers_over_count, "FAIL agw_slice routing: 3 router violations (M3 3), over the 2"),
    "markers_other_layer": (markers_other_layer, "FAIL agw_slice routing: 2 router violations (M3 1 M4 1), on M4"),
    "slack_worse": (slack_worse, "FAIL agw_slice setup: -0.4 ps (TNS -0.4) at the flow's final stage, worse than"),
    "hold_under_setup_row": (hold_under_setup_row, "FAIL agw_slice hold: -0.1 ps"),
    "signoff_rows_only": (signoff_rows_only, "FAIL agw_slice routing: 1 router violations"),
    "unparsed_marker_row": (unparsed_marker_row, "FAIL agw_slice pending row agw_slice_router_markers"),
    "unparsed_slack_row": (unparsed_slack_row, "FAIL agw_slice pending row agw_slice_final_slack"),
    "listed_markers": (listed_markers, "OPEN agw_slice routing: 2 router violations (M3 2), within the 2"),
    "listed_slack": (listed_slack, "OPEN agw_slice setup: -0.4 ps"),
    "clean": (None, "PASS agw_slice routing"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    shutil.rmtree(arguments.out, ignore_errors=True)
    for name, (change, expected) in FAULTS.items():
        folder = arguments.out / name
        reports = folder / "agw_slice" / "reports"
        reports.mkdir(parents=True)
        (reports / "final_drc.rpt").write_text(CLEAN_DRC)
        (reports / "final_summary.txt").write_text(CLEAN_SUMMARY)
        (folder / "pending").write_text("")
        if change:
            change(reports, folder / "pending")
        (folder / "expected").write_text(expected + "\n")


if __name__ == "__main__":
    main()
