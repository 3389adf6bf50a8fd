# pin sides
# Ingress and discard pins sit on the north edge over the centre column, where the segmenter and the discard
# logic are, and egress and credits on the south edge over the merge. On the west edge the APB pins and pclk face
# the north band, which carries the APB bus, and clk, rst_n and scan face the south band with the clock trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]

proc pins_of {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# centre column and bands, from the placed partitions
set column_lx [$die xMin]
set column_ux [$die xMax]
set band_y [$die yMax]
set band_uy [$die yMin]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $centre_x} {
    set column_lx [expr {max($column_lx, [$box xMax])}]
  } else {
    set column_ux [expr {min($column_ux, [$box xMin])}]
  }
  set band_y [expr {min($band_y, [$box yMin])}]
  set band_uy [expr {max($band_uy, [$box yMax])}]
}
if {$band_y >= $band_uy} {
  utl::error FLW 40 "pins are placed only once the partitions are"
}

set column [format "%.3f-%.3f" [expr {double($column_lx) / $dbu}] [expr {double($column_ux) / $dbu}]]
set south [format "%.3f-%.3f" [expr {double([$die yMin]) / $dbu}] [expr {double($band_y) / $dbu}]]
set north [format "%.3f-%.3f" [expr {double($band_uy) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set_io_pin_constraint -region top:$column -pin_names [pins_of $::env(NORTH_PINS)]
set_io_pin_constraint -region bottom:$column -pin_names [pins_of $::env(SOUTH_PINS)]
set_io_pin_constraint -region left:$north -pin_names [pins_of $::env(WEST_NORTH_PINS)]
set_io_pin_constraint -region left:$south -pin_names [pins_of $::env(WEST_SOUTH_PINS)]
puts "pins: centre column $column um, west edge $north um (north band) and $south um (south band)"
