#!/usr/bin/env python3
"""Provenance of the hand-off views of one level.

usage: flow/handoff/manifest.py run LEVEL LEVEL_DIR SIGNOFF_DIR
       flow/handoff/manifest.py extraction LEVEL LEVEL_DIR SIGNOFF_DIR
       flow/handoff/manifest.py write LEVEL LEVEL_DIR SIGNOFF_DIR SOURCES OUT RUN
"""
import csv
import hashlib
import json
import subprocess
import sys
from pathlib import Path

RECORD = Path("runs/signoff.csv")
TOLERANCE = 0.02


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


# Untracked files count as changes too, since new flow scripts may have
# written the views.
def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = len(status.splitlines())
    return f"{head}, with {changed} uncommitted files (dirty)" if changed else f"{head}, clean"


def recorded_rows(level):
    with open(RECORD, newline="") as handle:
        return {row["figure"]: float(row["value"]) for row in csv.DictReader(handle) if row["name"] == level}


# The sign-off run counts only when its report read this very database and
# its figures are the ones recorded for the level, as the record check holds
# them (2%).
def signed_run(level, level_dir, signoff_dir):
    report_path = Path(signoff_dir) / "report.json"
    if not report_path.is_file():
        return None, f"no sign-off report {report_path}"
    report = json.loads(report_path.read_text())
    database = f"build/{level}/final.odb"
    if report.get("inputs", {}).get(database) != digest(Path(level_dir) / "final.odb"):
        return None, f"{report_path} was made on another {database}"
    rows = recorded_rows(level)
    if not rows:
        return None, f"no row of {level} in {RECORD}"
    figures = report.get("figures", {})
    for name, value in rows.items():
        measured = figures.get(name)
        if measured is None or abs(measured - value) > TOLERANCE * max(abs(value), 1e-9):
            return None, f"{name} of {report_path} is {measured}, {RECORD} holds {value}"
    summary = ", ".join(f"{name} {rows[name]:g}" for name in ("setup_slack_ns", "hold_slack_ns", "power_mw") if name in rows)
    return (f"{report.get('verdict')} in {report_path}, which read this database and whose figures are the "
            f"{level} rows of {RECORD} ({summary})"), None


ESTIMATES = {
    "fec_part": [
        "Liberty: the two SRAM macros have typical views only, derated by 10% at every corner, so the SS and FF "
        "arcs are estimates wherever a path runs through an SRAM.",
    ],
    "fec_top": [
        "Liberty: the partitions are timed from their own Liberty views of the same corner, which rest on the "
        "typical-only SRAM views, so the tile's SS and FF arcs are estimates.",
        "IR drop: the top's static drop is solved on the partition abstract, with the partitions' current taken "
        "at their M6 supply pins, and the SRAM power is taken as 4.0 mW per fakeram_256x128 and 3.0 mW per "
        "fakeregfile_128x64, so every IR figure of the tile is an estimate.",
    ],
}

NOTES = [
    "Liberty views were written one corner a session from the SDC without its set_driving_cell lines, because "
    "write_timing_model would count the port driver into every arc. No case analysis is applied, so the arcs of "
    "every mode are present.",
    "Mode SDCs are the source SDC with the mode's case analysis applied, written back by the timer with SS, TT "
    "and FF loaded, so that each port budget counts from the register nearest the mean clock arrival at every "
    "corner. Times are in ps and loads in fF, the units of the kit's libraries.",
    "With the kit's register library as shipped, OpenSTA passes no clock through a clock gate whose test enable "
    "is held at 1, so the shift and capture SDCs leave the gated registers unclocked there. The views were "
    "written, and sign-off times, with the condition on the gate's clock arc removed.",
]

LEVEL_NOTES = {
    "fec_top": [
        "The clock window gives, per interface and corner, the earliest and latest arrival of the neighbour's "
        "clock at its registers after the edge at the clk port, in ps, within which the tile's port paths keep "
        "their setup and hold slack in the functional mode.",
    ],
}


def write(level, level_dir, signoff_dir, sources, out, layout_run):
    run, reason = signed_run(level, level_dir, signoff_dir)
    head = commit()
    database = Path(level_dir) / "final.odb"
    with open(sources) as handle:
        views = [line.split(None, 2) for line in handle if line.strip()]
    width = max(len(view) for view, _, _ in views)
    lines = [f"{level} hand-off views", "",
             f"layout   {layout_run}, {database} (sha256 {digest(database)})",
             f"sign-off {run if run else 'unsigned (' + reason + ')'}",
             f"commit   {head}", ""]
    for view, name, source in views:
        lines.append(f"{view:<{width}}  {name}  from {source.strip()}")
    notes = list(NOTES) + LEVEL_NOTES.get(level, [])
    parasitics = [Path(out).parent / name for view, name, _ in views if view.startswith("SPEF")]
    if len(parasitics) > 1 and len({digest(path) for path in parasitics}) == 1:
        notes.append("The SPEF files of the three corners are one extraction, since the kit has one set of "
                     "extraction rules; the corners differ in their libraries only.")
    lines += ["", "Estimates"] + [f"- {text}" for text in ESTIMATES[level]]
    lines += ["", "Notes"] + [f"- {text}" for text in notes]
    Path(out).write_text("\n".join(lines) + "\n")


# The sign-off run's extraction stands for a database only when that run
# read the very same database.
def extraction(level, level_dir, signoff_dir):
    report_path = Path(signoff_dir) / "report.json"
    if not report_path.is_file():
        return f"no sign-off report {report_path}"
    database = f"build/{level}/final.odb"
    if json.loads(report_path.read_text()).get("inputs", {}).get(database) != digest(Path(level_dir) / "final.odb"):
        return f"{report_path} was made on another {database}"
    return None


def main(argv):
    if len(argv) == 5 and argv[1] == "extraction":
        reason = extraction(*argv[2:5])
        print(f"{argv[2]}: extraction of {argv[4]} " + (f"refused: {reason}" if reason else "read this database"))
        return 1 if reason else 0
    if len(argv) == 5 and argv[1] == "run":
        run, reason = signed_run(*argv[2:5])
        print(run if run else f"unsigned: {reason}")
        return 0 if run else 1
    if len(argv) == 8 and argv[1] == "write":
        write(*argv[2:8])
        return 0
    print(__doc__.strip(), file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
