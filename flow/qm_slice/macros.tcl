# SRAM floorplan
# The data SRAMs and the flow table sit against the west edge to leave a corridor for the north to south nets.
# The link SRAM sits among the turn engines, because their next-address loop runs through it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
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
lassign [size_of $flow_table] flow_width flow_height
lassign [size_of $link] link_width link_height

# data SRAMs
set data_upper_y [expr {$core_uy - $::env(NORTH_LOGIC_HEIGHT) - $data_height}]
place_sram $data_upper $core_lx $data_upper_y R0
set data_lower_y [expr {$data_upper_y - $::env(DATA_CHANNEL_HEIGHT) - $data_height}]
place_sram $data_lower $core_lx $data_lower_y MX

# flow table and link SRAMs
# The flow table stands two halos under the lower data SRAM, whose pins face the other way, so no rows are caught
# between them. The link SRAM takes the east end of the next row, so the flow table's read registers have open rows
# under its pins.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set flow_y [expr {$data_lower_y - 2 * $halo_y - $flow_height}]
place_sram $flow_table $core_lx $flow_y R0
set link_y [expr {$flow_y - $::env(SRAM_ROW_GAP) - $link_height}]
set link_x [expr {$core_ux - $link_width}]
place_sram $link $link_x $link_y R0
if {$link_y - $core_ly < $::env(SOUTH_LOGIC_HEIGHT)} {
  utl::error FLW 4 [format "south logic under the link SRAM is %.1f um, under %s um" [expr {$link_y - $core_ly}] \
    $::env(SOUTH_LOGIC_HEIGHT)]
}

# corridors
# East of the data SRAMs and the flow table, and west of the link SRAM.
set corridor [expr {min($core_ux - $core_lx - max($data_width, $flow_width), $link_x - $core_lx)}]
if {$corridor < $::env(CORRIDOR_WIDTH)} {
  utl::error FLW 2 [format "corridor beside the SRAM rows is %.1f um, under %s um" $corridor $::env(CORRIDOR_WIDTH)]
}
puts [format "macro corridor %.1f um, south logic %.1f um" $corridor [expr {$link_y - $core_ly}]]

# read registers
# Each SRAM's read registers are held to a band along its pin edge. Placed freely, they went up to 570 um south
# and missed setup at the slow corner, since the data SRAMs leave only about 1 ns after their access time.
proc read_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[read_registers [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc hold_read_registers {sram band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set box [$sram getBBox]
  if {[$sram getOrient] eq "R0"} {
    set y_high [expr {double([$box yMin]) / $dbu - $halo_y}]
    set y_low [expr {$y_high - $band}]
  } else {
    set y_low [expr {double([$box yMax]) / $dbu + $halo_y}]
    set y_high [expr {$y_low + $band}]
  }
  set name "read_[regsub -all {[^A-Za-z0-9]} [$sram getName] _]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {round($y_low * $dbu)}] [$box xMax] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set registers {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[read_registers [$iterm getNet]]
    }
  }
  set registers [lsort -unique $registers]
  if {![llength $registers]} {
    utl::error FLW 3 "no read registers found behind [$sram getName]"
  }
  foreach register $registers {
    $group addInst $register
  }
  puts [format "macro %s: %d read registers held between y %.2f and %.2f" [$sram getName] [llength $registers] \
    $y_low $y_high]
}

foreach sram [list $data_upper $data_lower $flow_table $link] {
  hold_read_registers $sram $::env(READ_REGISTER_BAND)
}
