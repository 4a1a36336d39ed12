import os
import sys

from pyosys import libyosys as ys

TOP = "ldpc_dec"
ICG = "ICGx1_ASAP7_75t_L"
MACROS = ("fakeram_256x128", "fakeram_256x64")
STATEFUL = {"$ff", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
            "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$anyinit", "$mem", "$mem_v2", "$memrd", "$memrd_v2",
            "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}


def name(text):
    return ys.IdString("\\" + text)


def fail(message):
    print("miter: " + message)
    sys.exit(1)


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class Aliases:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.join(bit_key(a), bit_key(b))

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            if b[0] == "const":
                a, b = b, a
            self.parent[b] = a

    def same(self, a, b):
        return self.find(bit_key(a)) == self.find(bit_key(b))


def port(cell, pin):
    return cell.getPort(ys.IdString("\\" + pin))


def cells_of(module, kind):
    return [cell for cell in list(module.cells_.values()) if cell.type.str() == kind]


def new_port(module, text, sig, direction):
    wire = module.addWire(name(text), sig.size())
    if direction == "input":
        wire.port_input = True
        module.connect(sig, ys.SigSpec(wire))
    else:
        wire.port_output = True
        module.connect(ys.SigSpec(wire), sig)


def register_name(q):
    bits = q.to_sigbit_vector()
    wire = bits[0].wire
    if wire is None or not wire.name.str().startswith("\\"):
        fail("a register drives no named wire")
    offsets = [bit.offset for bit in bits]
    if any(bit.wire is None or bit.wire.name != wire.name for bit in bits) or offsets != list(range(offsets[0], offsets[0] + len(bits))):
        fail("register %s is not one slice of its wire" % wire.name.str())
    if len(bits) == wire.width:
        return wire.name.str()[1:]
    return "%s[%d+:%d]" % (wire.name.str()[1:], offsets[0], len(bits))


def elaborate(design, files, libs):
    for lib in libs:
        ys.run_pass("read_liberty -lib " + lib, design)
    ys.run_pass("read_slang --top %s --ignore-assertions %s" % (TOP, " ".join(files)), design)
    ys.run_pass("hierarchy -top " + TOP, design)
    ys.run_pass("proc", design)
    ys.run_pass("opt_expr -mux_undef", design)
    ys.run_pass("flatten", design)
    ys.run_pass("opt_clean", design)
    module = design.module(name(TOP))

    # row clock gates become load enables
    aliases = Aliases(module)
    gates = cells_of(module, "\\" + ICG)
    flops = cells_of(module, "$dff")
    clock = ys.SigSpec(module.wire(name("clk")))
    for gate in gates:
        gclk = port(gate, "GCLK").to_sigbit_vector()[0]
        enable = module.Or(ys.IdString("$auto$equiv$" + gate.name.str()[1:]), port(gate, "ENA"), port(gate, "SE"))
        loads = [flop for flop in flops if aliases.same(port(flop, "CLK").to_sigbit_vector()[0], gclk)]
        if not loads or not aliases.same(port(gate, "CLK").to_sigbit_vector()[0], clock.to_sigbit_vector()[0]):
            fail("clock gate %s has no flip-flop or is not on clk" % gate.name.str())
        for flop in loads:
            flop.type = ys.IdString("$dffe")
            flop.setPort(ys.IdString("\\CLK"), clock)
            flop.setPort(ys.IdString("\\EN"), enable)
            flop.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
        module.remove(gate)

    # apb_clk registers are cut, and their values reach both copies as shared inputs
    apb_clock = ys.SigSpec(module.wire(name("apb_clk"))).to_sigbit_vector()[0]
    cut = 0
    for flop in cells_of(module, "$dff"):
        if aliases.same(port(flop, "CLK").to_sigbit_vector()[0], apb_clock):
            q = port(flop, "Q")
            module.remove(flop)
            new_port(module, "apb_cut." + register_name(q), q, "input")
            cut += 1

    # macros are cut at their pins, with the read data shared and every other pin compared
    macros = [cell for cell in list(module.cells_.values()) if cell.type.str()[1:] in MACROS]
    for macro in macros:
        instance = macro.name.str()[1:]
        for pin, sig in list(macro.connections_.items()):
            pin_name = pin.str()[1:]
            new_port(module, instance + "." + pin_name, sig, "input" if pin_name == "rd_out" else "output")
        module.remove(macro)

    for flop in list(module.cells_.values()):
        kind = flop.type.str()
        if kind in ("$dff", "$dffe"):
            rising = flop.getParam(ys.IdString("\\CLK_POLARITY")).as_int() == 1
            if not rising or not aliases.same(port(flop, "CLK").to_sigbit_vector()[0], clock.to_sigbit_vector()[0]):
                fail("register %s is not on the rising edge of clk" % register_name(port(flop, "Q")))
        elif not kind.startswith("$") or kind in STATEFUL:
            fail("cell %s of type %s cannot be modelled" % (flop.name.str(), kind))

    module.fixup_ports()
    ys.run_pass("opt_clean", design)
    return len(gates), cut, len(macros)


def open_registers(module):
    registers = {}
    for flop in list(module.cells_.values()):
        kind = flop.type.str()
        if kind not in ("$dff", "$dffe"):
            continue
        q = port(flop, "Q")
        register = register_name(q)
        following = port(flop, "D")
        if kind == "$dffe":
            enable = port(flop, "EN")
            if flop.getParam(ys.IdString("\\EN_POLARITY")).as_int() != 1:
                enable = module.Not(ys.IdString("$auto$equiv$en$" + register), enable)
            following = module.Mux(ys.IdString("$auto$equiv$hold$" + register), q, following, enable)
        module.remove(flop)
        new_port(module, "state." + register, q, "input")
        new_port(module, "next." + register, following, "output")
        registers[register] = q.size()
    module.fixup_ports()
    return registers


def main():
    libs = os.environ["EQUIV_LIBS"].split()
    out = os.environ["EQUIV_OUT"]
    design = ys.Design()

    counts = {}
    registers = {}
    for side, variable in (("gold", "EQUIV_GOLD"), ("gate", "EQUIV_GATE")):
        counts[side] = elaborate(design, os.environ[variable].split(), libs)
        registers[side] = open_registers(design.module(name(TOP)))
        ys.run_pass("rename %s %s" % (TOP, side), design)
        ys.run_pass("design -stash " + side, design)
    if counts["gold"] != counts["gate"]:
        fail("the copies differ in their cuts: gold %s, gate %s" % (counts["gold"], counts["gate"]))
    if registers["gold"] != registers["gate"]:
        only_gold = sorted(set(registers["gold"].items()) - set(registers["gate"].items()))
        only_gate = sorted(set(registers["gate"].items()) - set(registers["gold"].items()))
        fail("the copies differ in their registers: gold alone %s, gate alone %s" % (only_gold, only_gate))
    for side in ("gold", "gate"):
        ys.run_pass("design -copy-from %s -as %s %s" % (side, side, side), design)

    # one cycle of both copies from one shared state and shared inputs
    gold = design.module(name("gold"))
    step = design.addModule(name("step"))
    gold_cell = step.addCell(name("gold"), name("gold"))
    gate_cell = step.addCell(name("gate"), name("gate"))
    outputs = {}
    for port_id in gold.ports:
        wire = gold.wire(port_id)
        text = port_id.str()[1:]
        if wire.port_input:
            shared = step.addWire(name(text), wire.width)
            shared.port_input = True
            gold_cell.setPort(port_id, ys.SigSpec(shared))
            gate_cell.setPort(port_id, ys.SigSpec(shared))
        else:
            pair = []
            for cell, side in ((gold_cell, "gold"), (gate_cell, "gate")):
                sig = ys.SigSpec(step.addWire(name(side + ":" + text), wire.width))
                cell.setPort(port_id, sig)
                pair.append(sig)
            outputs[text] = pair

    for text, (gold_sig, gate_sig) in sorted(outputs.items()):
        point = step.addWire(name("same." + text), 1)
        point.port_output = True
        step.connect(ys.SigSpec(point), step.Eq(ys.IdString("$auto$equiv$eq$" + text), gold_sig, gate_sig))
        step.addAssert(name("check." + text), ys.SigSpec(point), ys.SigSpec(ys.Const(1, 1)))

    step.fixup_ports()
    ys.run_pass("hierarchy -top step", design)
    ys.run_pass("flatten", design)
    ys.run_pass("opt_clean", design)
    ys.run_pass("check -assert", design)
    ys.run_pass("write_rtlil " + out, design)
    gates, cut, macros = counts["gold"]
    print("miter: %d register pairs (%d bits each side), %d compared points, %d clock gates as enables, "
          "%d apb_clk registers cut, %d macros cut" % (len(registers["gold"]), sum(registers["gold"].values()),
          len(outputs), gates, cut, macros))


main()
