#!/usr/bin/env python3
"""Floorplan of vtc_cluster: outline, tile places, buffer regions, pins and bump map."""

import argparse
import re
import sys
from pathlib import Path

NM = 1000  # database units per micron

# ASAP7 grids in nm
SITE = 54
ROW = 270
M4_PITCH, M4_OFFSET = 48, 12
PIN_SIZE = (240, 24)  # M4 pins on the west and east edges
MACRO_X_GRID = 432  # common multiple of the site and the M5 track pitch

ROWS, COLUMNS = 2, 6


def nm(value_um):
    return int(round(value_um * NM))


def um(value_nm):
    return f"{value_nm / NM:.3f}"


def ceil_to(value, grid):
    return -(-value // grid) * grid


def read_lef_macros(paths):
    """Sizes of every macro and, for blocks, the first shape of each pin."""
    macros = {}
    for path in paths:
        name = pin = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (nm(float(words[1])), nm(float(words[3])))
            elif words[0] == "PIN":
                pin, layer = words[1], None
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"].setdefault(pin, {})["direction"] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                shape = macros[name]["pins"][pin]
                if "rect" not in shape:
                    shape["layer"] = layer
                    shape["rect"] = tuple(nm(float(w)) for w in words[1:5])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def scan_twin(cell, cells):
    """The scan flop that replaces a plain flop after the floorplan, for area only."""
    match = re.match(r"DFF([HL])QN(x\d.*)", cell)
    if match:
        twin = f"SDF{match.group(1)}{match.group(2)}"
        if twin in cells:
            return twin
    return cell


def cell_areas(netlist, cells):
    """Area in nm2 of the top's own cells, by buffer instance and the rest."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(")
    areas = {}
    for line in Path(netlist).read_text().splitlines():
        match = instance.match(line)
        if not match or match.group(1) not in cells:
            continue
        cell = cells[match.group(1)]
        if cell["class"] == "BLOCK":
            continue
        width, height = cells[scan_twin(match.group(1), cells)]["size"]
        name = match.group(2).lstrip("\\")
        group = re.match(r"(u_(?:in|out)_buffer_\d+)", name)
        key = group.group(1) if group else "strip"
        areas[key] = areas.get(key, 0) + width * height
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl and floorplan.mk")
    parser.add_argument("--sources", help="sign-off fragment with the bump feed points")
    parser.add_argument("--channel", type=float, default=5.0, help="least channel between tiles, um")
    parser.add_argument("--row-halo", type=float, default=1.08, help="rows kept from the tiles' control edges, um")
    parser.add_argument("--column-util", type=float, default=0.6)
    parser.add_argument("--strip-util", type=float, default=0.5)
    parser.add_argument("--column-widths", type=float, nargs=2, metavar=("WEST", "EAST"),
                        help="end columns of these widths in um, in place of those that --column-util gives")
    parser.add_argument("--strip-min", type=float, default=10.8, help="least strip height, um")
    parser.add_argument("--bump-pitch", type=float, default=35.0, help="bump grid, alternating supplies, um")
    parser.add_argument("--bump-size", type=float, default=16.0)
    parser.add_argument("--mesh-pitch", type=float, default=8.0, help="M8 and M9 pitch of each supply, um")
    parser.add_argument("--mesh-width", type=float, default=1.6)
    args = parser.parse_args()

    macros = read_lef_macros([args.tile_lef])
    tile = macros["vtc_tile"]
    width, height = tile["size"]
    cells = read_lef_macros(args.cell_lef)
    cells["vtc_tile"] = tile
    areas = cell_areas(args.netlist, cells)

    # Tile pitch and channel
    tile_pitch = ceil_to(width + nm(args.channel), MACRO_X_GRID)
    channel = tile_pitch - width
    if channel > nm(10.0):
        sys.exit(f"channel of {um(channel)} um is over 10 um")
    row_halo_x = ceil_to((channel + 1) // 2, SITE)
    row_halo_y = nm(args.row_halo)

    # End columns hold each row's two buffers beside its tile
    def column_width(prefix):
        need = 0
        for row in range(ROWS):
            area = sum(areas.get(f"{prefix}{2 * row + k}", 0) for k in range(2))
            need = max(need, area / (height * args.column_util))
        return ceil_to(int(need) + row_halo_x, MACRO_X_GRID)

    west = column_width("u_in_buffer_")
    east = column_width("u_out_buffer_")
    if args.column_widths:
        fixed = [nm(width) for width in args.column_widths]
        if any(width % MACRO_X_GRID for width in fixed):
            sys.exit(f"column widths {args.column_widths} are off the {um(MACRO_X_GRID)} um grid")
        if fixed[0] < west or fixed[1] < east:
            print(f"warning: fixed columns {args.column_widths} um are narrower than --column-util asks "
                  f"({um(west)} and {um(east)} um)", file=sys.stderr)
        west, east = fixed
    die_width = west + (COLUMNS - 1) * tile_pitch + width + east

    # Strip between the rows, then the north row mirrored onto the M4 track grid
    strip_need = max(nm(args.strip_min), areas.get("strip", 0) / (die_width * args.strip_util) + 2 * row_halo_y)
    reference = tile["pins"]["w_data[0]"]["rect"]
    pin_y = (reference[1] + reference[3]) // 2
    # The die top must end a row, since the flow keeps macros inside the rows' core.
    north = height + int(strip_need)
    while (north + height - pin_y - M4_OFFSET) % M4_PITCH or (north + height) % ROW:
        north += 1
    die_height = north + height
    if (pin_y - M4_OFFSET) % M4_PITCH:
        print(f"warning: tile pin w_data[0] at {um(pin_y)} is off the M4 tracks", file=sys.stderr)

    places = {}
    for row in range(ROWS):
        for column in range(COLUMNS):
            x = west + column * tile_pitch
            y = 0 if row == 0 else north
            places[(row, column)] = (x, y, "R0" if row == 0 else "MX")

    def global_y(row, local_y):
        return local_y if row == 0 else north + height - local_y

    def pin_centre(row, column, pin):
        rect = tile["pins"][pin]["rect"]
        x, _, _ = places[(row, column)]
        return x + (rect[0] + rect[2]) // 2, global_y(row, (rect[1] + rect[3]) // 2), tile["pins"][pin]["layer"]

    # Stream pins face their tile's pins at the same height
    pins = []
    for row in range(ROWS):
        for k in range(2):
            channel_index = 2 * row + k
            pairs = [(f"sin_valid[{channel_index}]", f"w_valid[{k}]"), (f"sin_last[{channel_index}]", f"w_last[{k}]"),
                     (f"sin_credit[{channel_index}]", f"w_credit[{k}]")]
            pairs += [(f"sin_data[{64 * channel_index + b}]", f"w_data[{64 * k + b}]") for b in range(64)]
            for port, pin in pairs:
                _, y, layer = pin_centre(row, 0, pin)
                pins.append((port, layer, 0, y))
            pairs = [(f"sout_valid[{channel_index}]", f"e_valid[{k}]"), (f"sout_last[{channel_index}]", f"e_last[{k}]"),
                     (f"sout_credit[{channel_index}]", f"e_credit[{k}]")]
            pairs += [(f"sout_data[{64 * channel_index + b}]", f"e_data[{64 * k + b}]") for b in range(64)]
            for port, pin in pairs:
                _, y, layer = pin_centre(row, COLUMNS - 1, pin)
                pins.append((port, layer, die_width, y))

    # Control pins spread over the strip, south row's chains nearest the south row
    west_strip = [f"scan_in[{j}]" for j in range(4)] + ["ring_in_valid"]
    west_strip += [f"ring_in_data[{b}]" for b in range(64)] + ["ring_cluster_id[0]", "ring_cluster_id[1]"]
    west_strip += ["ring_rst_n", "ring_clk", "clk", "rst_n", "scan_en", "scan_in[8]", "scan_in[9]"]
    west_strip += [f"scan_in[{j}]" for j in range(4, 8)]
    east_strip = [f"scan_out[{j}]" for j in range(4)] + ["ring_out_valid"]
    east_strip += [f"ring_out_data[{b}]" for b in range(64)] + ["scan_out[8]", "scan_out[9]"]
    east_strip += [f"scan_out[{j}]" for j in range(4, 8)]
    low, high = height + row_halo_y, north - row_halo_y
    for names, x in ((west_strip, 0), (east_strip, die_width)):
        step = (high - low) // (len(names) + 1) // M4_PITCH * M4_PITCH
        if step < 2 * M4_PITCH:
            sys.exit(f"strip of {um(high - low)} um has no room for {len(names)} pins")
        start = ceil_to(low + step - M4_OFFSET, M4_PITCH) + M4_OFFSET
        for index, port in enumerate(names):
            pins.append((port, "M4", x, start + index * step))

    # Buffer regions, channels and bump map
    regions = []
    for row in range(ROWS):
        low_y, high_y = (0, height) if row == 0 else (north, die_height)
        regions.append((f"in_row{row}", [f"u_in_buffer_{2 * row + k}" for k in range(2)],
                        (0, low_y, west - row_halo_x, high_y)))
        regions.append((f"out_row{row}", [f"u_out_buffer_{2 * row + k}" for k in range(2)],
                        (die_width - east + row_halo_x, low_y, die_width, high_y)))
    channels = []
    for (row, column), (x, y, _) in sorted(places.items()):
        if column < COLUMNS - 1:
            channels.append((x + width, y, x + tile_pitch, y + height))

    mesh_pitch, mesh_width = nm(args.mesh_pitch), nm(args.mesh_width)
    bump_pitch, bump_half = nm(args.bump_pitch), nm(args.bump_size) // 2
    columns_of_bumps = (die_width - 2 * bump_half) // bump_pitch + 1
    rows_of_bumps = (die_height - 2 * bump_half) // bump_pitch + 1
    bump_x0 = (die_width - (columns_of_bumps - 1) * bump_pitch) // 2
    bump_y0 = (die_height - (rows_of_bumps - 1) * bump_pitch) // 2
    # M9 straps of VDD lie at offset + i * pitch and VSS half a pitch later
    mesh_offset = bump_x0 % mesh_pitch
    sources = {"VDD": [], "VSS": []}
    for i in range(columns_of_bumps):
        for j in range(rows_of_bumps):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            bx, by = bump_x0 + i * bump_pitch, bump_y0 + j * bump_pitch
            shift = 0 if net == "VDD" else mesh_pitch // 2
            first = ceil_to(bx - bump_half - mesh_offset - shift, mesh_pitch) + mesh_offset + shift
            for strap in range(first, bx + bump_half + 1, mesh_pitch):
                for dy in (-bump_half // 2, bump_half // 2):
                    sources[net].append((strap, by + dy))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"# generated by flow/cluster_floorplan.py from {args.tile_lef} and {args.netlist}", ""]
    lines.append(f"set floorplan_die {{0 0 {um(die_width)} {um(die_height)}}}")
    lines.append(f"set floorplan_row_halo {{{um(row_halo_x)} {um(row_halo_y)}}}")
    lines.append("set floorplan_tiles {")
    for (row, column), (x, y, orient) in sorted(places.items()):
        lines.append(f"    u_tile_r{row}_c{column} {{{um(x)} {um(y)} {orient}}}")
    lines.append("}")
    lines.append("set floorplan_channels {")
    lines += [f"    {{{' '.join(um(v) for v in box)}}}" for box in channels]
    lines.append("}")
    lines.append("set floorplan_regions {")
    for name, members, box in regions:
        lines.append(f"    {name} {{{{{' '.join(members)}}} {{{' '.join(um(v) for v in box)}}}}}")
    lines.append("}")
    lines.append("set floorplan_pins {")
    lines += [f"    {{{port}}} {{{layer} {um(x)} {um(y)} {um(PIN_SIZE[0])} {um(PIN_SIZE[1])}}}"
              for port, layer, x, y in pins]
    lines.append("}")
    lines.append(f"set floorplan_mesh {{{um(mesh_pitch)} {um(mesh_width)} {um(mesh_offset)}}}")
    lines.append("set floorplan_sources {")
    for net, points in sources.items():
        lines.append(f"    {net} {{{' '.join(f'{{{um(x)} {um(y)}}}' for x, y in points)}}}")
    lines.append("}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    (out / "floorplan.mk").write_text(
        "# generated by flow/cluster_floorplan.py\n"
        f"export DIE_AREA = 0 0 {um(die_width)} {um(die_height)}\n"
        f"export CORE_AREA = 0 0 {um(die_width)} {um(die_height)}\n"
        f"export MACRO_ROWS_HALO_X = {um(row_halo_x)}\n"
        f"export MACRO_ROWS_HALO_Y = {um(row_halo_y)}\n")

    if args.sources:
        text = ["# generated by flow/cluster_floorplan.py: feed points under the bumps, on the M9 straps", "[power]"]
        for net, points in sources.items():
            entries = ", ".join(f'["M9", {um(x)}, {um(y)}]' for x, y in points)
            text.append(f"sources.{net} = [{entries}]")
        Path(args.sources).write_text("\n".join(text) + "\n")

    top_area = sum(areas.values())
    print(f"outline {um(die_width)} x {um(die_height)} um, {die_width * die_height / 1e6:.0f} um2")
    print(f"tile {um(width)} x {um(height)}, channel {um(channel)}, columns {um(west)} and {um(east)}, "
          f"strip {um(north - height)}")
    print(f"top cell area {top_area / 1e6:.0f} um2 with scan flops: strip {areas.get('strip', 0) / 1e6:.0f}, "
          + ", ".join(f"{key} {value / 1e6:.0f}" for key, value in sorted(areas.items()) if key != "strip"))
    print(f"bumps {columns_of_bumps} x {rows_of_bumps}, feed points VDD {len(sources['VDD'])} VSS {len(sources['VSS'])}")


if __name__ == "__main__":
    main()
