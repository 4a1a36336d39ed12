#!/usr/bin/env python3
"""Checks of the hand-off views."""

import argparse
import csv
import math
import re
import struct
import sys

from handoff_views import INTERFACE_ORDER, def_pins, def_supply_straps, liberty_pins, read_liberty


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# port groups, their clock, and the arcs that the models must hold
INPUT_ARCS = {"setup_rising", "hold_rising"}
OUTPUT_ARCS = {"rising_edge"}
GROUPS = [
    ("read stream in", "clk", INPUT_ARCS, bits("s_axis_tdata", 128) + ["s_axis_tvalid", "s_axis_tlast"]),
    ("read stream ready", "clk", OUTPUT_ARCS, ["s_axis_tready"]),
    ("corrected data out", "clk", OUTPUT_ARCS, bits("m_axis_tdata", 128) + ["m_axis_tvalid", "m_axis_tlast"]),
    ("corrected data ready", "clk", INPUT_ARCS, ["m_axis_tready"]),
    ("status out", "clk", OUTPUT_ARCS, bits("sts_data", 64) + ["sts_valid"]),
    ("status ready", "clk", INPUT_ARCS, ["sts_ready"]),
    ("apb in", "apb_clk", INPUT_ARCS, bits("apb_paddr", 12)[2:] + bits("apb_pwdata", 32)
     + ["apb_psel", "apb_penable", "apb_pwrite"]),
    ("apb out", "apb_clk", OUTPUT_ARCS, bits("apb_prdata", 32) + ["apb_pready", "apb_pslverr"]),
    ("scan in, clk chains", "clk", INPUT_ARCS, bits("scan_in", 16)),
    ("scan in, apb_clk chain", "apb_clk", INPUT_ARCS, ["scan_in[16]"]),
    ("scan out, clk chains", "clk", OUTPUT_ARCS, bits("scan_out", 16)),
    ("scan out, apb_clk chain", "apb_clk", OUTPUT_ARCS, ["scan_out[16]"]),
    ("core reset", "clk", {"setup_rising"}, ["rst_n"]),
    ("apb reset", "apb_clk", {"setup_rising"}, ["apb_rst_n"]),
]
# apb_paddr[1:0] are unread, and scan_en is held at 0 in the functional mode of the models
NO_ARCS = ["apb_paddr[0]", "apb_paddr[1]", "scan_en"]


def late_clock_to_output(timing):
    """Clock-to-output of the late group, at the smallest slew and load."""
    tables = [table for kind in ("cell_rise", "cell_fall") for table in timing.find(kind)]
    return max(float(table.attrs["values"][0][0].split(",")[0]) for table in tables)


def check_liberty(args):
    faults = []
    models = {}
    for path in args.libs:
        pins = liberty_pins(read_liberty(path))
        models[path] = pins
        for label, clock, kinds, names in GROUPS:
            for name in names:
                if name not in pins:
                    faults.append(f"{path}: {name} is missing")
                    continue
                found = {timing.attrs.get("timing_type") for timing in pins[name][1]
                         if timing.attrs.get("related_pin") == clock}
                for kind in sorted(kinds - found):
                    faults.append(f"{path}: {label}: {name} has no {kind} arc against {clock}")
        for name in NO_ARCS:
            if name in pins and pins[name][1]:
                faults.append(f"{path}: {name} has arcs, though it is unread or held in the functional mode")
        print(f"liberty: {path}: {len(pins)} pins")

    # every clock-to-output falls from the slow model through the typical to the fast one
    paths = args.libs
    ratios = []
    for label, clock, kinds, names in GROUPS:
        if kinds != OUTPUT_ARCS:
            continue
        figures = []
        for path in paths:
            lates = [late_clock_to_output(timing) for name in names for timing in models[path][name][1]
                     if timing.attrs.get("timing_type") == "rising_edge" and "sdf_cond" not in timing.attrs]
            figures.append(max(lates))
        print(f"liberty: {label}, largest clock to output " + ", ".join(f"{value:.1f}" for value in figures) + " ps")
        if not all(earlier > later for earlier, later in zip(figures, figures[1:])):
            faults.append(f"{label}: clock to output does not fall from {paths[0]} to {paths[-1]}: {figures}")
        ratios.append(figures[-1] / figures[0])
    print(f"liberty: fast over slow clock to output, {min(ratios):.2f} to {max(ratios):.2f}")
    return faults


def read_lef_macro(path):
    with open(path) as handle:
        text = handle.read()
    size = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()]
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        layer = None
        shapes = []
        for line in match.group(2).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
        pins[match.group(1)] = shapes
    obs = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    layers = re.findall(r"LAYER (\S+) ;", obs.group(1)) if obs else []
    return size, pins, layers


def check_lef(args):
    faults = []
    size, pins, layers = read_lef_macro(args.lef)
    signals, (left, bottom, right, top) = def_pins(args.def_file)
    if abs(size[0] - (right - left)) > 1e-3 or abs(size[1] - (top - bottom)) > 1e-3:
        faults.append(f"outline {size} is not the die {right - left} x {top - bottom}")
    for name, layer, x, y in signals:
        shapes = pins.get(name)
        if not shapes:
            faults.append(f"signal pin {name} is missing")
            continue
        centres = [(shape_layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for shape_layer, box in shapes]
        if not any(shape_layer == layer and abs(cx - x) < 1e-3 and abs(cy - y) < 1e-3 for shape_layer, cx, cy in centres):
            faults.append(f"signal pin {name} is not where the DEF has it ({layer} {x:.3f} {y:.3f})")
    extra = set(pins) - {name for name, *_ in signals} - {"VDD", "VSS"}
    faults += [f"pin {name} is not in the DEF" for name in sorted(extra)]

    straps = def_supply_straps(args.def_file, args.supply_layer)
    for net in ("VDD", "VSS"):
        shapes = sorted(box for layer, box in pins.get(net, []) if layer == args.supply_layer)
        expected = sorted(straps.get(net, []))
        if not expected:
            faults.append(f"the DEF has no {args.supply_layer} straps on {net}")
        elif len(shapes) != len(expected) or any(max(abs(a - b) for a, b in zip(one, two)) > 1e-3
                                                  for one, two in zip(shapes, expected)):
            faults.append(f"{net} pins are not the {len(expected)} {args.supply_layer} straps of the DEF")
        else:
            pitch = sorted({round(two[0] - one[0], 3) for one, two in zip(shapes, shapes[1:])})
            print(f"lef: {net}: {len(shapes)} {args.supply_layer} straps, {shapes[0][2] - shapes[0][0]:.2f} um wide, "
                  f"pitch {pitch} um, first at x = {shapes[0][0]:.3f} um")
    for layer in args.blocked:
        if layer not in layers:
            faults.append(f"no obstruction on {layer}")
    if args.supply_layer in layers:
        faults.append(f"an obstruction covers {args.supply_layer}, where the top's straps must reach the pins")
    print(f"lef: {len(pins)} pins, obstructions on {' '.join(layers)}")
    return faults


def check_pins(args):
    faults = []
    with open(args.csv) as handle:
        rows = list(csv.DictReader(handle))
    south = [row["pin"] for row in sorted((row for row in rows if row["edge"] == "south"),
                                          key=lambda row: float(row["position_um"]))]
    if south != INTERFACE_ORDER:
        first = next((index for index, (one, two) in enumerate(zip(south, INTERFACE_ORDER)) if one != two),
                     min(len(south), len(INTERFACE_ORDER)))
        faults.append(f"south pin {first + 1} from the west is "
                      f"{south[first] if first < len(south) else 'missing'}, the interface has "
                      f"{INTERFACE_ORDER[first] if first < len(INTERFACE_ORDER) else 'none'}")
    if [row["pin"] for row in rows[:len(INTERFACE_ORDER)]] != INTERFACE_ORDER:
        faults.append("the file does not begin with the channel data path's order")
    if len(rows) != args.count or len({row["pin"] for row in rows}) != len(rows):
        faults.append(f"{len(rows)} rows, {len({row['pin'] for row in rows})} pins, for {args.count} ports")
    print(f"pins: {len(rows)} pins, {len(south)} on the south edge")
    return faults


def read_slacks(path):
    with open(path) as handle:
        return {row["port"]: (float(row["setup_ps"]), float(row["hold_ps"]))
                for row in csv.DictReader(handle, delimiter="\t")}


def check_slacks(args):
    faults = []
    reference = read_slacks(args.reference)
    plain = read_slacks(args.plain)
    if set(reference) != set(plain):
        faults.append(f"ports differ: {sorted(set(reference) ^ set(plain))[:5]}")
    worst = (0.0, None)
    for port in sorted(set(reference) & set(plain) - set(args.skip)):
        for side, one, two in zip(("setup", "hold"), reference[port], plain[port]):
            if math.isinf(one) or math.isinf(two):
                if one != two:
                    faults.append(f"{port} {side}: {one} against {two}")
                continue
            if abs(one - two) > worst[0]:
                worst = (abs(one - two), f"{port} {side} {one:.3f} against {two:.3f}")
            if abs(one - two) > args.tolerance:
                faults.append(f"{port} {side}: {one:.3f} ps with the project's constraints, {two:.3f} ps here")
    print(f"slacks: {args.plain}: {len(plain)} ports, largest difference {worst[0]:.3f} ps"
          + (f" ({worst[1]})" if worst[1] else ""))
    return faults


# cell names

def gds_top_cells(path):
    """Structures of a GDS stream that no other structure places."""
    with open(path, "rb") as handle:
        data = handle.read()
    header = struct.Struct(">HH").unpack_from
    defined = []
    placed = set()
    position = 0
    while position < len(data):
        length, kind = header(data, position)
        if length < 4:
            raise ValueError(f"{path}: no GDS record at byte {position}")
        # STRNAME, SNAME and ENDLIB
        if kind == 0x0606 or kind == 0x1206:
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            if kind == 0x0606:
                defined.append(name)
            else:
                placed.add(name)
        elif kind == 0x0400:
            break
        position += length
    return [name for name in defined if name not in placed]


def declared_names(path, text):
    """(what, name) of each cell, design, module or top that a view declares."""
    if path.endswith(".gds"):
        return [("top cell", name) for name in gds_top_cells(path)]
    if path.endswith(".lef"):
        names = []
        for macro in re.finditer(r"^MACRO (\S+)$", text, re.M):
            end = re.compile(r"^END (\S+)$", re.M).search(text, macro.end())
            names += [("macro", macro.group(1)), ("macro end", end.group(1) if end else "missing")]
        return names + [("foreign cell", name) for name in re.findall(r"^\s*FOREIGN (\S+)", text, re.M)]
    if path.endswith(".lib"):
        return ([("library", name) for name in re.findall(r"^library \((\S+)\)", text, re.M)]
                + [("cell", name) for name in re.findall(r'^\s*cell \("?([^")]+)"?\)', text, re.M)])
    if path.endswith(".v"):
        modules = re.findall(r"^\s*module (\w+)", text, re.M)
        return [("top module", name) for name in modules
                if not re.search(rf"^\s*{name}\s+\S+\s*\(", text, re.M)]
    if path.endswith(".spef"):
        return [("design", name) for name in re.findall(r'^\*DESIGN "(\S+)"', text, re.M)]
    if path.endswith(".sdc"):
        return ([("design", name) for name in re.findall(r"^current_design (\S+)", text, re.M)]
                + [("title", name) for name in re.findall(r"^# (\S+), mode ", text, re.M)])
    return []


def check_names(args):
    faults = []
    for path in args.views:
        text = ""
        if not path.endswith(".gds"):
            with open(path) as handle:
                text = handle.read()
        names = declared_names(path, text)
        if not names and not path.endswith(".csv"):
            faults.append(f"{path}: names no cell")
        for what, name in names:
            # the libraries are named by corner, ldpc_dec_compact_ss and so on
            library = what == "library" and re.fullmatch(rf"{re.escape(args.cell)}_[a-z]+", name)
            if name != args.cell and not library:
                faults.append(f"{path}: {what} {name}, not {args.cell}")
        stale = re.search(rf"\b{re.escape(args.old)}\b", text)
        if stale:
            start = text.rfind("\n", 0, stale.start()) + 1
            number = text.count("\n", 0, start) + 1
            line = text[start:].split("\n", 1)[0].strip()
            faults.append(f"{path}: line {number} names {args.old}: {line[:60]}")
        print(f"names: {path}: " + (", ".join(f"{what} {name}" for what, name in names) or "no cell named"))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = commands.add_parser("liberty", help="arcs of every port group; slow, typical, fast order")
    liberty.add_argument("libs", nargs="+")
    liberty.set_defaults(run=check_liberty)
    lef = commands.add_parser("lef", help="outline, pins, supply straps and obstructions against the DEF")
    lef.add_argument("lef")
    lef.add_argument("def_file")
    lef.add_argument("--supply-layer", default="M9")
    lef.add_argument("--blocked", nargs="+", default=[f"M{level}" for level in range(1, 9)])
    lef.set_defaults(run=check_lef)
    pins = commands.add_parser("pins", help="south edge in the interface's order")
    pins.add_argument("csv")
    pins.add_argument("--count", type=int, default=448)
    pins.set_defaults(run=check_pins)
    slacks = commands.add_parser("slacks", help="port slacks of the plain constraints against the project's")
    slacks.add_argument("reference")
    slacks.add_argument("plain")
    slacks.add_argument("--tolerance", type=float, default=0.01)
    slacks.add_argument("--skip", nargs="*", default=[], help="ports left out of the comparison")
    slacks.set_defaults(run=check_slacks)
    names = commands.add_parser("names", help="every view names the cell, and none the routed database's name")
    names.add_argument("views", nargs="+")
    names.add_argument("--cell", required=True)
    names.add_argument("--old", required=True, help="the routed database's name, which no view may keep")
    names.set_defaults(run=check_names)
    args = parser.parse_args()
    faults = args.run(args)
    for fault in faults[:20]:
        print(f"fault: {fault}")
    if len(faults) > 20:
        print(f"fault: and {len(faults) - 20} more")
    print(f"check_handoff {args.command}: " + (f"{len(faults)} faults" if faults else "passed"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
