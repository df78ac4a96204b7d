"""Picture of the placed tile with its cells coloured by unit and by lane slice, from instance names."""

import argparse
import os
import re
import statistics
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pinplan import CONTROL_BAND  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|TAP_|PHY_EDGE|DECAP)")
INDEX = re.compile(r"\[(\d+)\]")

# Unit of a cell by the first pattern that its name matches
UNITS = [
    ("lane 0", r"^g_lane\[0\]\.", "#d62728"),
    ("lane 1", r"^g_lane\[1\]\.", "#ff7f0e"),
    ("lane 2", r"^g_lane\[2\]\.", "#e6c619"),
    ("lane 3", r"^g_lane\[3\]\.", "#8c564b"),
    ("store A 0-3", r"^u_store\.g_entry\[[0-3]\]\.", "#1f3fbf"),
    ("store A 4-7", r"^u_store\.g_entry\[[4-7]\]\.", "#3fa0ff"),
    ("store B 0-3", r"^u_store\.g_entry\[([89]|1[01])\]\.", "#17becf"),
    ("store B 4-7", r"^u_store\.g_entry\[1[2-5]\]\.", "#0a2a5a"),
    ("switch", r"^u_switch\.", "#2ca02c"),
    ("stream units", r"^(g_stream_in\[\d+\]\.|u_stream_out\.)", "#e377c2"),
    ("sequencer, registers", r"^(u_sequencer|u_regs)\.", "#9467bd"),
    ("clock tree", r"^(clkbuf|clkload|clknet)", "#000000"),
    ("buffers of the flow", r"^(hold|rebuffer|input|output|remap|split|wire|max_|scan_out_buffer)", "#7f7f7f"),
    ("unnamed logic", r"", "#d9d9d9"),
]

SLICE_COLOURS = ["#d62728", "#ff7f0e", "#2ca02c", "#1f77b4"]
SLICES = [(f"slice {lane}", colour) for lane, colour in enumerate(SLICE_COLOURS)] + [
    ("control", "#9467bd"),
    ("clock tree", "#000000"),
    ("other, unnamed", "#d9d9d9"),
]


def unit_of(name):
    for index, (label, pattern, _) in enumerate(UNITS):
        if re.search(pattern, name):
            return index
    return len(UNITS) - 1


def slice_of(name, unit):
    """Lane slice of a named data-path bit, 4 for control, 5 clock, 6 other."""
    label = UNITS[unit][0]
    if label.startswith("lane"):
        return int(label[-1])
    if label == "clock tree":
        return 5
    if label in ("buffers of the flow", "unnamed logic"):
        return 6
    indices = [int(value) for value in INDEX.findall(name)]
    data = None
    if re.match(r"^u_store\.g_entry\[\d+\]\.contents_q\[", name):
        data = indices[-1]
    elif re.match(r"^u_switch\.w_data_q\[", name):
        data = indices[-1] % 64
    elif re.match(r"^u_switch\.g_channel\[\d+\]\.data_q\[", name):
        data = indices[-1]
    elif re.match(r"^u_switch\.g_channel\[\d+\]\.u_fifo\.g_entry\[\d+\]\.contents_q\[", name):
        data = indices[-1] if indices[-1] < 64 else None
    elif re.match(r"^g_stream_in\[\d+\]\.u_stream_in\.data_q\[", name):
        data = indices[-1]
    if data is None:
        return 4
    return data // 16


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    units = None
    die = None
    cells = []
    pins = {}
    section = None
    statement = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if section is None:
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [float(value) for value in fields if re.fullmatch(r"-?\d+", value)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif fields[0] in ("COMPONENTS", "PINS"):
                section = fields[0]
            continue
        if fields[:2] == ["END", section]:
            section = None
            continue
        statement += fields
        if statement[-1] != ";":
            continue
        fields, statement = statement, []
        name = fields[1].replace("\\", "")
        where = [index for index, value in enumerate(fields) if value in ("PLACED", "FIXED", "COVER")]
        if not where:
            if section == "COMPONENTS":
                raise ValueError(f"unplaced component {name}")
            continue
        position = where[0]
        x, y = float(fields[position + 2]), float(fields[position + 3])
        orient = fields[position + 5]
        if section == "COMPONENTS":
            cells.append((name, fields[2], x, y, orient))
        else:
            pins[name] = (x, y)
    if units is None or die is None:
        raise ValueError(f"no UNITS or DIEAREA in {path}")
    if not cells:
        raise ValueError(f"no placed components in {path}")
    return units, die, cells, pins


def draw(path, die, panels, legends, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    side = (die[2] - die[0])
    gap = 0.62 * side
    layers = {}
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(side / 28))
    view.set_config("text-font", "0")

    def layer(colour, frame=None):
        key = (colour, frame)
        if key not in layers:
            number = len(layers) + 1
            layers[key] = (layout.layer(number, 0), number)
        return layers[key][0]

    # Cells, one panel for each colouring
    panel_width = side + gap
    for panel, (title, boxes, colours, marks) in enumerate(panels):
        left = panel * panel_width
        for colour_index, x0, y0, x1, y1 in boxes:
            top.shapes(layer(colours[colour_index])).insert(
                db.DBox(left + x0, y0, left + x1, y1))
        outline = layer("#000000", "outline")
        frame = db.DBox(left + die[0], die[1], left + die[2], die[3])
        top.shapes(outline).insert(db.DPath([frame.p1, db.DPoint(frame.right, frame.bottom), frame.p2,
                                             db.DPoint(frame.left, frame.top), frame.p1], side / 400))
        top.shapes(outline).insert(db.DText(title, db.DTrans(db.DVector(left, die[3] + side / 20))))

        # Legend beside its panel
        entries = legends[panel]
        step = side / (len(entries) + 2)
        for row, (label, colour) in enumerate(entries):
            y = die[3] - (row + 1) * step
            x = left + die[2] + gap * 0.08
            top.shapes(layer(colour)).insert(db.DBox(x, y, x + step * 0.6, y + step * 0.6))
            top.shapes(outline).insert(db.DText(label, db.DTrans(db.DVector(x + step * 0.8, y))))

        # Expected bands, drawn as thin outlines
        for y0, y1, colour in marks:
            band = layer(colour, "band")
            box = db.DBox(left + die[0] - side / 40, y0, left + die[0] - side / 80, y1)
            top.shapes(band).insert(box)

    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for (colour, frame), (_, number) in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 1 if frame == "outline" else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    total = db.DBox(die[0] - side / 20, die[1] - side / 20,
                    panel_width * len(panels), die[3] + side / 8)
    view.zoom_box(total)
    height = int(width * total.height() / total.width())
    view.save_image(path, width, height)
    note(path, "Comment", "Generated by scripts/tile_units.py (make tile-units-image)")


def note(path, key, text):
    """Adds a text chunk after the PNG header chunk."""
    data = open(path, "rb").read()
    body = key.encode() + b"\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 25
    with open(path, "wb") as out:
        out.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        units, die, cells, pins = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    die = tuple(value / units for value in die)
    side = die[3] - die[1]

    unit_boxes = []
    slice_boxes = []
    members = {}
    missing = set()
    for name, macro, x, y, orient in cells:
        if PHYSICAL.match(name):
            continue
        if macro not in sizes:
            missing.add(macro)
            continue
        width, height = sizes[macro]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = x / units, y / units
        unit = unit_of(name)
        lane_slice = slice_of(name, unit)
        unit_boxes.append((unit, x0, y0, x0 + width, y0 + height))
        slice_boxes.append((lane_slice, x0, y0, x0 + width, y0 + height))
        members.setdefault(lane_slice, []).append(y0 + height / 2)
        members.setdefault(("unit", unit), []).append(y0 + height / 2)
    if missing:
        print(f"FAIL no LEF size for {', '.join(sorted(missing))}")
        return 1

    # Each slice's band, from the heights of its west data pins
    bands = []
    for lane in range(4):
        heights = [pins[f"w_data[{channel * 64 + lane * 16 + bit}]"][1] / units
                   for channel in (0, 1) for bit in range(16) if f"w_data[{channel * 64 + lane * 16 + bit}]" in pins]
        if len(heights) != 32:
            print(f"FAIL slice {lane} has {len(heights)} of its 32 west data pins in the DEF")
            return 1
        bands.append((min(heights), max(heights)))

    # Heights of each slice's cells against its pins
    print(f"{'group':22} {'cells':>6} {'median y':>9} {'10% y':>7} {'90% y':>7} {'in band':>8}   band of the pins")
    for index, (label, _) in enumerate(SLICES):
        heights = sorted(members.get(index, []))
        if not heights:
            print(f"{label:22} {0:6}")
            continue
        low = heights[len(heights) // 10]
        high = heights[(9 * len(heights)) // 10]
        if index < 4:
            band_low, band_high = bands[index]
            inside = sum(1 for value in heights if band_low <= value <= band_high) / len(heights)
            print(f"{label:22} {len(heights):6} {statistics.median(heights):9.1f} {low:7.1f} {high:7.1f} "
                  f"{100 * inside:7.0f}%   {band_low:.1f} to {band_high:.1f} um")
        else:
            print(f"{label:22} {len(heights):6} {statistics.median(heights):9.1f} {low:7.1f} {high:7.1f}")
    print()
    print(f"{'unit':22} {'cells':>6} {'median y':>9} {'10% y':>7} {'90% y':>7}")
    for index, (label, _, _) in enumerate(UNITS):
        heights = sorted(members.get(("unit", index), []))
        if heights:
            print(f"{label:22} {len(heights):6} {statistics.median(heights):9.1f} "
                  f"{heights[len(heights) // 10]:7.1f} {heights[(9 * len(heights)) // 10]:7.1f}")

    unit_colours = [colour for _, _, colour in UNITS]
    slice_colours = [colour for _, colour in SLICES]
    band_marks = [(low, high, SLICE_COLOURS[lane]) for lane, (low, high) in enumerate(bands)]
    band_marks.append((side - CONTROL_BAND, side, SLICES[4][1]))
    panels = [
        ("by unit", unit_boxes, unit_colours, []),
        ("by lane slice (bars: pin bands)", slice_boxes, slice_colours, band_marks),
    ]
    legends = [
        [(label, colour) for label, _, colour in UNITS],
        list(SLICES),
    ]
    draw(arguments.out, die, panels, legends, arguments.width)
    print(f"wrote {arguments.out} ({len(unit_boxes)} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
