# partitions and scheduler SRAMs
# Each routing band is sized from the nets crossing the west edge of the centre column, so that Metal3 and
# Metal5 are at most BAND_TRACK_USE used there.
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

proc by_name {insts} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set partition [$db findMaster $::env(PARTITION_MASTER)]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set slices {}
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} {
    lappend slices $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set slices [by_name $slices]
set srams [by_name $srams]
if {[llength $srams] != 2} {
  utl::error FLW 32 "[llength $srams] SRAMs in the top, where the centre column holds 2"
}

# nets at the west edge of the centre column
# A bus that all slices share counts once for each slice, because repair gives each slice's branch a buffered net
# of its own.
set band_nets [dict create north {} south {}]
foreach inst [lrange $slices 0 1] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set band [expr {[$box yMin] + [$box yMax] > [$partition getHeight] ? "north" : "south"}]
    dict lappend band_nets $band "[$inst getName]/[$mterm getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach {band group} {north WEST_NORTH_PINS south WEST_SOUTH_PINS} {
    if {[matches [$bterm getName] $::env($group)]} {
      dict lappend band_nets $band [[$bterm getNet] getName]
    }
  }
}

set nets_per_um 0.0
foreach layer_name $::env(BAND_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set nets_per_um [expr {$nets_per_um + $::env(BAND_TRACK_USE) * $dbu / [$layer getPitchY]}]
}
set need [dict create]
foreach band {north south} {
  set count [llength [lsort -unique [dict get $band_nets $band]]]
  dict set need $band [expr {$count / $nets_per_um}]
  puts [format "band %s: %d nets, %.1f um needed" $band $count [dict get $need $band]]
}
set free [expr {$core_uy - $core_ly - $partition_height}]
set needed [expr {[dict get $need north] + [dict get $need south]}]
if {$free < $needed} {
  utl::error FLW 33 [format "bands need %.1f um, the strip leaves %.1f um" $needed $free]
}
set south_band [expr {floor($free * [dict get $need south] / $needed / $row_height) * $row_height}]
set partition_y [expr {$core_ly + $south_band}]
set north_band [expr {$core_uy - $partition_y - $partition_height}]
puts [format "bands: north %.2f um, south %.2f um" $north_band $south_band]

proc place_block {inst x y orientation} {
  upvar site_width site_width row_height row_height core_lx core_lx core_ly core_ly
  set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
  set y [expr {$core_ly + floor(($y - $core_ly) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
}

# partitions, two west and two east of the centre column, which takes the rest of the width
set centre_width [expr {$core_ux - $core_lx - 2 * $::env(EDGE_MARGIN) - 4 * $partition_width \
  - 2 * $::env(PARTITION_CHANNEL)}]
set x [expr {$core_lx + $::env(EDGE_MARGIN)}]
foreach inst $slices index {0 1 2 3} {
  place_block $inst $x $partition_y R0
  if {$index == 1} {
    set centre_lx [expr {$x + $partition_width}]
    set x [expr {$centre_lx + $centre_width}]
  } else {
    set x [expr {$x + $partition_width + $::env(PARTITION_CHANNEL)}]
  }
}
set centre_ux [expr {$centre_lx + $centre_width}]

# scheduler SRAMs
# Their pins are on the bottom edge. The upper one (R0) faces down and the lower one (MX) faces up, across the
# scheduler logic. The segmenter keeps the strip above the upper one, and the merge the area below the lower one.
lassign $srams upper lower
set sram_width [expr {double([[$upper getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$upper getMaster] getHeight]) / $dbu}]
set sram_x [expr {$centre_lx + ($centre_width - $sram_width) / 2}]
set upper_y [expr {$partition_y + $partition_height - $::env(SEGMENTER_HEIGHT) - $sram_height}]
place_block $upper $sram_x $upper_y R0
set lower_y [expr {$upper_y - $::env(SCHEDULER_CHANNEL) - $sram_height}]
place_block $lower $sram_x $lower_y MX

# top logic
# Soft blockages cover the bands and channels beside the centre column, so that global placement keeps the top's
# own logic in the column, while the repeaters that repair puts on the long wires may still stand in the bands.
foreach {lx ux} [list [$core xMin] [expr {round($centre_lx * $dbu)}] [expr {round($centre_ux * $dbu)}] [$core xMax]] {
  set blockage [odb::dbBlockage_create $block $lx [$core yMin] $ux [$core yMax]]
  $blockage setSoft
}
puts [format "centre column: x %.2f to %.2f um" $centre_lx $centre_ux]
