# outline from the synthesized netlist
# The height is fixed by the strip. The width makes standard cells plus macros reach the utilization target once
# scan, the clock tree and repair have grown the cells by ROUTED_CELL_GROWTH.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# scan twins
set twin_area [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  set master [$db findMaster $scan]
  dict set twin_area $plain [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $twin_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(CORE_INSET) inset_x inset_y
set rows [expr {int(($::env(PARTITION_HEIGHT) - 2 * $inset_y) / $row_height + 0.5)}]
set core_height [expr {$rows * $row_height}]
set routed_area [expr {$macro_area + $cell_area * $::env(ROUTED_CELL_GROWTH)}]
set core_width [expr {$routed_area / ($::env(UTILIZATION_TARGET) / 100.0) / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

set die_width [expr {$core_width + 2 * $inset_x}]
set die_height [expr {$core_height + 2 * $inset_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $inset_x $inset_y [expr {$inset_x + $core_width}] [expr {$inset_y + $core_height}]]
puts [format "outline: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um, %d rows" \
  $cell_area $macro_area $core_width $core_height $rows]
