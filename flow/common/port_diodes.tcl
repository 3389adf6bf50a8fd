# antenna diodes at the ports
# The top may see the partition through an abstract without antenna values, so its wires could break the antenna
# rule unseen. The diodes are kept from later repair.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set core [$block getCoreArea]
set max_x [expr {[$core xMax] - [$diode getWidth]}]
set max_y [expr {[$core yMax] - [$diode getHeight]}]

proc port_diode_name {port} {
  return "port_diode_[regsub -all {[^A-Za-z0-9_]} $port _]"
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 40 "output [$bterm getName] has no driver"
    }
    lassign [$driver getLocation] x y
  } else {
    continue
  }
  set x [expr {min(max($x, [$core xMin]), $max_x)}]
  set y [expr {min(max($y, [$core yMin]), $max_y)}]
  set inst [odb::dbInst_create $block $diode [port_diode_name [$bterm getName]]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  $inst setDoNotTouch 1
  incr added
}
puts "antenna: $added port diodes"

global_connect
detailed_placement
check_placement -verbose
