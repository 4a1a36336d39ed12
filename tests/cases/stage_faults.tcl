# A fault that the stage table must report, made on a copy of the database in memory: the L3
# flip-flop at the end of the loop's worst path moves to the far corner of the core, so that L3
# and L4 lose slack to its long wires while L1 and L2 keep theirs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inst [$block findInst {u_flip.l3_rev[481]$_DFFE_PP_}]
$inst setPlacementStatus PLACED
$inst setLocation [$core xMin] [$core yMin]
