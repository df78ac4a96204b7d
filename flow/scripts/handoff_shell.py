#!/usr/bin/env python3
"""Write a shell module that holds one instance of a macro, with the macro's own ports, from the
port declarations of its netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(rf"^module {re.escape(args.module)}\b", text, re.M)
    if not start:
        print(f"FAIL no module {args.module} in {args.netlist}")
        return 1
    body = text[start.start():text.index("endmodule", start.start())]
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
    if not ports:
        print(f"FAIL no port declarations in {args.module}")
        return 1

    names = [name for _, _, name in ports]
    lines = [f"// shell of {args.module} for timing its Liberty view, from {args.netlist}",
             f"module {args.module}_shell ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.module} {args.instance} (\n    {connections});", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.out}: {len(names)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
