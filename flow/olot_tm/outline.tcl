# strip outline
# The height gives a strip of STRIP_AREA the aspect STRIP_ASPECT. The width holds four partitions, the centre
# column, a channel between the two partitions on each side and a margin at each end.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set partition [$db findMaster $::env(PARTITION_MASTER)]
if {$partition eq "NULL"} {
  utl::error FLW 30 "no view of $::env(PARTITION_MASTER)"
}
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} {
    incr partition_count
  }
}
if {$partition_count != 4} {
  utl::error FLW 31 "$partition_count instances of $::env(PARTITION_MASTER), where the strip holds 4"
}

lassign $::env(CORE_INSET) inset_x inset_y
set strip_height [expr {sqrt($::env(STRIP_AREA) / $::env(STRIP_ASPECT))}]
set rows [expr {int(($strip_height - 2 * $inset_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]

# centre column
# It holds the scheduler SRAMs and all of the top's own cells, at CENTRE_UTILIZATION once scan, the clock tree and
# repair have grown the cells by ROUTED_CELL_GROWTH. CENTRE_WIDTH is the least width, set by the SRAMs.
set twin_area [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  set master [$db findMaster $scan]
  dict set twin_area $plain [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$master eq $partition} {
    continue
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[dict exists $twin_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set centre_width [expr {($sram_area + $cell_area * $::env(ROUTED_CELL_GROWTH) / ($::env(CENTRE_UTILIZATION) / 100.0)) \
  / $core_height}]
set centre_width [expr {max($::env(CENTRE_WIDTH), ceil($centre_width / $site_width) * $site_width)}]
puts [format "outline: top cells %.0f um2 with scan, SRAMs %.0f um2, centre column %.2f um" \
  $cell_area $sram_area $centre_width]

set core_width [expr {2 * $::env(EDGE_MARGIN) + 4 * $partition_width + 2 * $::env(PARTITION_CHANNEL) + $centre_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

set die_width [expr {$core_width + 2 * $inset_x}]
set die_height [expr {$core_height + 2 * $inset_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $inset_x $inset_y [expr {$inset_x + $core_width}] [expr {$inset_y + $core_height}]]
puts [format "outline: partition %.2f um wide, die %.2f x %.2f um (%.2f:1, %.0f um2), %d rows" \
  $partition_width $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] $rows]
if {$die_width * $die_height > $::env(STRIP_AREA)} {
  utl::error FLW 34 [format "strip of %.0f um2 exceeds its goal of %s um2" [expr {$die_width * $die_height}] \
    $::env(STRIP_AREA)]
}
