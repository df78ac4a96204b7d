# Yosys pass icg_to_enable (plugin -i formal/lp_icg_enable.py)
#
# The kit's clock gate latches ENA | SE while CLK is low and passes CLK while the latch is set.
# Its enable comes from logic on the same clock, so at each rising edge of CLK a flip-flop
# behind it takes D exactly when ENA | SE was high before the edge. The pass moves every such
# flip-flop onto CLK with next state (ENA | SE) ? D : Q and removes the gate. A gated clock
# that reaches anything but the clock pin of a rising-edge flip-flop stops the run, because
# the rewrite would not be exact there.

from pyosys import libyosys as ys

GATE = "\\ICGx1_ASAP7_75t_L"
FLOPS = ("$dff", "$dffe")


def bit_key(bit):
    if bit.wire is None:
        return None
    return (bit.wire.name.str(), bit.offset)


class Aliases:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                if bit_key(a) is not None and bit_key(b) is not None:
                    self.join(bit_key(a), bit_key(b))

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def rewrite(module):
    aliases = Aliases(module)

    # Gated clock nets
    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() == GATE:
            gated = port(cell, "\\GCLK")
            if gated.size() != 1 or bit_key(gated.bits()[0]) is None:
                ys.log_error("%s: gated clock is not a net\n" % cell.name.str())
            gates[aliases.find(bit_key(gated.bits()[0]))] = cell

    # Their loads
    flops = []
    for cell in list(module.cells_.values()):
        for name, signal in cell.connections().items():
            if cell.type.str() == GATE and name.str() == "\\GCLK":
                continue
            for bit in signal.bits():
                if bit_key(bit) is None:
                    continue
                gate = gates.get(aliases.find(bit_key(bit)))
                if gate is None:
                    continue
                if cell.type.str() not in FLOPS or name.str() != "\\CLK" \
                        or not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
                    ys.log_error("%s drives %s port %s of %s\n"
                                 % (gate.name.str(), cell.type.str(), name.str(), cell.name.str()))
                flops.append((cell, gate))

    for wire in list(module.wires_.values()):
        if wire.port_output:
            for bit in ys.SigSpec(wire).bits():
                if aliases.find(bit_key(bit)) in gates:
                    ys.log_error("gated clock leaves the module on %s\n" % wire.name.str())

    # Enable of each gate
    enables = {}
    for gate in gates.values():
        enable = ys.SigSpec(module.addWire(ys.IdString("$icg_enable$" + gate.name.str()), 1))
        module.addOr(ys.IdString("$icg_or$" + gate.name.str()),
                     port(gate, "\\ENA"), port(gate, "\\SE"), enable)
        enables[gate.name.str()] = enable

    # Flip-flops on the gate's own clock, holding through a mux while the gate is closed. The
    # mux reads Q as a net, which equiv_make can join to the register's pair. Inside a $dffe
    # it could not.
    for cell, gate in flops:
        name = cell.name
        clock = port(gate, "\\CLK")
        data = port(cell, "\\D")
        state = port(cell, "\\Q")
        source = cell.get_src_attribute()
        if cell.type.str() == "$dffe":
            own = port(cell, "\\EN")
            if cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool():
                data = module.Mux(ys.IdString("$icg_own$" + name.str()), state, data, own)
            else:
                data = module.Mux(ys.IdString("$icg_own$" + name.str()), data, state, own)
        data = module.Mux(ys.IdString("$icg_hold$" + name.str()), state, data,
                          enables[gate.name.str()])
        module.remove(cell)
        module.addDff(name, clock, data, state, True, source)

    for gate in gates.values():
        module.remove(gate)

    ys.log("%s: %d flip-flops behind %d clock gates\n"
           % (module.name.str(), len(flops), len(gates)))


class IcgToEnable(ys.Pass):
    def __init__(self):
        super().__init__("icg_to_enable", "flip-flops behind the kit's clock gate on the main clock")

    def help(self):
        ys.log("\n    icg_to_enable [selection]\n\n")
        ys.log("Moves each flip-flop clocked by an ICGx1_ASAP7_75t_L cell onto the cell's CLK,\n")
        ys.log("with next state (ENA | SE) ? D : Q, and removes the cell. Run it after proc on a\n")
        ys.log("flat design.\n\n")

    def execute(self, args, design):
        if len(args) > 1:
            ys.log_error("icg_to_enable takes no options\n")
        ys.log_header(design, "Executing ICG_TO_ENABLE pass.\n")
        for module in design.selected_whole_modules_warn():
            rewrite(module)


icg_to_enable_pass = IcgToEnable()
