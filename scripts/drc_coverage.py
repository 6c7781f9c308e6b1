#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_coverage.py   DRC windows and markers over sampled runs
# ------------------------------------------------------------------
# scripts/drc_coverage.py RUN_FOLDER...
import collections
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10
# Cut vias (at most SMALL_UM on a side) reach at most this far past a window
REACH_UM = 0.7
SMALL_UM = 0.1
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------
# Die grid
# ------------------------------------------------------------------

def die_grid(path, top):
    layout = db.Layout()
    layout.read(str(path))
    if not layout.has_cell(top):
        return None
    outline = layout.cell(top).dbbox()
    columns = math.ceil(outline.width() / WINDOW_UM)
    rows = math.ceil(outline.height() / WINDOW_UM)
    xs = [outline.left + outline.width() * i / columns for i in range(columns + 1)]
    ys = [outline.bottom + outline.height() * j / rows for j in range(rows + 1)]
    return xs, ys


def span_index(lines, low, high):
    found = [i for i in range(len(lines) - 1) if lines[i] - REACH_UM <= low and high <= lines[i + 1] + REACH_UM]
    return found[0] if len(found) == 1 else None


# The report names no window by place. Each window's cut holds every
# shape that touches it, so the window is the one grid square whose
# reach holds all of the cut's vias. Long via bars are left out, as
# they can reach further.
def place_window(path, xs, ys):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.top_cell()
    box = db.DBox()
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None:
            for shape in cell.shapes(index).each():
                via = shape.dbbox()
                if via.width() <= SMALL_UM and via.height() <= SMALL_UM:
                    box += via.center()
    if box.empty():
        raise Unreadable(f"{path} holds no via to place it by")
    column, row = span_index(xs, box.left, box.right), span_index(ys, box.bottom, box.top)
    if column is None or row is None:
        raise Unreadable(f"{path} fits no single window of the grid (vias over {box})")
    return column, row


# ------------------------------------------------------------------
# One run
# ------------------------------------------------------------------

def read_run(folder, grids):
    report_file = folder / "report.json"
    if not report_file.is_file():
        raise Unreadable(f"{report_file} is missing")
    report = json.loads(report_file.read_text())
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise Unreadable(f"{report_file} has no drc check")
    if drc.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{report_file}: drc ended with status {drc.get('status')}")
    figures = drc.get("figures", {})
    if "drc_violations" not in figures or "drc_stock_markers" not in figures:
        raise Unreadable(f"{report_file}: drc has no marker figures")

    top = report["top"]
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".gds")]
    key = (report["name"], tuple(sorted((name, report["inputs"][name]) for name in layouts)))
    if key not in grids:
        for name in layouts:
            if Path(name).is_file() and (grid := die_grid(name, top)):
                if sha256(name) != report["inputs"][name]:
                    raise Unreadable(f"{name} has changed since the run in {folder}")
                grids[key] = grid
                break
        else:
            raise Unreadable(f"{report_file}: no GDS among its inputs holds {top}")
    xs, ys = grids[key]
    total = (len(xs) - 1) * (len(ys) - 1)

    # One cut for each window that the note counts
    drc_folder = folder / "drc"
    cuts = sorted(drc_folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not cuts:
        raise Unreadable(f"{drc_folder} holds no window list (window*.gds)")
    sampled = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    sampled = [match for match in sampled if match]
    checked, die = (int(sampled[0][1]), int(sampled[0][2])) if sampled else (total, total)
    if die != total or checked != len(cuts):
        raise Unreadable(f"{folder}: {len(cuts)} cuts and a grid of {total}, where the report gives {checked} of {die} windows")
    windows = [place_window(path, xs, ys) for path in cuts]
    if len(set(windows)) != len(windows):
        raise Unreadable(f"{folder}: two cuts fall on one window")

    # A rule is judged where the check has an item for it
    markers_file = drc_folder / "violations.txt"
    if not markers_file.is_file():
        raise Unreadable(f"{markers_file} is missing")
    judged_rules = {item["name"][5:] for item in drc.get("items", []) if item["name"].startswith("rule/")}
    markers = []
    for number, line in enumerate(markers_file.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise Unreadable(f"{markers_file}:{number} is not a marker line: {line[:80]}")
        markers.append((fields[0], tuple(fields[1:])))
    judged = [marker for marker in markers if marker[0] in judged_rules]
    unjudged = collections.Counter(rule for rule, _ in markers if rule not in judged_rules)
    if len(judged) != figures["drc_violations"]["value"] or sum(unjudged.values()) != figures["drc_stock_markers"]["value"]:
        raise Unreadable(f"{markers_file}: {len(judged)} judged and {sum(unjudged.values())} unjudged markers, "
                         f"where the report gives {figures['drc_violations']['value']} and {figures['drc_stock_markers']['value']}")

    return {"folder": folder, "design": report["name"], "key": key, "windows": windows, "markers": set(markers),
            "judged": judged, "unjudged": unjudged, "seconds": drc.get("seconds"), "judged_rules": judged_rules}


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def print_design(design, runs, grid):
    xs, ys = grid
    columns, rows = len(xs) - 1, len(ys) - 1
    total = columns * rows
    print(f"{design}: {total} windows of {(xs[1] - xs[0]):.2f} x {(ys[1] - ys[0]):.2f} um ({columns} columns, {rows} rows)")
    print(f"  {'run':<34} {'windows':>7} {'new':>5} {'judged':>7} {'unjudged':>9} {'seconds':>8}")
    seen = set()
    for run in runs:
        new = set(run["windows"]) - seen
        seen |= new
        print(f"  {run['folder'].name:<34} {len(run['windows']):>7} {len(new):>5} {len(run['judged']):>7} "
              f"{sum(run['unjudged'].values()):>9} {run['seconds'] or 0:>8.0f}")
    markers = set().union(*(run["markers"] for run in runs))
    judged_rules = set().union(*(run["judged_rules"] for run in runs))
    distinct_judged = sum(1 for rule, _ in markers if rule in judged_rules)
    print(f"  {'union (distinct markers)':<34} {len(seen):>7} {'':>5} {distinct_judged:>7} {len(markers) - distinct_judged:>9}")
    print(f"  covered {len(seen)} of {total} windows ({100 * len(seen) / total:.1f}%)")
    missing = sorted(set((i, j) for i in range(columns) for j in range(rows)) - seen)
    if missing:
        shown = " ".join(f"({i},{j})" for i, j in missing[:24])
        print(f"  never checked (column,row): {shown}{' ...' if len(missing) > 24 else ''}")

    rules = sorted(set().union(*(run["unjudged"] for run in runs)))
    width = max(len(run["folder"].name) for run in runs)
    print("  unjudged markers by rule")
    print(f"  {'rule':<16}" + "".join(f" {run['folder'].name:>{width}}" for run in runs) + f" {'distinct':>9}")
    for rule in rules:
        distinct = sum(1 for name, _ in markers if name == rule)
        print(f"  {rule:<16}" + "".join(f" {run['unjudged'][rule]:>{width}}" for run in runs) + f" {distinct:>9}")
    print()


def main(folders):
    if not folders:
        print("usage: drc_coverage.py RUN_FOLDER...", file=sys.stderr)
        return 2
    grids, runs, failed = {}, [], False
    for folder in map(Path, folders):
        try:
            runs.append(read_run(folder, grids))
        except (Unreadable, OSError, ValueError, KeyError) as error:
            print(f"FAIL  {folder}: {error}")
            failed = True

    designs = collections.defaultdict(list)
    for run in runs:
        designs[run["design"]].append(run)
    for design, group in designs.items():
        if len({run["key"] for run in group}) > 1:
            print(f"FAIL  {design}: the runs read different GDS files, so their windows do not add up")
            failed = True
            continue
        print_design(design, group, grids[group[0]["key"]])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
