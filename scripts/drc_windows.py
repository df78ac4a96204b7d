#!/usr/bin/env python3
"""Tally which layout windows the DRC runs of sign-off covered, from the clipped GDS
files that each run leaves in its drc folder (window*.gds, or window*.gds.gz once
compressed to keep many draws on the disk)."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# Each clipped window keeps its own extent on this layer.
WINDOW_LAYER = (45, 0)


def window_centres(folder):
    centres = []
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")) +
                   glob.glob(os.path.join(folder, "window*.gds.gz")))
    if not files:
        raise SystemExit(f"FAIL {folder}: no window GDS files")
    die = None
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        layer = layout.find_layer(*WINDOW_LAYER)
        if layer is None:
            raise SystemExit(f"FAIL {path}: no layer {WINDOW_LAYER[0]}/{WINDOW_LAYER[1]}")
        box = top.dbbox_per_layer(layer)
        if box.empty():
            raise SystemExit(f"FAIL {path}: layer {WINDOW_LAYER[0]}/{WINDOW_LAYER[1]} is empty")
        centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
        die = top.dbbox()
    return die, centres


def not_reached_before(path, columns, rows):
    """Windows that an earlier tally left uncovered: '(column, row)' pairs, '#' comments."""
    pairs = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0]
            rest = re.sub(r"\(\s*\d+\s*,\s*\d+\s*\)", "", text)
            if rest.strip():
                raise SystemExit(f"FAIL {path}:{number}: not a list of (column, row) pairs: {line.strip()}")
            for x, y in re.findall(r"\(\s*(\d+)\s*,\s*(\d+)\s*\)", text):
                cell = (int(x), int(y))
                if not (0 <= cell[0] < columns and 0 <= cell[1] < rows):
                    raise SystemExit(f"FAIL {path}:{number}: window {cell} outside the {columns}x{rows} grid")
                pairs.add(cell)
    if not pairs:
        raise SystemExit(f"FAIL {path}: no windows listed")
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--grid", required=True, help="windows across and up, as COLUMNSxROWS")
    parser.add_argument("--require-all", action="store_true", help="fail unless every window is covered")
    parser.add_argument("--not-reached-before", metavar="FILE",
                        help="an earlier tally's windows that no draw reached; every other window counts as covered")
    args = parser.parse_args()

    columns, rows = (int(value) for value in args.grid.lower().split("x"))
    covered = set()
    if args.not_reached_before:
        before = not_reached_before(args.not_reached_before, columns, rows)
        covered = {(x, y) for x in range(columns) for y in range(rows)} - before
        print(f"{args.not_reached_before}: {len(covered)} windows reached before")
    for folder in args.folders:
        die, centres = window_centres(folder)
        pitch_x, pitch_y = die.width() / columns, die.height() / rows
        cells = {(int((x - die.left) // pitch_x), int((y - die.bottom) // pitch_y)) for x, y in centres}
        outside = [cell for cell in cells if not (0 <= cell[0] < columns and 0 <= cell[1] < rows)]
        if outside:
            print(f"FAIL {folder}: windows outside the {columns}x{rows} grid: {outside}")
            return 1
        print(f"{folder}: {len(cells)} windows")
        covered |= cells

    total = columns * rows
    missing = sorted({(x, y) for x in range(columns) for y in range(rows)} - covered)
    print(f"covered {len(covered)} of {total} windows")
    if missing:
        print("not covered: " + " ".join(f"({x}, {y})" for x, y in missing))
    if args.require_all and missing:
        print("DRC WINDOWS FAIL")
        return 1
    if args.require_all:
        print("DRC WINDOWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
