#!/usr/bin/env python3
"""Compare the abstract of a macro in several LEF files with that of the first one."""

import argparse
import difflib
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL")
SHAPES = ("RECT", "POLYGON", "VIA", "PATH")


class LefError(Exception):
    pass


def canonical(words):
    return " ".join(f"{float(word):g}" if NUMBER.match(word) else word for word in words)


def read_abstract(path):
    """Every statement of the file in order, each with the macro, pin, port or obstruction and
    layer that it belongs to, and its numbers written one way."""
    records = []
    macro = pin = layer = None
    block = None
    ports = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.rstrip(";").split()
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword in HEADER or text in ("UNITS", "END UNITS", "END LIBRARY"):
                records.append(("header", canonical(words)))
            elif keyword == "MACRO" and macro is None:
                macro = words[1]
            elif macro is None:
                raise LefError(f"{where}: unparsed line outside a macro: {text}")
            elif keyword == "PIN" and pin is None and block is None:
                pin = words[1]
                ports = 0
            elif keyword == "PORT" and pin is not None and block is None:
                ports += 1
                block = f"PORT {ports}"
                layer = None
            elif keyword == "OBS" and pin is None and block is None:
                block = "OBS"
                layer = None
            elif keyword == "LAYER" and block is not None:
                layer = words[1]
            elif keyword in SHAPES and block is not None and layer is not None:
                records.append((macro, pin or "", block, layer, canonical(words)))
            elif keyword == "END" and len(words) == 1 and block is not None:
                block = None
            elif keyword == "END" and len(words) == 2 and pin is not None and words[1] == pin and block is None:
                pin = None
            elif keyword == "END" and len(words) == 2 and words[1] == macro and pin is None and block is None:
                macro = None
            elif keyword in PIN_STATEMENTS and pin is not None and block is None:
                records.append((macro, pin, canonical(words)))
            elif keyword in MACRO_STATEMENTS and pin is None and block is None:
                records.append((macro, "", canonical(words)))
            else:
                raise LefError(f"{where}: unparsed line: {text}")
    if macro is not None or pin is not None or block is not None:
        raise LefError(f"{path}: ends inside {macro} {pin or ''} {block or ''}")
    if not any(len(record) == 5 for record in records):
        raise LefError(f"{path}: no shapes")
    return records


def summary(records):
    macros = sorted({record[0] for record in records if record[0] != "header"})
    pins = {(record[0], record[1]) for record in records if record[0] != "header" and record[1]}
    shapes = sum(1 for record in records if len(record) == 5)
    return f"{' '.join(macros)}: {len(pins)} pins, {shapes} shapes"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("others", nargs="+")
    parser.add_argument("--show", type=int, default=10, help="differences shown for each file")
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference)
        others = {path: read_abstract(path) for path in args.others}
    except (LefError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    status = 0
    for path, records in others.items():
        if records == reference:
            print(f"ABSTRACTS EQUAL {args.reference} {path}: {summary(records)}")
            continue
        status = 1
        lines = [" | ".join(record) for record in reference]
        changed = [" | ".join(record) for record in records]
        diff = [line for line in difflib.unified_diff(lines, changed, lineterm="", n=0)
                if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        print(f"ABSTRACTS DIFFER {args.reference} {path}: {len(diff)} statements differ")
        for line in diff[:args.show]:
            print(f"  {line}")
    return status


if __name__ == "__main__":
    sys.exit(main())
