# hand-off views of the routed top, one corner a session
# With several corners loaded, every timing view would get the slow corner's clock-to-output. The timing views
# are written without set_driving_cell, since the model would count that cell into every arc.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# constraints with the port budgets resolved on this tree
# The mode comes from SIGNOFF_MODE. The written file no longer needs the sign-off helper that the source reads.
if {$::env(HANDOFF_WRITE) eq "sdc"} {
  write_sdc -no_timestamp $::env(HANDOFF_DIR)/olot_tm_$::env(SIGNOFF_MODE).sdc
  exit
}

# timing view
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name olot_tm_$::env(HANDOFF_CORNER) -cell_name olot_tm \
  $::env(HANDOFF_DIR)/olot_tm_$::env(HANDOFF_CORNER).lib

# layout view
if {$::env(HANDOFF_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/olot_tm.lef
}
