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

BUDGET = re.compile(r"^\s*(set_input_delay|set_output_delay|set \w+ \[get_ports|set \w+_budget|"
                    r"(set_max_delay|set_false_path) .*get_ports)")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-sdc", required=True)
    parser.add_argument("--mode", choices=sorted(MODES), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    budgets = budget_lines(open(args.block_sdc).read().splitlines())
    if len(budgets) < 10:
        print(f"FAIL {args.block_sdc}: {len(budgets)} budget lines found")
        return 1
    value, note = MODES[args.mode]
    lines = [
        f"# vtc_cluster in the chip, {args.mode} mode (ps), written by flow/scripts/handoff_sdc.py",
        "#",
        "# Source this after the chip's clocks are made, with cluster_cells set to the chip's",
        "# instances of vtc_cluster. The timing views hold the port timing and the insertion delay",
        "# of clk and ring_clk, so the chip's own constraints and propagated clocks time every path",
        f"# to and from the macro. {note}",
        "",
        "foreach cell $cluster_cells {",
        f"    set_case_analysis {value} [get_pins $cell/scan_en]",
        "}",
        "",
        "# The macro was closed to these budgets, counted from the mean clock arrival at its own",
        f"# registers ({args.block_sdc}):",
        "#",
    ]
    lines += [f"#   {line}" for line in budgets]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(budgets)} budget lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
