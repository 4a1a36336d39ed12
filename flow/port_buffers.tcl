# a buffer of its own at every output port
# Sign-off wants a port to meet a buffer, never logic. Register cloning can hand an output port
# to a clone's net that also feeds logic, so such a port gets a new buffer on a net of its own.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {!$loads && [llength [$net getBTerms]] == 1 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [$port getName]
  if {[$net getName] eq $name} {
    $net rename "${name}_logic"
  }
  set buffer [odb::dbInst_create $block $master "port_buffer_[incr added]"]
  set port_net [odb::dbNet_create $block $name]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "port buffers: $name gets [$buffer getName]"
}
puts "port buffers: $added added"

# supplies of the cells that this step's hooks made by hand, clones and port buffers
global_connect
