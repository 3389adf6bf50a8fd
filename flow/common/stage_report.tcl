# figures of a saved stage at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(REPORT_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics as the stage has them
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef [file rootname $::env(REPORT_FILE)].spef
    read_spef [file rootname $::env(REPORT_FILE)].spef
  }
}
set ::clock_tree_built $::env(REPORT_TREE_BUILT)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup_wns_ns %.3f" [worst_slack -max]]
puts $report [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $report [format "hold_wns_ns %.3f" [worst_slack -min]]
puts $report [format "hold_tns_ns %.3f" [total_negative_slack -min]]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -digits 3
  report_checks -path_delay min -group_path_count 3 -digits 3
}
puts $report "\n$paths"
close $report
