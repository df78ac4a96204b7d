#!/usr/bin/env python3
"""Count of SLVT cells in a layout, which may not exceed that of a reference layout of the same level."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import CheckError  # noqa: E402
from check_slvt import FLAVOUR, PHYSICAL, masters_of  # noqa: E402


def count_slvt(path, blocks):
    """SLVT cells, all counted cells and the block instances left out."""
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    slvt = cells = skipped = 0
    for master in masters_of(path, None):
        if PHYSICAL.match(master):
            continue
        if master in blocks:
            skipped += 1
            continue
        match = FLAVOUR.search(master)
        if not match:
            raise CheckError(f"cannot tell the threshold flavour of {master} in {path}")
        cells += 1
        if match.group(1) == "SL":
            slvt += 1
    if cells == 0:
        raise CheckError(f"no cells counted in {path}")
    return slvt, cells, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout under check")
    parser.add_argument("--reference", required=True, help="DEF of the reference layout")
    parser.add_argument("--block", action="append", default=[],
                        help="master of a hardened block, whose instances are not counted")
    parser.add_argument("--label", default="layout")
    parser.add_argument("--reference-label", default="reference")
    args = parser.parse_args()

    try:
        counts = {}
        for label, path in ((args.reference_label, args.reference), (args.label, args.layout)):
            slvt, cells, skipped = count_slvt(path, set(args.block))
            counts[label] = slvt
            blocks = f", {skipped} block instances left out" if skipped else ""
            print(f"{label}: {slvt} SLVT cells of {cells} ({100.0 * slvt / cells:.2f}%){blocks}  {path}")
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        print("SLVT COUNT FAIL")
        return 1

    layout = counts[args.label]
    reference = counts[args.reference_label]
    if layout > reference:
        print(f"FAIL {args.label}: {layout} SLVT cells, {layout - reference} more than {args.reference_label} "
              f"({reference})")
        print("SLVT COUNT FAIL")
        return 1
    print(f"SLVT count {layout} against {reference} of {args.reference_label}")
    print("SLVT COUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
