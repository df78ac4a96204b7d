#!/usr/bin/env python3
"""Power of one sign-off run by class, unit and register group, with clock-gate duty.

Reads a sign-off folder's power report, the workload's pin activity and the
final netlist, and writes a reStructuredText table. Any missing file or line
that does not parse stops the script with an error.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


class ReportError(Exception):
    pass


# Sign-off's report
def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    figures = json.loads(path.read_text()).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "leakage_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise ReportError(f"{path}: figure {key} missing")
    return figures


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        raise ReportError(f"{path}: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ReportError(f"{path}:{number}: {len(fields)} fields")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise ReportError(f"{path}:{number}: not a number") from None
        instances[fields[0]] = (fields[1], values[0], values[1], values[2], values[3])
    if not instances:
        raise ReportError(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    activity = {}
    lines = path.read_text().splitlines()
    index = 0
    for index, line in enumerate(lines):
        match = ACTIVITY_LINE.match(line)
        if not match:
            break
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise ReportError(f"{path}:{index + 1}: not a number") from None
    else:
        index = len(lines)
    tail = lines[index:]
    if not tail or not tail[0].startswith("foreach {objects setter}") or any(
            ACTIVITY_LINE.match(line) for line in tail):
        raise ReportError(f"{path}:{index + 1}: unparsed line")
    if not activity:
        raise ReportError(f"{path}: no activity")
    return activity


# Final netlist: instances and their pin connections
def read_netlist(run):
    path = run / "layout" / "final.v"
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    text = path.read_text()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule\b", text, re.S)
    if not body:
        raise ReportError(f"{path}: no module")
    ports = {}
    cells = {}
    aliases = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            bus = re.match(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 2 else None
            if bus:
                low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                for bit in range(low, high + 1):
                    ports[f"{words[-1]}[{bit}]"] = words[0]
            else:
                ports[words[-1]] = words[0]
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise ReportError(f"{path}: unparsed: {statement[:80]}")
            aliases.append((match.group(1), match.group(2)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ReportError(f"{path}: unparsed: {statement[:80]}")
        name = match.group(2).lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            if net.startswith("{"):
                for bit, part in enumerate(reversed(net[1:-1].split(","))):
                    if part.strip():
                        pins[f"{pin}[{bit}]"] = part.strip().lstrip("\\")
            elif net.strip():
                pins[pin] = net.strip().lstrip("\\")
        cells[name] = (match.group(1), pins)
    if not cells:
        raise ReportError(f"{path}: no cells")
    return ports, cells, aliases


# Classes and units
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def cell_class(name, cell):
    if "_ASAP7_" not in cell:
        return "blocks"
    if FILL.match(cell):
        return "fill and taps"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    if name.startswith(("clkbuf_", "clkinv_", "clkload")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "load_slew", "max_length", "wire", "split", "remap", "gate_clone")):
        return "repair buffers"
    if name.startswith(("input", "output", "scan_out_buffer")) and BUFFER.match(cell):
        return "port buffers"
    return "logic"


CLASSES = ["blocks", "clock tree", "clock gates", "flops", "logic", "repair buffers", "hold buffers",
           "port buffers", "spare cells", "fill and taps"]


def group_name(name):
    """A register's name with its indexes and the synthesis suffix taken out."""
    name = name.split("$")[0]
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"_\d+(?=\.|$)", "_*", name)


def unit_name(name):
    """The unit that a named instance belongs to."""
    if "." not in name:
        return "top level"
    first = re.sub(r"(\[\d+\]|_\d+|_r\d+_c\d+)$", "", name.split(".")[0])
    if first == "u_switch":
        if re.match(r"u_switch\.(w_data_q)", name):
            return "switch west data registers"
        if re.match(r"u_switch\.(w_valid_q|w_last_q|e_credit_q|reset_done_q)", name):
            return "switch west control registers"
        if ".u_fifo." in name:
            return "switch link FIFOs"
        return "switch east registers and credits"
    return first.removeprefix("u_").removeprefix("g_").replace("_", " ")


def analyse(figures, instances, activity, netlist, clock_port):
    ports, cells, aliases = netlist
    clock = activity.get(clock_port)
    if not clock or clock[0] <= 0:
        raise ReportError(f"no activity on clock port {clock_port}")
    edges = clock[0] / 2
    missing = [name for name in instances if name not in cells and not FILL.match(instances[name][0])]
    if missing:
        raise ReportError(f"{len(missing)} instances of the power report not in the netlist, e.g. {missing[0]}")

    alias = {}
    for left, right in aliases:
        alias[left.lstrip("\\")] = right.lstrip("\\")

    def net_of(net):
        seen = 0
        while net in alias and seen < 100:
            net, seen = alias[net], seen + 1
        return net

    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            net = net_of(net)
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    classes = {name: cell_class(name, instances[name][0]) for name in instances}
    classes.update({name: cell_class(name, cells[name][0]) for name in cells})

    # Root clock and gating of each clock pin
    def clock_root(net, depth=0):
        gates = []
        while depth < 200:
            depth += 1
            driver = drivers.get(net)
            if driver is None:
                return net, gates
            name, _ = driver
            cell, pins = cells[name]
            if cell.startswith("ICG"):
                gates.append(name)
                net = net_of(pins["CLK"])
            elif BUFFER.match(cell) and "A" in pins:
                net = net_of(pins["A"])
            else:
                return f"({name})", gates
        raise ReportError(f"clock path from {net} does not end")

    # Unit of each cell: named cells by their name, the rest by the registers, gates and ports they feed
    unit = {}
    for name, (cell, pins) in cells.items():
        if classes[name] in ("flops", "clock gates") or (classes[name] == "logic" and not name.startswith("_")):
            unit[name] = unit_name(name)

    sink_units = {}

    def units_of_net(net, stack):
        if net in sink_units:
            return sink_units[net]
        result = set()
        if net in ports and ports[net] == "output":
            result.add("output ports")
        for name, pin in loads.get(net, []):
            kind = classes[name]
            if kind in ("flops", "clock gates"):
                result.add(unit[name])
            elif kind == "blocks":
                result.add("block inputs")
            elif kind in ("fill and taps", "spare cells"):
                continue
            elif kind == "clock tree":
                result.add("clock tree")
            else:
                if name in stack:
                    raise ReportError(f"combinational loop through {name}")
                stack.add(name)
                result |= units_of_cell(name, stack)
                stack.discard(name)
        sink_units[net] = frozenset(result)
        return sink_units[net]

    cell_units = {}

    def units_of_cell(name, stack):
        if name in cell_units:
            return cell_units[name]
        result = set()
        for pin, net in cells[name][1].items():
            if pin in OUTPUT_PINS:
                result |= units_of_net(net_of(net), stack)
        cell_units[name] = frozenset(result)
        return cell_units[name]

    sys.setrecursionlimit(100000)
    share = defaultdict(lambda: defaultdict(float))
    by_class = defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = classes[name]
        by_class[kind][0] += 1
        by_class[kind][1] += total
        if kind in ("flops", "clock gates") or name in unit:
            share[unit[name]][kind] += total
        elif kind in ("clock tree", "fill and taps", "spare cells", "blocks"):
            share[kind][kind] += total
        else:
            targets = units_of_cell(name, {name}) or {"unloaded"}
            for target in targets:
                share[target][kind] += total / len(targets)

    # Register groups
    groups = defaultdict(lambda: {"count": 0, "power": 0.0, "seen": 0.0, "d": 0.0, "q": 0.0, "free": 0})
    every_edge = defaultdict(lambda: [0, 0.0])
    for name, (cell, pins) in cells.items():
        if classes[name] != "flops" or name not in instances:
            continue
        group = groups[group_name(name)]
        group["count"] += 1
        group["power"] += instances[name][4]
        clock_net = net_of(pins.get("CLK", ""))
        clock_activity = activity.get(f"{name}.CLK")
        d_activity = activity.get(f"{name}.D")
        q_pin = "QN" if "QN" in pins else "Q"
        q_activity = activity.get(f"{name}.{q_pin}")
        if clock_activity is None or d_activity is None or q_activity is None:
            raise ReportError(f"no activity on a pin of {name}")
        root, gates = clock_root(clock_net)
        root_activity = activity.get(root)
        if root_activity is None or root_activity[0] <= 0:
            raise ReportError(f"{name}: clock root {root} has no activity")
        seen = clock_activity[0] / root_activity[0]
        group["seen"] += seen
        group["d"] += d_activity[0] / root_activity[0] * 2
        group["q"] += q_activity[0] / root_activity[0] * 2
        if not gates:
            group["free"] += 1
        if seen >= 0.99:
            key = group_name(name)
            every_edge[key][0] += 1
            every_edge[key][1] += instances[name][4]

    gate_groups = defaultdict(lambda: {"count": 0, "power": 0.0, "duty": [], "sinks": 0})
    sinks_of_gate = defaultdict(int)
    for name, (cell, pins) in cells.items():
        if classes[name] == "flops":
            for gate in clock_root(net_of(pins.get("CLK", "")))[1][:1]:
                sinks_of_gate[gate] += 1
    for name, (cell, pins) in cells.items():
        if classes[name] != "clock gates":
            continue
        enable = activity.get(f"{name}.ENA")
        if enable is None:
            raise ReportError(f"no activity on {name}.ENA")
        group = gate_groups[group_name(name)]
        group["count"] += 1
        group["power"] += instances.get(name, ("", 0, 0, 0, 0.0))[4]
        group["duty"].append(enable[1])
        group["sinks"] += sinks_of_gate[name]

    return edges, by_class, share, groups, every_edge, gate_groups


# Tables
def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def write(args, figures, analysis):
    edges, by_class, share, groups, every_edge, gate_groups = analysis
    total = figures["power_mw"]
    own = sum(power for _, power in by_class.values()) * 1e3
    lines = [f".. Generated by scripts/power_table.py from sign-off run {args.run.name}; do not edit.", ""]
    title = f"{args.name}: power on the workload"
    lines += [title, "=" * len(title), ""]
    lines += [f"Sign-off's power_mw {total:.3f} mW (clock {figures['clock_power_mw']:.3f}, sequential "
              f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
              f"leakage {figures['leakage_power_mw']:.3f}) over {figures['workload_ns']:.1f} ns at "
              f"{edges / 1e6:.1f} MHz. The instances sum to {own:.3f} mW.", ""]
    if total - own > 0.001:
        lines += [f"The remaining {total - own:.3f} mW are the hardened blocks' own runs.", ""]

    rows = [[kind, by_class[kind][0], f"{by_class[kind][1] * 1e3:.3f}", f"{by_class[kind][1] * 1e3 / total * 100:.1f}"]
            for kind in CLASSES if kind in by_class]
    lines += table("By class", ["class", "cells", "mW", "% of power_mw"], rows)

    kinds = ["flops", "clock gates", "logic", "repair buffers", "hold buffers", "port buffers"]
    rows = []
    for name in sorted(share, key=lambda unit: -sum(share[unit].values())):
        values = share[name]
        rows.append([name] + [f"{values.get(kind, 0.0) * 1e3:.3f}" for kind in kinds]
                    + [f"{sum(values.values()) * 1e3:.3f}"])
    lines += table("By unit (logic and buffers by the registers, gates and ports they feed)",
                   ["unit"] + kinds + ["total"], rows)

    rows = []
    for name in sorted(groups, key=lambda group: -groups[group]["power"]):
        group = groups[name]
        count = group["count"]
        if group["power"] * 1e3 < args.min_group_mw:
            continue
        seen = group["seen"] / count
        rows.append([f"``{name}``", count, f"{group['power'] * 1e3:.3f}", f"{group['power'] / count * 1e6:.2f}",
                     f"{seen * 100:.1f}", f"{group['d'] / count:.3f}", f"{group['q'] / count:.3f}",
                     f"{group['q'] / count / seen:.2f}" if seen > 0 else "-",
                     group["free"]])
    lines += [f"Edges and toggles count cycles of each register's own clock. A load of new random data "
              f"toggles about half of the bits, so Q toggles per load well below 0.5 mean loads of unchanged "
              f"data.", ""]
    lines += table(f"Register groups of {args.min_group_mw} mW or more",
                   ["register group", "flops", "mW", "uW each", "edges seen %", "D toggles/cycle",
                    "Q toggles/cycle", "Q toggles/load", "ungated"], rows)

    rows = [[f"``{name}``", count, f"{power * 1e3:.3f}"]
            for name, (count, power) in sorted(every_edge.items(), key=lambda item: -item[1][1])]
    lines += table("Flops that see every clock edge", ["register group", "flops", "mW"], rows)

    rows = []
    for name in sorted(gate_groups, key=lambda group: -gate_groups[group]["sinks"]):
        group = gate_groups[name]
        duty = group["duty"]
        rows.append([f"``{name}``", group["count"], group["sinks"], f"{sum(duty) / len(duty) * 100:.1f}",
                     f"{min(duty) * 100:.1f}", f"{max(duty) * 100:.1f}", f"{group['power'] * 1e3:.3f}"])
    lines += table("Clock gates", ["gate group", "gates", "flops", "enable duty %", "min %", "max %", "mW"], rows)
    args.out.write_text("\n".join(lines))


def write_comparison(args, before, after):
    """Classes and units of an earlier run beside those of this one."""
    (figures_before, analysis_before), (figures_after, analysis_after) = before, after
    lines = [f".. Generated by scripts/power_table.py from sign-off runs {args.before.name} and {args.run.name}; "
             f"do not edit.", ""]
    title = f"{args.name}: power on the workload, before and after"
    lines += [title, "=" * len(title), ""]
    own_before = sum(power for _, power in analysis_before[1].values()) * 1e3
    own_after = sum(power for _, power in analysis_after[1].values()) * 1e3
    lines += [f"The instances sum to {own_before:.3f} mW before ({args.before.name}, power_mw "
              f"{figures_before['power_mw']:.3f}) and {own_after:.3f} mW after ({args.run.name}, power_mw "
              f"{figures_after['power_mw']:.3f}), {(own_after / own_before - 1) * 100:+.1f}%. A cluster's power_mw "
              f"adds its tiles' own runs when sign-off has them.", ""]

    def change(first, second):
        return f"{(second / first - 1) * 100:+.0f}" if first > 0.0005 else "-"

    classes_before, classes_after = analysis_before[1], analysis_after[1]
    rows = []
    for kind in CLASSES:
        if kind not in classes_before and kind not in classes_after:
            continue
        first = classes_before.get(kind, [0, 0.0])
        second = classes_after.get(kind, [0, 0.0])
        rows.append([kind, first[0], second[0], f"{first[1] * 1e3:.3f}", f"{second[1] * 1e3:.3f}",
                     f"{(second[1] - first[1]) * 1e3:+.3f}", change(first[1] * 1e3, second[1] * 1e3)])
    lines += table("By class", ["class", "cells before", "cells after", "mW before", "mW after", "change mW",
                                "change %"], rows)

    units_before, units_after = analysis_before[2], analysis_after[2]
    rows = []
    for name in sorted(set(units_before) | set(units_after),
                       key=lambda unit: -sum(units_before.get(unit, {}).values())):
        first = sum(units_before.get(name, {}).values()) * 1e3
        second = sum(units_after.get(name, {}).values()) * 1e3
        if first < 0.0005 and second < 0.0005:
            continue
        rows.append([name, f"{first:.3f}", f"{second:.3f}", f"{second - first:+.3f}", change(first, second)])
    lines += table("By unit", ["unit", "mW before", "mW after", "change mW", "change %"], rows)
    args.out.write_text("\n".join(lines))


def load(run, clock):
    figures = read_figures(run)
    return figures, analyse(figures, read_instances(run), read_activity(run), read_netlist(run), clock)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder")
    parser.add_argument("--name", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--min-group-mw", type=float, default=0.02)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--before", type=Path, help="an earlier run of the same level, for a table of both")
    args = parser.parse_args()
    try:
        if args.before:
            write_comparison(args, load(args.before, args.clock), load(args.run, args.clock))
        else:
            write(args, *load(args.run, args.clock))
    except ReportError as error:
        print(f"POWER TABLE FAIL: {error}", file=sys.stderr)
        return 1
    print(f"POWER TABLE {args.name}: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
