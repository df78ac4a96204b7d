"""Tables of the cluster's flat timing, one column per corner and check, from flat_timing.tcl's results."""

import argparse
import sys

TILES = [f"u_tile_r{row}_c{column}" for row in (0, 1) for column in range(6)]
HOPS = ["buffer>c0"] + [f"c{column}>c{column + 1}" for column in range(5)] + ["c5>buffer"]
HOP_NAMES = [f"r{row}.{channel}:{hop}" for row in (0, 1) for hop in HOPS for channel in (0, 1)]
SCAN_HOPS = ["port>c0"] + [f"c{column}>c{column + 1}" for column in range(5)] + ["c5>port"]
SCAN_NAMES = [f"r{row}.{chain}:{hop}" for row in (0, 1) for chain in range(4) for hop in SCAN_HOPS]
SHARED = (
    [(kind, name) for name in HOP_NAMES for kind in ("hop_data", "hop_credit")]
    + [(kind, tile) for tile in TILES for kind in ("top_to_tile", "tile_to_top")]
    + [("all", "vtc_cluster"), ("registers", "vtc_cluster")]
)
EXPECTED = (
    [("store_read", tile) for tile in TILES]
    + [("operand_any", tile) for tile in TILES]
    + SHARED
)
# Shift mode adds the scan chains and has no RD-stage groups. Its corners are named shift_ss
# and shift_ff.
EXPECTED_SHIFT = (
    [("scan_hop", name) for name in SCAN_NAMES]
    + [("scan_port", f"{side}{chain}") for chain in (8, 9) for side in ("in", "out")]
    + SHARED
)


def read_results(paths):
    slacks = {}
    problems = []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            problems.append(f"cannot read {path}: {error}")
            continue
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7 or fields[1] not in ("setup", "hold"):
                problems.append(f"{path}:{number}: unparsed line: {line}")
                continue
            corner, check, kind, name, slack = fields[:5]
            if slack == "none":
                problems.append(f"{corner} {check} {kind} {name} has no timed path")
                continue
            try:
                value = float(slack)
            except ValueError:
                problems.append(f"{path}:{number}: unparsed slack: {line}")
                continue
            slacks[(corner, check, kind, name)] = value
            if value < 0:
                problems.append(f"{corner} {check} {kind} {name} slack {value:.1f}")
    return slacks, problems


def table(title, rows, columns, slacks):
    heading = ["path"] + [f"{corner} {check}" for corner, check in columns]
    body = []
    for kind, name in rows:
        cells = []
        for corner, check in columns:
            value = slacks.get((corner, check, kind, name))
            cells.append("-" if value is None else f"{value:.1f}")
        label = name if kind in ("store_read", "operand_any") else f"{kind} {name}"
        body.append([label] + cells)
    widths = [max(len(row[index]) for row in [heading] + body) for index in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(text.ljust(width) for text, width in zip(heading, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in body]
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    slacks, problems = read_results(arguments.results)
    corners = sorted({key[0] for key in slacks}, key=lambda corner: (corner.startswith("shift_"), corner != "ss", corner != "shift_ss"))
    columns = [(corner, check) for corner in corners if not corner.startswith("shift_") for check in ("setup", "hold")]
    shift_columns = [(corner, check) for corner in corners if corner.startswith("shift_") for check in ("setup", "hold")]

    # Every corner must time every group in both checks
    for corner, check in columns + shift_columns:
        for kind, name in (EXPECTED_SHIFT if corner.startswith("shift_") else EXPECTED):
            if (corner, check, kind, name) not in slacks:
                problems.append(f"{corner} {check} {kind} {name} missing")
    if not corners:
        problems.append("no results")

    lines = ["Worst slack in ps, flat, clocks propagated", ""]
    if columns:
        lines += table("RD stage, store and write data into the operand registers",
                       [row for row in EXPECTED if row[0] == "store_read"], columns, slacks)
        lines += table("RD stage, every path into the operand registers",
                       [row for row in EXPECTED if row[0] == "operand_any"], columns, slacks)
        lines += table("Stream hops, row.channel:sender>receiver",
                       [row for row in EXPECTED if row[0].startswith("hop_")], columns, slacks)
        lines += table("Strip and tiles",
                       [row for row in EXPECTED if row[0] in ("top_to_tile", "tile_to_top")], columns, slacks)
        lines += table("Whole cluster, all paths and register to register",
                       [("all", "vtc_cluster"), ("registers", "vtc_cluster")], columns, slacks)
    if shift_columns:
        lines += ["Shift mode", ""]
        lines += table("Scan chains 0 to 7, row.chain:sender>receiver",
                       [row for row in EXPECTED_SHIFT if row[0] == "scan_hop"], shift_columns, slacks)
        lines += table("Scan chains 8 and 9 at their ports",
                       [row for row in EXPECTED_SHIFT if row[0] == "scan_port"], shift_columns, slacks)
        lines += table("Stream hops, row.channel:sender>receiver",
                       [row for row in EXPECTED_SHIFT if row[0].startswith("hop_")], shift_columns, slacks)
        lines += table("Strip and tiles",
                       [row for row in EXPECTED_SHIFT if row[0] in ("top_to_tile", "tile_to_top")], shift_columns, slacks)
        lines += table("Whole cluster, all paths and register to register",
                       [("all", "vtc_cluster"), ("registers", "vtc_cluster")], shift_columns, slacks)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print("FLAT TIMING SUMMARY FAIL")
        return 1
    print(f"FLAT TIMING SUMMARY PASS ({', '.join(corners)}), tables in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
