# A fault that the gate enable check must report, made on a copy of the database in memory: the
# enable of the first clock gate in the streamer is taken from the net of sts_ready, as it was
# before the handshakes moved to the last select.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_stream.* [$inst getName]]} {
    set gate $inst
    break
  }
}
set net [[$block findBTerm sts_ready] getNet]
[$gate findITerm ENA] disconnect
[$gate findITerm ENA] connect $net
puts "fault: the enable of [$gate getName] is taken from sts_ready"
