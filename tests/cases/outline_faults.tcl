# Faults that the utilization check must report, made on a copy of the floorplan in memory: the
# core is widened from 1.3:1 to 1.45:1 and so leaves the fixed outline.
set block [ord::get_db_block]
set core [$block getCoreArea]
set wide [odb::Rect]
$wide init [$core xMin] [$core yMin] [expr {[$core xMin] + [$core dx] * 145 / 130}] [$core yMax]
$block setCoreArea $wide
