#!/usr/bin/env python3
"""Check a macro abstract for the hand-off, and take obstructions off the layers that only the
supply mesh uses."""

import argparse
import re
import sys


def parse(text):
    macro = re.search(r"^MACRO (\S+)$", text, re.M)
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", text, re.M)
    if not macro or not size:
        raise ValueError("no MACRO or SIZE line")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\S+) ;", body)
        pins[match.group(1)] = {
            "use": use.group(1) if use else "",
            "layers": set(re.findall(r"LAYER (\S+) ;", body)),
        }
    obs = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obs.group(1))) if obs else set()
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructed


def drop_obstructions(text, layers):
    """Remove the OBS entries of the given layers, each a LAYER line and its RECT lines."""
    obs = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if not obs:
        raise ValueError("no OBS section")
    kept = []
    skipping = False
    for line in obs.group(1).splitlines(keepends=True):
        layer = re.match(r"\s+LAYER (\S+) ;", line)
        if layer:
            skipping = layer.group(1) in layers
        if not skipping:
            kept.append(line)
    return text[:obs.start(1)] + "".join(kept) + text[obs.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--out", help="write the edited abstract here")
    parser.add_argument("--drop-obs", nargs="*", default=[], metavar="LAYER")
    parser.add_argument("--obs", nargs="*", default=[], metavar="LAYER",
                        help="layers that must be obstructed")
    parser.add_argument("--free", nargs="*", default=[], metavar="LAYER",
                        help="layers that must not be obstructed")
    parser.add_argument("--supply", nargs="*", default=[], metavar="NET:LAYER,...",
                        help="supply pins and the layers that each must have")
    parser.add_argument("--signal-pins", type=int, help="number of signal pins")
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    if args.drop_obs:
        text = drop_obstructions(text, set(args.drop_obs))

    failures = []
    try:
        name, size, pins, obstructed = parse(text)
    except ValueError as error:
        print(f"FAIL {args.lef}: {error}")
        return 1
    signals = [pin for pin, info in pins.items() if info["use"] not in ("POWER", "GROUND")]
    print(f"{name}: {size[0]} x {size[1]} um, {len(signals)} signal pins, "
          f"obstructions on {' '.join(sorted(obstructed))}")

    if args.signal_pins is not None and len(signals) != args.signal_pins:
        failures.append(f"{len(signals)} signal pins, expected {args.signal_pins}")
    for layer in args.obs:
        if layer not in obstructed:
            failures.append(f"no obstruction on {layer}")
    for layer in args.drop_obs + args.free:
        if layer in obstructed:
            failures.append(f"obstruction left on {layer}")
    for entry in args.supply:
        net, _, layers = entry.partition(":")
        if net not in pins:
            failures.append(f"no supply pin {net}")
            continue
        expected = "GROUND" if net.startswith("VSS") else "POWER"
        if pins[net]["use"] != expected:
            failures.append(f"{net} has USE {pins[net]['use']}, expected {expected}")
        for layer in filter(None, layers.split(",")):
            if layer not in pins[net]["layers"]:
                failures.append(f"supply pin {net} has no shape on {layer}")
        print(f"{net}: {pins[net]['use']} on {' '.join(sorted(pins[net]['layers']))}")

    for failure in failures:
        print(f"FAIL {args.lef}: {failure}")
    if failures:
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print("LEF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
