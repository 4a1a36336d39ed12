# usage: klayout -zz -rd in_file=IN.gds -rd out_file=OUT.gds -rd cell_name=NAME -r scripts/rename_gds.py
# KLayout ends a script's sys.exit() with status 0, so every fault is raised as an error.
import pya

source = pya.Layout()
source.read(in_file)
tops = source.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"rename_gds: {in_file} has {len(tops)} top cells, not one")
old_name = tops[0].name
if source.cell(cell_name):
    raise RuntimeError(f"rename_gds: {in_file} already holds a cell {cell_name}")

# Timestamps are left out, so that the same database always gives the same stream.
tops[0].name = cell_name
options = pya.SaveLayoutOptions()
options.gds2_libname = source.meta_info_value("libname") or "LIB"
options.gds2_write_timestamps = False
source.write(out_file, options)

# read back
written = pya.Layout()
written.read(out_file)
names = [cell.name for cell in written.top_cells()]
if names != [cell_name]:
    raise RuntimeError(f"rename_gds: {out_file} has the top cells {names}")
written.top_cell().name = old_name
tops[0].name = old_name
if not pya.LayoutDiff().compare(source, written, 0):
    raise RuntimeError(f"rename_gds: {out_file} differs from {in_file} beyond the top cell's name")
print(f"rename_gds: {old_name} written as {cell_name} to {out_file}, {written.cells()} cells, "
      "otherwise equal to the routed stream")
