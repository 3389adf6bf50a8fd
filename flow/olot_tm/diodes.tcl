# antenna diodes at the top's ports
source [file join [file dirname [info script]] .. common port_diodes.tcl]

# antenna diodes at the partitions
# The partition's view has no antenna values, so the router can't see the gates behind a partition pin. The
# diodes are kept from later repair.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set core [$block getCoreArea]
set max_x [expr {[$core xMax] - [$diode getWidth]}]
set max_y [expr {[$core yMax] - [$diode getHeight]}]
set added 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend places [[$sink getInst] getLocation]
        }
      }
    }
    set index 0
    foreach place $places {
      lassign $place x y
      set x [expr {min(max($x, [$core xMin]), $max_x)}]
      set y [expr {min(max($y, [$core yMin]), $max_y)}]
      set name "partition_diode_[$inst getName]_[regsub -all {[^A-Za-z0-9_]} [[$iterm getMTerm] getName] _]_$index"
      set cell [odb::dbInst_create $block $diode $name]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      $cell setDoNotTouch 1
      incr index
      incr added
    }
  }
}
puts "antenna: $added partition diodes"

global_connect
detailed_placement
check_placement -verbose
