#!/usr/bin/env python3
"""Mean late clock arrival at the cluster's stream port registers, against a reference layout."""

import argparse
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_arrivals(path, corner):
    """Register count, late mean and the late arrival of each register."""
    if not Path(path).is_file():
        raise Unreadable(f"missing {path}")
    mean = None
    registers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "mean":
                if words[1] != corner:
                    raise Unreadable(f"{path} holds corner {words[1]}, not {corner}")
                mean = (int(words[2]), float(words[3]))
            elif len(words) == 4:
                registers[words[0]] = float(words[2])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{path} line {number}: cannot read '{line.strip()}'") from None
    if mean is None:
        raise Unreadable(f"{path} has no mean line")
    if mean[0] != len(registers) or not registers:
        raise Unreadable(f"{path} counts {mean[0]} registers and lists {len(registers)}")
    return mean[0], mean[1], registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "REFERENCE", "LAYOUT"),
                        help="files that scripts/port_arrival.tcl wrote for one corner")
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference of the means, ps")
    parser.add_argument("--reference-label", default="reference")
    parser.add_argument("--label", default="layout")
    args = parser.parse_args()

    failed = 0
    print(f"mean late clock arrival at the stream port registers, limit {args.limit:g} ps")
    print(f"{'corner':<7} {args.reference_label:>16} {args.label:>16} {'difference':>11}")
    for corner, reference, layout in args.pair:
        try:
            old_count, old_mean, old_registers = read_arrivals(reference, corner)
            new_count, new_mean, new_registers = read_arrivals(layout, corner)
        except (Unreadable, OSError) as error:
            print(f"FAIL {corner}: {error}")
            failed += 1
            continue
        if old_count != new_count:
            print(f"FAIL {corner}: {old_count} port registers in {reference}, {new_count} in {layout}")
            failed += 1
            continue
        difference = new_mean - old_mean
        verdict = "PASS" if abs(difference) <= args.limit else "FAIL"
        print(f"{corner:<7} {old_mean:>13.1f} ps {new_mean:>13.1f} ps {difference:>+8.1f} ps  {verdict}"
              f"  ({new_count} registers, {len(set(old_registers) & set(new_registers))} of the same name)")
        if verdict == "FAIL":
            print(f"FAIL {corner}: the mean moved by {difference:+.1f} ps, which exceeds {args.limit:g} ps")
            failed += 1

    print(f"PORT ARRIVAL CHECK {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
