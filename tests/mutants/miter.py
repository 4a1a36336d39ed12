import os
import sys

from pyosys import libyosys as ys

TOP = "ldpc_dec"
ICG = "ICGx1_ASAP7_75t_L"
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x34")
STATEFUL = {"$ff", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
            "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$anyinit", "$mem", "$mem_v2", "$memrd", "$memrd_v2",
            "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}

# registers that the mutation of u_ctrl.pre_valid may leave unequal, and the condition that must
# then hold in the original
EXCEPTIONS = {
    "u_ctrl.pre_valid": "settled",
    "u_ctrl.l0_col": "l0_empty",
    "u_ctrl.l0_kind": "l0_empty",
    "u_ctrl.l0_bank": "l0_empty",
    "u_ctrl.l0_row": "l0_empty",
    "u_ctrl.l0_shift": "l0_empty",
    "u_ctrl.l0_source": "l0_empty",
    "u_ctrl.l0_synd": "l0_empty",
    "u_ctrl.l0_mask0": "l0_empty",
    "u_ctrl.l0_mask1": "l0_empty",
    "u_ctrl.rd_select": "l0_empty",
    "u_ctrl.fwd_high_shift": "l0_empty",
}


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


def elaborate(design, files, libs, defines):
    for lib in libs:
        ys.run_pass("read_liberty -lib " + lib, design)
    options = "".join(" -D " + define for define in defines)
    ys.run_pass("read_slang --top %s --ignore-assertions%s %s" % (TOP, options, " ".join(files)), design)
    ys.run_pass("hierarchy -top " + TOP, design)
    ys.run_pass("proc", design)
    ys.run_pass("opt_expr -mux_undef", design)
    ys.run_pass("flatten", design)
    ys.run_pass("opt_clean", design)
    module = design.module(name(TOP))

    # row clock gates become load enables, and a macro's gate becomes its clock pin's value, an edge
    # in the cycle or none
    aliases = Aliases(module)
    gates = cells_of(module, "\\" + ICG)
    flops = cells_of(module, "$dff")
    macros = [cell for cell in list(module.cells_.values()) if cell.type.str()[1:] in MACROS]
    clock = ys.SigSpec(module.wire(name("clk")))
    macro_edges = []
    for gate in gates:
        gclk = port(gate, "GCLK").to_sigbit_vector()[0]
        enable = module.Or(ys.IdString("$auto$miter$" + gate.name.str()[1:]), port(gate, "ENA"), port(gate, "SE"))
        loads = [flop for flop in flops if aliases.same(port(flop, "CLK").to_sigbit_vector()[0], gclk)]
        clocked = [macro for macro in macros if aliases.same(port(macro, "clk").to_sigbit_vector()[0], gclk)]
        if not aliases.same(port(gate, "CLK").to_sigbit_vector()[0], clock.to_sigbit_vector()[0]):
            fail("clock gate %s is not on clk" % gate.name.str())
        if clocked and not loads:
            macro_edges.append((gclk, enable))
            module.remove(gate)
            continue
        if not loads or clocked:
            fail("clock gate %s has no flip-flop, or clocks flip-flops and a macro" % gate.name.str())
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
    for macro in macros:
        instance = macro.name.str()[1:]
        for pin, sig in list(macro.connections_.items()):
            pin_name = pin.str()[1:]
            for gclk, enable in macro_edges:
                if pin_name == "clk" and aliases.same(sig.to_sigbit_vector()[0], gclk):
                    sig = enable
            new_port(module, instance + "." + pin_name, sig, "input" if pin_name == "rd_out" else "output")
        module.remove(macro)

    # every register left must be on clk, and none may be of a kind that open_registers leaves alone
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
                enable = module.Not(ys.IdString("$auto$miter$en$" + register), enable)
            following = module.Mux(ys.IdString("$auto$miter$hold$" + register), q, following, enable)
        module.remove(flop)
        new_port(module, "state." + register, q, "input")
        new_port(module, "next." + register, following, "output")
        registers[register] = q.size()
    module.fixup_ports()
    return registers


def wire_of(register):
    return register.split("[")[0]


def conditions(step, signal):
    ctrl = lambda register: signal("u_ctrl." + register)
    tag = str(len(step.cells_))
    busy = step.Or(ys.IdString("$auto$miter$busy_a" + tag), ctrl("l0_valid"), ctrl("l1_valid"))
    busy = step.Or(ys.IdString("$auto$miter$busy_b" + tag), busy, ctrl("l2_valid"))
    busy = step.Or(ys.IdString("$auto$miter$busy_c" + tag), busy, signal("u_stream.ob_busy"))
    busy = step.Or(ys.IdString("$auto$miter$busy_d" + tag), busy, ctrl("rec_pending"))
    return {
        "l0_empty": step.Not(ys.IdString("$auto$miter$l0_empty" + tag), ctrl("l0_valid")),
        "settled": step.And(ys.IdString("$auto$miter$settled" + tag), ctrl("squash"),
                            step.Not(ys.IdString("$auto$miter$idle" + tag), busy)),
    }


def main():
    libs = os.environ["MITER_LIBS"].split()
    out = os.environ["MITER_OUT"]
    design = ys.Design()

    counts = {}
    registers = {}
    for side, variable in (("gold", "MITER_GOLD"), ("gate", "MITER_GATE")):
        counts[side] = elaborate(design, os.environ[variable].split(), libs, os.environ.get("MITER_DEFINES", "").split())
        registers[side] = open_registers(design.module(name(TOP)))
        ys.run_pass("rename %s %s" % (TOP, side), design)
        ys.run_pass("design -stash " + side, design)
    if counts["gold"] != counts["gate"] or registers["gold"] != registers["gate"]:
        fail("the copies differ in their cuts or registers")
    for side in ("gold", "gate"):
        ys.run_pass("design -copy-from %s -as %s %s" % (side, side, side), design)
    missing = set(EXCEPTIONS) - {wire_of(register) for register in registers["gold"]}
    if missing:
        fail("no register for the exceptions %s" % sorted(missing))

    # one cycle of both copies from a shared state, with the mutant's excepted registers free
    # within their condition
    gold = design.module(name("gold"))
    step = design.addModule(name("step"))
    gold_cell = step.addCell(name("gold"), name("gold"))
    gate_cell = step.addCell(name("gate"), name("gate"))
    inputs = {}
    outputs = {}
    for port_id in gold.ports:
        wire = gold.wire(port_id)
        text = port_id.str()[1:]
        if wire.port_input:
            shared = step.addWire(name(text), wire.width)
            shared.port_input = True
            inputs[text] = ys.SigSpec(shared)
            gold_cell.setPort(port_id, ys.SigSpec(shared))
            if text.startswith("state.") and wire_of(text[6:]) in EXCEPTIONS:
                own = step.addWire(name("mutant." + text[6:]), wire.width)
                own.port_input = True
                inputs["mutant." + text[6:]] = ys.SigSpec(own)
                gate_cell.setPort(port_id, ys.SigSpec(own))
            else:
                gate_cell.setPort(port_id, ys.SigSpec(shared))
        else:
            pair = []
            for cell, side in ((gold_cell, "gold"), (gate_cell, "gate")):
                sig = ys.SigSpec(step.addWire(name(side + ":" + text), wire.width))
                cell.setPort(port_id, sig)
                pair.append(sig)
            outputs[text] = pair
    step.fixup_ports()

    now = conditions(step, lambda register: inputs["state." + register])
    after = conditions(step, lambda register: outputs["next." + register][0])
    for register in sorted(registers["gold"]):
        if wire_of(register) in EXCEPTIONS:
            equal = step.Eq(ys.IdString("$auto$miter$now$" + register), inputs["state." + register],
                            inputs["mutant." + register])
            allowed = step.Or(ys.IdString("$auto$miter$allowed$" + register), equal,
                              now[EXCEPTIONS[wire_of(register)]])
            step.addAssume(name("within." + register), allowed, ys.SigSpec(ys.Const(1, 1)))
    asserted = 0
    for text, (gold_sig, gate_sig) in sorted(outputs.items()):
        equal = step.Eq(ys.IdString("$auto$miter$eq$" + text), gold_sig, gate_sig)
        if text.startswith("next.") and wire_of(text[5:]) in EXCEPTIONS:
            equal = step.Or(ys.IdString("$auto$miter$or$" + text), equal, after[EXCEPTIONS[wire_of(text[5:])]])
        point = step.addWire(name("same." + text), 1)
        point.port_output = True
        step.connect(ys.SigSpec(point), equal)
        step.addAssert(name("check." + text), ys.SigSpec(point), ys.SigSpec(ys.Const(1, 1)))
        asserted += 1

    step.fixup_ports()
    ys.run_pass("hierarchy -top step", design)
    ys.run_pass("flatten", design)
    ys.run_pass("opt_clean", design)
    ys.run_pass("check -assert", design)
    ys.run_pass("write_rtlil " + out, design)
    gates, cut, macros = counts["gold"]
    print("miter: %d register pairs (%d bits each side), %d excepted, %d compared points, %d clock gates as "
          "enables, %d apb_clk registers cut, %d macros cut" % (len(registers["gold"]), sum(registers["gold"].values()),
          sum(1 for register in registers["gold"] if wire_of(register) in EXCEPTIONS), asserted, gates, cut, macros))


main()
