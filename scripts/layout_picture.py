import os
import re

import pya

units = ["u_synd", "u_flip", "u_ctrl", "u_stream", "u_count", "u_apb", "u_loader", "u_cfg", "u_shift"]
colors = dict(zip(units, [0x4e9ad6, 0xf28e2b, 0x59a14f, 0xb07aa1, 0xe8c43a, 0x76c7c0, 0xff9da7, 0x9c755f, 0x8c8cf0]))
colors.update(spare=0xd4007a, other=0x6e6e6e, filler=0xe4e4e4, macro=0x37474f, VDD=0xd01c1c, VSS=0x1a2a80,
              outline=0x000000, label=0xffffff, legend=0x000000)
names = {"spare": "spare cells", "other": "other cells", "filler": "filler, decap, tap", "macro": "SRAM macro",
         "VDD": "VDD strap M8/M9", "VSS": "VSS strap M8/M9"}
physical = re.compile(r"(FILLER|DECAP|TAPCELL)")

# cell sizes from the LEFs
sizes = {}
blocks = set()
for lef in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_256x34.lef"]:
    macro = None
    with open(os.path.join(os.environ["PLATFORM_DIR"], "lef", lef)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif words == ["END", macro]:
                macro = None

# rows, instances and straps from the DEF
placement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
segment = re.compile(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s.*?\(\s*(\S+)\s+(\S+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)")
rows = set()
instances = []
straps = []
section = None
statement = ""
with open(os.environ["DEF"]) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            micron = int(words[3])
        elif words[0] == "DIEAREA":
            die = pya.Box(*[int(value) for value in words if value.lstrip("-").isdigit()])
        elif words[0] == "ROW":
            rows.add(int(words[4]))
        elif words[0] in ("COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif words == ["END", section]:
            section = None
        elif section == "COMPONENTS":
            statement += line
            if ";" in line:
                match = placement.search(statement)
                if match:
                    instances.append(match.groups())
                statement = ""
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            match = segment.search(line)
            if match and net in ("VDD", "VSS") and int(match.group(2)) > 0:
                x1, y1, x2, y2 = match.group(3, 4, 5, 6)
                end = pya.Point(int(x1 if x2 == "*" else x2), int(y1 if y2 == "*" else y2))
                straps.append((net, pya.Path([pya.Point(int(x1), int(y1)), end], int(match.group(2)))))

# One image pixel is one placement row, so that the rows do not alias into stripes. Every size
# below is a whole number of rows for the same reason.
rows = sorted(rows)
pitch = min(upper - lower for lower, upper in zip(rows, rows[1:]))

# shapes by group
groups = ["legend", "filler"] + units + ["spare", "other", "macro", "VDD", "VSS", "outline", "label"]
regions = {group: pya.Region() for group in groups}
macros = []
counts = dict.fromkeys(units + ["spare", "other"], 0)
for name, cell, x, y, orient in instances:
    width, height = (round(size * micron) for size in sizes[cell])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    prefix = name.replace("\\", "").split(".")[0].split("/")[0]
    if cell in blocks:
        macros.append((prefix, cell, box))
        continue
    regions["filler"].insert(box)
    if not physical.match(cell):
        group = prefix if prefix in units else "spare" if prefix.startswith("spare_") else "other"
        counts[group] += 1
        regions[group].insert(box)
for net, path in straps:
    regions[net].insert(path.polygon())
regions["outline"] = pya.Region(die.enlarged(pitch, pitch)) - pya.Region(die)

# straps as outlines, so that the cells below stay visible
for net in ("VDD", "VSS"):
    regions[net] = regions[net] - regions[net].sized(-pitch * 3 // 2)

layout = pya.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("picture")
layers = {group: layout.layer(index, 0) for index, group in enumerate(groups)}
for group, region in regions.items():
    top.shapes(layers[group]).insert(region.merged())
for prefix, cell, box in macros:
    top.shapes(layers["macro"]).insert(box)

# labels and legend
# The view draws texts in a font of fixed pixel size (about 10 pixels, so 10 rows, a character) and
# marks each text origin with a dot. Labels are centred from that width, and legend origins are
# hidden under their swatches.
character = 10 * pitch
for prefix, cell, box in macros:
    for column, text in enumerate([prefix, re.sub(r"^fakeram7?_", "", cell)]):
        origin = pya.Vector(box.center().x + (18 * column - 4) * pitch, box.center().y - len(text) * character // 2)
        top.shapes(layers["label"]).insert(pya.Text(text, pya.Trans(pya.Trans.R90, origin), 3 * micron, 2))

swatch = 11 * pitch
left = die.left
for column in [units[:4], units[4:8], [units[8], "other", "filler", "macro"], ["spare", "VDD", "VSS"]]:
    for row, group in enumerate(column):
        bottom = die.bottom - (26 + 18 * row) * pitch
        top.shapes(layers[group]).insert(pya.Box(left, bottom, left + swatch, bottom + swatch))
        origin = pya.Vector(left + swatch - 4 * pitch, bottom + 2 * pitch)
        top.shapes(layers["legend"]).insert(pya.Text(" " + names.get(group, group), pya.Trans(origin), 3 * micron, 2))
    left += swatch + (max(len(names.get(group, group)) for group in column) + 3) * character

# render
view = pya.LayoutView()
cellview = view.show_layout(layout, False)
view.max_hier()
for group in groups:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[group]
    properties.source_cellview = cellview
    properties.fill_color = colors[group]
    properties.frame_color = 0xb0bec5 if group == "macro" else colors[group]
    properties.dither_pattern = 0
    properties.width = 2 if group == "macro" else 0
    view.insert_layer(view.end_layers(), properties)
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-visible", "true"), ("text-lazy-rendering", "false"), ("apply-text-trans", "true")]:
    view.set_config(key, value)

bottom = rows[0] - pitch * ((rows[0] - die.bottom) // pitch + 26 + 18 * 3 + 8)
frame = pya.Box(die.left - 8 * pitch, bottom, die.right + 8 * pitch, die.top + 8 * pitch)
view.save_image_with_options(os.environ["IMAGE"], frame.width() // pitch, frame.height() // pitch, 0, 2, 0,
                             frame.to_dtype(layout.dbu), False)
print(f"{len(instances)} instances, {len(macros)} macros, {len(straps)} strap segments")
print("logic cells: " + ", ".join(f"{group} {count}" for group, count in counts.items()))
