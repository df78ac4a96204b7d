#!/usr/bin/env python3
"""Write the constraints that a chip needs for its instances of vtc_cluster in one mode, with
the block's own port budgets as comments."""

import argparse
import re
import sys

MODES = {
    "func": ("0", "Scan shift is off."),
    "shift": ("1", "Every flip-flop of the macro shifts; clk and ring_clk run at 100 MHz."),
}

BUDGET = re.compile(r"^\s*(set_input_delay|set_output_delay|set \w+ \[get_ports|set \w+_budget)")

# The block's own exceptions, as the chip SDC carries them over
EXCEPTION = re.compile(r"^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_clock_groups)\b")
PORT_BOUND = re.compile(r"^set_max_delay \$(\w+) -ignore_clock_latency -from \[get_ports (\w+)\]$")
PORT_HOLD = re.compile(r"^set_false_path -hold -from \[get_ports (\w+)\]$")
CLOCK_BOUND = re.compile(r"^set_max_delay \$(\w+) -ignore_clock_latency -from \[get_clocks (\w+)\] "
                         r"-to \[get_clocks (\w+)\]$")
CLOCK_HOLD = re.compile(r"^set_false_path -hold -from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]$")
PERIOD_NAMES = {"clk_period": "vtc_cluster_clk_period", "ring_period": "vtc_cluster_ring_period"}


class SdcError(Exception):
    pass


def budget_lines(lines):
    # A budget can name a port list that a loop gathers, so such a loop is kept whole, after
    # the empty lists that it fills.
    kept = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("for ") and line.rstrip().endswith("{"):
            end = index
            depth = line.count("{") - line.count("}")
            while depth > 0 and end + 1 < len(lines):
                end += 1
                depth += lines[end].count("{") - lines[end].count("}")
            block = lines[index:end + 1]
            if any("get_ports" in text for text in block):
                lists = dict.fromkeys(re.findall(r"lappend (\w+)", "\n".join(block)))
                kept += [f"set {name} {{}}" for name in lists] + [text.rstrip() for text in block]
            index = end + 1
            continue
        if BUDGET.match(line):
            kept.append(line.strip())
        index += 1
    return kept


def periods(text, mode):
    choice = re.search(r'if \{\$cluster_mode eq "shift"\} \{\s*set clk_period (\d+)\s*\}'
                       r'\s*else\s*\{\s*set clk_period (\d+)\s*\}', text)
    ring = re.findall(r"^set ring_period (\d+)$", text, re.M)
    if not choice or len(ring) != 1:
        raise SdcError("no clk_period for each mode and one ring_period")
    clk = choice.group(1) if mode == "shift" else choice.group(2)
    return {"clk_period": clk, "ring_period": ring[0]}


def period_name(name):
    if name not in PERIOD_NAMES:
        raise SdcError(f"a bound uses ${name}, which is not a clock period")
    return PERIOD_NAMES[name]


def exceptions(lines):
    resets = {}
    clocks = {}
    for line in (text.strip() for text in lines):
        if not EXCEPTION.match(line):
            continue
        if match := PORT_BOUND.match(line):
            resets.setdefault(match.group(2), {})["bound"] = period_name(match.group(1))
        elif match := PORT_HOLD.match(line):
            resets.setdefault(match.group(1), {})["hold"] = True
        elif match := CLOCK_BOUND.match(line):
            clocks.setdefault((match.group(2), match.group(3)), {})["bound"] = period_name(match.group(1))
        elif match := CLOCK_HOLD.match(line):
            clocks.setdefault((match.group(1), match.group(2)), {})["hold"] = True
        else:
            raise SdcError(f"no chip form for: {line}")
    for name, found in list(resets.items()) + list(clocks.items()):
        if set(found) != {"bound", "hold"}:
            raise SdcError(f"{name} has a bound without a hold cut, or a hold cut without a bound")
    return resets, clocks


def crossings(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise SdcError(f"{path}: unparsed line: {line.strip()}")
            launch, capture, start, end = words
            starts, ends = found.setdefault((launch, capture), ({}, {}))
            starts[start] = None
            ends[end] = None
    return found


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def tcl_list(name, pins):
    return [f"set {name} {{"] + [f"    {pin}" for pin in sorted(pins, key=natural)] + ["}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-sdc", required=True)
    parser.add_argument("--crossings", required=True, help="start and end pins from handoff_crossings.tcl")
    parser.add_argument("--mode", choices=sorted(MODES), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.block_sdc).read()
    lines = text.splitlines()
    budgets = budget_lines(lines)
    if len(budgets) < 10:
        print(f"FAIL {args.block_sdc}: {len(budgets)} budget lines found")
        return 1
    try:
        period = periods(text, args.mode)
        resets, clocks = exceptions(lines)
        paths = crossings(args.crossings)
    except SdcError as error:
        print(f"FAIL {args.block_sdc}: {error}")
        return 1
    if set(paths) != set(clocks):
        print(f"FAIL {args.crossings}: crossings {sorted(paths)} against block bounds {sorted(clocks)}")
        return 1
    if not resets:
        print(f"FAIL {args.block_sdc}: no reset bound")
        return 1

    value, note = MODES[args.mode]
    out = [
        f"# vtc_cluster in the chip, {args.mode} mode (ps), written by flow/scripts/handoff_sdc.py",
        "#",
        "# Source this after the chip's clocks are made, with cluster_cells set to the chip's",
        "# instances of vtc_cluster. The timing views hold the port timing and the insertion delay",
        "# of clk and ring_clk, so the chip's own constraints and propagated clocks time every path",
        f"# to and from the macro. {note}",
        "",
        "# Clock periods that the bounds and budgets below were closed at",
        f"set {PERIOD_NAMES['clk_period']} {period['clk_period']}",
        f"set {PERIOD_NAMES['ring_period']} {period['ring_period']}",
        "",
        "foreach cell $cluster_cells {",
        f"    set_case_analysis {value} [get_pins $cell/scan_en]",
        "}",
        "",
        "# Asynchronous resets",
        "# Each reset enters a two-stage synchronizer inside the macro. Its path from the chip's",
        "# reset source to the first stage is held to one period of that stage's clock, counted",
        "# without clock latency, and its hold check is cut.",
        "foreach cell $cluster_cells {",
    ]
    for port, found in resets.items():
        out += [
            f"    set_max_delay ${found['bound']} -ignore_clock_latency -through [get_pins $cell/{port}]",
            f"    set_false_path -hold -through [get_pins $cell/{port}]",
        ]
    out += [
        "}",
        "",
        "# Ring handshake",
        "# The macro's clk and ring_clk sides exchange toggles through two-stage synchronizers and",
        "# sample the held request or response only after the toggle is seen. Each path between",
        "# the two clocks is held to one period of the capturing clock, counted without clock",
        "# latency, and its hold check is cut. The paths are named by the pins of their registers",
        "# in the hand-off netlist. A macro timed by its Liberty view shows none of them, so the",
        "# bounds are set only on an instance that holds the netlist.",
    ]
    loop = []
    for (launch, capture), (starts, ends) in paths.items():
        name = f"vtc_cluster_{launch}_to_{capture}"
        out += tcl_list(f"{name}_starts", starts) + tcl_list(f"{name}_ends", ends)
        loop += [
            f"    set starts [get_pins [lmap pin ${name}_starts {{string cat $cell / $pin}}]]",
            f"    set ends [get_pins [lmap pin ${name}_ends {{string cat $cell / $pin}}]]",
            f"    set_max_delay ${clocks[(launch, capture)]['bound']} -ignore_clock_latency -from $starts -to $ends",
            "    set_false_path -hold -from $starts -to $ends",
        ]
    out += [
        "foreach cell $cluster_cells {",
        "    if {![llength [get_cells -quiet $cell/*]]} {",
        "        continue",
        "    }",
    ] + loop + [
        "}",
        "",
        "# The macro was closed to these budgets, counted from the mean clock arrival at its own",
        f"# registers ({args.block_sdc}):",
        "#",
    ]
    out += [f"#   {line}" for line in budgets]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    count = sum(len(starts) + len(ends) for starts, ends in paths.values())
    print(f"{args.out}: {len(budgets)} budget lines, {len(resets)} resets, {count} crossing pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
