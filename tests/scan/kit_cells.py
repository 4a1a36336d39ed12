#!/usr/bin/env python3
"""Write the kit's cell models under the L and SL names that the netlists use.

The kit ships its models for the R flavour only. The L and SL cells have the same
function, so each module is written once for each flavour and the primitives once.
"""
import re
import sys
from pathlib import Path

FLAVOURS = ("L", "SL")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: kit_cells.py KIT_VERILOG_DIR OUTPUT")
    kit = Path(sys.argv[1])
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"kit_cells: no cell models in {kit}")

    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule\b", text, re.S | re.M)

    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    for flavour in FLAVOURS:
        for module in modules:
            lines.append("`celldefine")
            lines.append(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", module))
            lines.append("`endcelldefine")
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print(f"kit_cells: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
