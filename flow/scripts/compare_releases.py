#!/usr/bin/env python3
"""Compare the cluster's hand-off timing of one release with an earlier release of the same
grade: the mean clock arrival at the registers in the Liberty views, which must stay within
the limit, and the arcs of every stream port (setup and hold before and after the clock edge
for inputs, latest and earliest clock to output for outputs), which are listed by group. Each
layout buffers its ports in its own way, so single arcs move more than the clock; sign-off
holds every port to the specification's budgets, and --arcs-limit holds the arcs too."""

import argparse
import re
import sys

from compare_views import load


def insertion(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            arrivals[(fields[0], fields[1])] = float(fields[2])
    if not arrivals:
        raise ValueError(f"{path}: no arrivals")
    return arrivals


def arcs(view):
    values = {}
    for (port, check), row in view.items():
        if row["required_ps"] == "none":
            continue
        if row["direction"] == "input":
            value = float(row["period_ps"]) - float(row["required_ps"]) if check == "setup" else float(row["required_ps"])
        else:
            value = float(row["arrival_ps"])
        values[(port, check)] = value
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--insertion", nargs=2, required=True, metavar=("EARLIER", "LATER"))
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "EARLIER", "LATER"))
    parser.add_argument("--ports", default=r"^(sin|sout)_", help="ports held to the limit, a regular expression")
    parser.add_argument("--limit", type=float, required=True, help="largest move of the mean clock arrival, ps")
    parser.add_argument("--arcs-limit", type=float, help="largest move of a port's arc, ps; unset, arcs are listed only")
    args = parser.parse_args()

    failures = []
    try:
        earlier, later = insertion(args.insertion[0]), insertion(args.insertion[1])
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"{'corner':<8} {'clock':<9} {'earlier':>9} {'later':>9} {'change':>8}  mean clock arrival at the registers, ps")
    for key in sorted(set(earlier) | set(later)):
        if key not in earlier or key not in later:
            failures.append(f"arrival at {key[0]} {key[1]} in one release only")
            continue
        change = later[key] - earlier[key]
        print(f"{key[0]:<8} {key[1]:<9} {earlier[key]:9.1f} {later[key]:9.1f} {change:8.1f}")
        if key[1] == "clk" and key[0] in ("slow", "fast") and abs(change) > args.limit:
            failures.append(f"mean clk arrival at {key[0]} moved by {change:.1f} ps")

    ports = re.compile(args.ports)
    for corner, earlier_path, later_path in args.corner:
        try:
            first, second = arcs(load(earlier_path)), arcs(load(later_path))
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        groups = {}
        for key in sorted(set(first) | set(second)):
            if not ports.search(key[0]):
                continue
            if key not in first or key not in second:
                failures.append(f"{corner} {key[0]} {key[1]}: timed in one release only")
                continue
            change = second[key] - first[key]
            group = (re.sub(r"\[\d+\]$", "", key[0]), key[1])
            groups.setdefault(group, []).append(change)
            if args.arcs_limit is not None and abs(change) > args.arcs_limit:
                failures.append(f"{corner} {key[0]} {key[1]}: arc moved by {change:.1f} ps")
        if not groups:
            failures.append(f"{corner}: no port compared")
        print(f"\n{corner}: later minus earlier arc, ps")
        print(f"{'ports':<16} {'check':<6} {'count':>5} {'min':>8} {'mean':>8} {'max':>8}")
        for (name, check), changes in sorted(groups.items()):
            print(f"{name:<16} {check:<6} {len(changes):>5} {min(changes):8.1f} "
                  f"{sum(changes) / len(changes):8.1f} {max(changes):8.1f}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"RELEASE COMPARISON PASS (mean clock arrival within {args.limit} ps"
          + (f", arcs within {args.arcs_limit} ps)" if args.arcs_limit is not None else ", arcs listed)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
