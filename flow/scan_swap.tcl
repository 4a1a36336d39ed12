set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flip-flop becomes the kit's scan flip-flop of the same drive
# The instance keeps its name and its D, CLK and QN nets. SE joins scan_en, and SI is left open
# until the chains are stitched by location after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates in test
# Synthesis ties low the test enable of each gate that it infers, and the floorplan has given every
# load of a tie cell a tie cell of its own. Each gate's SE joins scan_en, and a tie cell left without
# a load goes with its net.
set released {}
set rejoined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend released $net
  }
  $test_enable connect $scan_enable
  incr rejoined
}

set ties 0
foreach net [lsort -unique $released] {
  if {[llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set loaded 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers [$pin getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  foreach inst $drivers {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "scan swap: [$inst getName] ([[$inst getMaster] getName]) drove a clock gate's test enable"
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    odb::dbInst_destroy $inst
    incr ties
  }
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "scan swap: the test enable of clock gate [$inst getName] is not on scan_en"
  }
  incr gates
}
puts "scan swap: $gates clock gates on scan_en, $rejoined joined to it, $ties tie cells removed"

# nothing else may hold state
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan swap: $swapped flip-flops"
