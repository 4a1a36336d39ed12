#!/usr/bin/env python3
"""Pin-by-pin comparison of the compact derivative's LEF abstract with the full outline's."""

import argparse
import re
import sys


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"compare_pins: {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        if len(shapes) != 1:
            raise SystemExit(f"compare_pins: {path}: pin {name} has {len(shapes)} shapes, not one")
        pins[name] = shapes[0]
    if not pins:
        raise SystemExit(f"compare_pins: {path} has no signal pin")
    return float(size.group(1)), float(size.group(2)), pins


def edges(height, pins, path):
    by_edge = {"south": [], "north": []}
    for name, (layer, x0, y0, x1, y1) in pins.items():
        if abs(y0) < 1e-6:
            by_edge["south"].append((x0, name))
        elif abs(y1 - height) < 1e-6:
            by_edge["north"].append((x0, name))
        else:
            raise SystemExit(f"compare_pins: {path}: pin {name} is on neither the south nor the north edge")
    return {edge: [name for _, name in sorted(entries)] for edge, entries in by_edge.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("full")
    parser.add_argument("compact")
    args = parser.parse_args()

    full_width, full_height, full = read_lef(args.full)
    width, height, compact = read_lef(args.compact)
    faults = []
    if abs(full_width - width) > 1e-6:
        faults.append(f"the derivative is {width} um wide, the full outline {full_width} um")
    if set(full) != set(compact):
        faults.append(f"pins only in the full outline: {sorted(set(full) - set(compact))[:8]}, "
                      f"only in the derivative: {sorted(set(compact) - set(full))[:8]}")
    full_edges = edges(full_height, full, args.full)
    compact_edges = edges(height, compact, args.compact)
    for edge in ("south", "north"):
        if full_edges[edge] != compact_edges[edge]:
            faults.append(f"the {edge} edge's pin order differs")
        for name in full_edges[edge]:
            if name not in compact:
                continue
            layer, x0, _, x1, _ = full[name]
            new_layer, new_x0, _, new_x1, _ = compact[name]
            if new_layer != layer:
                faults.append(f"{edge} pin {name} is on {new_layer}, not {layer}")
            if abs((new_x0 + new_x1) / 2 - (x0 + x1) / 2) > 1e-6:
                faults.append(f"{edge} pin {name} is at x = {(new_x0 + new_x1) / 2:.3f} um, "
                              f"not {(x0 + x1) / 2:.3f} um")
            if edge == "south" and abs((new_x1 - new_x0) - (x1 - x0)) > 1e-6:
                faults.append(f"south pin {name} is {new_x1 - new_x0:.3f} um wide, not {x1 - x0:.3f} um")
    print(f"compare_pins: {len(full_edges['south'])} south and {len(full_edges['north'])} north pins of "
          f"{args.full} against {args.compact} (die {full_width} x {full_height} and {width} x {height} um)")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"compare_pins: failed, {len(faults)} faults")
        sys.exit(1)
    print("compare_pins: passed, every south pin equal in x, layer and width and every north pin in x and layer")


if __name__ == "__main__":
    main()
