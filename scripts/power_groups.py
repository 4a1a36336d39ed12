#!/usr/bin/env python3
"""Power by group from sign-off's power check.

usage: scripts/power_groups.py LABEL=FOLDER [LABEL=FOLDER ...]

Each FOLDER is the --out folder of a sign-off run that held the power check
(build/signoff_full/NAME, or build/signoff_power_idle_NAME of scripts/power_idle.sh).
Its power/instances.tsv gives each instance's internal, switching and leakage power,
and report.json the total and the macro power, which holds the limits' allowance for
each macro on top of the macros' Liberty power. The instances are put into groups
by cell and name:

  SRAM Liberty      the macros' internal and switching power
  SRAM allowance    the macro power less the macros' Liberty power
  clock buffers     the clock tree's buffers (clkbuf_*) and the macros' early taps
                    (sram_clock_*)
  clock gates       ICG cells
  registers         flip-flops
  other logic       every other cell's internal and switching power
  leakage           every instance's leakage, the macros' included
  logic             the total less the macros' Liberty power, leakage and allowance

The groups must add up to the reported total within 0.005 mW, and every line of
the instance report must parse; otherwise the script fails.
"""
import json
import re
import sys

# the macros of each layout: six 128- and 64-bit macros, or the parity derivative's 34-bit ones
LAYOUT_MACROS = [{"fakeram_256x128": 5, "fakeram_256x64": 1}, {"fakeram7_256x34": 22}]
GROUPS = ["SRAM Liberty", "SRAM allowance", "clock buffers", "clock gates",
          "registers", "other logic", "leakage", "total", "logic"]
CLOCK_BUFFER = re.compile(r"^(clkbuf_|sram_clock_)")


def fail(text):
    print("power_groups: " + text, file=sys.stderr)
    sys.exit(1)


def groups(folder):
    try:
        with open(folder + "/report.json") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s/report.json: %s" % (folder, error))
    try:
        figures = report["checks"]["power"]["figures"]
        total = figures["power_mw"]["value"]
        macro = figures["macro_power_mw"]["value"]
    except (KeyError, TypeError):
        fail("%s/report.json holds no power check with power_mw and macro_power_mw" % folder)
    sums = dict.fromkeys(GROUPS, 0.0)
    macro_liberty = 0.0
    macro_leakage = 0.0
    macros = {}
    path = folder + "/power/instances.tsv"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                             "leakage_w", "total_w"]:
        fail("%s does not start with the expected header" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail("%s line %d has %d fields" % (path, number, len(fields)))
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, whole = (float(x) * 1e3 for x in fields[2:])
        except ValueError:
            fail("%s line %d has a field that is not a number" % (path, number))
        if abs(internal + switching + leakage - whole) > 1e-9 + 1e-6 * abs(whole):
            fail("%s line %d: the parts do not add up to the total" % (path, number))
        dynamic = internal + switching
        sums["leakage"] += leakage
        if cell.startswith("fakeram"):
            sums["SRAM Liberty"] += dynamic
            macro_liberty += whole
            macro_leakage += leakage
            macros[cell] = macros.get(cell, 0) + 1
        elif CLOCK_BUFFER.match(name):
            sums["clock buffers"] += dynamic
        elif cell.startswith("ICG"):
            sums["clock gates"] += dynamic
        elif cell.startswith(("DFF", "SDF")):
            sums["registers"] += dynamic
        else:
            sums["other logic"] += dynamic
    if macros not in LAYOUT_MACROS:
        fail("%s holds the macros %s, not those of a layout" % (path, macros))
    sums["SRAM allowance"] = macro - macro_liberty
    parts = sum(sums[g] for g in GROUPS if g not in ("total", "logic"))
    if abs(parts - total) > 0.005:
        fail("%s: the groups add up to %.3f mW against the reported %.3f mW" % (folder, parts, total))
    sums["total"] = total
    sums["logic"] = total - sums["SRAM Liberty"] - sums["SRAM allowance"] - macro_leakage
    return sums


def main(args):
    if not args or any("=" not in a for a in args):
        fail("usage: scripts/power_groups.py LABEL=FOLDER [LABEL=FOLDER ...]")
    columns = []
    for arg in args:
        label, folder = arg.split("=", 1)
        columns.append((label, groups(folder)))
    width = max(len(label) for label, _ in columns + [("", None)]) + 2
    print("group (mW)".ljust(16) + "".join(label.rjust(max(width, 10)) for label, _ in columns))
    for group in GROUPS:
        print(group.ljust(16) + "".join(("%.2f" % sums[group]).rjust(max(width, 10))
                                        for _, sums in columns))


if __name__ == "__main__":
    main(sys.argv[1:])
