import re
import sys
from collections import Counter

# Compares the routing of two DEFs net by net and names the layers of every wire and via that was
# removed or added, which are the masks that the change touched. Placement and special nets must be
# equal, or the change was not metal-only.


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"eco_layers: {path} has no {name} section")
        found[name] = match.group(1)
    return found


def nets(text):
    routed = {}
    for statement in text.split(";\n"):
        statement = statement.strip()
        if statement.startswith("- "):
            name = statement.split()[1]
            routed[name] = statement
    return routed


def segments(statement):
    parts = re.split(r"\+ ROUTED|\bNEW\b", statement)
    return Counter(" ".join(part.split()) for part in parts[1:])


def layers(segment_list, vias):
    found = set()
    for segment in segment_list:
        words = segment.split()
        if words:
            found.add(words[0])
        for word in words[1:]:
            if word in vias:
                found.update(vias[word])
            elif re.fullmatch(r"V\d+|VIA\w*", word):
                sys.exit(f"eco_layers: via {word} is defined neither in the DEF nor in the technology LEF")
    return found


base_path, changed_path = sys.argv[1:3]
technology = sys.argv[3] if len(sys.argv) > 3 else None
base = sections(base_path)
changed = sections(changed_path)
for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
    if base[name] != changed[name]:
        sys.exit(f"eco_layers: the {name} section differs, so the change is not metal-only")

# vias of the DEF, by the cut and metal layers they hold
vias = {}
text = open(changed_path).read() + open(base_path).read()
for match in re.finditer(r"^ *- (\S+)(.*?);", re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M).group(1),
                         re.S | re.M):
    vias[match.group(1)] = set(re.findall(r"\+ (?:LAYERS|RECT) (\w+)(?: (\w+) (\w+))?", match.group(2))[0]) - {""} \
        if "+ LAYERS" in match.group(2) else set(re.findall(r"\+ RECT (\w+)", match.group(2)))

# vias of the technology LEF, by the layers they hold
if technology:
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", open(technology).read(), re.S | re.M):
        vias[match.group(1)] = set(re.findall(r"LAYER (\w+)", match.group(2)))

old = nets(base["NETS"])
new = nets(changed["NETS"])
touched = sorted(set(old) ^ set(new) | {name for name in set(old) & set(new) if old[name] != new[name]})
removed, added = set(), set()
for name in touched:
    before = segments(old.get(name, ""))
    after = segments(new.get(name, ""))
    removed |= layers(list((before - after).elements()), vias)
    added |= layers(list((after - before).elements()), vias)
print(f"{len(touched)} nets differ between {base_path} and {changed_path}")
print("layers of removed wires and vias: " + (", ".join(sorted(removed)) or "none"))
print("layers of added wires and vias: " + (", ".join(sorted(added)) or "none"))
print("changed mask layers: " + ", ".join(sorted(removed | added)))
