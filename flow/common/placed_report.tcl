source [file join [file dirname [info script]] load_placed.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $::env(REPORT_FILE) w]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_um %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup_wns_ns %.3f" [worst_slack -max]]
puts $report [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $report [format "hold_wns_ns %.3f" [worst_slack -min]]

puts $report "\nworst setup endpoints (slack, start, end)"
foreach path [find_timing_paths -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%7.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# the SRAM reads fill the top of the list, so the logic between registers is listed apart
puts $report "\nworst paths between registers (slack, start, end)"
set listed 0
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  if {[[[$block findInst [get_full_name [get_cells -of_objects $start]]] getMaster] isBlock]} {
    continue
  }
  puts $report [format "%7.3f  %s -> %s" [get_property $path slack] [get_full_name $start] \
    [get_full_name [get_property $path endpoint]]]
  if {[incr listed] == $::env(REPORT_PATHS)} {
    break
  }
}

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
}
puts $report "\n$paths"
close $report
