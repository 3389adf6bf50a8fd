# hand-off views of a routed level, one corner or mode a session
# With several corners loaded, every timing view would get the slow corner's clock-to-output. The timing views
# are written without set_driving_cell, since the model would count that cell into every arc.
set cell $::env(HANDOFF_CELL)
set out $::env(HANDOFF_DIR)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# parasitics at the extraction rules' values, written once for every corner
if {$::env(HANDOFF_WRITE) eq "spef"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(HANDOFF_SPEF)
  exit
}

# The corner's copy takes the wire capacitance at sign-off's scale (1.12 slow, 1.0 typ, 0.88 fast).
if {$::env(HANDOFF_WRITE) eq "views"} {
  source [file join [file dirname [info script]] .. common scaled_spef.tcl]
  set scaled [scaled_spef $::env(HANDOFF_SPEF) $::env(HANDOFF_CAP_SCALE) $out/work/$::env(HANDOFF_CORNER)]
  file rename -force $scaled $out/${cell}_$::env(HANDOFF_CORNER).spef
  read_spef $out/${cell}_$::env(HANDOFF_CORNER).spef
} else {
  read_spef $::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# constraints with the port budgets resolved on this tree
# The mode comes from SIGNOFF_MODE. The written file no longer needs the sign-off helper that the source reads.
if {$::env(HANDOFF_WRITE) eq "sdc"} {
  write_sdc -no_timestamp $out/${cell}_$::env(SIGNOFF_MODE).sdc
  exit
}

# timing view
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${cell}_$::env(HANDOFF_CORNER) -cell_name $cell $out/${cell}_$::env(HANDOFF_CORNER).lib

# layout view
if {$::env(HANDOFF_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$cell.lef
}
