# placed top in one mode
# The flow's own mode leaves scan_en free and holds test_mode at 0, while func and shift hold both as sign-off does.
if {$::env(PLACED_MODE) ne "flow"} {
  set ::env(SIGNOFF_MODE) $::env(PLACED_MODE)
}
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(PLACED_REPORT) w]
puts $report "mode $::env(PLACED_MODE)"
puts $report [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ns %.3f" [sta::worst_slack -min]]

# utilization over the core, and of the top's own cells over the rows left to them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set block_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "block_area_um2 %.0f" $block_area]
puts $report [format "core_um %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $block_area) / $core_area}]]
puts $report [format "row_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]

# centre column, between the west and east pairs of partitions
set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set column_lx [$core xMin]
set column_ux [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set column_lx [expr {max($column_lx, [$box xMax])}]
    } else {
      set column_ux [expr {min($column_ux, [$box xMin])}]
    }
  }
}
set column_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set overlap [expr {min([$box xMax], $column_ux) - max([$box xMin], $column_lx)}]
  if {$overlap > 0} {
    set column_rows [expr {$column_rows + double($overlap) * [$box dy] / $dbu / $dbu}]
  }
}
set column_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {![$master isBlock] && ![$master isFiller] && [$box xMin] >= $column_lx && [$box xMax] <= $column_ux} {
    set column_cells [expr {$column_cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $report [format "centre_column_um %.2f to %.2f" [expr {double($column_lx) / $dbu}] [expr {double($column_ux) / $dbu}]]
puts $report [format "centre_column_row_utilization_pct %.1f" [expr {100.0 * $column_cells / $column_rows}]]
puts $report [format "cells_outside_column_um2 %.0f" [expr {$cell_area - $column_cells}]]

# supply pins left open
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts $report "open_supply_pins $open"
foreach net {VDD VSS} {
  puts $report "grid_connected_$net [expr {![catch {check_power_grid -net $net}]}]"
}

puts $report "\nworst setup endpoints (slack, start, end)"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%7.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -format full_clock_expanded \
  > [file rootname $::env(PLACED_REPORT)]_paths.rpt

write_def $::env(PLACED_DEF)
