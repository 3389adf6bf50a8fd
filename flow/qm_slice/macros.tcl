# SRAM floorplan
# The data SRAMs face each other across the data channel: the upper one in R0 has its pins on its lower edge and
# the lower one in MX on its upper edge. The flow table and link SRAMs below them face the south logic. All sit
# against the west edge, which leaves one vertical corridor to the east for the north to south nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# macros sit on the site and row grid of the core
proc on_rows {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set step_x [expr {double([$site getWidth]) / $dbu}]
  set step_y [expr {double([$site getHeight]) / $dbu}]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  list [expr {$x0 + round(($x - $x0) / $step_x) * $step_x}] [expr {$y0 + floor(($y - $y0) / $step_y) * $step_y}]
}

proc place_sram {inst x y orientation} {
  lassign [on_rows $x $y] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
}

lassign [macros_of RM_IHPSG13_1P_512x64*] data_upper data_lower
lassign [macros_of RM_IHPSG13_2P_256x32*] flow_table
lassign [macros_of RM_IHPSG13_2P_256x16*] link
foreach inst [list $data_upper $data_lower $flow_table $link] name {data_upper data_lower flow_table link} {
  if {$inst eq ""} {
    utl::error FLW 1 "no SRAM found for $name"
  }
}

lassign [size_of $data_upper] data_width data_height
lassign [size_of $flow_table] flow_width row_height
lassign [size_of $link] link_width

# data SRAMs
set data_upper_y [expr {$core_uy - $::env(NORTH_LOGIC_HEIGHT) - $data_height}]
place_sram $data_upper $core_lx $data_upper_y R0
set data_lower_y [expr {$data_upper_y - $::env(DATA_CHANNEL_HEIGHT) - $data_height}]
place_sram $data_lower $core_lx $data_lower_y MX

# flow table and link SRAMs
set row_y [expr {$data_lower_y - $::env(SRAM_ROW_GAP) - $row_height}]
place_sram $flow_table $core_lx $row_y R0
set link_x [expr {$core_lx + $flow_width + $::env(SRAM_SPACING)}]
place_sram $link $link_x $row_y R0

# corridor
set corridor [expr {$core_ux - $link_x - $link_width}]
if {$corridor < $::env(CORRIDOR_WIDTH)} {
  utl::error FLW 2 [format "corridor beside the SRAM rows is %.1f um, under %s um" $corridor $::env(CORRIDOR_WIDTH)]
}
puts [format "macro corridor %.1f um" $corridor]
