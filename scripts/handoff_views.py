#!/usr/bin/env python3
"""Views of the routed block for the controller's top level."""

import argparse
import csv
import os
import re
import sys

# The views' cell, which the Makefile exports for each layout. The routed database keeps ldpc_dec,
# and the derivative's views are renamed ldpc_dec_compact as they are written.
CELL = os.environ.get("VIEW_NAME", "ldpc_dec")


def stamp_line(line):
    return "generated-by:" in line


# liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
        elif tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attrs[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(token, []).append(args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"{path}: cannot read the Liberty text near '{' '.join(tokens[position:position + 8])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced groups")
    return root


def liberty_pins(library):
    """{pin: (direction, [timing groups])} of the block's cell, bus bits included."""
    cells = [cell for lib in library.find("library") for cell in lib.find("cell") if cell.args == [CELL]]
    if len(cells) != 1:
        raise ValueError(f"no single cell {CELL} in the library")
    pins = {}
    for group in cells[0].children:
        if group.kind == "pin":
            pins[group.args[0]] = (group.attrs.get("direction"), group.find("timing"))
        elif group.kind == "bus":
            for bit in group.find("pin"):
                direction = bit.attrs.get("direction", group.attrs.get("direction"))
                pins[bit.args[0]] = (direction, bit.find("timing"))
    return pins


# abstract

def def_supply_straps(def_path, layer):
    """{net: [(x0, y0, x1, y1) in um]} of the supply stripes on one layer."""
    straps = {}
    net = None
    scale = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                stripe = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if stripe:
                    width, x0, y0, x1, y1 = (int(value) for value in stripe.groups())
                    if x0 == x1:
                        box = (x0 - width / 2, y0, x1 + width / 2, y1)
                    else:
                        box = (x0, y0 - width / 2, x1, y1 + width / 2)
                    straps.setdefault(net, []).append(tuple(value / scale for value in box))
    return {net: sorted(boxes) for net, boxes in straps.items()}


def supply_pin(net, use, layer, boxes):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {layer} ;"]
    lines += [f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in boxes]
    lines += ["    END", f"  END {net}"]
    return lines


def write_lef(args):
    with open(args.raw) as handle:
        lines = [line.rstrip("\n") for line in handle if not stamp_line(line)]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        sys.exit(f"abstract: {args.raw} holds {len(macros)} macros, not one")
    source = macros[0]
    straps = def_supply_straps(args.def_file, args.supply_layer)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"abstract: the DEF has no {args.supply_layer} stripes on {net}")
    pins = supply_pin("VDD", "POWER", args.supply_layer, straps["VDD"]) + \
        supply_pin("VSS", "GROUND", args.supply_layer, straps["VSS"])

    # The supply pins are the straps of the DEF, whatever the abstract held, and the obstruction of
    # the supply layer goes, so that the top's straps can lie on the pins.
    result = []
    supply = None
    shapes = {}
    in_obs = False
    layer = None
    for line in lines:
        match = re.match(r"  PIN (VDD|VSS)$", line)
        if match:
            supply = match.group(1)
            shapes[supply] = 0
        elif supply:
            shapes[supply] += line.strip().startswith("RECT")
            if line == f"  END {supply}":
                supply = None
        elif line == "  OBS":
            result += pins
            pins = []
            in_obs = True
            result.append(line)
        elif in_obs and line == "  END":
            in_obs = False
            result.append(line)
        elif in_obs:
            layer_match = re.match(r"\s+LAYER (\S+) ;$", line)
            if layer_match:
                layer = layer_match.group(1)
            if layer != args.supply_layer:
                result.append(line)
        else:
            if line == f"END {source}":
                result += pins
                pins = []
                line = f"END {CELL}"
            elif line == f"MACRO {source}":
                line = f"MACRO {CELL}"
            elif line.startswith(f"  FOREIGN {source} "):
                line = line.replace(f"FOREIGN {source} ", f"FOREIGN {CELL} ")
            result.append(line)
    for net in ("VDD", "VSS"):
        print(f"abstract: {net} had {shapes.get(net, 0)} pin shapes, now {len(straps[net])} {args.supply_layer} straps")
    if source != CELL:
        print(f"abstract: macro {source} written as {CELL}")
    with open(args.out, "w") as handle:
        handle.write(f"# {CELL} abstract, written by make handoff from the routed database\n")
        handle.write("\n".join(result) + "\n")


def write_liberty(args):
    with open(args.raw) as handle:
        lines = [line for line in handle if not stamp_line(line) and not re.match(r"\s*/\*.*\*/\s*$", line)]
    text = "".join(lines)
    volts = float(re.search(r"nom_voltage : (\S+);", text).group(1))
    degrees = float(re.search(r"nom_temperature : (\S+);", text).group(1))
    with open(args.out, "w") as handle:
        handle.write(f"/* {CELL} timing model at {args.corner.upper()}, {volts:.2f} V, {degrees:g} C, "
                     "written by make handoff */\n")
        handle.write(text)


# pin order

INTERFACE_ORDER = (["s_axis_tvalid", "s_axis_tlast", "s_axis_tready"] + [f"s_axis_tdata[{bit}]" for bit in range(128)]
                   + ["m_axis_tvalid", "m_axis_tlast", "m_axis_tready"] + [f"m_axis_tdata[{bit}]" for bit in range(128)]
                   + ["sts_valid", "sts_ready"] + [f"sts_data[{bit}]" for bit in range(64)])


def def_pins(def_path):
    """[(name, layer, x, y)] of the signal pins, in um at the centre of each shape."""
    pins = []
    with open(def_path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in re.split(r" ;\n", section + "\n"):
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name or "+ USE SIGNAL" not in entry:
            continue
        layer, lx, ly, hx, hy = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()
        x, y, orient = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry).groups()
        if orient != "N":
            raise ValueError(f"pin {name.group(1)} is placed {orient}, which this reader does not turn")
        pins.append((name.group(1), layer, (int(x) + (int(lx) + int(hx)) / 2) / scale,
                     (int(y) + (int(ly) + int(hy)) / 2) / scale))
    return pins, die


def write_pins(args):
    pins, (left, bottom, right, top) = def_pins(args.def_file)
    rows = []
    for name, layer, x, y in pins:
        if abs(y - bottom) < 1.0:
            edge, position = "south", x - left
        elif abs(y - top) < 1.0:
            edge, position = "north", x - left
        elif abs(x - left) < 1.0:
            edge, position = "west", y - bottom
        elif abs(x - right) < 1.0:
            edge, position = "east", y - bottom
        else:
            sys.exit(f"pins: {name} is on no edge")
        rows.append((name, edge, layer, position))
    rank = {name: index for index, name in enumerate(INTERFACE_ORDER)}
    edges = {"south": 0, "north": 1, "west": 2, "east": 3}
    rows.sort(key=lambda row: (rank.get(row[0], len(rank)), edges[row[1]], row[3]))
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "edge", "layer", "position_um"])
        for name, edge, layer, position in rows:
            writer.writerow([name, edge, layer, f"{position:.3f}"])
    print(f"pins: {len(rows)} signal pins to {args.out}")


# scan chains

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PASS_PINS = {"A": "Y"}


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
    return instances


def read_assigns(path):
    """{net: port} of the netlist's assign statements, which join a port to a net of another name."""
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
    return {net: port for port, net in pattern.findall(text)}


def write_scan(args):
    instances = read_netlist(args.netlist)
    assigns = read_assigns(args.netlist)
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def clock_port(net):
        # climb the tree through buffers, inverters and clock gates to the port that feeds it
        for _ in range(64):
            if net not in drivers:
                return net
            cell, pins = instances[drivers[net][0]]
            net = pins.get("CLK", pins.get("A"))
        raise ValueError(f"scan: no clock port above {net}")

    def next_flop(net):
        # the scan input reached from a net through buffers and inverters, or the scan output port,
        # with the number of inverters passed
        found = []
        nets = [(net, 0)]
        while nets:
            current, inverters = nets.pop()
            if re.match(r"scan_out\[\d+\]$", current):
                found.append(("port", current, inverters))
            if current in assigns:
                nets.append((assigns[current], inverters))
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if pin == "SI":
                    found.append(("flop", name, inverters))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    nets.append((pins["Y"], inverters))
                elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                    nets.append((pins["Y"], inverters + 1))
        if len(found) != 1:
            raise ValueError(f"scan: {net} leads to {[item[:2] for item in found]}")
        return found[0]

    rows = []
    for chain in range(args.chains):
        kind, item, inversions = next_flop(f"scan_in[{chain}]")
        flops = []
        while kind == "flop":
            flops.append(item)
            cell, pins = instances[item]
            output = "QN" if "QN" in pins else "Q"
            kind, item, inverters = next_flop(pins[output])
            inversions += inverters + (output == "QN")
        if item != f"scan_out[{chain}]":
            raise ValueError(f"scan: chain {chain} ends at {item}")
        clocks = {clock_port(instances[flop][1]["CLK"]) for flop in flops}
        if len(clocks) != 1:
            raise ValueError(f"scan: chain {chain} runs on {sorted(clocks)}")
        rows.append((chain, f"scan_in[{chain}]", f"scan_out[{chain}]", clocks.pop(), len(flops),
                     "yes" if inversions % 2 else "no"))
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["chain", "scan_in", "scan_out", "clock", "flip_flops", "inverting"])
        writer.writerows(rows)
    longest = max(row[4] for row in rows)
    print(f"scan: {len(rows)} chains of {min(row[4] for row in rows)} to {longest} flip-flops, "
          f"{sum(row[4] for row in rows)} in all, {longest} shift cycles a load")


# netlist and parasitics under the views' cell name

RENAMED_LINES = {"netlist": r"module (\S+) \(", "spef": r'\*DESIGN "(\S+)"$'}


def write_renamed(args):
    pattern = re.compile(RENAMED_LINES[args.command])
    found = []
    with open(args.source) as source, open(args.out, "w") as out:
        for line in source:
            match = pattern.match(line)
            if match:
                found.append(match.group(1))
                line = line[:match.start(1)] + CELL + line[match.end(1):]
            out.write(line)
    # a flat netlist holds one module, and parasitics name one design
    if len(found) != 1:
        sys.exit(f"{args.command}: {args.source} names {len(found)} tops {found[:4]}, not one")
    print(f"{args.command}: {found[0]} written as {CELL} to {args.out}")


# wrapper for timing the model in a bare timer

def write_wrapper(args):
    pins = liberty_pins(read_liberty(args.lib))
    buses = {}
    singles = []
    for name, (direction, _) in pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault((match.group(1), direction), []).append(int(match.group(2)))
        else:
            singles.append((name, direction))
    ports = sorted([name for name, _ in singles] + [name for name, _ in buses])
    lines = [f"module {CELL}_wrap ({', '.join(ports)});"]
    lines += [f"  {direction} {name};" for name, direction in sorted(singles)]
    lines += [f"  {direction} [{max(bits)}:{min(bits)}] {name};" for (name, direction), bits in sorted(buses.items())]
    lines.append(f"  {CELL} u_block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("raw")
    lef.add_argument("def_file")
    lef.add_argument("out")
    lef.add_argument("--supply-layer", default="M9")
    lef.set_defaults(run=write_lef)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("raw")
    liberty.add_argument("out")
    liberty.add_argument("--corner", required=True)
    liberty.set_defaults(run=write_liberty)
    pins = commands.add_parser("pins")
    pins.add_argument("def_file")
    pins.add_argument("out")
    pins.set_defaults(run=write_pins)
    scan = commands.add_parser("scan")
    scan.add_argument("netlist")
    scan.add_argument("out")
    scan.add_argument("--chains", type=int, default=17)
    scan.set_defaults(run=write_scan)
    for kind in RENAMED_LINES:
        renamed = commands.add_parser(kind)
        renamed.add_argument("source")
        renamed.add_argument("out")
        renamed.set_defaults(run=write_renamed)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("lib")
    wrapper.add_argument("out")
    wrapper.set_defaults(run=write_wrapper)
    args = parser.parse_args()
    try:
        args.run(args)
    except ValueError as error:
        sys.exit(str(error))


if __name__ == "__main__":
    main()
