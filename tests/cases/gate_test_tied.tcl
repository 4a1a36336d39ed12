# A fault that the gated share check must report, made on a copy of the database in memory: the
# first clock gate outside the register file has its test enable taken off scan_en and tied low, as
# synthesis leaves it.
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {$gate eq ""} {
    set gate $inst
  }
  if {![string match u_synd.* [$inst getName]]} {
    set gate $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_tie]
set net [odb::dbNet_create $block fault_tie_low]
[$tie findITerm L] connect $net
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $net
puts "fault: the test enable of [$gate getName] is tied low"
