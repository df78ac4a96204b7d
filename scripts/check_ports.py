"""Checks that every named input port bit of a gate-level netlist drives exactly one register D pin.

Between the pin and the register only buffers (BUF*, the hold buffers HB*) and an even number of
inverters may sit, each with that one load. With a DEF of the same layout the distance of each
port register from its pin is written too.
"""

import argparse
import re
import statistics
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)

REGISTER = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Unparsed(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unparsed(f"line {line}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        found.append((match.lastgroup, value))
    return found


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.aliases = {}
        self.module = None
        self.stream = tokens(open(path).read())
        self.index = 0
        self.parse()

    # Token stream
    def peek(self):
        if self.index >= len(self.stream):
            raise Unparsed("unexpected end of file")
        return self.stream[self.index][1]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            raise Unparsed(f"expected {expected!r} at token {self.index}, found {value!r}")
        self.index += 1
        return value

    def parse(self):
        while self.index < len(self.stream):
            if self.take() != "module":
                raise Unparsed(f"expected module, found {self.stream[self.index - 1][1]!r}")
            if self.module is not None:
                raise Unparsed("more than one module: the check takes a flat netlist")
            self.module = self.take()
            while self.take() != ";":
                pass
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")

    def width_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def statement(self):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bits = self.width_range()
            names = [self.take()]
            while self.peek() == ",":
                self.take(",")
                names.append(self.take())
            self.take(";")
            for name in names:
                self.ranges[name] = bits
                if keyword == "input":
                    self.inputs.append(name)
                elif keyword in ("output", "inout"):
                    self.outputs.append(name)
            return
        if keyword == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                raise Unparsed(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        cell = self.take()
        if self.peek() == "#":
            raise Unparsed(f"parameters on an instance of {cell}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))

    def expression(self):
        """Bits of an expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        kind, value = self.stream[self.index]
        self.index += 1
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 32
            return [f"const:{value}"] * width
        if kind not in ("name", "escaped"):
            raise Unparsed(f"unexpected {value!r} in a connection")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        bits = self.ranges.get(value)
        if bits is None:
            return [value]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]


def read_directions(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
                outputs.setdefault(macro, set())
            elif macro and len(fields) >= 2 and fields[0] == "PIN":
                pin = fields[1]
            elif macro and pin and len(fields) >= 2 and fields[0] == "DIRECTION" and fields[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def resolve(aliases, bit):
    seen = set()
    while bit in aliases and bit not in seen:
        seen.add(bit)
        bit = aliases[bit]
    return bit


def port_bits(netlist, name):
    bits = netlist.ranges.get(name)
    if bits is None:
        return [name]
    high, low = bits
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def trace(netlist, outputs):
    """Register and inverter count reached from each checked port bit, or the reason it fails."""
    loads = {}
    drivers = {}
    cell_output = {}
    for cell, name, pins in netlist.instances:
        known = cell in outputs
        for pin, bits in pins.items():
            for bit in bits:
                net = resolve(netlist.aliases, bit)
                if known and pin in outputs[cell]:
                    drivers.setdefault(net, []).append(f"{name}/{pin} ({cell})")
                    cell_output[(name, pin)] = net
                else:
                    loads.setdefault(net, []).append((cell, name, pin))
    for port in netlist.outputs:
        for bit in port_bits(netlist, port):
            loads.setdefault(resolve(netlist.aliases, bit), []).append(("port", bit, ""))
    outputs_of = {}
    for (name, pin), net in cell_output.items():
        outputs_of.setdefault(name, []).append(net)
    return loads, drivers, outputs_of


def follow(bit, loads, drivers, outputs_of, aliases):
    net = resolve(aliases, bit)
    path = []
    inversions = 0
    source = None
    for _ in range(64):
        others = [driver for driver in drivers.get(net, []) if driver.split("/")[0] != source]
        if others:
            return None, f"net {net} is also driven by {', '.join(others)}"
        here = loads.get(net, [])
        if len(here) != 1:
            listed = ", ".join(f"{name}/{pin} ({cell})" if pin else f"port {name}" for cell, name, pin in here[:6])
            more = f" and {len(here) - 6} more" if len(here) > 6 else ""
            via = f" after {' '.join(path)}" if path else ""
            if not here:
                return None, f"reaches no load{via}"
            return None, f"{len(here)} loads{via}: {listed}{more}"
        cell, name, pin = here[0]
        if cell == "port":
            return None, f"feeds output port {name}"
        if REGISTER.match(cell) and pin == "D":
            if inversions % 2:
                return None, f"reaches {name}/D through {inversions} inverters"
            return (name, cell, path), None
        if BUFFER.match(cell) or INVERTER.match(cell):
            driven = outputs_of.get(name, [])
            if len(driven) != 1:
                return None, f"{name} ({cell}) has {len(driven)} driven outputs"
            inversions += 1 if INVERTER.match(cell) else 0
            path.append(cell)
            source = name
            net = driven[0]
            continue
        return None, f"reaches {name}/{pin} ({cell})" + (f" after {' '.join(path)}" if path else "")
    return None, "more than 64 buffers in a row"


def read_placement(path):
    """Component origins and pin positions of a DEF, in um."""
    units = None
    cells = {}
    pins = {}
    section = None
    statement = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if section is None:
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] in ("COMPONENTS", "PINS"):
                section = fields[0]
            continue
        if fields[:2] == ["END", section]:
            section = None
            continue
        statement += fields
        if statement[-1] != ";":
            continue
        fields, statement = statement, []
        where = [index for index, value in enumerate(fields) if value in ("PLACED", "FIXED", "COVER")]
        if not where:
            continue
        x, y = float(fields[where[0] + 2]), float(fields[where[0] + 3])
        name = fields[1].replace("\\", "")
        (cells if section == "COMPONENTS" else pins)[name] = (x, y)
    if units is None or not cells or not pins:
        raise Unparsed(f"no UNITS, components or pins in {path}")
    scale = 1.0 / units
    return ({name: (x * scale, y * scale) for name, (x, y) in cells.items()},
            {name: (x * scale, y * scale) for name, (x, y) in pins.items()})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True, help="input port to check, every bit")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells, for pin directions")
    parser.add_argument("--def", dest="def_file", help="placement of the same layout, for distances")
    parser.add_argument("--table", help="file for the distance of each port register")
    parser.add_argument("--label", default=None)
    arguments = parser.parse_args()
    label = arguments.label or arguments.netlist

    try:
        outputs = read_directions(arguments.lef)
        if not outputs:
            raise Unparsed("no cells in the LEF files")
        netlist = Netlist(arguments.netlist)
    except (OSError, Unparsed, ValueError) as error:
        print(f"FAIL {label}: {error}")
        print("PORT CHECK FAIL")
        return 1

    loads, drivers, outputs_of = trace(netlist, outputs)
    failures = []
    registers = {}
    checked = 0
    for port in arguments.port:
        if port not in netlist.inputs:
            failures.append(f"{port}: no such input port in module {netlist.module}")
            continue
        for bit in port_bits(netlist, port):
            checked += 1
            reached, problem = follow(bit, loads, drivers, outputs_of, netlist.aliases)
            if problem:
                failures.append(f"{bit}: {problem}")
            else:
                registers[bit] = reached
    owners = {}
    for bit, (name, _, _) in registers.items():
        owners.setdefault(name, []).append(bit)
    for name, bits in owners.items():
        if len(bits) > 1:
            failures.append(f"{', '.join(bits)}: share the register {name}")

    for failure in failures:
        print(f"FAIL {failure}")
    buffered = sum(1 for _, _, path in registers.values() if path)
    print(f"{label}: {checked} port bits, {len(registers)} into a register of their own, "
          f"{buffered} of them through buffers, {len(failures)} failing")

    if arguments.def_file and registers:
        try:
            cells, pins = read_placement(arguments.def_file)
        except (OSError, Unparsed, ValueError, IndexError) as error:
            print(f"FAIL {arguments.def_file}: {error}")
            print("PORT CHECK FAIL")
            return 1
        rows = []
        for bit, (name, cell, path) in sorted(registers.items()):
            if name not in cells or bit not in pins:
                print(f"FAIL {bit}: register {name} or the pin is not in {arguments.def_file}")
                failures.append(bit)
                continue
            (x, y), (pin_x, pin_y) = cells[name], pins[bit]
            rows.append((abs(x - pin_x) + abs(y - pin_y), abs(x - pin_x), abs(y - pin_y), bit, name, cell, path))
        if rows:
            rows.sort(reverse=True)
            distances = [row[0] for row in rows]
            print(f"distance from pin to register (um): median {statistics.median(distances):.1f}, "
                  f"largest {distances[0]:.1f} ({rows[0][3]}), "
                  f"largest across {max(row[1] for row in rows):.1f}, largest along the edge {max(row[2] for row in rows):.1f}")
            if arguments.table:
                with open(arguments.table, "w") as out:
                    out.write("# port distance_um dx_um dy_um register cell buffers\n")
                    for distance, across, along, bit, name, cell, path in rows:
                        out.write(f"{bit} {distance:.2f} {across:.2f} {along:.2f} {name} {cell} "
                                  f"{','.join(path) or '-'}\n")
                print(f"distances in {arguments.table}")

    if failures:
        print(f"PORT CHECK FAIL ({len(failures)} failing)")
        return 1
    print("PORT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
