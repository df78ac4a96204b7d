#!/usr/bin/env python3
"""Spare-cell groups of a placed or routed tile or cluster."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SUFFIX = "_ASAP7_75t_L"

# cell, count, master, input tie (lo or hi), as flow/scripts/spare_cells.tcl places them
MIX = [
    ("sdfh", 1, "SDFHx1", "lo"),
    ("inv", 2, "INVxp33", "lo"),
    ("nand2", 3, "NAND2xp33", "hi"),
    ("nor2", 3, "NOR2xp33", "lo"),
    ("nand3", 1, "NAND3xp33", "hi"),
    ("nor3", 1, "NOR3xp33", "lo"),
    ("aoi21", 1, "AOI21xp33", "lo"),
    ("aoi22", 1, "AOI22xp33", "lo"),
    ("oai22", 1, "OAI22xp33", "hi"),
    ("xor2", 1, "XOR2xp5", "lo"),
    ("buf", 1, "BUFx2", "lo"),
    ("tielo", 1, "TIELOx1", None),
    ("tiehi", 1, "TIEHIx1", None),
]

# The mix of the base layers after release 1.4
NEXT_MIX = [
    ("sdfh", 1, "SDFHx1", "lo"),
    ("inv", 2, "INVxp33", "lo"),
    ("nand2", 4, "NAND2x1", "hi"),
    ("nor2", 3, "NOR2x1", "lo"),
    ("nand3", 2, "NAND3xp33", "hi"),
    ("nor3", 2, "NOR3xp33", "lo"),
    ("aoi21", 1, "AOI21xp33", "lo"),
    ("aoi22", 1, "AOI22xp33", "lo"),
    ("oai22", 1, "OAI22xp33", "hi"),
    ("xor2", 1, "XOR2xp5", "lo"),
    ("buf", 1, "BUFx2", "lo"),
    ("tielo", 1, "TIELOx1", None),
    ("tiehi", 1, "TIEHIx1", None),
]
MIXES = {"1.3": MIX, "next": NEXT_MIX}
GROUP_CELLS = sum(count for _, count, _, _ in MIX)
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
# Hold repair puts delay cells in the scan enable tree as well as in the chains.
PASSING = re.compile(r"^(BUF|INV|HB)")
CLOCK_PASSING = re.compile(r"^(BUF|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_IN = re.compile(r"^scan_in(\[(\d+)\])?$")
SCAN_OUT = re.compile(r"^scan_out(\[(\d+)\])?$")

# Grid centres may sit off their point by the row snap (half a row) and by the
# cells that step over a tap cell.
CENTRE_TOLERANCE = 0.3
TILE_GRID = 5
TILE_REACH = 12.5
CLUSTER_REACH = 40.0
TILE_COLUMNS = 6
BLOCK_CLOCK_PIN = "clk"

PORT = "PIN"


class Unreadable(Exception):
    pass


# Spare cells that a change took into use

def read_used(path):
    """Listed cell names, each with its pins that stay tied on purpose."""
    used = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot open the list of used cells {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            name = words[0]
            if name in used:
                raise Unreadable(f"{path} line {number}: {name} is listed twice")
            marks = {}
            for word in words[1:]:
                pin, _, tie = word.partition("=")
                if not pin or tie not in ("lo", "hi") or pin in marks:
                    raise Unreadable(f"{path} line {number}: cannot read '{word}', wants PIN=lo or PIN=hi")
                marks[pin] = tie
            used[name] = marks
    return used


# LEF

def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = pin_name = None
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"cannot open LEF {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif key == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif site and key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and key == "END" and words[1:2] == [site]:
                    site = None
                elif macro is None:
                    continue
                elif pin is None and key == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and len(words) > 1:
                    pin, pin_name = {"direction": "", "use": "SIGNAL"}, words[1]
                    macro["pins"][plain(pin_name)] = pin
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
    if not macros:
        raise Unreadable("no macros in the LEF files")
    return macros, sites


# DEF

SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS", "FILLS",
                    "SPECIALNETS", "SCANCHAINS", "GROUPS", "STYLES", "PINPROPERTIES"}
READ_SECTIONS = {"COMPONENTS", "PINS", "NETS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_of = defaultdict(dict)


def statements(path):
    """Statements of a DEF as word lists, with the section each lies in."""
    section = None
    words = []
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot open DEF {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            fields = line.split()
            if not fields:
                continue
            if not words and fields[0] == "END":
                if section and fields[1:2] == [section]:
                    section = None
                    continue
                if section is None and fields[1:2] == ["DESIGN"]:
                    ended = True
                    break
                raise Unreadable(f"line {number}: unexpected '{line.strip()}'")
            if not words and section is None and fields[0] in READ_SECTIONS | SKIPPED_SECTIONS:
                section = fields[0]
                yield "start", [fields[0]] + fields[1:], number
                continue
            words += fields
            if words[-1] != ";":
                continue
            yield section, words, number
            words = []
    if not ended:
        raise Unreadable(f"{path} has no END DESIGN (cut short?)")


def read_def(path):
    layout = Layout()
    declared = {}
    found = defaultdict(int)
    for section, words, number in statements(path):
        if section == "start":
            if len(words) >= 2 and words[1].isdigit():
                declared[words[0]] = int(words[1])
            found[words[0]] += 0
            continue
        if section in SKIPPED_SECTIONS:
            continue
        if section is None:
            if words[0] not in HEADER_STATEMENTS:
                raise Unreadable(f"line {number}: unknown statement {words[0]}")
            if words[0] == "UNITS":
                layout.units = float(words[3])
            elif words[0] == "ROW":
                if len(words) < 12 or words[6] != "DO" or words[8] != "BY":
                    raise Unreadable(f"line {number}: cannot read the row '{' '.join(words)}'")
                layout.rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                    "columns": int(words[7]), "lines": int(words[9]),
                                    "step": (int(words[11]), int(words[12])) if words[10] == "STEP" else (0, 0)})
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"line {number}: cannot read '{' '.join(words[:8])}' in {section}")
        found[section] += 1
        name = plain(words[1])
        if section == "COMPONENTS":
            read_component(layout, name, words, number)
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            layout.ports[name] = direction
        elif section == "NETS":
            read_net(layout, name, words, number)

    for section in READ_SECTIONS:
        if section not in found:
            raise Unreadable(f"no {section} section")
        if section in declared and declared[section] != found[section]:
            raise Unreadable(f"{section} declares {declared[section]} entries, {found[section]} read")
    if layout.units is None:
        raise Unreadable("no UNITS statement")
    if not layout.rows:
        raise Unreadable("no rows")
    return layout


def read_component(layout, name, words, number):
    status = None
    x = y = None
    orient = "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise Unreadable(f"line {number}: cannot read the placement of {name}")
            status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
        elif word == "UNPLACED" and words[index - 1] == "+":
            status = word
    layout.components[name] = {"master": words[2], "status": status, "x": x, "y": y, "orient": orient, "raw": words[1]}


def read_net(layout, name, words, number):
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        inst, pin = words[index + 1], words[index + 2]
        if inst == "*" or close < index + 3:
            raise Unreadable(f"line {number}: cannot read a connection of net {name}")
        inst = PORT if inst == "PIN" else plain(inst)
        pin = plain(pin)
        connections.append((inst, pin))
        if inst != PORT:
            if pin in layout.net_of[inst]:
                raise Unreadable(f"line {number}: {inst}/{pin} is on nets {layout.net_of[inst][pin]} and {name}")
            layout.net_of[inst][pin] = name
        index = close + 1
    if index < len(words) and words[index] not in ("+", ";"):
        raise Unreadable(f"line {number}: cannot read net {name} at '{words[index]}'")
    layout.nets[name] = connections


# Connectivity

class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.port_net = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == PORT:
                    self.port_net[pin] = net
        self.root_memo = {}

    def master(self, inst):
        return self.layout.components[inst]["master"]

    def direction(self, inst, pin):
        if inst == PORT:
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout.ports.get(pin), "INOUT")
        return self.macros[self.master(inst)]["pins"][pin]["direction"]

    def net(self, inst, pin):
        return self.layout.net_of.get(inst, {}).get(pin)

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.layout.nets.get(net, []) if self.direction(inst, pin) == "OUTPUT"]

    def clock_root(self, net):
        """(port, clock gates, inversions, None) for a clock net, or (None, ..., reason)."""
        path = []
        gates = inversions = 0
        while True:
            if net is None:
                result = (None, 0, 0, "open clock pin")
                break
            if net in self.root_memo:
                result = self.root_memo[net]
                break
            if any(net == step for step, _, _ in path):
                result = (None, 0, 0, f"clock loop at net {net}")
                break
            path.append((net, gates, inversions))
            drivers = self.drivers(net)
            if len(drivers) != 1:
                result = (None, 0, 0, f"net {net} has {len(drivers)} drivers")
                break
            inst, pin = drivers[0]
            if inst == PORT:
                result = (pin, 0, 0, None)
                break
            master = self.master(inst)
            if CLOCK_GATE.match(master):
                gates += 1
                net = self.net(inst, "CLK")
            elif CLOCK_PASSING.match(master):
                inversions += 1 if INVERTING.match(master) else 0
                net = self.net(inst, "A")
            else:
                result = (None, 0, 0, f"net {net} is driven by {inst} ({master})")
                break

        # Counts from each net of the path on to the root
        port, end_gates, end_inversions, reason = result
        for step, step_gates, step_inversions in path:
            self.root_memo[step] = (port, end_gates + gates - step_gates, end_inversions + inversions - step_inversions,
                                    reason)
        return self.root_memo[path[0][0]] if path else result

    def element_root(self, inst):
        pin = BLOCK_CLOCK_PIN if self.macros[self.master(inst)]["class"].startswith("BLOCK") else "CLK"
        return self.clock_root(self.net(inst, pin))

    def enable_nets(self, port):
        """Nets of the scan enable tree, each with its count of inversions."""
        start = self.port_net.get(port)
        if start is None:
            return {}
        parity = {start: 0}
        frontier = [start]
        while frontier:
            net = frontier.pop()
            for inst, pin in self.layout.nets[net]:
                if inst == PORT or pin != "A" or not PASSING.match(self.master(inst)):
                    continue
                out = self.net(inst, "Y")
                if out and out not in parity:
                    parity[out] = parity[net] + (1 if INVERTING.match(self.master(inst)) else 0)
                    frontier.append(out)
        return parity


def scan_stops(netlist, net):
    """Chain elements that a net reaches directly or through buffers, inverters and hold cells."""
    stops = []
    seen = {net}
    frontier = [net]
    while frontier:
        here = frontier.pop()
        for inst, pin in netlist.layout.nets[here]:
            if inst == PORT:
                if SCAN_OUT.match(pin) and netlist.layout.ports.get(pin) == "OUTPUT":
                    stops.append(("end", pin, None))
                continue
            master = netlist.master(inst)
            block = netlist.macros[master]["class"].startswith("BLOCK")
            if SCAN_FLOP.match(master) and pin == "SI":
                out = netlist.net(inst, "QN") or netlist.net(inst, "Q")
                stops.append(("flop", inst, out))
            elif block and SCAN_IN.match(pin):
                stops.append(("block", inst, netlist.net(inst, pin.replace("scan_in", "scan_out"))))
            elif PASSING.match(master) and pin == "A":
                out = netlist.net(inst, "Y")
                if out and out not in seen:
                    seen.add(out)
                    frontier.append(out)
    return stops


def trace_chains(netlist):
    chains = []
    inputs = sorted((int(match.group(2) or 0), port) for port in netlist.layout.ports
                    if (match := SCAN_IN.match(port)) and netlist.layout.ports[port] == "INPUT")
    for index, port in inputs:
        chain = {"index": index, "port": port, "elements": [], "flops": 0, "blocks": 0, "end": None, "problem": None}
        net = netlist.port_net.get(port)
        visited = set()
        while True:
            if net is None:
                chain["problem"] = "reaches an open pin"
                break
            stops = scan_stops(netlist, net)
            if len(stops) != 1:
                listed = ", ".join(stop[1] for stop in stops[:4])
                chain["problem"] = (f"net {net} reaches no scan input or scan output" if not stops else
                                    f"net {net} forks to {len(stops)} scan inputs ({listed})")
                break
            kind, name, net = stops[0]
            if kind == "end":
                chain["end"] = name
                break
            if name in visited:
                chain["problem"] = f"loops at {name}"
                break
            visited.add(name)
            chain["elements"].append(name)
            chain["flops" if kind == "flop" else "blocks"] += 1
        chains.append(chain)
    return chains


# Geometry, in database units

def size_of(layout, size):
    return tcl_round(size[0] * layout.units), tcl_round(size[1] * layout.units)


def box_of(layout, macros, name):
    component = layout.components[name]
    width, height = size_of(layout, macros[component["master"]]["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + width, y + height)


def core_of(layout, sites):
    """The rows' extent and the height of a row."""
    boxes = []
    for row in layout.rows:
        if row["site"] not in sites:
            raise Unreadable(f"site {row['site']} of the rows is not in the LEF files")
        width, height = size_of(layout, sites[row["site"]])
        x1 = row["x"] + (row["columns"] - 1) * row["step"][0] + width
        y1 = row["y"] + (row["lines"] - 1) * row["step"][1] + height
        boxes.append((row["x"], row["y"], x1, y1))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    heights = {size_of(layout, sites[row["site"]])[1] for row in layout.rows}
    if len(heights) != 1:
        raise Unreadable(f"rows of {len(heights)} heights")
    return core, heights.pop()


def um(layout, value):
    return f"{value / layout.units:.3f}"


def tcl_round(value):
    return math.floor(value + 0.5)


def tile_grid(core):
    x0, y0, x1, y1 = core
    pitch_x = (x1 - x0) / TILE_GRID
    pitch_y = (y1 - y0) / TILE_GRID
    points = []
    for j in range(TILE_GRID):
        for i in range(TILE_GRID):
            points.append((tcl_round(x0 + (i + 0.5) * pitch_x), tcl_round(y0 + (j + 0.5) * pitch_y), "clk"))
    return points


def cluster_grid(layout, macros, core):
    columns = {}
    tiles = 0
    strip_low = strip_high = None
    tiles_x0 = tiles_x1 = None
    for name in layout.components:
        match = re.fullmatch(r"u_tile_r([01])_c(\d+)", name)
        if not match:
            continue
        if layout.components[name]["status"] not in ("PLACED", "FIXED"):
            raise Unreadable(f"tile {name} is not placed")
        tiles += 1
        x0, y0, x1, y1 = box_of(layout, macros, name)
        column = int(match.group(2))
        if column in columns and columns[column] != (x0, x1):
            raise Unreadable(f"the tiles of column {column} do not line up")
        columns[column] = (x0, x1)
        if match.group(1) == "0":
            strip_low = y1 if strip_low is None else max(strip_low, y1)
        else:
            strip_high = y0 if strip_high is None else min(strip_high, y0)
        tiles_x0 = x0 if tiles_x0 is None else min(tiles_x0, x0)
        tiles_x1 = x1 if tiles_x1 is None else max(tiles_x1, x1)
    if tiles != 2 * TILE_COLUMNS or len(columns) != TILE_COLUMNS or strip_low is None or strip_high is None:
        raise Unreadable(f"the cluster's twelve tiles are not all there ({tiles} tiles in {len(columns)} columns)")

    # Integer division, as in the spare script's Tcl
    core_x0, core_y0, core_x1, core_y1 = core
    strip_y = (strip_low + strip_high) // 2
    points = []
    for column in sorted(columns):
        x0, x1 = columns[column]
        points.append((x0 + (x1 - x0) // 4, strip_y, "clk"))
        points.append((x0 + 3 * (x1 - x0) // 4, strip_y, "clk"))
    for x0, x1 in ((core_x0, tiles_x0), (tiles_x1, core_x1)):
        for part in (1, 3, 5):
            points.append(((x0 + x1) // 2, core_y0 + part * (core_y1 - core_y0) // 6, "clk"))
    x0, x1 = columns[1]
    points.append(((x0 + x1) // 2, strip_y, "ring_clk"))
    return points


# Checks

def group_name(number):
    return f"g{number:02d}"


def expected_cells():
    cells = {}
    for cell, count, master, tie in MIX:
        for k in range(1, count + 1):
            cells[f"{cell}_{k}"] = (master + SUFFIX, cell, tie)
    return cells


def readable(layout, macros):
    """Stops on anything the checks below could not judge."""
    unknown = sorted({component["master"] for component in layout.components.values()} - set(macros))
    if unknown:
        raise Unreadable(f"masters not in the LEF files: {', '.join(unknown[:8])}")
    for component in layout.components.values():
        if macros[component["master"]]["size"] is None:
            raise Unreadable(f"master {component['master']} has no size in the LEF files")
    for name, pins in layout.net_of.items():
        if name not in layout.components:
            raise Unreadable(f"a net reaches {name}, which is not a component")
        known = macros[layout.components[name]["master"]]["pins"]
        strange = [pin for pin in pins if pin not in known]
        if strange:
            raise Unreadable(f"{name} ({layout.components[name]['master']}) has no pin {strange[0]} in its LEF")


def find_groups(layout, count, level, failures):
    wanted = expected_cells()
    groups = defaultdict(dict)
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        key = f"{match.group(2)}_{match.group(3)}" if match else None
        if not match or key not in wanted:
            failures.append(f"{name}: not a cell of a spare group")
            continue
        groups[int(match.group(1))][key] = name
    cells = sum(len(members) for members in groups.values())
    print(f"{len(groups)} groups ({count} wanted), {cells} spare cells ({count * GROUP_CELLS} wanted)")
    for number in sorted(set(groups) - set(range(count))):
        failures.append(f"{group_name(number)}: no such group in the {level} layout ({count} groups)")
    for number in range(count):
        if number not in groups:
            failures.append(f"{group_name(number)}: missing (no cells)")
    return {number: members for number, members in groups.items() if number < count}


def check_group(number, cells, point, context, failures):
    """The group's centre in database units, or None when none of its cells is placed."""
    layout, macros, netlist = context["layout"], context["macros"], context["netlist"]
    used = context["used"] or {}
    group = group_name(number)
    wanted = expected_cells()
    nominal_x, nominal_y, clock = point
    missing = sorted(set(wanted) - set(cells))
    if missing:
        failures.append(f"{group}: {len(missing)} cells missing ({', '.join(missing[:6])})")

    # Masters and placement
    for key, name in sorted(cells.items()):
        component = layout.components[name]
        if component["master"] != wanted[key][0]:
            failures.append(f"{name}: is {component['master']}, wants {wanted[key][0]}")
        if component["status"] != "FIXED":
            failures.append(f"{name}: {component['status'] or 'no placement'}, not FIXED")
    placed = [name for name in cells.values() if layout.components[name]["status"] in ("PLACED", "FIXED")]
    centre = None
    summary = f"{group} {clock:<8}"
    if placed:
        boxes = [box_of(layout, macros, name) for name in placed]
        centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

        # Two rows that meet at the row boundary nearest the grid point
        core, row_height = context["core"], context["row_height"]
        boundary = core[1] + tcl_round((nominal_y - core[1]) / row_height) * row_height
        bottoms = sorted({b[1] for b in boxes})
        if bottoms != [boundary - row_height, boundary]:
            rows = ", ".join(um(layout, y) for y in bottoms)
            failures.append(f"{group}: cells in rows at y {rows} um, wants the two rows that meet at "
                            f"y {um(layout, boundary)} um")
        offset = (abs(centre[0] - nominal_x) + abs(centre[1] - nominal_y)) / layout.units
        if offset > CENTRE_TOLERANCE:
            failures.append(f"{group}: centre ({um(layout, centre[0])}, {um(layout, centre[1])}) um is {offset:.3f} um "
                            f"from its grid point ({um(layout, nominal_x)}, {um(layout, nominal_y)}), "
                            f"more than {CENTRE_TOLERANCE} um")
        summary += f" centre ({um(layout, centre[0])}, {um(layout, centre[1])}) um, {offset:.3f} um off its grid point"

    # Tie nets
    ties = {"lo": netlist.net(cells.get("tielo_1"), "L"), "hi": netlist.net(cells.get("tiehi_1"), "H")}
    for tie, net in ties.items():
        if net is None:
            failures.append(f"{group}: no tie-{'low' if tie == 'lo' else 'high'} net")
            continue
        strangers = [(inst, pin) for inst, pin in layout.nets[net] if inst not in cells.values()]
        if cells.get(f"tie{tie}_1") in used:
            strangers = [(inst, pin) for inst, pin in strangers if netlist.direction(inst, pin) != "INPUT"]
        if strangers:
            failures.append(f"{group}: tie net {net} also reaches "
                            f"{', '.join(f'{inst}/{pin}' for inst, pin in strangers[:4])}")
    if ties["lo"] is not None and ties["lo"] == ties["hi"]:
        failures.append(f"{group}: the low and high ties share net {ties['lo']}")

    # Logic cells
    for key, name in sorted(cells.items()):
        master, cell, tie = wanted[key]
        if cell in ("sdfh", "tielo", "tiehi") or layout.components[name]["master"] != master:
            continue
        if name in used:
            check_used_logic(name, master, used[name], ties, context, failures)
            continue
        for pin, info in macros[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = netlist.net(name, pin)
            if info["direction"] == "INPUT" and (net is None or net != ties[tie]):
                failures.append(f"{name}/{pin}: on {net or 'no net'}, wants the group's {tie} tie net")
            elif info["direction"] == "OUTPUT" and net is not None:
                failures.append(f"{name}/{pin}: output on net {net}, wants it open")

    # Flop
    flop = cells.get("sdfh_1")
    if flop is not None and layout.components[flop]["master"] == wanted["sdfh_1"][0]:
        net = netlist.net(flop, "D")
        if flop in used:
            if net is None:
                failures.append(f"{flop}/D: open, but listed as used")
            elif net in context["tie_nets"]:
                failures.append(f"{flop}/D: on tie net {net}, but listed as used")
        elif net is None or net != ties["lo"]:
            failures.append(f"{flop}/D: on {net or 'no net'}, wants the group's low tie net")
        net = netlist.net(flop, "SE")
        enable = context["enable"]
        if net not in enable or enable[net] % 2:
            failures.append(f"{flop}/SE: on {net or 'no net'}, "
                            + ("inverted from scan_en" if net in enable else "not on the scan enable"))
        root, gates, inversions, reason = netlist.clock_root(netlist.net(flop, "CLK"))
        if reason:
            failures.append(f"{flop}/CLK: {reason}")
        elif root != clock or gates or inversions % 2:
            through = [f"{gates} clock gate{'s' if gates > 1 else ''}"] if gates else []
            through += [f"{inversions} inverters"] if inversions % 2 else []
            failures.append(f"{flop}/CLK: from {root}" + (f" through {' and '.join(through)}" if through else "")
                            + f", wants {clock} free-running")
        if flop in context["chain_of"]:
            chain, position = context["chain_of"][flop]
            summary += f", flop {position} of chain {chain['index']}"
        else:
            failures.append(f"{flop}: in no scan chain")
            summary += ", flop in no chain"
    taken = sum(1 for name in cells.values() if name in used)
    if taken:
        summary += f", {taken} used"
    print(summary)
    return centre


def check_used_logic(name, master, marks, ties, context, failures):
    """Inputs on live nets or on the ties that the list marks, and the output driving a load."""
    layout, netlist = context["layout"], context["netlist"]
    for pin, info in context["macros"][master]["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = netlist.net(name, pin)
        if info["direction"] == "INPUT":
            tie = marks.get(pin)
            if tie:
                if net is None or net != ties[tie]:
                    failures.append(f"{name}/{pin}: marked {tie}, but on {net or 'no net'}, "
                                    f"not the group's {tie} tie net")
            elif net is None:
                failures.append(f"{name}/{pin}: open, but listed as used")
            elif net in context["tie_nets"]:
                failures.append(f"{name}/{pin}: on tie net {net}, but listed as used")
        elif info["direction"] == "OUTPUT":
            if net is None:
                failures.append(f"{name}/{pin}: output open, but listed as used")
                continue
            drivers = netlist.drivers(net)
            if len(drivers) > 1:
                failures.append(f"{name}/{pin}: net {net} has {len(drivers)} drivers")
            if not [connection for connection in layout.nets[net] if connection not in drivers]:
                failures.append(f"{name}/{pin}: output net {net} has no load, but listed as used")


def check_used_names(layout, macros, used, failures):
    wanted = expected_cells()
    for name, marks in sorted(used.items()):
        match = SPARE_NAME.match(name)
        key = f"{match.group(2)}_{match.group(3)}" if match else None
        if key not in wanted:
            failures.append(f"{name}: listed as used, but not a spare cell")
            continue
        if name not in layout.components:
            failures.append(f"{name}: listed as used, but not in the DEF")
            continue
        master, cell, _ = wanted[key]
        if marks and cell in ("sdfh", "tielo", "tiehi"):
            failures.append(f"{name}: pins can be marked tied on logic cells only")
            continue
        pins = macros[layout.components[name]["master"]]["pins"]
        for pin in marks:
            if pin not in pins or pins[pin]["direction"] != "INPUT":
                failures.append(f"{name}: marked pin {pin} is not an input of {master}")


def check_chains(netlist, chains, failures):
    """Every chain that holds a spare flop must hold elements of its clock alone."""
    for chain in chains:
        text = f"chain {chain['index']}: {chain['flops']} flops"
        if chain["blocks"]:
            text += f" and {chain['blocks']} block chains"
        text += f" from {chain['port']}" + (f" to {chain['end']}" if chain["end"] else f", broken: {chain['problem']}")
        spares = [name for name in chain["elements"] if SPARE_NAME.match(name)]
        roots = defaultdict(list)
        root_of = {}
        if spares:
            for name in chain["elements"]:
                root, _, _, reason = netlist.element_root(name)
                root_of[name] = root or f"unknown ({reason})"
                roots[root_of[name]].append(name)
            text += ", clocks " + ", ".join(f"{root} ({len(names)})" for root, names in sorted(roots.items()))
            text += f", {len(spares)} spare flops"
        print(text)
        if not chain["end"]:
            failures.append(f"chain {chain['index']} from {chain['port']} is broken: {chain['problem']}")
        for spare in spares:
            others = [name for root, names in roots.items() if root != root_of[spare] for name in names]
            if others:
                failures.append(f"{spare}: in chain {chain['index']} with {len(others)} elements of other clocks "
                                f"({', '.join(others[:3])})")


def check_distance(layout, macros, centres, reach, failures):
    targets = [(number, centre) for number, (centre, clock) in centres.items() if clock == "clk"]
    physical = 0
    unplaced = []
    cells = []
    for name, component in layout.components.items():
        master = component["master"]
        if not macros[master]["class"].startswith("CORE"):
            continue
        if PHYSICAL.match(master):
            physical += 1
        elif component["status"] not in ("PLACED", "FIXED"):
            unplaced.append(name)
        else:
            cells.append(name)
    print(f"{len(cells)} standard cells measured, {physical} fill, tap and decap cells left out")
    if unplaced:
        failures.append(f"{len(unplaced)} standard cells not placed ({', '.join(unplaced[:4])})")
    if not targets or not cells:
        failures.append("no clk group or no cell to measure the distance rule with")
        return
    worst = None
    far = []
    for name in cells:
        x0, y0, x1, y1 = box_of(layout, macros, name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, number = min(((abs(x - cx) + abs(y - cy)) / layout.units, number) for number, (cx, cy) in targets)
        if worst is None or distance > worst[0]:
            worst = (distance, name, number, x, y)
        if distance > reach:
            far.append((distance, name))
    distance, name, number, x, y = worst
    print(f"worst cell {name} ({layout.components[name]['master']}) at ({um(layout, x)}, {um(layout, y)}) um is "
          f"{distance:.3f} um from {group_name(number)}, limit {reach} um")
    if far:
        far.sort(reverse=True)
        failures.append(f"{len(far)} cells farther than {reach} um from every clk group, worst {far[0][1]} at "
                        f"{far[0][0]:.3f} um")


def check(level, layout, macros, sites, failures, used=None):
    """Group centres in um with their clocks, for the table."""
    readable(layout, macros)
    core, row_height = core_of(layout, sites)
    print(f"core ({um(layout, core[0])}, {um(layout, core[1])}) to ({um(layout, core[2])}, {um(layout, core[3])}) um "
          f"from {len(layout.rows)} rows")
    points = tile_grid(core) if level == "tile" else cluster_grid(layout, macros, core)
    groups = find_groups(layout, len(points), level, failures)

    netlist = Netlist(layout, macros)
    enable = netlist.enable_nets("scan_en")
    if not enable:
        failures.append("no scan_en port net")
    chains = trace_chains(netlist)
    if not chains:
        failures.append("no scan input ports")
    chain_of = {name: (chain, position) for chain in chains for position, name in enumerate(chain["elements"], 1)}
    context = {"layout": layout, "macros": macros, "netlist": netlist, "core": core, "row_height": row_height,
               "enable": enable, "chain_of": chain_of, "used": used, "tie_nets": set()}
    if used is not None:
        check_used_names(layout, macros, used, failures)
        for cells in groups.values():
            context["tie_nets"].update((netlist.net(cells.get("tielo_1"), "L"), netlist.net(cells.get("tiehi_1"), "H")))
        context["tie_nets"].discard(None)

    centres = {}
    for number, cells in sorted(groups.items()):
        centre = check_group(number, cells, points[number], context, failures)
        if centre:
            centres[number] = (centre, points[number][2])
    check_chains(netlist, chains, failures)
    check_distance(layout, macros, centres, TILE_REACH if level == "tile" else CLUSTER_REACH, failures)
    if used is not None:
        present = [name for cells in groups.values() for name in cells.values()]
        taken = Counter(SPARE_NAME.match(name).group(2) for name in present if name in used)
        kinds = ", ".join(f"{cell} {taken[cell]}" for cell, *_ in MIX if taken[cell])
        count = sum(taken.values())
        print(f"spare cells used: {count}" + (f" ({kinds})" if kinds else "") + f", free: {len(present) - count}")
    return {number: ((x / layout.units, y / layout.units), clock) for number, ((x, y), clock) in centres.items()}


def generator_command():
    """This command as run, with the flow's install path written as $FLOW_HOME."""
    home = os.environ.get("FLOW_HOME", "").rstrip("/")
    words = ["python3"] + sys.argv
    if home:
        words = ["$FLOW_HOME" + word[len(home):] if word == home or word.startswith(home + "/") else word
                 for word in words]
    return " ".join(words)


def write_table(path, centres, command):
    lines = [f".. Generated by ``{command}``, do not edit.", "",
             "=====  ========  ==========  ==========",
             "Group  Clock     x (um)      y (um)",
             "=====  ========  ==========  =========="]
    for number, ((x, y), clock) in sorted(centres.items()):
        lines.append(f"{group_name(number):<5}  {clock:<8}  {x:<10.3f}  {y:<10.3f}".rstrip())
    lines.append("=====  ========  ==========  ==========")
    text = "\n".join(lines) + "\n"
    if path == "-":
        sys.stdout.write(text)
    else:
        Path(path).write_text(text)
        print(f"group table in {path}")


# Broken copies for the self-test

def connections_text(layout, connections):
    return " ".join(f"( PIN {pin} )" if inst == PORT else f"( {layout.components[inst]['raw']} {pin} )"
                    for inst, pin in connections)


def mutate(source, target, group, kind):
    layout = read_def(source)
    prefix = f"spare_{group_name(group)}_"
    flop = prefix + "sdfh_1"
    if flop not in layout.components:
        raise Unreadable(f"{source} has no {flop}")
    si_net, qn_net = layout.net_of[flop].get("SI"), layout.net_of[flop].get("QN")
    low_net = layout.net_of.get(prefix + "tielo_1", {}).get("L")
    if not si_net or not qn_net or not low_net:
        raise Unreadable(f"{flop} is not stitched or its group has no low tie")

    # The flop's successors move onto its scan input net, so that the chain runs on around it.
    nets = {si_net: [c for c in layout.nets[si_net] if c != (flop, "SI")]
            + [c for c in layout.nets[qn_net] if c != (flop, "QN")], qn_net: None}
    dropped = set()
    if kind == "unchain":
        nets[low_net] = layout.nets[low_net] + [(flop, "SI")]
    else:
        dropped = {name for name in layout.components if name.startswith(prefix)}
        for name, connections in layout.nets.items():
            if name in nets:
                continue
            kept = [c for c in connections if c[0] not in dropped]
            if len(kept) != len(connections):
                nets[name] = kept if kept else None
        nets[si_net] = [c for c in nets[si_net] if c[0] not in dropped]
    pin_pattern = re.compile(r"\( " + re.escape(prefix) + r"[a-z0-9]+_\d+ \S+ \) ?")
    write_copy(source, target, layout, nets, dropped, pin_pattern)
    print(f"wrote {target}: {kind} {group_name(group)}")


def write_copy(source, target, layout, nets, dropped=frozenset(), pin_pattern=None):
    """The DEF with new connections for the given nets (None drops a net, a name not in the DEF adds one)."""
    removed_nets = sum(1 for value in nets.values() if value is None)
    added = [name for name in nets if name not in layout.nets]
    section = None
    out = []
    statement = []
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if not statement and words[:1] == ["END"] and words[1:2] == [section]:
                if section == "NETS":
                    out.extend(f"    - {name} {connections_text(layout, nets[name])} + USE SIGNAL ;\n"
                               for name in added)
                section = None
            elif not statement and section is None and words[:1] and words[0] in READ_SECTIONS | SKIPPED_SECTIONS:
                section = words[0]
                if section == "COMPONENTS":
                    line = f"COMPONENTS {int(words[1]) - len(dropped)} ;\n"
                elif section == "NETS":
                    line = f"NETS {int(words[1]) - removed_nets + len(added)} ;\n"
            elif section == "COMPONENTS" and words[:1] == ["-"] and plain(words[1]) in dropped:
                continue
            elif section == "SPECIALNETS" and dropped:
                line = pin_pattern.sub("", line)
            elif section == "NETS" and (statement or words[:1] == ["-"]):
                statement.append(line)
                if words[-1:] != [";"]:
                    continue
                lines, statement = statement, []
                all_words = " ".join(lines).split()
                name = plain(all_words[1])
                if name not in nets:
                    out.extend(lines)
                    continue
                if nets[name] is None:
                    continue
                rest = next(i for i, word in enumerate(all_words) if i >= 2 and word in ("+", ";"))
                line = f"    - {all_words[1]} {connections_text(layout, nets[name])} {' '.join(all_words[rest:])}\n"
            out.append(line)
    Path(target).write_text("".join(out))


def mutate_use(source, target, group, lef_files, list_path):
    """A good copy with two spare cells of a group in use, and its list."""
    layout = read_def(source)
    macros, _ = read_lefs(lef_files)
    readable(layout, macros)
    netlist = Netlist(layout, macros)
    prefix = f"spare_{group_name(group)}_"
    nand2, nand3 = prefix + "nand2_1", prefix + "nand3_1"
    high = layout.net_of.get(prefix + "tiehi_1", {}).get("H")
    if not high or any(layout.net_of.get(name, {}).get(pin) != high for name in (nand2, nand3) for pin in "AB"):
        raise Unreadable(f"{source} has no free {nand2} and {nand3} on a high tie")

    # Live nets nearest the group, each with one driver and data loads outside the spare groups
    x, y, _, _ = box_of(layout, macros, nand2)
    live = []
    for net, connections in layout.nets.items():
        drivers = netlist.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == PORT or drivers[0][0].startswith("spare_"):
            continue
        driver = drivers[0][0]
        loads = [c for c in connections if c not in drivers]
        if re.match(r"^(TIE|ICG)", netlist.master(driver)) or len(loads) < 2 or any(
                inst == PORT or inst.startswith("spare_") or pin in ("CLK", "SE", "SI") for inst, pin in loads):
            continue
        component = layout.components[driver]
        live.append((abs(component["x"] - x) + abs(component["y"] - y), net, driver, loads))
    live.sort()
    if len(live) < 4:
        raise Unreadable(f"{source} has fewer than four live nets to use")
    (_, first, *_), (_, second, *_), (_, third, *_) = live[:3]
    drivers = {entry[2] for entry in live[:3]}
    _, source_net, _, loads = next(entry for entry in live[3:] if entry[3][0][0] not in drivers)
    load = loads[0]

    # nand2 of two live nets into nand3 A, nand3 C left high on purpose, nand3 out to the load
    out2, out3 = prefix + "used_1", prefix + "used_2"
    if out2 in layout.nets or out3 in layout.nets:
        raise Unreadable(f"{source} already has the net {out2} or {out3}")
    taken = {(nand2, "A"), (nand2, "B"), (nand3, "A"), (nand3, "B")}
    nets = {high: [c for c in layout.nets[high] if c not in taken],
            first: layout.nets[first] + [(nand2, "A")],
            second: layout.nets[second] + [(nand2, "B")],
            third: layout.nets[third] + [(nand3, "B")],
            source_net: [c for c in layout.nets[source_net] if c != load],
            out2: [(nand2, "Y"), (nand3, "A")],
            out3: [(nand3, "Y"), load]}
    write_copy(source, target, layout, nets)
    Path(list_path).write_text(f"# Spare cells in use in {target}\n{nand2}\n{nand3} C=hi\n")
    print(f"wrote {target} and {list_path}: {nand2} on {first} and {second}, {nand3} on {out2}, {third} and "
          f"the high tie, driving {load[0]}/{load[1]} (was on {source_net})")


def mutate_list(list_path, def_file, target, kind):
    """A broken copy of a good list of used cells."""
    used = read_used(list_path)
    lines = Path(list_path).read_text().splitlines()
    layout = read_def(def_file)
    spares = sorted(name for name in layout.components if SPARE_NAME.match(name))
    logic = [name for name in spares if SPARE_NAME.match(name).group(2) not in ("sdfh", "tielo", "tiehi")]
    if kind == "add-free":
        name = next(name for name in logic if name not in used)
        lines.append(name)
        text = f"free {name} listed"
    elif kind == "drop-used":
        name = next((name for name in used if name in logic), None) or next(name for name in used if name in spares)
        lines = [line for line in lines if line.split("#", 1)[0].split()[:1] != [name]]
        text = f"{name} left out"
    else:
        stranger = next(name for name in sorted(layout.components) if not name.startswith("spare_"))
        missing = f"spare_{group_name(1 + max(int(SPARE_NAME.match(name).group(1)) for name in spares))}_nand2_1"
        lines += [stranger, missing]
        text = f"{stranger} and {missing} listed"
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"wrote {target}: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels = parser.add_subparsers(dest="level", required=True)
    for level in ("tile", "cluster"):
        sub = levels.add_parser(level, help=f"check a {level} DEF")
        sub.add_argument("def_file")
        sub.add_argument("--lef", action="append", default=[], help="technology, cell and block LEF files")
        sub.add_argument("--table", help="write an RST table of the group centres to this file (- for stdout)")
        sub.add_argument("--mix", choices=sorted(MIXES), default="1.3", help="the groups' mix of cells")
        sub.add_argument("--used", metavar="FILE",
                         help="spare cells that a change took into use, one name a line, '#' starts a comment; "
                              "an input of a used logic cell that stays on its group's tie net is named after "
                              "the cell as PIN=lo or PIN=hi (spare_g07_nand2_1 A2=lo)")
    sub = levels.add_parser("mutate", help="write a broken or changed copy of a good DEF for the self-tests")
    sub.add_argument("def_file")
    sub.add_argument("out")
    sub.add_argument("--group", type=int, required=True)
    sub.add_argument("--kind", choices=["remove", "unchain", "use"], required=True)
    sub.add_argument("--lef", action="append", default=[], help="technology and cell LEF files, for --kind use")
    sub.add_argument("--list", help="list of the used cells to write, for --kind use")
    sub = levels.add_parser("mutate-list", help="write a broken copy of a good list of used cells for the self-test")
    sub.add_argument("list_file")
    sub.add_argument("def_file")
    sub.add_argument("out")
    sub.add_argument("--kind", choices=["add-free", "drop-used", "add-unknown"], required=True)
    args = parser.parse_args()

    if args.level in ("mutate", "mutate-list"):
        try:
            if args.level == "mutate-list":
                mutate_list(args.list_file, args.def_file, args.out, args.kind)
            elif args.kind == "use":
                if not args.lef or not args.list:
                    raise Unreadable("--kind use needs --lef and --list")
                mutate_use(args.def_file, args.out, args.group, args.lef, args.list)
            else:
                mutate(args.def_file, args.out, args.group, args.kind)
        except (Unreadable, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
            print(f"FAIL {error}")
            return 1
        return 0

    global MIX, GROUP_CELLS
    MIX = MIXES[args.mix]
    GROUP_CELLS = sum(count for _, count, _, _ in MIX)
    failures = []
    try:
        if not args.lef:
            raise Unreadable("no LEF files given")
        macros, sites = read_lefs(args.lef)
        layout = read_def(args.def_file)
        used = read_used(args.used) if args.used is not None else None
        print(f"{args.level} {args.def_file}: {len(layout.components)} components, {len(layout.nets)} nets")
        centres = check(args.level, layout, macros, sites, failures, used)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot check {args.def_file}: {error}")
        print("SPARE CHECK FAIL")
        return 1
    if args.table:
        write_table(args.table, centres, generator_command())
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"SPARE CHECK {'FAIL' if failures else 'PASS'} ({len(failures)} failing)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
