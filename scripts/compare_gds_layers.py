#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one cell."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

# FEOL and MOL layers of the ASAP7 design rule manual (sections 2.1 and 2.2), with the dummy gates:
# a metal-only change keeps these masks, so any difference on them fails.
BASE_LAYERS = {1: "WELL", 2: "FIN", 7: "GATE", 8: "dummy gate", 10: "GCUT", 11: "ACTIVE", 12: "NSELECT",
               13: "PSELECT", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT", 98: "LVT", 110: "SRAMVT"}
# M1 to M9, V1 to V9 and the pad opening: the masks that a metal-only change redraws
METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95, 96}


class Unreadable(Exception):
    pass


def default_layer_file():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7")
    return os.path.join(platform, "KLayout", "asap7.lyt")


def read_layer_names(path):
    """Names by (layer, datatype) from a layer properties file, or from the one a technology file names."""
    try:
        root = ElementTree.parse(path).getroot()
        if root.tag == "technology":
            properties = root.findtext("layer-properties_file")
            if not properties:
                raise Unreadable(f"{path} names no layer properties file")
            return read_layer_names(os.path.join(os.path.dirname(path), properties))
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read the layer names in {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source, name = entry.findtext("source"), entry.findtext("name")
        if not source or name is None or "/" not in source:
            continue
        layer, _, datatype = source.partition("@")[0].partition("/")
        if layer.isdigit() and datatype.isdigit():
            # The map's names start with their own numbers (1 / 0 well drawing)
            words = name.replace("/", " ").split()
            while words and words[0].isdigit():
                words.pop(0)
            names[(int(layer), int(datatype))] = " ".join(words)
    if not names:
        raise Unreadable(f"no layers in {path}")
    return names


def kind_of(layer, names):
    if layer[0] in BASE_LAYERS:
        return "base"
    if layer[0] in METAL_LAYERS:
        return "metal"
    return "marker" if layer in names else "unknown"


def read_gds(path, top_name=None):
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path} has {len(tops)} top cells ({', '.join(c.name for c in tops[:4])}), "
                             "name one with --top")
        top = tops[0]
    return layout, top


# Each worker reads both files once
WORKER = {}


def start_worker(old_path, new_path, top_name):
    WORKER["old"] = read_gds(old_path, top_name)
    WORKER["new"] = read_gds(new_path, top_name)


def shapes(side, layer):
    layout, top = WORKER[side]
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region(), []
    region = db.Region(top.begin_shapes_rec(index))
    texts = [(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()]
    return region, texts


def compare_layer(layer):
    old_region, old_texts = shapes("old", layer)
    new_region, new_texts = shapes("new", layer)
    difference = (old_region ^ new_region).count()
    texts = sum(((Counter(old_texts) - Counter(new_texts)) + (Counter(new_texts) - Counter(old_texts))).values())
    return (layer, old_region.count() + len(old_texts), new_region.count() + len(new_texts), difference, texts)


def compare(args):
    names = read_layer_names(args.layers)
    old_layout, old_top = read_gds(args.old, args.top)
    new_layout, new_top = read_gds(args.new, args.top)
    if old_top.name != new_top.name:
        raise Unreadable(f"the top cells differ: {old_top.name} in {args.old}, {new_top.name} in {args.new}")
    if old_layout.dbu != new_layout.dbu:
        raise Unreadable(f"the database units differ: {old_layout.dbu} and {new_layout.dbu} um")
    layers = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    top = old_top.name
    del old_top, new_top, old_layout, new_layout

    with ProcessPoolExecutor(args.jobs, initializer=start_worker, initargs=(args.old, args.new, top)) as pool:
        results = list(pool.map(compare_layer, layers))

    rows = []
    frozen = []
    for layer, old_count, new_count, difference, texts in results:
        kind = kind_of(layer, names)
        if difference or texts:
            parts = [f"{difference} XOR polygons"] if difference else []
            parts += [f"{texts} texts"] if texts else []
            result = f"changed ({', '.join(parts)})"
            if kind in ("base", "unknown"):
                frozen.append(f"{layer[0]}/{layer[1]}")
        else:
            result = "equal"
        rows.append((f"{layer[0]}/{layer[1]}", names.get(layer, BASE_LAYERS.get(layer[0], "")), kind,
                     str(old_count), str(new_count), result))
    return top, rows, frozen


def table(rows):
    header = ("Layer", "Name", "Kind", "Shapes A", "Shapes B", "Result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def edit(args):
    """A copy with one box added on a layer of the top cell, where that layer has no shape."""
    layout, top = read_gds(args.gds, args.top)
    layer, _, datatype = args.layer.partition("/")
    index = layout.layer(int(layer), int(datatype or 0))
    box = db.DBox(*args.box).to_itype(layout.dbu)
    if not top.begin_shapes_rec_touching(index, box).at_end():
        raise Unreadable(f"layer {args.layer} already has shapes at {args.box}")
    top.shapes(index).insert(box)
    layout.write(args.out)
    print(f"wrote {args.out}: {args.gds} with a box on {args.layer} at {' '.join(map(str, args.box))} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sub = commands.add_parser("compare", help="compare every layer of the top cells of A and B")
    sub.add_argument("old", metavar="A")
    sub.add_argument("new", metavar="B")
    sub.add_argument("--report", help="write the table to this file as well")
    sub.add_argument("--layers", default=default_layer_file(),
                     help="KLayout technology or layer properties file with the layer names (%(default)s)")
    sub.add_argument("--top", help="top cell, where a file has more than one")
    sub.add_argument("--jobs", type=int, default=4, help="layers compared side by side (%(default)s)")
    sub = commands.add_parser("edit", help="copy a GDS with one box added, for the self-test")
    sub.add_argument("gds")
    sub.add_argument("out")
    sub.add_argument("--layer", required=True, help="LAYER/DATATYPE")
    sub.add_argument("--box", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="in um")
    sub.add_argument("--top", help="top cell, where the file has more than one")
    args = parser.parse_args()

    if args.command == "edit":
        try:
            edit(args)
        except (Unreadable, RuntimeError, ValueError) as error:
            print(f"FAIL {error}")
            return 2
        return 0

    start = time.monotonic()
    try:
        top, rows, frozen = compare(args)
    except (Unreadable, RuntimeError) as error:
        print(f"FAIL cannot compare: {error}")
        print("MASK COMPARE FAIL")
        return 2
    text = f"{top}: {args.old} (A) against {args.new} (B)\n\n{table(rows)}\n"
    changed = [row[0] for row in rows if row[5] != "equal"]
    text += f"{len(rows)} layers, {len(changed)} changed" + (f": {', '.join(changed)}" if changed else "") + "\n"
    if frozen:
        text += f"FAIL base or unknown layers changed: {', '.join(frozen)}\n"
    text += f"MASK COMPARE {'FAIL' if frozen else 'PASS'}\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
        print(f"table in {args.report}")
    print(f"{time.monotonic() - start:.1f} s")
    return 1 if frozen else 0


if __name__ == "__main__":
    sys.exit(main())
