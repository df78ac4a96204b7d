#!/usr/bin/env python3
"""Check a hand-off GDS: one top cell of the expected name, no empty cell under it, and the
expected number of each hardened block, each with its own layout."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "COUNT"))
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL {args.gds}: {error}")
        return 1

    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected {args.top}")
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL {args.gds}: no cell {args.top}")
        return 1

    # A cell with neither shapes nor children is a reference to a layout that was never merged.
    used = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in used if cell.is_empty())
    if empty:
        failures.append(f"{len(empty)} empty cells: {' '.join(empty[:10])}")

    for name, count in args.block:
        block = layout.cell(name)
        if block is None:
            failures.append(f"no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name
                     for _ in range(instance.size()))
        shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
        inside = len(list(block.each_inst()))
        print(f"{name}: {placed} placed, {inside} instances and {shapes} shapes of its own")
        if placed != int(count):
            failures.append(f"{placed} instances of {name}, expected {count}")
        if inside == 0:
            failures.append(f"{name} holds no cells")

    print(f"{args.top}: {len(used)} cells under the top, {layout.dbu * 1000:g} nm database unit")
    for failure in failures:
        print(f"FAIL {args.gds}: {failure}")
    if failures:
        return 1
    print("GDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
