#!/usr/bin/env python3
"""Compare the cluster's port timing from its Liberty view with flat timing of both routed
levels. Inputs are compared by slack, since both sessions give them the same budget, and
outputs by arrival, which is the clock-to-output time."""

import argparse
import csv
import re
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["port", "direction", "check", "clock", "period_ps", "slack_ps", "arrival_ps",
                                 "required_ps"]:
            raise ValueError(f"{path}: unexpected header {reader.fieldnames}")
        for row in reader:
            rows[(row["port"], row["check"])] = row
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def arcs(view):
    """The view's timing at each port group, seen from the clock pin: for inputs the setup time
    before the edge (period less required time) and the hold time after it (required time), for
    outputs the latest and earliest clock-to-output time."""
    groups = {}
    for (port, check), row in view.items():
        if row["required_ps"] == "none":
            continue
        if row["direction"] == "input":
            value = float(row["period_ps"]) - float(row["required_ps"]) if check == "setup" else float(row["required_ps"])
        else:
            value = float(row["arrival_ps"])
        key = (re.sub(r"\[\d+\]$", "", port), row["direction"], row["clock"])
        groups.setdefault(key, {}).setdefault(check, []).append(value)
    lines = [f"{'ports':<16} {'dir':<7} {'clock':<9} {'setup / late':>14} {'hold / early':>14}"]
    for (name, direction, clock), checks in sorted(groups.items()):
        if direction == "input":
            late = max(checks.get("setup", [float("nan")]))
            early = max(checks.get("hold", [float("nan")]))
        else:
            late = max(checks.get("setup", [float("nan")]))
            early = min(checks.get("hold", [float("nan")]))
        lines.append(f"{name:<16} {direction:<7} {clock:<9} {late:14.1f} {early:14.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "FLAT_CSV", "VIEW_CSV"))
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--exempt", nargs="*", default=[], metavar="PORT",
                        help="ports whose difference is printed but not held to the limit")
    args = parser.parse_args()

    failures = []
    worst = None
    for corner, flat_path, view_path in args.corner:
        try:
            flat = load(flat_path)
            view = load(view_path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        if flat.keys() != view.keys():
            missing = sorted(set(flat) ^ set(view))
            failures.append(f"{corner}: ports in one session only: {missing[:5]}")
        groups = {}
        for key in sorted(set(flat) & set(view)):
            port, check = key
            column = "slack_ps" if flat[key]["direction"] == "input" else "arrival_ps"
            first, second = flat[key][column], view[key][column]
            if "none" in (first, second):
                if first != second:
                    failures.append(f"{corner} {port} {check}: timed in one session only ({first}, {second})")
                continue
            try:
                difference = float(second) - float(first)
            except ValueError:
                failures.append(f"{corner} {port} {check}: unparsed value")
                continue
            group = (re.sub(r"\[\d+\]$", "", port), flat[key]["direction"], check)
            groups.setdefault(group, []).append((difference, port))
            if port in args.exempt:
                continue
            if abs(difference) > args.limit:
                failures.append(f"{corner} {port} {check}: view differs by {difference:.2f} ps")
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, corner, port, check)

        print(f"\n{corner}: arcs of the view from the clock pin, ps (inputs: setup before and hold after the")
        print("edge, worst of the group; outputs: latest and earliest clock to output)")
        print("\n".join(arcs(view)))
        print(f"\n{corner}: view minus flat, ps (slack for inputs, arrival for outputs)")
        print(f"{'ports':<16} {'dir':<7} {'check':<6} {'count':>5} {'min':>8} {'max':>8}")
        for (name, direction, check), values in sorted(groups.items()):
            low = min(values)[0]
            high = max(values)[0]
            note = "  (exempt)" if any(port in args.exempt for _, port in values) else ""
            print(f"{name:<16} {direction:<7} {check:<6} {len(values):>5} {low:8.2f} {high:8.2f}{note}")

    if worst is None:
        failures.append("no port compared")
    else:
        difference, corner, port, check = worst
        print(f"\nlargest difference {abs(difference):.2f} ps ({port} {check} at {corner}), limit {args.limit} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("VIEW COMPARISON PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
