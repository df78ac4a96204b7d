#!/usr/bin/env python3
"""Inputs and verdict of an eqcheck run: netlist copy, stage hints, job file and report check."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path


def module_header(text, top):
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    return match


def drop_outputs(text, top, ports):
    header = module_header(text, top)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eqcheck_job: {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port stays as a wire, so the cells that drive it are still read.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


# Functions swapped by the self-test, kept to cells of the same pins
SWAPS = [("NAND2x1_", "NOR2x1_"), ("NOR2x1_", "NAND2x1_"), ("XOR2x1_", "XNOR2x1_"),
         ("XNOR2x1_", "XOR2x1_"), ("AND2x2_", "OR2x2_"), ("OR2x2_", "AND2x2_")]


OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF)")
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def pin_nets(connections):
    """Nets on each pin of one instance, concatenations included."""
    pins = {}
    for start in PIN.finditer(connections):
        depth, index = 1, start.end()
        while depth:
            char = connections[index]
            if char == "\\":
                while not connections[index].isspace():
                    index += 1
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pins[start.group(1)] = [net.strip() for net in NET.findall(connections[start.end():index - 1])]
    return pins


def feeding_only(text, registers):
    """Gates whose output reaches registers alone, each of them named by the pattern."""
    cells = {}
    readers = {}
    for hit in INSTANCE.finditer(text):
        cell, name = hit.group(1), hit.group(2).strip()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = pin_nets(hit.group(3))
        outputs = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
        cells[name] = (cell, outputs)
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS or "_ASAP7_" not in cell:
                for net in nets:
                    readers.setdefault(net, []).append(name)

    # Output ports and assigns read their nets too.
    for declaration in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        high, low, port = declaration.groups()
        bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for net in bits:
            readers.setdefault(net, []).append(None)
    for assign in re.finditer(r"^\s*assign\s+\S+\s*=\s*(\\\S+|\S+?)\s*;", text, re.M):
        readers.setdefault(assign.group(1).strip(), []).append(None)

    def confined(outputs):
        seen, nets = set(), list(outputs)
        while nets:
            for reader in readers.get(nets.pop(), [None]):
                if reader is None or "_ASAP7_" not in cells[reader][0]:
                    return False
                if REGISTER.match(cells[reader][0]):
                    if not re.search(registers, reader):
                        return False
                elif reader not in seen:
                    seen.add(reader)
                    nets.extend(cells[reader][1])
        return True

    return {name for name, (cell, outputs) in cells.items()
            if "_ASAP7_" in cell and not REGISTER.match(cell) and outputs and confined(outputs)}


def break_gate(text, skip, within=None, feeding=None):
    cells = re.compile(r"^ (" + "|".join(old for old, _ in SWAPS) + r")(ASAP7_75t_\w+) (\S+)", re.M)
    found = [hit for hit in cells.finditer(text) if within is None or re.search(within, hit.group(3))]
    if feeding:
        gates = feeding_only(text, feeding)
        found = [hit for hit in found if hit.group(3) in gates]
    if len(found) <= skip:
        sys.exit("eqcheck_job: no gate left to change")
    hit = found[skip]
    new = dict(SWAPS)[hit.group(1)]
    print(f"changed {hit.group(3)} from {hit.group(1)}{hit.group(2)} to {new}{hit.group(2)}")
    return text[:hit.start(1)] + new + text[hit.end(1):]


def scan_inputs_low(text):
    """Every scan flop's SI tied low. With scan_en held at 0 no SI is read, so the
    function is the same, and an added flop that feeds only scan inputs (a spare)
    is then read by nothing."""
    flops = re.compile(r"^( SDFH\w+ \S+\s*\()(.*?)(\);)", re.M | re.S)
    count = 0

    def tie(hit):
        nonlocal count
        body, changed = re.subn(r"\.SI\((\\\S+ |[^()]*?)\)", ".SI(1'b0)", hit.group(2), count=1)
        if changed != 1:
            sys.exit(f"eqcheck_job: no SI pin on {hit.group(1).split()[1]}")
        count += 1
        return hit.group(1) + body + hit.group(3)

    text = flops.sub(tie, text)
    if count == 0:
        sys.exit("eqcheck_job: no scan flop to tie")
    print(f"scan inputs tied low: {count}")
    return text


def remove_unread_registers(text):
    """Cells whose outputs nothing reads, removed until none is left. With the
    scan inputs tied low these are the free spare flops, the flops that a
    change cut off and the delay cells behind them, which a paired comparison
    would find without a partner."""
    removed = []
    while True:
        readers = {}
        outputs = {}
        cells = {}
        for hit in INSTANCE.finditer(text):
            cell, name = hit.group(1), hit.group(2).strip()
            if cell in ("module", "input", "output", "wire"):
                continue
            cells[name] = cell
            for pin, nets in pin_nets(hit.group(3)).items():
                if pin in OUTPUT_PINS:
                    outputs.setdefault(name, []).extend(nets)
                else:
                    for net in nets:
                        readers[net] = readers.get(net, 0) + 1
        for declaration in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
            high, low, port = declaration.groups()
            bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for net in bits:
                readers[net] = readers.get(net, 0) + 1
        for assign in re.finditer(r"^\s*assign\s+\S+\s*=\s*(\\\S+|\S+?)\s*;", text, re.M):
            net = assign.group(1).strip()
            readers[net] = readers.get(net, 0) + 1

        dead = set()
        for hit in INSTANCE.finditer(text):
            cell, name = hit.group(1), hit.group(2).strip()
            if name in outputs and not any(readers.get(net) for net in outputs[name]):
                dead.add(name)
        if not dead:
            break
        removed += [(name, cells[name]) for name in sorted(dead)]
        text = INSTANCE.sub(lambda hit: "" if hit.group(2).strip() in dead else hit.group(0), text)
    flops = [name for name, cell in removed if REGISTER.match(cell)]
    print(f"unread registers removed: {len(flops)}, with {len(removed) - len(flops)} gates that fed only them")
    for name in flops:
        print(f"  {name}")
    return text


def break_cell(text, name):
    """The function of one named two-input spare gate swapped, NAND2 for NOR2 or back."""
    swaps = {"NAND2xp33_": "NOR2xp33_", "NOR2xp33_": "NAND2xp33_"}
    cell = re.compile(r"^ (NAND2xp33_|NOR2xp33_)(ASAP7_75t_\w+) (" + re.escape(name) + r")\s", re.M)
    hit = cell.search(text)
    if not hit:
        sys.exit(f"eqcheck_job: no NAND2 or NOR2 named {name}")
    print(f"changed {name} from {hit.group(1)}{hit.group(2)} to {swaps[hit.group(1)]}{hit.group(2)}")
    return text[:hit.start(1)] + swaps[hit.group(1)] + text[hit.end(1):]


def rename_registers(text, mapping, golden):
    """Flops of a change renamed to the registers that they stand for, so that
    a paired comparison, which pairs by name, finds its partners. mapping
    holds 'INSTANCE RTL_NAME' lines; the full name is the golden's register
    whose name starts with RTL_NAME and a '$'."""
    golden_text = Path(golden).read_text()
    declarations = re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", golden_text, re.M)
    golden_names = [hit.group(2) for hit in declarations if REGISTER.match(hit.group(1))]
    count = 0
    for line in Path(mapping).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        instance, rtl_name = line.split()
        found = [name for name in golden_names if name.lstrip("\\").startswith(rtl_name + "$")]
        if len(found) != 1:
            sys.exit(f"eqcheck_job: {len(found)} registers of the golden named {rtl_name}")
        new = found[0]
        declaration = re.compile(r"^( \w+ )" + re.escape(instance) + r"(\s*\()", re.M)
        text, changed = declaration.subn(lambda hit: hit.group(1) + new + (" " if new.startswith("\\") else "") + hit.group(2), text)
        if changed != 1:
            sys.exit(f"eqcheck_job: no instance {instance} in the netlist")
        count += 1
    print(f"registers renamed: {count}")
    return text


def copy_stages(source, out, boxes):
    """Copy gatesyn's stages, each with the black boxes that it instantiates."""
    source = Path(source)
    out = Path(out)
    if not (source / "ladder.txt").is_file():
        sys.exit(f"eqcheck_job: no ladder.txt in {source}")
    out.mkdir(parents=True, exist_ok=True)

    # The stages leave the boxes undefined, and eqcheck then skips all of them.
    modules = ""
    if boxes:
        modules = re.sub(r"/\*.*?\*/", "", Path(boxes).read_text(), flags=re.S).strip()
    for path in sorted(source.iterdir()):
        if path.is_file():
            shutil.copyfile(path, out / path.name)
            if modules and path.suffix == ".v":
                with open(out / path.name, "a") as stage:
                    stage.write("\n" + modules + "\n")


def check_verdict(args):
    """Exit 0 only where eqcheck's exit code and its report give the verdict expected."""
    report_path = Path(args.report)
    if not report_path.is_file():
        sys.exit(f"eqcheck_job: no report {report_path} (eqcheck exit {args.exit})")
    try:
        report = json.loads(report_path.read_text())
        verdict = report["verdict"]
        code = report["exit_code"]
    except (ValueError, KeyError) as error:
        sys.exit(f"eqcheck_job: unreadable report {report_path}: {error}")

    comparison = report.get("comparison", {})
    wall = report.get("resources", {}).get("wall_s", 0.0)
    print(f"verdict {verdict}, exit {args.exit} (report {code}), {wall:.0f} s, "
          f"{comparison.get('compare_points_compared', 0)} of "
          f"{comparison.get('compare_points_comparable', 0)} compare points")
    if report.get("why"):
        print(f"why: {report['why']}")
    for difference in comparison.get("differences", [])[:4]:
        print(f"difference at {difference.get('golden')} after {difference.get('frames')} frames")

    expected = {"EQUIVALENT": 0, "NOT-EQUIVALENT": 1}[args.expect]
    if verdict != args.expect or code != expected or args.exit != expected:
        sys.exit(f"eqcheck_job: expected {args.expect}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    boxes = args.boxes or f"{args.reference}.boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
    ]

    # A netlist as the reference is compared register by register.
    if args.paired:
        lines.append("registers: paired")
    else:
        lines += ["mode: replace", f"golden_x: {args.golden_x}", "coarse_cells: true"]
    lines.append(f"clock: {quoted(args.clock)}")
    if args.constant:
        pairs = ", ".join(item.replace("=", ": ") for item in args.constant)
        lines.append(f"constants: {{{pairs}}}")

    # Several clocks need the control rule off. Crossings and glitches are
    # then left to the CDC checks.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("source")
    netlist.add_argument("out")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", action="append", default=[])
    netlist.add_argument("--scan-inputs-low", action="store_true",
                         help="tie every scan flop's SI low, for a comparison with scan_en held at 0")
    netlist.add_argument("--remove-unread-registers", action="store_true",
                         help="remove flops and gates whose outputs nothing reads, after any scan inputs are tied")
    netlist.add_argument("--break-gate", type=int, metavar="N",
                         help="swap the function of the Nth swappable gate")
    netlist.add_argument("--rename-registers", metavar="FILE", help="lines 'INSTANCE RTL_NAME' of flops to rename")
    netlist.add_argument("--golden", help="netlist whose register names --rename-registers takes")
    netlist.add_argument("--break-cell", metavar="NAME", help="swap the function of this NAND2 or NOR2 spare gate")
    netlist.add_argument("--break-within", metavar="REGEX",
                         help="count only gates whose instance name matches")
    netlist.add_argument("--break-feeding", metavar="REGEX",
                         help="count only gates that reach no port, pin of a block or register but those matched")

    job = commands.add_parser("job")
    job.add_argument("out")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--lib", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--golden-x", default="free", choices=["free", "dont_care"])
    job.add_argument("--paired", action="store_true", help="the reference is a netlist with the same registers")
    job.add_argument("--boxes", help="ports of the black boxes, if not the reference's .boxes")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, default=1200)

    stages = commands.add_parser("stages")
    stages.add_argument("source")
    stages.add_argument("out")
    stages.add_argument("--boxes", help="the reference's .boxes file")

    verdict = commands.add_parser("verdict")
    verdict.add_argument("report")
    verdict.add_argument("--exit", type=int, required=True, help="eqcheck's exit code")
    verdict.add_argument("--expect", default="EQUIVALENT", choices=["EQUIVALENT", "NOT-EQUIVALENT"])

    args = parser.parse_args()
    if args.command == "job":
        write_job(args)
        return
    if args.command == "stages":
        copy_stages(args.source, args.out, args.boxes)
        return
    if args.command == "verdict":
        check_verdict(args)
        return

    text = Path(args.source).read_text()
    if args.remove_port:
        text = drop_outputs(text, args.top, args.remove_port)
    if args.scan_inputs_low:
        text = scan_inputs_low(text)
    if args.remove_unread_registers:
        text = remove_unread_registers(text)
    if args.rename_registers:
        text = rename_registers(text, args.rename_registers, args.golden)
    if args.break_gate is not None:
        text = break_gate(text, args.break_gate, args.break_within, args.break_feeding)
    if args.break_cell:
        text = break_cell(text, args.break_cell)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
